Closure
=======

Run ``eco_layout`` left the top open on the nested memories' ``M4.W.3`` bars,
flat timing failing on 59 port bits over budget, global-route overflow in both
partitions, a scan plan whose longest chain was four times a balanced one,
and six surviving mutants. Run ``closure`` is the clean rebuild that follows
the fixes: ``make -j2 layout`` and ``make signoff SIGNOFF_FLAGS=--record``
from a fresh clone of commit ``1b4694b`` with an empty ``build/``, eight
threads a level. A clean rebuild of commit ``3d439a8``, which has the same
layout inputs and the testbench before the stored-word tests, gave the same
layouts and figures on another machine (run ``closure_pre``). The DRC draws
below were made on the layouts of run ``closure``.

Port budgets
------------

The top's layout timed the partitions through their real views, so it took
any positive flat slack as room. In ``eco_layout`` that left 59 port bits over
budget, mostly hold on lane 0's and lane 1's ``res_data``:

.. code-block:: text

   FAIL  u_lane0/res_data[127:0] over budget by up to 12.7 ps on 45 bits
     (hold at FF, mode func)
   FAIL  u_slot_ctrl/scan_out[1:0] over budget by up to 9.1 ps on 1 bit
     (setup at SS, mode func)

The budget figures now stand once, in ``constraints/budgets/``, which the
partitions' constraints and sign-off, the top's layout and flat timing read.
After each partition is routed, every port's slack against its budget is
measured at SS and FF and its view's arcs are moved by that slack
(``flow/scripts/budget_view.py``). The top's placement, tree, repair and ECO
time the partitions through these budgeted views, so they meet a port only
when the top's segment fits its share. An output's clock-to-output is written
twice, late by its setup slack and early by its hold slack, so both checks
are exact at both corners. Flat timing now judges setup and hold margins at
both corners.

A first top layout with these views on the ``eco_layout`` partitions (run
``budget_trial``) left no port bit over budget in flat timing with the
router's extraction, and closed at +12.9 ps against the budgets after its
ECO. In run ``closure`` the top's ECO started from -8.0 ps against the
budgets and ended at +9.9 ps with 4 cells resized. No budget was moved.

Global-route overflow
---------------------

The lane's congestion map put all 93 overflowing edges at the south ends of
the two operand channels between the retain files, which two 208-pin edges
face through one 9 um mouth, while the channel behind the header faced no
pins. The controller's 14 edges were scattered where the placer had packed
its cells and the hold buffers added after placement into about three
quarters of the rows at a density of 0.6.

.. code-block:: text

   lane: [INFO GRT-9011] Tightest area (66.1, 126.5) (68.4, 128.8) um: 109% of
     what detailed routing can fill; 0.3% of the die is above 100%.
   ctrl: [INFO GRT-9011] Tightest area (52.4, 28.5) (54.7, 30.8) um: 103% of
     what detailed routing can fill; 0.1% of the die is above 100%.

The lane's operand channels take the width of the header's (11.9 um, 1.3 um
left behind the header), the ``B`` files stand 7 um higher so the read data
of the ``A`` files and the header leaves under them, and soft blockages keep
logic off the data pin stretch of each channel. The controller's placement
density follows what its cells need (about 0.52), and both placers aim their
routing estimate at 90% of capacity. The controller's first global route
still ends one track over on one edge, which its repair's incremental route
clears, so detailed routing starts from none at every level.

Scan chains
-----------

The top's own ``clk`` flops now follow the twelve lane chains, the
controller has three ``clk`` chains and one ``hclk`` chain (its scan ports
widen from two to four, the only RTL change since the freeze), and chain 15
alone shifts on ``hclk``. The plan's chain table has the counts. One
reviewer, given only the specification and the change, found one item to fix
and six to improve; their outcome is rows C1 to C7 of the design review.

Mutants
-------

