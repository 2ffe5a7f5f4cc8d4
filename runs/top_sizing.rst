Channel count from the first synthesis
======================================

The top was synthesised with ORFS at three channel counts, with the lanes as
black boxes and the twelve SRAMs as macros, on the top RTL of the first
complete datapath. The count of the top's own cells sets ``CHANNELS``, which
is to come nearest the plan's estimate of 16,000.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Area with SRAMs (um2)
   * - 16
     - 38,514
     - 8,397
   * - 32
     - 39,691
     - 8,556
   * - 64
     - 44,262
     - 9,181

Every count is more than twice the estimate. The 768-bit CRC24 of one queue
entry a cycle (about 6,600 cells) and the striper's 28-word queue, whose
first rows are the lane output registers (about 7,300), were not in the
plan's estimate. 16 channels come nearest, so ``CHANNELS`` defaults to 16
(``ENTRIES`` = 8). The channel count moves the top by 15% over its range,
less than the plan expected, because the per-channel tables are small
against the datapath.

The lane's first synthesis gave 32,829 cells (see the lane trial). The
synthesis size check allows 1.5 times the specification's 48,000 lane cells
and 32,000 top cells, so both levels pass it, but the top is close: a later
synthesis of the current RTL at 32 channels gave 39,092 cells. The top bench
passes all eight runs at 16 channels with a payload of 189.55 Gb/s.
