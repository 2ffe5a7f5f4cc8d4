Hold on scan paths, sixth pass
==============================

The fifth pass's full sign-off run missed hold on scan paths in both modes.

Functional mode
---------------

Functional mode missed on the SI pins that follow a flop of another clock
in the chain: from ``u_control/errored[22]`` (clk_div2) into
``u_packet_path/u_ingress/beat_data[19]`` (clk_div4) by 7.7 ps at SS, and
from ``u_control/errored[16]`` into ``u_control/xoff_sample[15]`` by 1.3 ps
at FF. With scan_en at 0 these paths carry no data, but the SDFH's SI check
is timed all the same, and each such hop is a crossing between clock trees.
The top's chains were ordered by place alone, so they joined core_clk,
clk_div2 and clk_div4 flops wherever those stood side by side.

The placement stage (``flow/ilkn_tx/place.tcl``) now orders each of the top's
three core chains by clock: the chain still takes a third of the flops by x,
and runs through its clk_div4 flops, then its clk_div2 flops, then its
core_clk flops, each group in the same snake by place as before. A chain
crosses a clock at most twice, and ends on a core_clk flop, the clock that
the scan_out budget counts from. The pass-through rank keeps chain 19 of its
own. The chains are stitched after the timing-driven placement: stitched
before it, the ordered chains stopped the placer's rebuffering twice at the
same point with an assertion in the timer's required times::

   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   12# gpl::TimingBase::executeTimingDriven(bool)

Shift mode
----------

Shift mode missed by 4.9 to 7.8 ps from ``pass_in[677]`` into
``u_pass_rank/data[677]``, a D pin. With scan_en at 1 the flop takes SI, so
the D path carries no shift data. It is timed because the kit's SDFH Liberty
has, beside its D checks conditioned on ``!SE``, a default D hold check
without a condition, which the timer applies whatever SE is::

   pin (D) {
     ... timing_type : hold_rising;  when : "(!SE * SI)";
     ... timing_type : hold_rising;  when : "(!SE * !SI)";
     ... timing_type : hold_rising;                      (no condition)

No exception was added for it. The pass_in inputs count from the register
nearest the mean arrival, and in shift mode the rank is brought level with
the other registers by a delay chain on its scan_clk input. That chain aimed
the rank 5 ps ahead of the others, and now aims it 15 ps ahead, which moves
the pass_in hold checks 10 ps toward margin at the cost of the pass_out ones
(``flow/ilkn_tx/hold.tcl``).

Flat timing had found this miss on 556 endpoints at SS where the top's own
run found 2. Its session read the top's SDC afresh, so the reference register
was chosen among the lanes' registers too; it now reads the constraints as
the top's sign-off run read them (*Flat timing across the hierarchy*).

Result
------

In the sixth pass the hold buffers of the functional hold stage at FF sit
on one crossing scan input (clk_div4 to clk_div2), against 26 in six groups
for the flow of commit 1383e2a (core_clk into clk_div4, clk_div4 into
clk_div2 and back, clk_div4 into core_clk; *Hold buffers by clock, sixth
pass*). The shift-mode rank delay chain set 25 buffers and left the rank at
546.7 ps against 561.9 ps for the other registers at FF on the placement
estimate. Whether the routed top meets hold at the SI and pass_in pins
was not measured in this session: its sign-off run is still to come.

