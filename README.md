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

The design is **not signed off**. The `make signoff` run at commit 58198a7
(record *Short rst_n pulses and the rebuild from a clean checkout*, fifth
attempt) gave `SIGNOFF PASS ilkn_lane: 27 passed`, but the top's sign-off
failed two checks. The static IR drop of the top's VSS is 2.21% against its
2% share (1.97% on the port wire run), cause not traced. The port skew of
`core_clk` is 416.1 ps at SS against 47.1 ps: the reset sequencer change moved two flip-flops off the scan chains,
and the restitched chain 18 now ends at the clk_div4 divider flip-flop, which
sits at the clock root (84.6 ps) and drives `scan_out[18]`, a port timed on
`core_clk` in functional mode. Every other check of the top's sign-off passed,
setup +8.0 ps at SS among them. Of the own checks, flat timing fails by
7.6 ps at SS from `scan_in[14]` into lane 3, a path that the top's sign-off,
timing through the lane's views, reads at +20.9 ps (the views' transition
weakness below). The three items stand in `signoff/pending`. The run
started from a clean checkout with an empty build folder and was resumed in
the same worktree after each stop, so its stage databases come from five
attempts at commits whose inputs to each stage are equal by content to those
of 58198a7 (make redoes a stage only when the content of an input changes).
The hand-off views of both levels were built from its final databases and
pass their checks. Release 1.0 (commit given under Release 1.0 below) is the
last `make signoff` run whose sign-off passed at both levels.

The specification is in doc/ (*Specification*, *Interface specification*,
*Integration notes*, *Design review*) and the run records are in runs/.

## RTL freeze

The RTL is frozen at commit 0165cfb. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

"Run" names the bench run, the record in runs/ or the check that gave the
figure; the records say which commit each run used. "Fifth attempt" is the
`make signoff` run at commit 58198a7 (record *Short rst_n pulses and the
rebuild from a clean checkout*). Rows that name an earlier run were not
measured again on it. The release 1.0 run (record *Release 1.0*) rebuilt both
levels from a clean checkout with the RTL before the reset sequencer change.

