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
top was built to GDS with the lanes' views in its second pass, and that
pass's full `signoff run` (run record: *Top route and sign-off, second pass*)
ends SIGNOFF FAIL: the grid drops 18.8% (VDD) and 23.6% (VSS) in the SRAM row
against 2%, the M6 pads of the grid's via stacks break a 640 nm width rule,
clock slew at TT and pin slew at SS exceed their limits, the final netlist is
not proved equal to the RTL, and hold misses on one functional endpoint and
in shift mode. The third pass rebuilt both levels from an empty build folder
with changes aimed at each of those misses (grid and bump map, a synthesis
step that keeps the RTL's register names, clock tree clusters, design and
shift-mode hold repair on the global route); its lane signed off again with
the same figures, and its top routed globally with no overflow and met
timing on the global route's wires, but detailed routing stalled at 57
violations at the lanes' north edge, so the third pass's top has no GDS and
no sign-off run yet (run record: *Top rebuild and sign-off, third pass*).
The top and the block as a whole are open.
The specification is in doc/ (*Specification*, *Interface specification*,
*Integration notes*, *Design review*) and the run records are in runs/.

## RTL freeze

The RTL is frozen at commit 0165cfb. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

"Run" names the bench run, the record in runs/ or the check that gave the
figure; the records say which commit each run used. The top's figures are
those of its second pass, commit 19c43db, except where the run named is the
third pass.

| Target | Limit | Result | Run |
|---|---|---|---|
| Client payload, workload mix | at least 188 Gb/s | 189.55 Gb/s | top bench `test=workload` |
| Lane latency, pins to PMA register | at most 32 core_clk cycles | 27 | lane bench `test=steady` |
| Equal latency on all lanes | equal | codewords start in the same cycle on every lane | top bench, every run |
| Dividers in phase after alignment | all five | 50 passed, 0 failed | `checks/four_state.sh` |
| Forwarded clock phases at reset | never short | shortest cl_clk phase 1,882 ps, s_axil_aclk 941 ps | `checks/four_state.sh` |
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks | lane build to GDS and its sign-off run; repeated with the same figures in the top rebuild, third pass |
| Top sign-off | SIGNOFF PASS | FAIL: 21 checks pass; rtl, drc, slack, clocks, electrical fail, ir open, and structure and grid fail only on pending rows that this run emptied | top route and sign-off, second pass |
| Setup, lane, every corner and mode | no negative slack | +192 ps (func, SS) | lane sign-off run |
| Hold, lane, every corner and mode | no negative slack | +8.7 ps (func, SS), +9.5 ps (shift, FF) | lane sign-off run |
| Setup, top | no negative slack | -1.0 ps at SS on the lane 3 scan_out[1] to scan_out[13] port path, every register path met; flat -42.4 ps on the lane 3 scan input | top sign-off run, second pass; flat timing |
| Hold, top | no negative slack | functional -4.9 ps at FF on one endpoint; shift -50.8 ps at SS on 641 pass-through inputs, -56.0 ps on the s_axil_aclk output | top sign-off run, second pass |
| Insertion, lane 350 / 420 ps | at most | 318.6 ps core_clk, 335.5 and 330.6 ps divided (max, SS) | lane build to GDS |
| Insertion, block 595 / 714 ps | at most | met through the hierarchy at SS; top core_clk registers 561.6 ps max, clk_div4 650.4 ps max (extracted) | flat timing; top route and sign-off, second pass |
| Skew in a domain, 80 ps (lane), 100 ps through the hierarchy | at most | lane 14, 16 and 26 ps; top clk_div4 116.7 ps; through the hierarchy clk_div2 100.6 ps and clk_div4 116.7 ps | lane build to GDS, flat timing |
| Crossing skew, 80 ps in a lane, 100 ps top to lane | at most | met at every crossing in flat timing; top clk_div2 to core_clk 66.6 ps | flat timing |
| SLVT share | at most 35% of cells | 0% at both levels | `checks/cell_share.tcl` |
| Static IR drop | 1% lane, 2% top, 3% together | lane 0.27% (VDD), 0.24% (VSS); top 18.79% (VDD) and 23.62% (VSS), worst in the SRAM row; together 19.07% and 23.87% | lane sign-off run; top route and sign-off, second pass; `checks/ir_sum.py` |
| Channels between lanes | at most 12 um | 6.264 um | `checks/channels.tcl` |
| Utilization | 52% lane, 54% top at the start | lane 52.0%; top 55.8% routed | `checks/utilization.tcl` |
| Macro keep-out | no cell within 1.08 um of a macro | the lane has no macro; top 0 cells, routed | `checks/floorplan_check.tcl` |
| Top strip tracks | no global route overflow | 0 overflow, worst cut 72% of M4 and 62% of M6 tracks, with a 10% reserve on M4 to M7 | top rebuild, third pass |
| Scan chains | 20 chains, every flop without an asynchronous clear | lane 4 chains of 2,634 flops, top 20 chains of 15,384, all shift | `checks/scan_shift.sh` |
| Cells, synthesis | at most 1.5 x 48,000 lane, 1.5 x 32,000 top | 32,829 lane, 37,334 top | lane and top synthesis, third pass |
| Coverage | 90% of lines and branches | lane 100% / 99.4%, top 100% / 99.7% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 and 18, top 29 and 16 | *Mutant survivors* |

Open at the top, from its sign-off run and flat timing of the second pass:
the IR drop in the SRAM row (18.8% and 23.6%), the M6 width rule at the
grid's via stacks, clock slew at the lane port registers (158 ps at TT
against 60 ps), pin slew at 99 pins at SS, the
final netlist's equivalence with the RTL (registers of the scheduler and
striper that find no partner by name), shift-mode hold at the pass-through
inputs (-50.8 ps at SS) and the s_axil_aclk output, one functional hold
endpoint (-4.9 ps at FF) and one scan output (-1.0 ps at SS), the lane 3 scan
input in flat timing (-42.4 ps), and the clk_div4 skew (116.7 ps). Every lane
boundary path, every clock crossing and the insertion targets through the
hierarchy pass in flat timing. Each open item stands in `signoff/pending`
with its figure. The s_axil_aclk output miss is gone by construction: the
shift-mode constraints now declare the forwarded clocks as generated clocks
of scan_clk, as the functional ones do of the divided clocks.

Open in the third pass: the top's detailed routing (57 violations at the
lanes' north edge; the grid now keeps 1.08 um from each lane, not yet
routed), and with it the third pass's GDS, sign-off run, flat timing and own
checks on the final top. Synthesis still merges equal registers
(`second_chan` into `second_row`, the lanes' `st_count` copies into one),
which the rtl check may count as unpaired; it has not run on this pass.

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
| `make top-cts`, `make top-route`, `make top-finish`, `make top-timing` | top clock tree with hold repair in both modes; global route with the clock balance and design repair, shift-mode hold on its wires at SS and FF, then functional hold at FF and detailed routing; fill, GDS and extraction; extracted timing |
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