Tests now flip stored bits in the memory models during traffic, one for each
class of bit, two that keep both parities, and a bad retain entry on a
replayed update. They kill lane mutants 7 and 103. Controller mutants 3, 26
and 99 and lane mutant 95 cannot be told apart at the ports by any test we
found; the README gives the reason for each. An equivalence proof of
controller mutant 3 against the frozen RTL ran out of time undecided in every
mode tried (about 16 minutes each), so no proof is claimed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_layout``
     - ``closure``
   * - ``cre_lane`` verdict, setup, hold
     - PASS, +16.6 ps, +1.6 ps
     - PASS, +22.3 ps, +8.0 ps
   * - ``cre_slot_ctrl`` verdict, setup, hold
     - PASS, +40.3 ps, +17.4 ps
     - PASS, +32.6 ps, +15.3 ps
   * - ``afton_cre`` verdict, setup, hold
     - OPEN (``drc``), +13.9 ps, +15.2 ps
     - OPEN (``drc``), +15.8 ps, +12.6 ps
   * - Flat timing, setup SS / hold FF
     - +11.4 ps / +1.5 ps, 59 port bits over budget
     - +10.5 ps / +12.4 ps, no port bit over budget
   * - Global-route overflow (lane, controller, top)
     - 103, 14, 0
     - 0, 0, 0
   * - Longest scan chain
     - 6,061 flops
     - 1,452 flops, 1.10 times the mean of 1,321.9
   * - Mutants, lane (all, control)
     - 29/30, 18/20
     - 30/30, 19/20
   * - Mutants, controller and top (all, control)
     - 28/30, 19/20 each
     - 28/30, 19/20 each
   * - ``M4.W.3`` markers at the top (tool row)
     - 2,533
     - 2,284, all inside the 38 nested memories
   * - Placed cells, without fill, taps and decaps (top, lane, controller)
     - 30,918, 15,172, 18,033
     - 30,396, 14,248, 17,669
   * - Power (top, lane, controller)
     - 259.6, 60.3, 14.2 mW
     - 259.4, 60.3, 14.3 mW
   * - IR drop, worst rail (top, lane, controller)
     - 1.29%, 0.52%, 0.13%
     - 1.29%, 0.31%, 0.14%

Power and IR drop are estimates, since the memories have typical views only.
Every own check passed on the closing build: the placed-design check (16, 17
and 40 rules), the SLVT share (1.00%, 0.32% and 0.04%), the channel check,
the nested-bar check (2,284 of 2,284 markers inside a nested memory), the
four-state bench, the scan shift of all 16 chains through the partitions'
netlists, the latency bench and flat timing.

DRC on other windows
--------------------

Sign-off's DRC checks a sample of each die's windows. We ran the ``drc``
check twice more at every level, with ``--seed 1`` and ``--seed 2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows a draw
     - Default draw
     - Seed 1
     - Seed 2
   * - ``cre_lane``
     - 36 of 136
     - pass
     - pass
     - pass
   * - ``cre_slot_ctrl``
     - 36 of 90
     - pass
     - pass
     - pass
   * - ``afton_cre``
     - 177 of 882
     - ``M4.W.3`` only (2,284)
     - ``M4.W.3`` (3,886), ``M4.S.2`` (6)
     - ``M4.W.3`` (3,866), ``M4.S.2`` (8)

One rule class appeared beyond the tool row, at the top only. Its markers
sit where the controller's odd scoreboard memory (``fakeram_256x64``) has a
signal pin in the same row as one of its M4 supply bars: the kit's LEF draws
the pin from 0 to 0.024 um and the bar from 0.048 um, a 24 nm gap against
the rule's 40 nm.

.. code-block:: text

   fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at
     (149.52, 86.46) in afton_cre, (149.50, 86.46) in afton_cre,
     (149.52, 88.76) in afton_cre and 3 more; stock blocks have none

Both shapes are the memory's own, and sign-off excuses them at the
controller, where the memory is placed (no ``M4.S.2`` or ``M4.W.3`` marker
in the controller's three draws), so this is the tool row's fault in another
rule, and no layout change can remove it. ``make check-nested-bars`` now
judges ``M4.S.2`` markers as well. On both draws every marker of the two rules
lies inside a nested memory (3,892 and 3,874), and its fault target now also
adds a gap marker outside every memory and sees the check fail. The pending
row names the new rule in its reason. It keeps its key, since the default
draw, which every sign-off run makes, has no ``M4.S.2`` marker.

What was not done
-----------------

* The release run was not made.
* Antenna checks were not run (the kit has none), and LVS traced the GDS's
  metal to the cells' pins without extracting devices.
* The memories have no layout, so DRC and LVS never saw inside them.
