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

Both levels pass sign-off on the current layout, and no check is pending.
The `make signoff` run at commit 1498a1a gave `SIGNOFF PASS ilkn_lane: 27
passed`, and every own check of the script passed. Its top sign-off failed
`clocks` and `ir` only on four `signoff/pending` rows whose misses the run had
closed, and run again on the same databases without those rows it gave
`SIGNOFF PASS ilkn_tx: 29 passed` (record *Scan chain tail, first-row ground
rail and lane-pin swaps*). The run resumed from the stage databases of an
earlier `make signoff` run that started from a clean checkout with an empty
build folder (record *Short rst_n pulses and the rebuild from a clean
checkout*), at commits whose inputs to each stage are equal by content to
those of 1498a1a, since make redoes a stage only when the content of an input
changes. The release run of the current flow, `make signoff` with the release
bars from an empty build folder, has rebuilt the lane and passed its sign-off,
and rebuilt the top through its setup ECO stage with every stage database equal
byte for byte to the ECO run's. It was stopped in the next ECO stage and goes on from that
stage (record *Release run with the ECO stages, first part*). Until it ends,
release 1.0 (below) is the last complete release run.

The specification is in doc/ (*Specification*, *Interface specification*,
*Integration notes*, *Design review*) and the run records are in runs/.

## RTL freeze

The RTL is frozen at commit 0165cfb. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

"Run" names the bench run, the record in runs/ or the check that gave the
figure; the records say which commit each run used. "ECO run" is the `make
signoff` run at commit 1498a1a with the top's sign-off run again after its
stale pending rows were removed (record *Scan chain tail, first-row ground
rail and lane-pin swaps*). Rows that name an earlier run were not measured
again on it. The release 1.0 run (record *Release 1.0*) rebuilt both levels
from a clean checkout with the RTL before the reset sequencer change.

| Target | Limit | Result | Run |
|---|---|---|---|
| Client payload, workload mix | at least 188 Gb/s | 189.55 Gb/s | top bench `test=workload` |
| Lane latency, pins to PMA register | at most 32 core_clk cycles | 27 | lane bench `test=steady` |
| Equal latency on all lanes | equal | codewords start in the same cycle on every lane | top bench, every run |
| Dividers in phase after alignment | all five | 50 passed, 0 failed | `checks/four_state.sh` |
| Forwarded clock phases at reset | never short | shortest cl_clk phase 1,882 ps, s_axil_aclk 941 ps | `checks/four_state.sh` |
| Short rst_n pulse, between two edges | divided resets held until L + 17, `s_axil_aresetn` 0 until L + 39 | `cl_ready` rises in cycle L + 21, `s_axil_aresetn` in L + 39, no AXI ready before the first edge that samples it high, pulses in all four phases at three offsets (RTL) | top bench `test=reset_pulse` |
| Release sign-off, both levels | `signoff run --release` passes | SIGNOFF PASS, lane 27 and top 29 checks | `make signoff`, *Release 1.0* |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (record not applicable in a run that records; 28 with the same figures at commit c49f189) | ECO run |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, after the four stale pending rows were removed (27 passed with `clocks` and `ir` failing only on those rows in the `make signoff` run) | ECO run, top sign-off again |
| Setup, lane, every corner and mode | no negative slack | +192 ps (func, SS) | lane sign-off run |
| Hold, lane, every corner and mode | no negative slack | +8.7 ps (func, SS), +9.5 ps (shift, FF) | lane sign-off run |
| Setup, top | no negative slack | +8.1 ps (func, SS, AXI write path to `u_control/_2324_`), met at every corner in both modes; flat +25.4 ps (func, SS) | top sign-off and flat timing, ECO run |
| Hold, top | no negative slack | +4.5 ps (shift, FF), functional +6.2 ps (FF); flat +4.5 ps (shift, FF) and +5.2 ps (func, FF) | top sign-off and flat timing, ECO run |
| Insertion, lane 350 / 420 ps | at most | 318.6 ps core_clk, 335.5 and 330.6 ps divided (max, SS) | lane build to GDS |
| Insertion, block 595 / 714 ps | at most | met at SS: top core_clk 569.5 ps, clk_div2 553.8 ps, clk_div4 582.2 ps max; through the hierarchy 586.3, 602.9 and 598.0 ps max | flat timing, ECO run |
| Skew in a domain, 80 ps, 100 ps through the hierarchy | at most | lane 14, 16 and 26 ps; top core_clk 50.1, clk_div2 10.4, clk_div4 68.1 ps; through the hierarchy core_clk 67.0, clk_div2 59.5, clk_div4 83.9 ps (SS) | lane build to GDS; flat timing, ECO run |
| Crossing skew, 80 ps in a lane, 100 ps top to lane | at most | met at every crossing at SS; top to lane 57.9 ps at most, within the top 39.7 ps at most | flat timing, ECO run |
| SLVT share | at most 35% of cells | 0% at both levels | `checks/cell_share.tcl` |
| Static IR drop | 1% lane, 2% top, 3% together | lane 0.27% (VDD), 0.24% (VSS); top 1.21% (VDD) and 1.40% (VSS); together 1.48% and 1.64% | lane and top sign-off, ECO run; `checks/ir_sum.py` |
| Channels between lanes | at most 12 um | 6.264 um | `checks/channels.tcl`, ECO run |
| Utilization | 52% lane, 54% top at the start | lane 52.0%; top 55.7% routed | `checks/utilization.tcl`, ECO run |
| Macro keep-out | no cell within 1.08 um of a macro | the lane has no macro; top 0 cells, routed | `checks/floorplan_check.tcl`, ECO run |
| Top strip tracks | no global route overflow | 0 overflow (global route, third attempt of the reset rebuild); worst cut 71.6% of M4 and 62.9% of M6 tracks, with a 10% reserve on M4 to M7, on the fifth pass | top route and sign-off, fifth pass |
| Scan chains | 20 chains, every flop without an asynchronous clear | lane 4 chains of 2,634 flops; top 20 chains of 15,382, all shifting | `checks/scan_shift.sh`, ECO run |
| Cells, synthesis | at most 1.5 x 48,000 lane, 1.5 x 32,000 top | 32,829 lane, 38,246 top | lane and top sign-off, ECO run |
| Coverage | 90% of lines and branches | lane 100% / 99.4%, top 100% / 99.7% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 18, top 29 and 17; lane 96 and 99 and top 14 proved to change no specified output, top 97 at the lane under the top's reset pulses | `signoff run --only design,bench,mutants`, `checks/mutant_proofs.py`, *Mutant survivors* |

