Bottom strip of the top's grid, sixth pass
==========================================

The top's grid had a 0.2 um VDD and a 0.2 um VSS M8 strap 40 nm apart over
the whole width of the bottom strip, between the core's south edge and the
lanes. The kit deck marks them under M8.S.6 (120 nm between edges of 120 to
500 nm) and M8.S.8 (1 um between edges of 1 um or more, which a strap of the
die's width has). The grid script asks for no such strap. The fifth pass's
record traced them to the grid generator's channel repair, which joins the
M5 straps under the lanes to the M8 grid when nothing else does.

A scratch grid stage on the placed floorplan of commit 1383e2a listed the
supply shapes below the lanes. Before::

   VDD M8 2.64 2.416 413.256 2.616
   VSS M8 2.352 2.656 413.21 2.856

The grid now has one 0.288 um M6 strap of each rail along the strip, 0.16 um
apart (``add_pdn_stripe -layer M6 ... -number_of_straps 1`` and an M5 to M6
connection). The M6 widths that the generator offers are 0.032, 0.160,
0.288, 0.416 and 0.544 um. The strip's M5 stubs land on these straps, and the
straps reach the M8 grid through the M5 straps in the three channels between
the lanes, which run from the strip to the top of the die. The same scratch
stage then drew no M8 below the lanes and reported no channel repair::

   VSS M6 2.352 2.266 412.968 2.554
   VDD M6 2.64 2.714 413.256 3.002

0.288 um is an odd multiple of M6's 32 nm minimum width (M6.W.3), under its
640 nm maximum (M6.W.2), and the straps end 0.24 um below the lanes'
keep-out. The die is unchanged (90,580 um2 against the goal of 91,500).

The sixth pass's grid stage drew the same straps. Its routed database has not
yet been through sign-off, so the drc check (M8.S.6, M8.S.8) and the IR drop
of the bottom rows with this grid were not measured in this session. The fifth
pass's bottom rows dropped 1.83% on VSS with the M8 pair (its full sign-off
run); the M6 straps carry the strip's current up to 50 um sideways to the
nearest channel, so the IR check is the figure to watch.

