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

![ilkn_tx at its clock tree stage: the four lanes along the south edge, the SRAM row with the pass-through rank through its middle, ingress above and framer, scheduler and striper below, control at the east end](runs/ilkn_tx_regions.png)

The design is **not signed off** as a whole, but both levels now give
SIGNOFF PASS. The lane's run is that of the fifth pass's rebuild. The top,
the seventh pass's routed database with its ECO stages run again (run
record: *Top ECO rerun on the seventh pass*), gives SIGNOFF PASS with 29
checks passed: setup +25.2 ps at SS, hold +5.4 ps, no pin over the slew
limits, and IR drop within 2%. Three of the project's own checks still fail
and stand in `signoff/pending`: flat timing across the hierarchy (one
shift-mode endpoint counted as unconstrained), clk_div2 skew through the
hierarchy (108.4 ps against 100), and the top's hand-off timing models
against the full netlist. Release 1.0 has not been made.

The specification is in doc/ (*Specification*, *Interface specification*,
*Integration notes*, *Design review*) and the run records are in runs/.

## RTL freeze

The RTL is frozen at commit 0165cfb. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

"Run" names the bench run, the record in runs/ or the check that gave the
figure; the records say which commit each run used. The top's figures are
those of its fifth pass, built with commit e039e75, unless a row says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Client payload, workload mix | at least 188 Gb/s | 189.55 Gb/s | top bench `test=workload` |
| Lane latency, pins to PMA register | at most 32 core_clk cycles | 27 | lane bench `test=steady` |
| Equal latency on all lanes | equal | codewords start in the same cycle on every lane | top bench, every run |
| Dividers in phase after alignment | all five | 50 passed, 0 failed | `checks/four_state.sh` |
| Forwarded clock phases at reset | never short | shortest cl_clk phase 1,882 ps, s_axil_aclk 941 ps | `checks/four_state.sh` |
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks | lane build to GDS and its sign-off run; repeated with the same figures on the rebuilds of the third pass, the fifth pass and commit 1383e2a |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | *Top ECO rerun on the seventh pass*, commit 6bc4308 flow |
| Setup, lane, every corner and mode | no negative slack | +192 ps (func, SS) | lane sign-off run |
| Hold, lane, every corner and mode | no negative slack | +8.7 ps (func, SS), +9.5 ps (shift, FF) | lane sign-off run |
| Setup, top | no negative slack | +29.5 ps (func, SS) after the setup ECO, met at every corner in both modes; flat timing -22.8 ps at the lane 3 scan input from scan_in[12] (func, SS) | top route and sign-off, fifth pass; flat timing |
| Hold, top | no negative slack | functional -7.7 ps (SS), -0.8 ps (TT), -1.3 ps (FF) on one scan input each; shift -4.9 to -7.8 ps on 2 pass_in endpoints; flat -59.1 ps on 556 shift endpoints (SS) | top route and sign-off, fifth pass; flat timing |
| Insertion, lane 350 / 420 ps | at most | 318.6 ps core_clk, 335.5 and 330.6 ps divided (max, SS) | lane build to GDS |
| Insertion, block 595 / 714 ps | at most | met through the hierarchy at SS: core_clk 588.7 ps, clk_div2 605.3 ps, clk_div4 626.8 ps max | flat timing, fifth pass |
| Skew in a domain, 80 ps (lane), 100 ps through the hierarchy | at most | lane 14, 16 and 26 ps; top core_clk 39.6, clk_div2 16.5, clk_div4 88.5 ps (misses); through the hierarchy core_clk 60.7, clk_div2 96.9, clk_div4 88.5 ps (SS) | lane build to GDS; flat timing, fifth pass |
| Crossing skew, 80 ps in a lane, 100 ps top to lane | at most | met at every crossing; top clk_div4 to clk_div2 60.1 ps, top to lane 49.1 ps at most (SS) | flat timing, fifth pass |
| SLVT share | at most 35% of cells | 0% at both levels | `checks/cell_share.tcl` |
| Static IR drop | 1% lane, 2% top, 3% together | lane 0.27% (VDD), 0.24% (VSS); top 0.84% (VDD) and 1.83% (VSS); together 1.11% and 2.07% | lane sign-off run; top route and sign-off, fifth pass; `checks/ir_sum.py` |
| Channels between lanes | at most 12 um | 6.264 um | `checks/channels.tcl` |
| Utilization | 52% lane, 54% top at the start | lane 52.0%; top 55.8% routed (fifth pass) | `checks/utilization.tcl` |
| Macro keep-out | no cell within 1.08 um of a macro | the lane has no macro; top 0 cells, routed (fifth pass) | `checks/floorplan_check.tcl` |
| Top strip tracks | no global route overflow | 0 overflow, worst cut 71.6% of M4 and 62.9% of M6 tracks, with a 10% reserve on M4 to M7 | top route and sign-off, fifth pass |
| Scan chains | 20 chains, every flop without an asynchronous clear | lane 4 chains of 2,634 flops, top 20 chains of 15,384, all shift | `checks/scan_shift.sh` |
| Cells, synthesis | at most 1.5 x 48,000 lane, 1.5 x 32,000 top | 32,829 lane, 37,334 top | lane and top synthesis, third pass |
| Coverage | 90% of lines and branches | lane 100% / 99.4%, top 100% / 99.7% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 18, top 29 and 16 | `signoff run --only design,bench,mutants`, *Mutant survivors* |

