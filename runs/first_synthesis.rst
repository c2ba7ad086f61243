First synthesis
===============

The whole RTL was synthesized at SS with RVT, LVT and SLVT mixed, scan-ready
flops and the clock gates kept (``make synth``), at ``GROUPS`` = 16 first.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Estimate in the plan
     - SLVT
   * - ``afton_cre`` (own)
     - 12,960
     - 14,000
     - 0.5%
   * - ``cre_lane``
     - 9,815
     - 21,000
     - 10.1%
   * - ``cre_slot_ctrl``
     - 9,270
     - 18,000
     - 3.7%
   * - total, four lanes
     - 61,490
     - 116,000
     -

The lane holds 2,662 flops and its cells take about 1,450 um2, against the
plan's 3,400 um2. The estimates assumed wider logic than the RTL needs: every
stage is already at full width (two 128-bit operands, nine macros), and no
logic was added to reach a size.

The controller was synthesized at each accepted ``GROUPS`` value to set the
parameter:

.. list-table::
   :header-rows: 1

   * - ``GROUPS``
     - Controller cells
   * - 8
     - 7,116
   * - 16
     - 9,270
   * - 32
     - 14,150

32 comes nearest the controller's 18,000 cells, so ``GROUPS`` is 32. With it
the counts are 13,018 (top), 9,779 (lane) and 13,660 (controller), 65,794 in
all.

The synthesis estimate has the lane's residue paths 25 to 32 ps short: the
mod-15 residues of the operands (``p1_residue``) and of the sum
(``p4_residue``), built by synthesis as ripples of full adders. Placement
with its repair met them (see the first placement record), so the RTL was
left as it is.
