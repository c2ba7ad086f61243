Release 1.2
===========

Release 1.2 is commit ``6ec8dce``. Run ``release_1.2`` built it from a fresh
clone with an empty ``build/``, eight threads a level: ``make -j2 layout``,
then ``make signoff SIGNOFF_FLAGS=--record``, ``signoff run
signoff/LEVEL.toml --release`` at each level with its own ``--out``
(``build/signoff-release/LEVEL``), each after ``make signoff`` had recorded
its figures and each run to its end, then ``make views``, ``make
cell-counts``, ``make port-sessions`` and ``make clock-picture``. The clone
stood where sign-off could compare it with the locked limits and the locked
testbench. The RTL, the testbench and the partitions' layouts are those of
release 1.1 (their routed DEFs are the same); the top's clock distribution
is new (``runs/clock.rst``).

A first clean build of commit ``51474a9`` stopped at the top's routing
stage: with the routed balance's rounds turned off, the stage printed none
of the lines that the make recipe looked for. The recipe now looks for the
stage's first measurement as well.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS cre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slot_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN afton_cre (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS

   signoff run --release:
   SIGNOFF PASS cre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slot_ctrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL afton_cre (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The top fails the release bars on its ``drc`` item alone, the open
``M4.W.3`` tool row (2,236 markers, every one on the M4 supply bars of a
memory nested in a partition). ``make signoff`` ended with exit 0 and every
own check passed: the placed-design check (16, 17 and 40 items), the SLVT
share, the channel check, the nested-memory check (2,236 of 2,236
``M4.W.3`` markers and no ``M4.S.2`` marker, all inside the 38 nested
memories), the four-state bench, the scan shift of every chain through the
routed netlists, the latency bench and flat timing. ``make views`` wrote
every level's views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cre_lane``
     - ``cre_slot_ctrl``
     - ``afton_cre``
   * - Setup at SS, hold at FF (ps)
     - +25.1, +4.1
     - +38.5, +6.3
     - +42.0, +11.2
   * - Power, workload (mW, estimate)
     - 60.15
     - 14.32
     - 258.7
   * - Logic power: clock, sequential, combinational (mW)
     - 0.913, 1.369, 0.847
     - 1.747, 2.457, 0.184
     - 1.410, 1.818, 0.534
   * - Static IR drop
     - 0.31%
     - 0.14%
     - 1.29%
   * - Cells placed (hold buffers)
     - 11,918 (162)
     - 15,881 (139)
     - 20,067 (2,887)
   * - Cells at synthesis
     - 9,804
     - 14,086
     - 13,207
   * - Mean clock arrival at SS and FF (ps, flat)
     - 392.8 to 434.9, 228.6 to 264.2
     - 411.0, 232.5
     - 406.2, 227.1
   * - Sign-off's clock latency, skew and port skew (ps)
     -
     -
     - 375.0, 34.1, 21.9

Placed cells over all levels are 83,620 (84,656 in release 1.1), 3,674 of
them hold buffers (4,849). The top's hold buffers are 2,472 on D pins fed
from a port or a partition, 68 on scan hops and 347 others.

Flat timing met setup by +25.1 ps at SS and hold by +4.7 ps at FF, both
inside a lane, with no partition port bit over its budget at either corner
in either mode (``runs/flat_timing.rst``). The least margins against the
budgets are 5.8 ps of hold at ``u_lane3/scan_out[2]`` and 78.5 ps of setup at
``u_slot_ctrl/ctl_drain_valid``. The scan chains are those of release 1.1;
the longest holds 1,452 flops, 1.10 times the mean.

What was not done
-----------------

* The top is not signed off: its ``drc`` item stays open on the nested
  memories' bars, with ``make check-nested-bars`` standing in.
* The clock's misses (clock power, the FF balance of lane 3, the derates'
  cost on some classes, the delay behind a gate) are in ``runs/clock.rst``.
* DRC checked a sample of each die's windows (the default draw).
* Antenna checks were not run (the kit has none), and LVS traced the GDS's
  metal to the cells' pins without extracting devices.
* The memories have no layout, so DRC and LVS never saw inside them.
