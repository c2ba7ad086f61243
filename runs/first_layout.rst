First layout and sign-off
=========================

Every level was carried to GDS (``make layout``, eight threads) and signed
off whole (``signoff run signoff/LEVEL.toml``), partitions first, and the
whole chip was then timed flat (``make flat-timing``). Three rounds were
needed. The figures below are those of the third round, run
``budgeted_layout``, on commit ``1086ac8``.

Round one
---------

The lane and the controller passed every check but ``gatesim``, and the
record. Every gate-level run started from all ones failed at once:

.. code-block:: text

   fails from ones: %Error: cre_top_aligner.sv:272: Assertion failed in
   afton_cre_tb.dut.u_aligner.a_pairable

The reset registers start high in such a run, so the RTL checks were armed
before any reset had acted. The checks now wait for a first reset. At the
top, ten runs then failed from one random start:

.. code-block:: text

   ERROR at 18750 ps: the AHB slave is not idle and OKAY during the bus reset
   ERROR at 33750 ps: the AHB slave answers outside a transfer

This was a design fault (L1 in the design review): the bus half's held-access
flag and its WAIT state kept each other set through a whole bus reset. The
bridge now keeps a two-edge history of accepts instead.

The top's static drop was 2.36% on VDD at lane 2 against its 1.5% share,
with one feed point a bump. Each bump is now a 16 um pad over two straps of
its net, on the same 40 um grid (L4).

The lane's channel check failed on two 26 um channels beside the middle
column of retain files, which held 14.9% and 6.8% cells against a threshold
of 16.4%. The files now stand in one row under the north edge.

Round two
---------

Flat timing failed on hold at ``scan_in[1]`` (-102.5 ps at SS, -60.2 ps at
FF), into a top ``hclk`` register clocked at 587 ps while the controller's
``hclk`` registers were clocked at 380 ps. The tree builder had spent skew
there, so the top's trees are now bounded to 40 ps of skew (L2). Flat slack
was positive on every partition port, but 28 port groups took more than the
budget allowed them outside the partition, worst the AHB inputs
(-273 ps) and the outer lanes' ``upd_valid`` (-95 ps). The budgets were
widened where the partitions had slack (L3).

Round three
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS func (ps)
     - Hold FF (ps)
     - Cells placed
     - Utilization
     - Power (mW)
     - IR drop
     - Sign-off
   * - ``cre_lane``
     - +16.1
     - +3.8
     - 14,911
     - 53.9%
     - 60.3
     - 0.58%
     - every check passes but the record
   * - ``cre_slot_ctrl``
     - +34.8
     - +16.3
     - 18,395
     - 57.8%
     - 14.2
     - 0.10%
     - every check passes but the record
   * - ``afton_cre``
     - +9.5
     - +16.4
     - 28,924
     - 74.2% with partitions
     - 259.4
     - 1.29%
     - fails ``drc``, and ``levels`` and the record

Flat timing passed at SS and FF in both modes: setup +11.5 ps and hold
+13.2 ps at worst, and every partition port in all its placements kept at
least its budgeted slack (smallest margin +0.65 ps, at the controller's
``sts_drain_poison[2]``). The table is in ``runs/flat_timing.rst``.

The top's DRC fails on three rules that stock blocks do not break, all in
the top cell:

.. code-block:: text

   rule/M4.S.2 fail 9 of 'Min. horizontal spacing between M4 : 40nm'
   rule/M4.W.3 fail 2384 of 'M4 vertical width may not be an even integer
     multiple of its minimum width'
   rule/M5.AUX.3 fail 28266 of 'M5 may not bend'

The deck ran on 177 of the die's 882 windows. ``levels`` fails because the
partitions' reports carry no recorded figures yet.

Not run here: antenna checks (the kit has none), and LVS of devices (the kit
has no LVS deck, so the GDS was traced to the cells' pins).
