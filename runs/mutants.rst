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

Third pass
----------

The survivors of the second pass were read again for a legal stimulus that
reaches them. One was found, for top 101, and the top bench's scan run now
gives it. For the others a proof was written where the tools could finish
one, run by ``python3 checks/mutant_proofs.py``. Both levels were run on
three jobs with these commands and an output folder of their own, on commit
8883345 before the bench change, the top on commit 6526f94 with it and the
lane again on commit 6e652ba:

::

    signoff run signoff/ilkn_lane.toml --only design,bench,mutants -j 3 --out build/signoff/mutants_lane
    signoff run signoff/ilkn_tx.toml --only design,bench,mutants -j 3 --out build/signoff/mutants_top

The lane bench did not change, so the lane's second run repeats its first.
The draw did not move.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Survivors before
     - Survivors after
     - Caught after
     - Limit
   * - ilkn_lane, all
     - 3, 16
     - 3, 16
     - 28 of 30
     - 26
   * - ilkn_lane, control
     - 96, 99
     - 96, 99
     - 18 of 20
     - 14
   * - ilkn_tx, all
     - 14
     - 14
     - 29 of 30
     - 26
   * - ilkn_tx, control
     - 97, 101, 104, 109
     - 97, 104, 109
     - 17 of 20
     - 14

.. list-table::
   :header-rows: 1

   * - Run
     - Bench check
     - Mutant check
     - Whole run
   * - ilkn_lane, before
     - 36 s
     - 181 s
     - 3 min 2 s
   * - ilkn_lane, after
     - 16 s
     - 185 s
     - 3 min 6 s
   * - ilkn_tx, before
     - 102 s
     - 625 s
     - 10 min 26 s
   * - ilkn_tx, after
     - 120 s
     - 631 s
     - 10 min 33 s

Proof runs shared the machine with both top runs, the second more than the
first. The scan run alone took 0.15 s before the change and 0.16 s with it in
a scratch Verilator build, so the longer bench check comes from that load and
not from the new test. The lane's two bench checks, 36 s and 16 s with the
same bench, show how far load moves these figures. The proof check takes
about 90 s on one core and runs in ``make check`` after the four-state
simulation.

New test
~~~~~~~~

In capture mode every divided domain runs on scan_clk, so the phase in which
the lane port registers sample a lane's status pins shows in the cycle at
which STATUS changes. Function runs cannot show it, because the clk_div2
registers that answer a read are clocked from a flip-flop and in zero-delay
simulation take the value of the same edge either way. The scan run now
releases rst_n under scan_clk, waits for ``s_axil_aresetn`` and drives AXI
reads and writes itself. It writes 1 to TEST.PHASE_SKEW and starts six STATUS
reads 0, 1 and 2 cycles after the write, removes the skew and clears STATUS.
The four lanes see the same pins in the same cycles and the top samples each
lane's status pins at the end of phases 0 and 2, so every read must give the
four PHASE_ERROR bits alike, the four BUFFER_ERROR bits alike and
PULL_MISMATCH clear. The test relies on no STATUS timing in capture, which
the interface specification does not give. The clear is a pulse of one
scan_clk cycle there, which the lane ports take only in odd phases, so it is
repeated with a growing delay until a read shows it. Top mutant 101 fails the
run with ``STATUS read 0x00000004 in scan mode, the lanes disagree``, as a
scratch copy of the RTL with the same change in lane 2's port registers (not
kept) had done before the sign-off run.

Proofs
~~~~~~

Each proof builds the mutated unit from the RTL by a text change given in
``tests/cases/mutant_proofs.json``, sets it beside the unchanged unit in a
wrapper under ``checks/mutant_proofs/`` and runs SymbiYosys. Both copies
start from all zeros, as sign-off's own proofs do, and every input is free
unless stated. Helper assertions on internal registers are proved together
with the outputs. A change that matches the RTL other than exactly once fails
the check. Each proof has a control, a change that does alter the outputs,
which the same wrapper must refute.

.. list-table::
   :header-rows: 1

   * - Case
     - Survivor
     - Claim
     - Result
   * - ``top14_cut_bit3_at_129``
     - top 14
     - The transcoder's outputs are equal under any inputs.
     - proved (PDR), 5 s
   * - ``lane96_need15_not_reset``
     - lane 96
     - The outputs of lane_input are equal under any inputs.
     - proved (k-induction), 8 s
   * - ``lane99_words_ready_in_reset``
     - lane 99
     - The outputs of lane_input and the transcoder's fault are equal, and the
       head is equal wherever block_due meets a queue that holds a block.
     - proved (k-induction), 8 s
   * - ``top97_kind15_shifts_in_reset``
     - top 97, in the lane's lane_input
     - The outputs of lane_input are equal when every rst_div4 pulse spans
       at least two clk_div4 edges.
     - proved (k-induction), 8 s
   * - ``lane_reset_function_mode``, ``lane_reset_scan_mode``
     - lane 3, top 97
     - Under the pin rules below, every rst_div4 pulse spans at least two
       clk_div4 edges, and framer_start is low at the codeword framer's first
       clk_div2 edge out of reset.
     - proved (PDR), 1 s each