Weaknesses that remain: the lane's timing views were written at 0 ps of
transition, so the top's timing through them reads up to 43.6 ps more setup
slack at the lane inputs than flat timing. The late setup ECO gives paths
into lane pins 30 ps more margin for that, and flat timing passes, but the
views themselves are unchanged. A writer that makes them depend on
transition was tried on scratch views but is not in the repository (*Flat
timing and clock figures across the hierarchy*). Scan chain 18 reaches its
last register from the divider flip-flops at the clock root through 24 hold
buffers, added by an ECO on the routed top rather than by the scan stitching
(*Scan chain tail, first-row ground rail and lane-pin swaps*). The AXI input paths carry up to ten hold
buffers each and meet setup at SS only after LVT swaps in two ECO stages
(*Short rst_n pulses and the rebuild from a clean checkout*). The buffers
come from shift-mode hold at FF, where the inputs count from scan_clk's mean
register arrival and the scan flop's view checks D whatever SE is (*AXI
input hold buffers*). The lane
bench's `pin_cycle_reset` test fails on the RTL (a lane reset of one pin cycle
after the first pull leaves stale words and pulls); the interface
specification's minimum lane_rst pulse is two pin cycles, which the RTL meets,
and the test stays in the bench, outside the sign-off runs, as a listed miss
(*Mutant survivors*).

## Release 1.0

Release 1.0 is the commit that adds the record *Release 1.0* to runs/. Its
flow, RTL and constraints are those of commit cd33629, from which the release
run rebuilt both levels, and its hand-off stage is that of commit 9851b88,
which built the hand-off views from the release run's databases. The flow
change recorded in *Top clock pins far from their leaf, setup ECO stage*
follows the release and has been run only from the release run's routed
database to the finishing stage.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS at both levels signs the design off. It also needs
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys with
its built-in read_slang, SymbiYosys (`sby`) with Yices for the mutant proofs,
Verilator, Icarus Verilog, KLayout, ImageMagick for the pictures, Python 3
with numpy and pytest, and, for `make model` only, Debian's `rumur` package.

## Use

The test command is

    make check

which runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the lane flow through global placement with
`signoff run --early` on it, the scan shift and floorplan checks on the placed
lane, the top's synthesis with `signoff run --early` on its netlist, the
four-state simulation and the mutant proofs (`checks/mutant_proofs.py`). It
ends with a line of passed and failed checks.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs `signoff` on each and
then the project's own checks (flat timing and clock figures across the
hierarchy, the IR drop of both levels added, utilization, SLVT share,
floorplan, channels, scan shift and the four-state simulation). It takes
hours and counts only SIGNOFF PASS. A release run is
`make signoff SIGNOFF_FLAGS=--release`. Sign-off refuses `--record` in a
release run, so figures are recorded in a run of their own.

| Target | Does |
|---|---|
| `make lane` | lane synthesis, floorplan, grid and placement |
| `make lane-timing`, `make lane-views` | lane clock tree, routing, GDS and extracted timing; its LEF and one Liberty view a corner |
| `make top-synth`, `make top-place` | top synthesis, then floorplan, grid and placement |
| `make top-cts`, `make top-route`, `make top-finish`, `make top-timing` | top clock tree with hold repair in both modes; global route with the clock balance and design repair, shift-mode hold on its wires at SS and FF, then functional hold at FF and detailed routing; a setup ECO by LVT swaps on the routed wires; fill, GDS and extraction; extracted timing |
| `make top-fix`, `make top-swap`, `make top-rails`, `make top-chain` | the hold and slew ECO on the routed top, a late setup ECO by LVT swaps on its wires, via stacks down to the ground rail under the M5 straps' ends, and the scan chain ECO that moves a leaf register behind the divider registers at a chain's end, before fill and GDS |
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
