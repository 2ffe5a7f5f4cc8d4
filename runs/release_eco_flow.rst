Release run with the ECO stages, first part
===========================================

This run is the release run of the current flow: ``make signoff`` from a
clean checkout with an empty build folder, with the ECO stages of record *Scan
chain tail, first-row ground rail and lane-pin swaps* and both sign-off runs
under the release bars. It ran on a checkout of commit ed8980f, whose flow,
RTL, constraints and sign-off configurations equal those of commit 1498a1a,
the commit of the ECO run::

   make signoff SIGNOFF_FLAGS=--release

It was stopped in the top's hold and slew ECO stage, so it has not yet
signed anything off at the top. This record covers the part that ran.

First start
-----------

The first start also passed ``--record``. The lane rebuilt to its views, and
its sign-off run then stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run checks its figures against ``runs/signoff.csv`` and cannot
write that file in the same run. The build folder was emptied and the run
started again with ``--release`` alone.

Steps and times
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Step
     - Took
     - Result
   * - lane to GDS and views, 8 threads
     - 1 h 11 min
     - detailed router 0 violations
   * - top synthesis, beside it
     - 3 min
     - netlist equal to the ECO run's
   * - lane sign-off, ``-j 3`` beside the top's build
     - 29 min
     - ``SIGNOFF PASS ilkn_lane: 27 passed; not applicable: lock, frozen,
       macros, antenna, rebuilt, levels, faults``
   * - top floorplan to global route, 8 threads
     - 40 min
     - as in the ECO run
   * - shift-mode hold on the global route's wires
     - 18 min
     - as in the ECO run
   * - top detailed routing stage, 14 threads
     - 1 h 22 min
     - 26,054, 7,131, 6,132, 357, 34, 13, 12, 7, 7 and 0 violations by
       iteration, as in the ECO run
   * - setup ECO stage
     - 37 min
     - swap, pin and clock lists and database equal to the ECO run's
   * - hold and slew ECO stage
     - stopped in its sessions that list endpoints
     - first list equal to the ECO run's

The lane's record check compared every figure with ``runs/signoff.csv`` and
passed (15 of 15 items), and its figures are those of the README. The lock
check was not applicable because the checkout stood outside the folder that
holds the locked limits.

Repeatability
-------------

Every stage output that this run finished was compared with the ECO run's by
``cmp``. The lane's netlist, stage databases from floorplan to
``6_final.odb``, LEF and Liberty views are equal byte for byte, as are the
top's netlist, the databases from ``2_floorplan.odb`` to ``6_eco.odb`` and
the setup ECO's swap, pin and clock lists. The lane's GDS and SPEF differ only
in their time stamps. With the thread counts that the make rules pin, the flow
repeats exactly.

Not done
--------

The top's ECO stages from the hold and slew ECO on, its finishing and timing
stages, its sign-off run and the project's own checks have not run in this
build folder. Run again in the same build folder, ``make signoff`` goes on
from the hold and slew ECO stage, since make redoes a stage only when the content of
one of its inputs changes, and none has.
