Release 1.0
===========

Release 1.0 is the first ``make signoff`` run as one command from a clean
checkout with an empty build folder. It ran on a new machine, on a checkout
of commit cd33629 (the flow and RTL of the clk_div2 balance run, with the
sign-off script running the lane's sign-off beside the top's build), with
``SIGNOFF_FLAGS=--release``, so that both of its sign-off runs were
``signoff run --release``::

   SIGNOFF_FLAGS=--release make signoff

The hand-off views were then built from its databases with the hand-off stage
of commit 9851b88, which differs from cd33629 only in that stage (see *Hand-off
views and their checks*).

Steps and times
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step
     - Took
     - Result
   * - lane to GDS and views, 8 threads
     - 36 min
     - detailed router 0 violations
   * - top synthesis, beside it
     - 2 min
     - 37,318 cells
   * - lane sign-off, ``-j 3`` beside the top's build
     - 19 min
     - ``SIGNOFF PASS ilkn_lane: 27 passed``
   * - top to GDS, 8 threads and 14 for detailed routing
     - 2 h 15 min
     - detailed routing 36 min, setup ECO 19 min, hold and slew ECO 29 min
   * - top sign-off, ``-j 14``
     - 52 min
     - ``SIGNOFF PASS ilkn_tx: 29 passed``
   * - flat timing, IR sum and the checks of both databases
     - 15 min
     - every step passes except flat timing's clock figures (below)
   * - whole run
     - 3 h 59 min
     - ``16 passed, 1 failed``

Both verdicts::

   SIGNOFF PASS ilkn_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilkn_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in this run, because the clean checkout
stood outside the folder that holds the locked limits. ``signoff lock`` in the
project's own checkout gives ``LOCK PASS`` (0 of 2 locked files missing or
changed), and the two limits files are the same in both checkouts.

Figures
-------

Every figure that sign-off records equals ``runs/signoff.csv`` from the runs
before, so the record check passed at both levels and the README's figures
stand:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ilkn_lane
     - ilkn_tx
   * - setup slack
     - +192.3 ps
     - +14.4 ps
   * - hold slack
     - +8.7 ps
     - +3.3 ps
   * - power
     - 10.73 mW
     - 96.42 mW
   * - cell area
     - 4,593.3 um2
     - 6,986.3 um2
   * - wire length
     - 252,873 um
     - 1,091,370 um
   * - die area
     - 9,659 um2
     - 90,580 um2
   * - client payload (workload)
     -
     - 189.55 Gb/s

The stages' own logs repeat the earlier runs' lines as well: the setup ECO
put the same four clk_div2 balance buffers (mean 502.5 to 574.5 ps) and no
swap, and the hold and slew ECO the same 44 slew buffers, one clock buffer
and 371 hold buffers at 343 endpoints, with 804 nets routed again.

Project checks::

   func slow  FAIL  clock top clk_div4 skew 80.1 ps, target 80 ps
   CLOCKS FAIL 1 failures, func_slow: clock top clk_div4 skew 80.1 ps, target 80 ps
   FLAT PASS
   VDD         0.274    1.434    1.708      3.0
   VSS         0.243    1.981    2.224      3.0
   IR PASS

Utilization, cell share and floorplan at both levels, channels, scan shift
at both levels and the four-state simulation pass. ``make signoff`` ends
failed on the one flat timing clock figure, the top's clk_div4 spread, which
stands in ``signoff/pending`` (``top_clock_skew``), as does the top's
hand-off model check (``top_handoff_model``).

The worst setup path at SS (+14.4 ps, read again in a separate session on the
final database) runs from ``s_axil_araddr[2]`` through a chain of four hold
buffers (``hold33126``, ``hold29030``, ``hold28433``, ``hold28434``) that the
flow's hold repair stages put on the port's own net ahead of its fanout, so
they lie on every path from that port, and then through 24- and 15-load fanout
buffers to ``u_control/s_axil_rdata[1]``. Which hold endpoint called for them
was not traced. The path meets setup, and nothing was changed.

Hand-off
--------

``make handoff-top handoff-check-top`` and ``make handoff-lane
handoff-check-lane handoff-damaged`` ran on copies of this run's databases::

   LABELS PASS ilkn_lane
   PORTS PASS ilkn_lane
   MODEL PASS ilkn_lane within 10 ps
   damaged views caught: 3 passed, 0 failed
   LABELS PASS ilkn_tx
   PORTS PASS ilkn_tx
   MODEL FAIL ilkn_tx within 10 ps: slow-model fast-model

Not done
--------

The machine's sign-off of the whole design is not given: flat timing's clock
figures fail on the clk_div4 spread by 0.1 ps, and the top's models miss their
own check at the pass-through and three scan chains' ports. The change that
moves distant clock pins in the setup ECO stage (*Top clock pins far from
their leaf, setup ECO stage*) came after this run and is not in it.
