Mutant survivors
================

First pass
----------

The lane's mutant check failed once in continuous integration: it had caught
exactly 26 of 30 locally, and one proof that timed out under load turned a
replaced mutant into a survivor. The benches were then extended (commit
31ddc51) and both levels were run again with ``signoff run --only
design,bench,coverage,mutants`` on six jobs.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Survivors before
     - Survivors after
   * - ilkn_lane, all
     - 0, 3, 12, 16, 18
     - 3, 16, 18
   * - ilkn_lane, control
     - 96, 99
     - 96, 99
   * - ilkn_tx, all
     - 14, 25, 27
     - 14
   * - ilkn_tx, control
     - 97, 101, 104, 109
     - 97, 101, 104, 109

The new tests: noise on the lane's cfg and st pins between the phases in which
the interface specification samples them (caught 0), a lane reset in scan
capture mode (12), a top scan capture run in which cl_clk, s_axil_aclk and
the pass-through rank must follow scan_clk with pass_rst_n passed straight
through (25 and 27), absolute start-up cycles, a status clear raced against a
one-cycle phase fault at every offset, and lane_rst pulses through the
start-up.

Second pass
-----------

Each survivor of the first pass was read against the RTL and the
specification, and the lane bench was extended where a legal stimulus could
reach the mutated logic. The top bench is unchanged. Both levels were run with
``signoff run --only design,bench,mutants`` on three jobs, on commit 1383e2a
before the bench change and with it. The draw did not move.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Caught before
     - Caught after
     - Limit
     - Survivors after
   * - ilkn_lane, all
     - 28 of 30
     - 28 of 30
     - 26
     - 3, 16
   * - ilkn_lane, control
     - 18 of 20
     - 18 of 20
     - 14
     - 96, 99
   * - ilkn_tx, all
     - 29 of 30
     - 29 of 30
     - 26
     - 14
   * - ilkn_tx, control
     - 16 of 20
     - 16 of 20
     - 14
     - 97, 101, 104, 109

Lane 18 was replaced as equivalent in both lane runs, because its proof
finished in time, so the lane's figure of 27 in the first pass is 28 here with
no new kill. The lane's bench check took 36 s before the change and 44 s with
it, and its mutant check 297 s and 276 s. The top's mutant check took 851 s
and 909 s.

With the change, ``signoff run --only lock,design,bench,coverage,mutants`` on
three jobs ends SIGNOFF PARTIAL at both levels with all five checks passed and
the same survivors. The lane covers 100% of lines and 99.4% of branches.

The startup run now gives one pin cycle of lane_rst (four core_clk cycles,
falling in phase 3) at every step from 24 to 56 pin cycles after the previous
release, ahead of its two-pin-cycle sweep. These steps lie before the first
pull, so the lane must restart cleanly from each. The sweep catches none of
the drawn survivors. It does catch a lane whose ``kind_line[15]`` keeps
shifting during reset, the lane form of top survivor 97: a scratch copy of
the RTL with that change, not kept, failed the new startup run and passed
every run of the old lane bench.

A new lane test, ``pin_cycle_reset``, gives the same one-pin-cycle reset at
steps 50 to 72. It fails on the unmutated RTL from step 57, once the first
pull has been decided, and is therefore not in the lane's run list:

::

    cycle 1777: st_pull 2, 5 cycles after lane_rst fell
    lane2: codeword 0 ending in cycle 3620 has a nonzero syndrome
    BENCH FAIL

The interface specification asked for lane_rst to be high for at least two
core_clk cycles, and this reset met that rule. A reset that the registered
lane_rst shows at only one phase 0 edge clears ``pull_q`` at the same edge at
which st_pull takes its old value again, so a pull decided before the reset
leaves the lane after it. The same reset 300 pin cycles into
a run also puts four stale PMA words out in cycles R + 2 to R + 5 and a pull of
3 in R + 5 to R + 8 (scratch run, not kept). The RTL is frozen and the
top holds ``lane_rst`` far longer, so the interface specification's minimum is
now two pin cycles (eight core_clk cycles), which the ``startup`` test gives
at every step of the start-up and while running. ``pin_cycle_reset`` stays in
the bench and fails: it now lies outside the specification, and it stays
listed as a miss until the RTL leaves nothing behind after a one-pin-cycle
reset.

Why each survivor escapes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - lane 3 (``start_seen`` reset value)
     - Shows only when the framer leaves reset at the clk_div4 edge at which
       the start-up counter, standing at the framer's start value, is reset.
       That needs a one-pin-cycle reset after the first pull, which the
       unmutated lane fails (``pin_cycle_reset``).
   * - lane 16 (``stock_fault`` stuck at 0)
     - ``need[0]`` always includes the words of the block at the tap, so
       ``stock + pull`` falls short of them only when the shortfall is above
       3, which is ``pull_fault``. The term is redundant and no input reaches
       it alone.
   * - lane 96 (``need[15]`` not reset)
     - Stage 15 keeps running for at most one reset cycle. Each later stage
       takes 3 from the carry and the cleared kind line adds nothing, so its
       stale value (10 at most) is gone by ``need[12]``. Equivalent, but the
       proof does not finish within its time.
   * - lane 99 (``words_ready`` high in reset)
     - In the first reset cycle it can load one block into the transcoder
       queue while the queue's count is reset. That block leaves only if the
       queue runs empty before the first block after reset, where the PMA
       content is not specified and ``sts_buffer_error`` is set either way.
   * - top 14 (transcoder cut bit 3, bit 129)
     - With bit 3 forced, the cuts 36, 100, 164 and 228 become 44, 108, 172
       and 236, and none of them crosses 129. Equivalent. The top is too
       large for the proof.
   * - top 97 (``kind_line[15]`` of lane 2 shifts in reset)
     - Needs a lane reset seen at a single phase 0 edge. After any rst_n the
       sequencer holds lane_rst for at least 29 core_clk cycles, in function
       and in scan mode. The lane form is caught by the startup run.
   * - top 101 (lane 2 status sampled in the other phase)
     - The AXI registers run on clk_div2, made by a flip-flop, so in
       zero-delay simulation they sample after the core_clk registers of the
       same edge and see the same value in both phases. In scan mode the
       one-cycle shift would show in a STATUS read, but the interface
       specification gives no STATUS timing in scan mode, so no test was
       written and this was not simulated.
   * - top 104 (``encode_valid`` high while the framer is stopped)
     - The encoder is restarted by ``encode_first`` in the framer's first
       cycle, and parity is placed only while the framer runs. Equivalent.
   * - top 109 (``item[4]`` toggles while the framer is stopped)
     - The start sets ``item`` to 0 before the framer reads it. Equivalent.

Lane 96 and top 14, 104 and 109 were judged equivalent by reading the RTL,
not by a proof. The reasons for lane 3, 99 and top 101 were read from the
RTL and, for lane 3, from the failing ``pin_cycle_reset`` runs.
