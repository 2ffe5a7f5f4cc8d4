Mutant survivors
================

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

Why each remaining survivor escapes, from reading the RTL against the
specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - lane 3 (start_seen reset value)
     - Shows only with a lane_rst of one pin cycle at one step of the
       start-up, which the interface specification now rules out.
   * - lane 16 (stock_fault stuck at 0)
     - A stock fault never occurs without a pull fault, and the need count
       never exceeds 9, so the term is redundant.
   * - lane 18 (encode_select bit)
     - Equivalent: the extra selections for codeword 0 are always overridden
       by codeword 1. The prover shows it when it finishes within its time.
   * - lane 96, 99 (rst_div4 stuck at 0)
     - 96 touches only need[15], whose stale value dies out before need[0];
       every register downstream of 99 is reset already.
   * - top 14 (transcoder cut bit 3)
     - Changes only the comparison for bit 129, which no cut value reaches.
   * - top 97 (kind_line reset)
     - Shows only with a lane_rst of one clk_div4 cycle, which the top never
       gives.
   * - top 101 (phase error sampling)
     - The AXI registers run on a clock made by a flip-flop, so in zero-delay
       simulation they see the new phase error at the same edge and the
       one-cycle shift disappears.
   * - top 104, 109 (codeword framer)
     - Equivalent: 104's extra encoder loads come after the parity is taken,
       and 109's item is used only while the framer runs and is cleared when
       it starts.

The lane then caught 27 of 30 (28 in one run) and 18 of 20, the top 29 of 30
and 16 of 20, against the limits of 26 and 14. The lane's margin is one
mutant, because survivor 18 is replaced only when its proof finishes.