| Target | Limit | Result | Run |
|---|---|---|---|
| Client payload, workload mix | at least 188 Gb/s | 189.55 Gb/s | top bench `test=workload` |
| Lane latency, pins to PMA register | at most 32 core_clk cycles | 27 | lane bench `test=steady` |
| Equal latency on all lanes | equal | codewords start in the same cycle on every lane | top bench, every run |
| Dividers in phase after alignment | all five | 50 passed, 0 failed | `checks/four_state.sh` |
| Forwarded clock phases at reset | never short | shortest cl_clk phase 1,882 ps, s_axil_aclk 941 ps | `checks/four_state.sh` |
| Short rst_n pulse, between two edges | divided resets held until L + 17, `s_axil_aresetn` 0 until L + 39 | `cl_ready` rises in cycle L + 21, `s_axil_aresetn` in L + 39, no AXI ready before the first edge that samples it high, pulses in all four phases at three offsets (RTL) | top bench `test=reset_pulse` |
| Release sign-off, both levels | `signoff run --release` passes | SIGNOFF PASS, lane 27 and top 29 checks | `make signoff`, *Release 1.0* |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (record not applicable in a run that records; 28 with the same figures at commit c49f189) | fifth attempt |
| Top sign-off | SIGNOFF PASS | **fails** `clocks` (port skew of `core_clk` 416.1 ps at SS against 47.1 ps, `scan_out[18]` driven by the clk_div4 divider flip-flop) and `ir` (VSS 2.21% against 2%), both pending | fifth attempt |
| Setup, lane, every corner and mode | no negative slack | +192 ps (func, SS) | lane sign-off run |
| Hold, lane, every corner and mode | no negative slack | +8.7 ps (func, SS), +9.5 ps (shift, FF) | lane sign-off run |
| Setup, top | no negative slack | +8.0 ps (func, SS, AXI write path to `u_control/_2324_`), met at every corner in both modes; flat **-7.6 ps** (func, SS, `scan_in[14]` into lane 3), pending | top sign-off, fifth attempt; flat timing, fifth attempt |
| Hold, top | no negative slack | +4.7 ps (shift, FF), functional +6.1 ps (FF); flat met at SS and in functional mode at FF (+5.6 ps), the shift sessions had not ended when this was written | top sign-off, fifth attempt; flat timing, fifth attempt |
| Insertion, lane 350 / 420 ps | at most | 318.6 ps core_clk, 335.5 and 330.6 ps divided (max, SS) | lane build to GDS |
| Insertion, block 595 / 714 ps | at most | met at SS: top core_clk 569.2 ps, clk_div2 553.8 ps, clk_div4 582.4 ps max; through the hierarchy 585.4, 602.0 and 597.1 ps max | flat timing, fifth attempt |
| Skew in a domain, 80 ps, 100 ps through the hierarchy | at most | lane 14, 16 and 26 ps; top core_clk 50.0, clk_div2 10.4, clk_div4 68.1 ps; through the hierarchy core_clk 66.2, clk_div2 58.6, clk_div4 82.9 ps (SS) | lane build to GDS; flat timing, fifth attempt |
| Crossing skew, 80 ps in a lane, 100 ps top to lane | at most | met at every crossing at SS; top to lane 57.3 ps at most, within the top 41.6 ps at most | flat timing, fifth attempt |
| SLVT share | at most 35% of cells | 0% at both levels | `checks/cell_share.tcl` |
| Static IR drop | 1% lane, 2% top, 3% together | lane 0.27% (VDD), 0.24% (VSS); top 1.21% (VDD) and **2.21% (VSS), over**; together 1.48% and 2.45% | lane and top sign-off, fifth attempt; `checks/ir_sum.py` |
| Channels between lanes | at most 12 um | 6.264 um | `checks/channels.tcl`, fifth attempt |
| Utilization | 52% lane, 54% top at the start | lane 52.0%; top 55.7% routed | `checks/utilization.tcl`, fifth attempt |
| Macro keep-out | no cell within 1.08 um of a macro | the lane has no macro; top 0 cells, routed | `checks/floorplan_check.tcl`, fifth attempt |
| Top strip tracks | no global route overflow | 0 overflow (global route, third attempt of the reset rebuild); worst cut 71.6% of M4 and 62.9% of M6 tracks, with a 10% reserve on M4 to M7, on the fifth pass | top route and sign-off, fifth pass |
| Scan chains | 20 chains, every flop without an asynchronous clear | lane 4 chains of 2,634 flops; top 20 chains of 15,382 on the fifth attempt, whose shift simulation had not ended when this was written, and 15,384, all shifting, on the port wire run | `checks/scan_shift.sh` |
| Cells, synthesis | at most 1.5 x 48,000 lane, 1.5 x 32,000 top | 32,829 lane, 38,246 top | lane and top sign-off, fifth attempt |
| Coverage | 90% of lines and branches | lane 100% / 99.4%, top 100% / 99.7% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 18, top 29 and 17; lane 96 and 99 and top 14 proved to change no specified output, top 97 at the lane under the top's reset pulses | `signoff run --only design,bench,mutants`, `checks/mutant_proofs.py`, *Mutant survivors* |

Weaknesses that remain: the lane's timing views were written at 0 ps of
transition, so the top's timing through them reads up to 43.6 ps more setup
slack at the lane inputs than flat timing, which now fails one such path (see
above); a writer that makes the views depend on transition was tried on
scratch views but is not in the repository (*Flat timing and clock figures
across the hierarchy*). The AXI input paths carry up to ten hold
buffers each and meet setup at SS only after LVT swaps in two ECO stages
(*Short rst_n pulses and the rebuild from a clean checkout*). The lane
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
hours and counts only SIGNOFF PASS.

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
