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

![ilkn_tx routed, the four lanes along the south edge](runs/ilkn_tx_routed.png)

The design is **not signed off**. The lane is signed off: `signoff run` of
every check gives SIGNOFF PASS on the lane built from a clean state to GDS
(run record: *Top rebuild and sign-off, third pass*, which rebuilt it). The
top's fourth pass was built to GDS with the lanes' views and a setup ECO on
its routed database, and its full `signoff run` (run record: *Top route and
sign-off, fourth pass*) ends SIGNOFF FAIL. Its routing check finds about
49,000 markers, most of them M2 minimum area, because the setup ECO stage
extracted parasitics before it wrote its database, which drops the detailed
router's patches; the stage must write the database first, and has not been
rebuilt so. Its other misses are DRC markers of
seven rules in the top cell (most of them M1-to-M2 via enclosure and M7
widths) and five M2 shapes missing from the GDS, which the LVS trace fails
on too, a VSS drop of 11.7% in the bottom row against 2% (VDD 0.92%), pin
slew at 65 pins at SS, and shift-mode hold at FF on 6 input endpoints
(-8.1 ps). Its other failures were pending rows of the second pass that
the fourth pass no longer fails (the rtl check, functional and pass-through
hold, output timing, clock slew, the M6 width rule, the SRAM row's drop).
Runs of those checks alone with the rows replaced are in the same record.
The top and the block as a whole are open.
The specification is in doc/ (*Specification*, *Interface specification*,
*Integration notes*, *Design review*) and the run records are in runs/.

## RTL freeze

The RTL is frozen at commit 0165cfb. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

"Run" names the bench run, the record in runs/ or the check that gave the
figure; the records say which commit each run used. The top's figures are
those of its fourth pass, built with commit 9d573a2.

| Target | Limit | Result | Run |
|---|---|---|---|
| Client payload, workload mix | at least 188 Gb/s | 189.55 Gb/s | top bench `test=workload` |
| Lane latency, pins to PMA register | at most 32 core_clk cycles | 27 | lane bench `test=steady` |
| Equal latency on all lanes | equal | codewords start in the same cycle on every lane | top bench, every run |
| Dividers in phase after alignment | all five | 50 passed, 0 failed | `checks/four_state.sh` |
| Forwarded clock phases at reset | never short | shortest cl_clk phase 1,882 ps, s_axil_aclk 941 ps | `checks/four_state.sh` |
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks | lane build to GDS and its sign-off run; repeated with the same figures in the top rebuild, third pass |
| Top sign-off | SIGNOFF PASS | FAIL: 21 checks pass; routing, drc, lvs, ir, slack and electrical miss, each on a pending row now; rtl and clocks failed only on the second pass's rows, and alone with the rows replaced rtl passes | top route and sign-off, fourth pass |
| Setup, lane, every corner and mode | no negative slack | +192 ps (func, SS) | lane sign-off run |
| Hold, lane, every corner and mode | no negative slack | +8.7 ps (func, SS), +9.5 ps (shift, FF) | lane sign-off run |
| Setup, top | no negative slack | +42.0 ps (func, SS) after the setup ECO; flat timing met every setup path | top route and sign-off, fourth pass; flat timing |
| Hold, top | no negative slack | functional +4.1 ps (SS); shift -8.1 ps at FF on 6 cl_xoff input endpoints, flat -20.0 ps on 187 | top route and sign-off, fourth pass; flat timing |
| Insertion, lane 350 / 420 ps | at most | 318.6 ps core_clk, 335.5 and 330.6 ps divided (max, SS) | lane build to GDS |
| Insertion, block 595 / 714 ps | at most | met through the hierarchy at SS: core_clk 582.0 ps, clk_div2 598.6 ps, clk_div4 599.1 ps max | flat timing, fourth pass |
| Skew in a domain, 80 ps (lane), 100 ps through the hierarchy | at most | lane 14, 16 and 26 ps; top core_clk 42.0, clk_div2 11.3, clk_div4 71.8 ps; through the hierarchy core_clk 61.8, clk_div2 100.9, clk_div4 71.8 ps (SS) | lane build to GDS; flat timing, fourth pass |
| Crossing skew, 80 ps in a lane, 100 ps top to lane | at most | met at every crossing; top clk_div4 to clk_div2 66.6 ps, top to lane 53.6 ps at most (SS) | flat timing, fourth pass |
| SLVT share | at most 35% of cells | 0% at both levels | `checks/cell_share.tcl` |
| Static IR drop | 1% lane, 2% top, 3% together | lane 0.27% (VDD), 0.24% (VSS); top 0.92% (VDD) and 11.73% (VSS), worst in the bottom row below the lanes; together 1.19% and 11.98% | lane sign-off run; top route and sign-off, fourth pass; `checks/ir_sum.py` |
| Channels between lanes | at most 12 um | 6.264 um | `checks/channels.tcl` |
| Utilization | 52% lane, 54% top at the start | lane 52.0%; top 55.7% routed (fourth pass) | `checks/utilization.tcl` |
| Macro keep-out | no cell within 1.08 um of a macro | the lane has no macro; top 0 cells, routed (fourth pass) | `checks/floorplan_check.tcl` |
| Top strip tracks | no global route overflow | 0 overflow, worst cut 71.5% of M4 and 60.1% of M6 tracks, with a 10% reserve on M4 to M7 | top route and sign-off, fourth pass |
| Scan chains | 20 chains, every flop without an asynchronous clear | lane 4 chains of 2,634 flops, top 20 chains of 15,384, all shift | `checks/scan_shift.sh` |
| Cells, synthesis | at most 1.5 x 48,000 lane, 1.5 x 32,000 top | 32,829 lane, 37,334 top | lane and top synthesis, third pass |
| Coverage | 90% of lines and branches | lane 100% / 99.4%, top 100% / 99.7% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 and 18, top 29 and 16 | *Mutant survivors* |

Open at the top, from its sign-off run and flat timing of the fourth pass:
the routing markers left by the dropped router patches,
the VSS drop of 11.7% in the bottom row between the die's south edge and
the lanes (VDD drops 0.92%), DRC markers of seven rules in the top cell and
five M2 shapes that the GDS lacks (which also fails the LVS trace),
pin slew at 65 pins at SS, shift-mode hold at FF on 6 cl_xoff
input endpoints (-8.1 ps; flat timing -20.0 ps on 187), one shift-mode
register input that flat timing counts as unconstrained, and the clk_div2
skew through the hierarchy (100.9 ps against 100 ps). Every lane boundary
path, every other clock target and every crossing pass in flat timing. Each
open item stands in `signoff/pending` with its figure. The second pass's
misses in the rtl check, functional and pass-through hold, output timing,
clock slew at the lane port registers, the SRAM row's IR drop and the M6
width rule are gone.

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
