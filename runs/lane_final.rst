Lane build to GDS and its sign-off run
======================================

The lane was rebuilt from its synthesis to GDS by ``make lane-timing
lane-views`` on eight threads, with the stages of commit 758edf5 and the RTL
of commit 31ddc51 (the lane RTL is unchanged since the trial), and then signed
off by ``signoff run signoff/ilkn_lane.toml``. This is the lane that the top
reads.

The clock tree stages changed from the trial in three ways. The divider flops
take the core_clk pin through a buffer of their own, so no register sits on
the pin net. The core_clk delay chain stops 20 ps under the later divided
clock instead of 10 ps, which took the core_clk insertion under the 350 ps
target. repair_design runs with the scan case analysis lifted and a slew
margin of 20 ps, because the routed wires of the trial gave the scan enable
pins 40 ps more slew than the estimate.

Detailed routing took 56 minutes and ended with no violation after eight
iterations (13,014 after the first):

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The finishing stage's extracted timing, one corner a session
(``logs/6_timing_slow.log`` and ``logs/6_timing_fast.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - insertion, core_clk (mean / max)
     - 310.6 / 318.6 ps
     - 180.5 / 188.0 ps
     - 350 ps
   * - insertion, clk_div2 (mean / max)
     - 328.9 / 335.5 ps
     - 178.1 / 183.7 ps
     - 420 ps
   * - insertion, clk_div4 (mean / max)
     - 316.6 / 330.6 ps
     - 172.5 / 182.8 ps
     - 420 ps
   * - skew in each domain
     - 13.9 / 16.1 / 25.8 ps
     - 13.8 / 11.9 / 18.7 ps
     - 80 ps
   * - worst crossing skew
     - 28.6 ps
     - 18.5 ps
     - 80 ps
   * - setup WNS core_clk / clk_div2 / clk_div4
     - +196.2 / +408.5 / +581.1 ps
     - +330.0 / +771.0 / +695.8 ps
     - 0
   * - hold WNS core_clk / clk_div2 / clk_div4
     - +39.7 / +8.7 / +19.5 ps
     - +11.8 / +11.5 / +10.2 ps
     - 0

The hold repair inserted 444 buffers at the slow corner and 1,051 at the fast
one. The lane has 32,871 cells and 4,593 um2 of cell area (52.0% of its core),
with no SLVT cell.

A first sign-off run passed every check it ran except two. ``structure``
failed on three unread inputs, ``st_word[66]``, ``st_word[133]`` and
``st_word[200]``, which are bit 66 of the three words and are dropped by the
transcoder by design. They are now listed under ``[[allow]]`` with that
reason. ``record`` failed because runs/signoff.csv had no row yet.

The second run, of every check with ``--record`` (four jobs, 27 minutes),
signed the lane off and wrote its figures to runs/signoff.csv:

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ilkn_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   ir drop/VDD  0.27429 % (at most 1), 1.92 mV at clkbuf_leaf_9_core_clk_leaves1814
   power total  10.73 mW on the run test=steady,lane=0, mode func, corner TT
   setup_slack_ns=0.19235 hold_slack_ns=0.008666 (func, SS)

Not judged there: the LVS check notes that ASAP7 has no LVS deck, so it
traced the GDS's metal and vias to the cells' pins and extracted no device.
The equivalence check notes that 369 of 7,956 compare points (encoder parity
bits) rest on 20,000 random cycles and not on a full proof. Antennas are not
applicable, since the kit has no antenna rules. Three mutants of 30 survived
(3, 16 and 18), which *Mutant survivors* explains.
The lane's power comes from the lane bench's steady run, not from the
top's workload.
