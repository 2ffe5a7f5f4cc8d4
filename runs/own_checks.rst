Own checks on bad inputs
========================

Each check that the project writes was run once on a damaged input, made in
a scratch folder from the real one, to show that it fails. None of the
damaged inputs is kept.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Damaged input
     - Result
   * - ``checks/four_state.sh``
     - the lane's alignment register removed
     - 29 passed, 21 failed (every lane divider out of phase)
   * - ``checks/four_state.sh``
     - the ``cl_clk`` gate enable tied high
     - 1 failed (a 941.2 ps ``cl_clk`` phase)
   * - ``checks/four_state.sh``
     - no reset on ``cl_credit_valid``
     - 1 failed (``cl_credit_valid`` unknown after reset)
   * - ``checks/scan_shift.sh``
     - lane chain 1 cut at flop 300
     - 3 passed, 1 failed
   * - ``checks/scan_shift.sh``
     - two flops of lane chain 2 swap their outputs
     - failed: the chains hold 2,334 of the 2,634 scan flops
   * - ``checks/scan_shift.sh``
     - two flops of chains 0 and 3 swap their scan inputs
     - chains 0 and 3 failed
   * - ``checks/floorplan_check.tcl``
     - top with one SRAM turned R90 and ``cl_valid`` moved east
     - 5 failed (pin side, halo, orientation, facing pairs, scan)
   * - ``checks/floorplan_check.tcl``
     - lane with a scan input cut and ``pma_data[0]`` moved north
     - 3 failed
   * - ``checks/floorplan_check.tcl``
     - lane with a wire on M7
     - the routing layer check failed
   * - ``checks/floorplan_check.tcl``
     - lane with one plain flop added, after the check learned to count the
       flops with an asynchronous set or clear apart
     - the scan flop item failed (1 other)
   * - ``checks/cell_share.tcl``
     - a netlist edited to about 50% SLVT
     - failed
   * - ``checks/channels.tcl``
     - one lane moved 8 um east (a 14.264 um channel)
     - failed
   * - ``checks/flat_timing.sh``
     - the lane's SPEF left out
     - every session failed on the missing file and on 132,547 unannotated
       drivers, ``FLAT FAIL``
   * - ``checks/flat_timing.tcl``, its unconstrained endpoint item alone
     - the lane's final netlist from its sign-off run, with the output delays
       of ``pma_data`` taken out of the lane's functional SDC
     - ``FAIL 50 unconstrained endpoints``; with the SDC as it stands, 0 and
       pass. The lane has no clock-source port, so the item's leaving out of
       such ports was not exercised.
   * - ``checks/flat_timing.tcl``, its unconstrained endpoint item alone,
       after it learned to count a pin that only a ``set_max_delay`` from an
       unclocked port reaches as bounded
     - the top's final database in shift mode at SS (the item's code run on
       the top alone), first with the ``pma_l*_data`` output delays taken out
       of the shift SDC, then with the ``set_max_delay`` and hold false path
       of ``rst_n`` and ``pass_rst_n`` taken out
     - ``FAIL 200 unconstrained endpoints, pma_l0_data[0], ...``, then
       ``FAIL 1 unconstrained endpoints,
       u_sequencer/u_sequence_reset/stage1$_DFF_PN0_/D``; with the SDC as it
       stands, ``pass 0 unconstrained endpoints`` and a note naming that pin
       as bounded by a max delay only
   * - ``checks/boundary_table.py`` (flat timing's boundary table)
     - an empty folder, and then logs with the PMA group taken out of the
       hierarchical side
     - ``FAIL`` for each missing log, then ``FAIL`` for each mode and corner
       whose PMA setup was seen on one side only; exit status 1 both times
   * - ``checks/ir_sum.py``
     - a level's report without the IR check
     - ``IR FAIL`` (no ir check, VDD measured at one level only)
   * - ``checks/utilization.tcl``
     - a lane database with its core cut by an eighth
     - failed at 59.6% against the 55% limit
   * - ``checks/mutant_proofs.py``
     - the control of the transcoder proof marked as expected to pass, and
       the text change of the top 14 proof altered so that it no longer
       matches the RTL
     - ``0 passed, 2 failed`` and exit status 1: the control was refuted, and
       the other case was not run because its change matched the RTL 0 times
   * - Murphi credit message model
     - the client keeps its credit count over a reset
     - the ownership invariant failed
   * - Murphi pipeline model
     - a channel with one entry of an open packet made eligible
     - the scheduler's queued count went below zero

A shift test cannot see two flops swapped within one chain, since the chain
still shifts the same way, and Verilator models no unknown or floating
value, so a scan net with two drivers would go unnoticed.

The flat timing check was first run against a placed top with estimated
parasitics, so its figures there were not results. It found that OpenSTA
leaves a net that crosses a lane pin split when the lane's SPEF is read with
``read_spef -path``: a net driven inside a lane got no wire at all. The
script therefore writes each such net again as one net from both levels'
SPEF, with coupling capacitors grounded, and reads it last.
