Release 1.1
===========

Release 1.1 is commit ``7aaa111``. Run ``release_1.1`` built it from a fresh
clone with an empty ``build/``, eight threads a level: ``make -j2 layout``,
then ``make signoff SIGNOFF_FLAGS=--record``, ``signoff run
signoff/LEVEL.toml --release`` at each level with its own ``--out``
(``build/signoff-release/LEVEL``), and ``make views``. The clone stood where
sign-off could compare it with the locked limits and the locked testbench,
so the ``lock`` check ran at every level. The RTL and the testbench are
those of release 1.0; the layout flow and the top's flow constraints differ
(``runs/recovery.rst``). The partitions' routed layouts are the same as in
runs ``release_1.1_trial`` and ``release_1.1_candidate``, which failed at
the top and led to the top's flow guard on its ports.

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
   afton_cre: 26 items passed, drc still running when this record was written

The top's ``--release`` run had passed 26 items, every one but ``drc``,
which was still running when this record was written (its ``drc`` took 32
minutes in ``make signoff``). Under the release bars the open ``M4.W.3``
row fails, as in release 1.0, so the top's release verdict is expected to be
SIGNOFF FAIL on that row alone; it is not recorded here.

The first ``--release`` runs of the lane and the controller started
alongside ``make signoff`` and failed their ``record`` item, which compared
them with release 1.0's figures before ``make signoff`` had recorded the new
ones (``cell_area_um2: 1961, recorded as 2147.2``). Run again once the
figures were recorded, both passed, as above.

``make signoff`` ended with exit 0, and every own check passed: the
placed-design check, the SLVT share, the channel check, the nested-memory
check (2,304 of 2,304 ``M4.W.3`` markers inside a nested memory),
the four-state bench, the scan shift of every chain of each level through
its routed netlists, the latency bench and flat timing. Under the release
bars an open item fails, so the top's ``M4.W.3`` row, a fault of the
command, keeps it from sign-off. ``make views`` wrote every level's views.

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
     - +33.7, +8.3
   * - Power, workload (mW, estimate)
     - 60.15
     - 14.32
     - 258.6
   * - Logic power: clock, sequential, combinational (mW)
     - 0.913, 1.369, 0.847
     - 1.747, 2.457, 0.184
     - 1.254, 1.819, 0.566
   * - Static IR drop
     - 0.31%
     - 0.14%
     - 1.29%
   * - Cells placed (hold buffers)
     - 11,918 (162)
     - 15,881 (139)
     - 21,103 (4,062)
   * - Cells at synthesis
     - 9,804
     - 14,086
     - 13,187
   * - Utilization, routed
     - 52.1%
     - 55.6%
     -
   * - Mean clock arrival at SS and FF (ps, flat)
     - 517.0 to 523.8, 300.9 to 304.9
     - 510.4, 290.8
     - 521.8, 295.8

Flat timing met setup by +25.1 ps at SS and hold by +4.7 ps
at FF, with no partition port bit over its budget at either corner in either
mode (``runs/flat_timing.rst``). The scan chains hold the same flops as in
release 1.0, ordered again after the tree; the longest holds 1,452 flops,
1.10 times the mean.

What was not done
-----------------

* The top is not signed off: its ``drc`` item stays open on the nested
  memories' bars, with ``make check-nested-bars`` standing in.
* DRC checked a sample of each die's windows (the default draw).
* Antenna checks were not run (the kit has none), and LVS traced the GDS's
  metal to the cells' pins without extracting devices.
* The memories have no layout, so DRC and LVS never saw inside them.
* The misses of release 1.1 against its own targets are listed in
  ``runs/recovery.rst`` (section Unchecked and open).
