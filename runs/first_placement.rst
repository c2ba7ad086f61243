First placement
===============

All three levels were floorplanned, scan-swapped, placed, stitched and
detail-placed (``make place``) on the first netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS / TNS (ps)
   * - ``cre_lane``
     - 79.488 x 165.24
     - 51.7%
     - -8.4 / -21.0
   * - ``cre_slot_ctrl``
     - 80.352 x 98.82
     - 53.7%
     - +28.5 / 0
   * - ``afton_cre``
     - 419.04 x 209.52
     - 72.9% with macros
     - -679.6 / -1,784.7

The lane's worst path ran from ``p0_a[124]`` to ``p1_residue[18]``, the
operand residue built as a ripple of about ten full adders. It was within the
5% bound.

Every top path beyond the bound started at ``scan_en`` or ``test_mode``. The
layout flow leaves both free so that shift paths get hold repair, and it
timed them from ``clk`` at full speed, into ``hclk`` registers too
(-680 ps at ``u_slot_ctrl/scan_en``) and across the die to lane 3 (-36.9 ps).
Both signals change only between shift and capture, at the 10 ns shift
period, and sign-off times them in mode ``shift``. The flow SDC of each level
now gives them input delays on both clocks and bounds their paths to 10 ns
with ``set_max_delay``, keeping the hold checks.

After that change (run ``scan_bound_placement``, on the current netlists):

.. list-table::
   :header-rows: 1

   * - Level
     - WNS / TNS (ps)
     - Cells
     - Utilization
   * - ``cre_lane``
     - +43.6 / 0
     - 11,731
     - 51.8%
   * - ``cre_slot_ctrl``
     - +23.9 / 0
     - 14,654
     - 53.4%
   * - ``afton_cre``
     - +69.7 / 0
     - 15,794
     - 72.9% with macros

Every level is now within 5% of the period at placement. Clock trees, hold,
routing and parasitics are not in these figures.
