Release 1.3
===========

Release 1.3 is commit ``599934e``: release 1.2 with the functional ECO of
``runs/eco.rst`` in the slot controller. Run ``release_1.3`` built it from a
fresh clone with an empty ``build/``, eight threads a level: ``make -j2
layout`` (release 1.2's three levels, then the ECO stage, the patched
controller's views and the top assembled again), then ``make signoff
SIGNOFF_FLAGS=--record``, which ran every configuration of both releases and
every own check, then ``signoff run signoff/NAME.toml --release`` for
``cre_slot_ctrl_eco``, ``cre_lane`` and ``afton_cre_eco``, each with its own
``--out`` (``build/signoff-release/NAME``) and each run to its end, and then
``make views``, ``make eco-picture``, ``make cell-counts`` and ``make
eco-cell-counts``. ``make views`` wrote the patched views: the controller's
netlist holds the patch's cells, its LEF is byte for byte the release's, the
top's GDS holds the patched controller, and the top's DEF carries the
keep-out's placement blockage and its M1 to M7 blockages. The layout took 10 minutes and ``make signoff`` 73.

Release 1.2 rebuilt
-------------------

The routed DEFs of the lane, the controller and the top are byte for byte
those of run ``release_1.2``, and ``make signoff --record`` left release
1.2's rows of ``runs/signoff.csv`` unchanged: its figures are the record's
exactly, inside the 2% that the record allows. The comment-only edits of
the flow scripts changed nothing.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS cre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slot_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN afton_cre (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cre_slot_ctrl_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN afton_cre_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
   nested bars: all 2236 markers inside the nested memories   (release 1.2 and release 1.3)
   FLAT TIMING PASS                                           (release 1.2 and release 1.3)

   signoff run --release:
   SIGNOFF PASS cre_slot_ctrl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL afton_cre_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

The top with the patched controller fails the release bars on its ``drc``
item alone, the open ``M4.W.3`` tool row, as release 1.2's top did.

``make signoff`` ended with exit 0, and every own check passed: the
four-state bench, the scan shift of every chain through the routed
netlists, the latency bench, the placed-design check, the SLVT share, the
channel check, the nested-memory check of both tops, the controller's own
bench on the patched copy (every test and three random seeds, 0 failures)
and flat timing of both releases.

The patched controller passes its ``frozen`` table (ports, pins, pin order,
outline, placement and clock tree, with its 28 removed cells and 2 new flops
listed), ``equiv`` against its resynthesized netlist, ``rtl`` against the
patched RTL and the ECO goals: ``cells_moved`` 0 (at most 0),
``cells_added`` 39 (at most 100) and ``nets_rerouted`` 298 (at most 300).
The top with it passes its ``frozen`` table in full, every layer's wires
included (0 changes in 28 items), and stands OPEN on the ``M4.W.3`` tool row
alone with the same 2,236 markers as release 1.2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cre_lane``
     - ``cre_slot_ctrl`` 1.2
     - ``cre_slot_ctrl_eco``
     - ``afton_cre`` 1.2
     - ``afton_cre_eco``
   * - Setup at SS, hold at FF (ps)
     - +25.1, +4.1
     - +38.5, +6.3
     - +29.6, +5.9
     - +42.0, +11.2
     - +42.0, +11.2
   * - Power, workload (mW, estimate)
     - 60.15
     - 14.324
     - 14.328
     - 258.686
     - 258.690
   * - Logic power: clock, sequential, combinational (mW)
     - 0.913, 1.369, 0.847
     - 1.747, 2.457, 0.184
     - 1.748, 2.460, 0.184
     - 1.410, 1.818, 0.534
     - 1.410, 1.818, 0.534
   * - Static IR drop
     - 0.31%
     - 0.14%
     - 0.14%
     - 1.29%
     - 1.29%
   * - Cells placed
     - 11,918
     - 15,881
     - 15,892
     - 20,067
     - 20,067
   * - Clock latency, skew and port skew (ps)
     - 289.4, 13.4, 7.2
     - 264.8, 27.1, 13.2
     - 264.9, 26.8, 12.9
     - 375.0, 34.1, 21.9
     - 375.0, 34.1, 21.9
   * - Mutants caught, all and control
     - 30/30, 19/20
     - 28/30, 19/20
     - 28/30, 19/20
     - 29/30, 19/20
     - 29/30, 19/20
   * - Coverage, lines and branches
     -
     - 99.3%, 98.5%
     - 99.3%, 98.5%
     - 99.6%, 99.2%
     - 99.6%, 99.2%

Placed cells over all levels are 83,631 with the patched controller (83,620
in release 1.2). The mutants and coverage of the patched designs are judged
on the patched testbench, whose new run ``result_overflow`` is the eleventh.

Flat timing with the patched controller met setup by +23.1 ps at SS and
hold by +4.7 ps at FF, in both modes, with no partition port bit over its
budget at either corner (``runs/flat_timing_1.3.rst``; release 1.2's is
``runs/flat_timing.rst``, +25.1 and +4.7 ps). The least margins against the
budgets are 5.8 ps of hold at ``u_lane3/scan_out[2]``, as in release 1.2,
and, at the controller, 78.1 ps of setup at ``ctl_drain_valid`` (78.5) and
15.2 ps of hold at ``ctl_drain_clear`` (14.6).

What was not done
-----------------

* The top is not signed off: its ``drc`` item stays open on the nested
  memories' bars in both releases, with ``make check-nested-bars`` and
  ``make check-nested-bars-eco`` standing in.
* The two new flops are on no scan chain (``runs/eco.rst``).
* DRC checked a sample of each die's windows (the default draw).
* Antenna checks were not run (the kit has none), and LVS traced the GDS's
  metal to the cells' pins without extracting devices.
* The memories have no layout, so DRC and LVS never saw inside them.