The controls are need[0] left out of reset (refuted at step 57), the cut
change at squeezed[100] instead of squeezed[129], kind_line[15] shifting in
reset with rst_div4 pulses of one edge allowed (step 50), a lane_input that
misreads the framing bits of its words (step 3), and lane_rst pulses of one
pin cycle, which give an rst_div4 pulse of one edge (step 21) and, with that
assertion left out, framer_start high at the framer's first edge out of reset
(step 519, the case of ``pin_cycle_reset``). The check was also run with a control expected to pass
and with a change that no longer matches the RTL, and failed both times.

The lane_input proofs run core_clk and clk_div4 on one clock. The mutated
logic lies in the clk_div4 domain, and the free phase and st_word inputs let
in_words take any sequence, so every sequence that the two clocks can give
that domain is covered. The reset proofs run lane_clocking and lane_input on
their own clocks (Yosys clk2fflogic, core_clk a free input), with these pin
rules: lane_rst stays high for at least eight core_clk cycles once it rises,
and lane_align comes only while lane_rst is high and is followed by at least
eight more cycles of it. In the lane 99 proof one framing layer serves both
copies. Its registers take words_ready only outside reset, where the proof
shows the two copies' words_ready equal, and that reading of the framing
layer was not proved.

The lane bench's startup run gives one-pin-cycle resets before the first
pull, which the pin rules leave out, so the proofs say nothing about those
runs.

Remaining survivors
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - lane 3 (``start_seen`` reset value)
     - Shows only if framer_start is high at the codeword framer's first
       clk_div2 edge out of reset, which the reset proofs exclude under the
       pin rules in both modes. That start_seen is read only in ``start &&
       start_seen`` while the framer is stopped was read, not proved. The
       one-pin-cycle reset that reaches it is the listed miss
       ``pin_cycle_reset``.
   * - lane 16 (``stock_fault`` stuck at 0)
     - Read only. need[0] always includes the words of kind_line[7], so
       ``stock + pull`` falls short of them only when the shortfall is above
       3, which is ``pull_fault``, unless need[0] passes 15. A window of k
       clk_div4 cycles holds about 0.74 k + 1 block slots at most, each of at
       most four words, against 3 k words of pull, so need stays far below
       that. A PDR proof that ``stock_fault`` implies ``pull_fault`` ran 600 s
       without an answer.
   * - lane 96 (``need[15]`` not reset)
     - Proved equal under any inputs. The stale stage loses 3 at each of the
       next stages over the cleared kind line and is gone by need[10].
   * - lane 99 (``words_ready`` high in reset)
     - Proved to change only queue places that the reset empties, and so the
       head only where the queue runs empty, which sets
       ``sts_buffer_error`` and leaves the PMA content unspecified. No test
       from the specification can see it.
   * - top 14 (transcoder cut bit 3, bit 129)
     - Proved equal under any inputs at the transcoder, so in every lane.
   * - top 97 (``kind_line[15]`` of lane 2 shifts in reset)
     - Proved equal at the lane under the pin rules. That the top meets
       them was read from the reset sequencer: lane_reset stays high from
       rst_n until step 29 and the alignment pulse leaves at step 7, so
       lane_align is followed by about 21 cycles of lane_rst (interface
       specification, reset sequence).
   * - top 104 (``encode_valid`` stuck high outside encoder word 4)
     - Read only. The mutant raises encode_valid outside the window of
       encoder word 4, so the encoder also takes words at the positions
       between encoder windows (50 and 51, 104 to 106, 159 and 160, 213 to
       215, 268 and 269) while running, and not only while the framer is
       stopped as the second pass said. Each such word follows the placing
       of its codeword's parity and precedes the next ``encode_first``, which
       restarts the encoder, so no placed parity changes. Not tried as a
       proof, since the framer proofs for 109 did not finish.
   * - top 109 (``item[4]`` toggles while the framer is stopped)
     - Read only. The start sets item to 0, and while the framer is stopped
       its buffer is cleared and the encoder takes no word. A PDR proof of
       the framer pair ran 10 min, k-induction with auxiliary assertions 400 s,
       the same with both RS encoders replaced by one free parity input
       300 s, and ABC's bounded check reached 10 cycles in 250 s, all without
       an answer. None of these runs is kept.
