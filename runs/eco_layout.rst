Layout with the routing ECO
===========================

After the first layout (``runs/first_layout.rst``) we fixed the top's DRC,
ran the project's own four-state bench in CI, and carried every level to GDS
and through a whole sign-off run again. Four more faults came up on the way
(L5 to L8 in the design review). The figures below are those of run
``eco_layout``, built from commit ``5bf8568`` with eight threads a level
(``make layout``), and signed off with ``signoff run signoff/LEVEL.toml
--record``.

Four-state bench
----------------

CI failed on ``make fourstate`` with every other step passing:

.. code-block:: text

   bus reset released at 1821350
   ERROR: tests/fourstate/fourstate_tb.sv:132: ID reads 00000000 in the first
     access after the bus reset
   FOURSTATE FAIL: 1 errors

The bench drives its read in the cycle in which ``hresetn`` is released. The
bridge takes it three edges before it leaves reset, and the two-edge history
of L1 had emptied by then (L5). The history now keeps three edges.

Top DRC
-------

The top's GDS merge had added the partitions' via cells into the top's cells
of the same name, so every cut was drawn two or three times (28,266
``M5.AUX.3`` markers), and the tech via on the memories' supply bars broke
M4 spacing (9 ``M4.S.2`` markers). The partitions now hand their GDS to the
top with renamed via cells (``flow/scripts/handoff_gds.py``) and join the bars
with generated via arrays (L7). Both rules are clean since.

The 2,533 ``M4.W.3`` markers that remain all lie inside the memories nested in
the lanes and the controller, on the memories' own 0.096 um supply bars.
``make check-nested-bars`` compares every marker with the outlines of the 38
nested memories, and none lies outside them. Sign-off excuses these bars at the partitions, where the
memories are placed, and not one level down, so the item is listed in
``signoff/pending`` as a fault of the command.

Gate-level runs from a random start
-----------------------------------

The top's gate-level runs from seed 3 stopped at 1 ns in every test:

.. code-block:: text

   [1000] %Error: cre_ctrl_drain.sv:283: Assertion failed in
     afton_cre_tb.dut.u_u_slot_ctrl.u_drain.a_header_before_word

The partition's reset register passed one cycle of reset from its random
start value, which armed the controller's checks while the lanes still held
start values. The checks now arm after a reset of eight cycles (L6). The
checks are not synthesized, so the netlists did not change.

Lane view and the routing ECO
-----------------------------

The lane met setup at sign-off, but the top failed ``slack``:

.. code-block:: text

   fail min_period/func/SS: -0.001487 ns (at least 0), u_lane0/clk;
     4 of 4 endpoints miss

The lane's views are written from the router's extraction, which read the
residue path ``p2_partial`` to ``res_poison`` at -1.49 ps, 6.6 ps worse than
sign-off's. Every level now takes a sizing ECO on its routed database
(``flow/scripts/eco_timing.tcl``), timed from the same extraction with a
margin of 10 ps. Only cells on failing paths are sized, no buffer is added,
and the wires of the changed cells are routed again (L8).

.. list-table::
   :header-rows: 1

   * - Level
     - Routed setup (ps)
     - Cells changed
     - Nets routed again
     - After the ECO (ps)
   * - ``cre_lane``
     - -1.49
     - 10
     - 43
     - +10.27
   * - ``cre_slot_ctrl``
     - +25.61
     - 0
     - 0
     - +25.61
   * - ``afton_cre``
     - +0.81
     - 7
     - 22
     - +15.55

The detailed router left no violation after any ECO.

We also found that a clean build synthesized the top before the partitions'
views existed, and a second ``make layout`` then synthesized and laid it out
again with them. The top's synthesis now waits for the views.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold (ps)
     - Cells placed
     - Utilization placed
     - Power (mW)
     - IR drop VDD / VSS
     - Verdict
   * - ``cre_lane``
     - +16.6
     - +1.6
     - 11,595
     - 51.6%
     - 60.3
     - 0.52% / 0.29%
     - SIGNOFF PASS
   * - ``cre_slot_ctrl``
     - +40.3
     - +17.4
     - 15,449
     - 54.5%
     - 14.2
     - 0.09% / 0.13%
     - SIGNOFF PASS
   * - ``afton_cre``
     - +13.9
     - +15.2
     - 15,948
     - 72.9% with partitions
     - 259.6
     - 1.29% / 1.22%
     - SIGNOFF OPEN (``drc``)

Power and IR drop are estimates, since the memories have typical views only.

Flat timing
-----------

``make flat-timing`` with the sign-off runs' extraction gave setup +11.4 ps
at SS and hold +1.5 ps at FF, both inside the lanes, with no failing endpoint
at either corner in either mode. The per-port table is in
``runs/flat_timing.rst``. The script still fails, because 59 port bits take
more than their budget outside their partition:

.. code-block:: text

   FAIL  u_slot_ctrl/scan_out[1:0] over budget by up to 9.1 ps on 1 bit
   FAIL  u_lane0/res_data[127:0] over budget by up to 12.7 ps on 45 bits
     (hold at FF, mode func)
   FAIL  u_lane1/res_data[127:0] over budget by up to 4.7 ps on 13 bits
     (hold at FF, mode func)

Their flat slack stays at +173.9 ps (setup) and at least +34.9 ps (hold).
The ports over budget moved with every top layout of this session: the one
before it had lane 3's ``scan_out`` 0.6 ps over and every ``res_data`` bit
within budget. The top's flow times the partitions through their views and
does not see the budgets, so nothing holds it to them. The item is listed in
``signoff/pending``.

Own checks
----------

On this layout the placed-design check passed every rule at every level
(16, 15 and 26), the SLVT share was 1.25%, 0.15% and 0.0%, all 16 chains
shifted 512 bits through at the top, the latency bench measured 3, 1 and 8
cycles, and the four-state bench passed. ``make own-faults`` then showed each
of these checks and flat timing failing on a bad input of its own, for
example:

.. code-block:: text

   SCAN SHIFT FAIL: 1 of 3 chains
   FAIL  lane: SLVT is 70.88% of 15172 cells, above 25%
   LATENCY ERROR at 685980: flit 1 reaches lane 0 port 4 cycles after the
     south pins

What was not done
-----------------

* The lane's and the controller's global routes ended with an overflow of
  103 and 14 (the top's with none). The detailed router converged to no
  violation in five iterations at both, so the overflow was not chased.
* The deck ran DRC on a sample of each die's windows, as sign-off chooses.
* Antenna checks were not run (the kit has none), and LVS traced the GDS's
  metal to the cells' pins without extracting devices.
