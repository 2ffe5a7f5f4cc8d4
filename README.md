# rangitoto-ilkntx

ilkn_tx is a 200G Interlaken transmitter with RS(544,514) forward error
correction for four 53.125 Gb/s PAM4 lanes, built in ASAP7 for a core clock of
1.0625 GHz. It queues client bursts for 16 channels in twelve 128x64 SRAMs,
frames them with CRC24 control words and stripes 64b/67b words over four lane
partitions. Each lane adds metaframes with CRC32, scrambles, transcodes four
words into a 257-bit block and sends RS codewords as one 50-bit PMA word per
core_clk cycle. The lane partition `ilkn_lane` is hardened once and placed
four times. A 1,056-bit pass-through bus crosses the block through one
register rank.

![ilkn_tx after global route](runs/ilkn_tx_place.png)

The design is **not signed off**. The lane is routed but has no GDS yet, the
top is placed and globally routed, and no full `signoff` run has been made.
The figures below come from the benches, the trial runs, the flow's own
reports and the project's own checks. The specification is in
doc/ (*Specification*, *Interface specification*, *Integration notes*,
*Design review*) and the run records in runs/.

## Targets and results

The RTL and benches of both levels are those of commit 68d1a93. "Run" names
the bench run, the record in runs/ or the check that gave the figure; the
records say which commit each run used.

| Target | Limit | Result | Run |
|---|---|---|---|
| Client payload, workload mix | at least 188 Gb/s | 189.55 Gb/s | top bench `test=workload` |
| Lane latency, pins to PMA register | at most 32 core_clk cycles | 27 | lane bench `test=steady` |
| Equal latency on all lanes | equal | codewords start in the same cycle on every lane | top bench, every run |
| Dividers in phase after alignment | all five | 50 passed, 0 failed | `checks/four_state.sh` |
| Forwarded clock phases at reset | never short | shortest cl_clk phase 1,882 ps, s_axil_aclk 941 ps | `checks/four_state.sh` |
| Setup at SS, lane | no negative slack | +191.5 ps with the clock tree, after global route | lane clock tree and routing |
| Setup at SS, top | no negative slack | core_clk -21.8 ps placed, -79.2 ps after global route (lane 3 scan outputs), ideal clocks | top trial placement and global route |
| Hold at FF | no negative slack | lane at least +7 ps after repair, top not timed | lane clock tree and routing |
| Periods, uncertainty, port budgets in the SDC | the specification's | sdc and constrained pass | `signoff run --early`, both levels |
| Insertion, lane 350 / 420 ps, block 595 / 714 ps | at most | lane 338 ps core_clk, 332 and 315 ps divided (means); block not measured | lane clock tree and routing |
| Skew, 80 ps a domain, 100 ps through the hierarchy | at most | lane 15, 20 and 31 ps; hierarchy not measured | lane clock tree and routing |
| Crossing skew, 80 ps in a lane, 100 ps top to lane | at most | lane 37 ps; top to lane not measured | lane clock tree and routing |
| SLVT share | at most 35% of cells | 0% at both levels | `checks/cell_share.tcl` |
| Static IR drop | 1% lane, 2% top, 3% together | not run | open |
| Channels between lanes | at most 12 um | 6.264 um | `checks/channels.tcl` |
| Utilization at the start | 52% lane, 54% top | 50.0% lane, 53.9% top core | lane and top trials |
| Top strip tracks | no global route overflow | 0 overflow | top trial, global route |
| Cells, synthesis | at most 1.5 x 48,000 lane, 1.5 x 32,000 top | 32,829 lane, 39,092 top | lane trial, channel count record |
| Coverage | 90% of lines and branches | lane 100% / 98.7%, top 100% / 99.1% | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | `signoff run --only mutants` |

Open, beyond the rows marked above: the top's clock tree and routing, fill and
GDS of both levels, the lane's final views, gate-level simulation, equivalence,
crossings, power and IR drop, DRC and LVS, flat timing across the hierarchy,
and the top's scan chains, which cannot hold the 169 flops with an
asynchronous reset (ASAP7 has no scan flop with one).

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS at both levels signs the design off. It also needs
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys with its built-in
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and, for `make model` only, Debian's `rumur` package.

## Use

The test command is

    make check

which runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the lane flow through global placement with
`signoff run --early` on it, the scan shift and floorplan checks on the placed
lane, the top's synthesis with `signoff run --early` on its netlist, and the
four-state simulation. It ends with a line of passed and failed checks.

| Target | Does |
|---|---|
| `make lane` | lane synthesis, floorplan, grid and placement |
| `make lane-views` | the lane's abstract LEF and one Liberty view per corner |
| `make top-synth`, `make top-route` | top synthesis, then floorplan, grid, placement and global route |
| `make model` | both Murphi models of the credit and queue protocol |
| `make four-state`, `make scan-shift-lane`, `make floorplan-check-lane`, `make channels` | the project's own checks |

A stage runs again only when the content of one of its inputs changes.
Outputs go to build/, which may be a link to a cache folder.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file, and the project's simulation model of the SRAM |
| tb/ | the lane and top benches and the shared PMA stream decoder |
| model/ | the Python reference model and the Murphi protocol models |
| tests/ | the model's tests; tests/cases/ holds inputs the project wrote |
| constraints/ | SDC of each level in func and shift mode |
| flow/ | synthesis settings and the project's own Tcl stages |
| checks/ | the project's own checks and the landing script |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records and layout pictures |
