Clean rebuild and full sign-off, fifth pass
===========================================

Both levels were rebuilt from an empty build folder on a new machine, with
the flow and RTL of commit a7e362c: ``make lane-timing lane-views`` and then
``make top-timing``, every stage on fourteen threads. Each level came out as
its last build had. The lane's detailed router reported 13,014 violations
after its first iteration and 0 after its last, as in the lane's record, and
its sign-off figures equal those already in ``signoff.csv``. The top's
detailed router reported 28,711, 8,166 and 7,240 after its first three
iterations and 0 at the end, and its finishing report gave the same slack
as the fifth pass (+29.5 ps setup at SS, -7.7 ps of clk_div4 hold on one
endpoint). The lane took 14 minutes to its views and the top 47 minutes to
its GDS, of which detailed routing took 21.

Sign-off
--------

``signoff run signoff/ilkn_lane.toml -j 3 --record`` ran beside the top's
build and ended ``SIGNOFF PASS ilkn_lane: 27 passed`` in 10 minutes.
``signoff run signoff/ilkn_tx.toml -j 14 --record`` is the first full run
on the fifth pass's top. It took 30 minutes and ended::

   SIGNOFF OPEN ilkn_tx (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Fourth pass, full run
     - This run
   * - verdict
     - FAIL, 21 passed
     - OPEN, 27 passed
   * - slack
     - hold -8.1 ps (shift, FF)
     - hold -7.7 ps (func, SS), -1.3 ps (func, FF), -7.8 ps (shift, FF);
       setup +29.5 ps (func, SS)
   * - electrical
     - slew over the limit
     - 95 pins over 0.32 ns at SS, 47 at TT, 56 at FF
   * - routing, drc, lvs
     - fail (router patches dropped)
     - pass; drc notes 111,210 markers in 19 rules that stock blocks break
       too, not judged, in 185 of 924 windows
   * - ir
     - fail (VSS 11.73%)
     - pass
   * - clocks, grid, crossings, macros
     - pass
     - pass

The misses are those that the fifth pass's runs of single checks found, to
the tenth of a picosecond, and each stands in ``signoff/pending``.

Own checks
----------

The project's own steps of ``checks/signoff.sh`` ran on both final
databases and these sign-off outputs. Ten passed (utilization, cell share
and floorplan at each level, channels, scan shift at each level, four-state
simulation). ``checks/ir_sum.py`` gives 1.115% VDD and 2.070% VSS for the
two levels together, against 3%: IR PASS. Flat timing fails as in the fifth
pass's record::

   CLOCKS FAIL 1 failures, func_slow: clock top clk_div4 skew 88.5 ps, target 80 ps
   FLAT FAIL 15 failures, ...; func_slow: core_clk setup wns -22.8 tns -32.3, 3 failing endpoints; ...

The whole of ``make signoff`` was not run as one command; its steps ran
side by side as above, with the same commands.

Bottom strip M8 straps
----------------------

A scratch run of the top's floorplan and grid stages (with a lane abstract
taken from the lane's grid stage) found where the two 0.2 um M8 straps come
from. With the M8 pattern moved so that one 1.6 um strap lies over the
bottom strip, the grid generator stopped with::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (414.0720, 3.1680) on M5 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

So the pair is the grid generator's channel repair: the strip's M5 straps
end under the lanes' keep-out and reach no M8 strap, and the repair fits a
VDD and a VSS strap into the 1.02 um between the core's edge and the
keep-out. The kit deck's M8.S.8 asks for 1 um between M8 shapes with an
edge of 1 um or more, so a legal pair needs a taller strip (about one more
micron between the core's south edge and the lanes), which moves the lanes
and was not tried. The grid script is unchanged.