Open at the top, from the fifth pass's full sign-off run and its flat
timing: hold by up to 7.8 ps, pin slew at 95 pins at SS, the top's clk_div4
skew, and flat timing across the hierarchy, whose two causes (the port
reference of the flat session and the lane views' missing derate) are fixed
in the scripts but not yet run on a top built with them. The M8 pair of the
bottom strip is gone from the grid script's output but not yet checked by a
routed sign-off run. The lane bench's `pin_cycle_reset` test fails on the
RTL (a lane reset of one pin cycle after the first pull leaves stale words
and pulls); the interface specification's minimum lane_rst pulse is now two
pin cycles, which the RTL meets, and the test stays in the bench as a listed
miss (*Mutant survivors*). Each open item
stands in `signoff/pending` with its figure.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS at both levels signs the design off. It also needs
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys with
its built-in read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick for
the pictures, Python 3 with numpy and pytest, and, for `make model` only,
Debian's `rumur` package.

## Use

The test command is

    make check

which runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the lane flow through global placement with
`signoff run --early` on it, the scan shift and floorplan checks on the placed
lane, the top's synthesis with `signoff run --early` on its netlist, and the
four-state simulation. It ends with a line of passed and failed checks.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs `signoff` on each and
then the project's own checks (flat timing and clock figures across the
hierarchy, the IR drop of both levels added, utilization, SLVT share,
floorplan, channels, scan shift and the four-state simulation). It takes
hours and counts only SIGNOFF PASS.

| Target | Does |
|---|---|
| `make lane` | lane synthesis, floorplan, grid and placement |
| `make lane-timing`, `make lane-views` | lane clock tree, routing, GDS and extracted timing; its LEF and one Liberty view a corner |
| `make top-synth`, `make top-place` | top synthesis, then floorplan, grid and placement |
| `make top-cts`, `make top-route`, `make top-finish`, `make top-timing` | top clock tree with hold repair in both modes; global route with the clock balance and design repair, shift-mode hold on its wires at SS and FF, then functional hold at FF and detailed routing; a setup ECO by LVT swaps on the routed wires; fill, GDS and extraction; extracted timing |
| `make top-fix` | the hold and slew ECO on the routed top, before fill and GDS |
| `make handoff`, `make handoff-check` | the hand-off views of both levels and their own checks |
| `make top-regions` | the picture of the top's regions above |
| `make model` | both Murphi models of the credit and queue protocol |
| `make four-state`, `make scan-shift`, `make flat-timing`, `make ir-sum`, `make channels` | the project's own checks |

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
| checks/ | the project's own checks, the landing script and the sign-off script |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records, recorded sign-off figures and layout pictures |
