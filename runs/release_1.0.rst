Release 1.0
===========

Release 1.0 is commit ``b14a462``. Run ``release_1.0`` built it from a fresh
clone with an empty ``build/``, eight threads a level: ``make -j2 layout``,
then ``make signoff SIGNOFF_FLAGS=--record``, then
``signoff run signoff/LEVEL.toml --release`` at each level, each with its own
``--out`` (``build/signoff-release/LEVEL``). The clone stood where sign-off
could compare it with the locked limits, so the ``lock`` check ran at every
level. The routed DEFs of all three levels are identical to those of run
``closure``, which built commit ``1b4694b`` with the same layout inputs, and
``runs/signoff.csv`` did not change. The testbench differs by the replay case
of commit ``d3160c8``.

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
     fail rule/M4.W.3: 2284 of 'M4 vertical width may not be an even integer multiple of its
       minimum width' ... [open: tool: every marker ... lies inside a memory nested in a lane or the
       controller ...]

``make signoff`` ended with exit 0, and every own check passed: the
placed-design check (16, 17 and 40 rules), the SLVT share, the channel check,
the nested-memory check (2,284 of 2,284 ``M4.W.3`` markers inside a nested
memory, no ``M4.S.2`` marker in this draw), the four-state bench, the scan
shift of every chain of each level through its netlists, the latency bench and
flat timing. Under the release bars an open item fails, so the top's
``M4.W.3`` row, a fault of the command, keeps it from sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cre_lane``
     - ``cre_slot_ctrl``
     - ``afton_cre``
   * - Setup at SS, hold at FF (ps)
     - +22.3, +8.0
     - +32.6, +15.3
     - +15.8, +12.6
   * - Power, workload (mW, estimate)
     - 60.3
     - 14.3
     - 259.4
   * - Cells at synthesis
     - 9,804
     - 14,086
     - 13,187
   * - Mutants caught, all and control
     - 30/30, 19/20
     - 28/30, 19/20
     - 29/30, 19/20
   * - Survivors
     - 95
     - 3, 26, 99
     - 20, 100
   * - Lines and branches covered
     - 100%, 100%
     - 99.3%, 98.5%
     - 99.6%, 99.2%

Flat timing met setup by 10.5 ps at SS and hold by 12.4 ps at FF, with no
partition port bit over its budget at either corner in either mode
(``runs/flat_timing.rst``). The longest of the 16 top scan chains holds
1,452 flops, 1.10 times the mean.

The top's mutants improved from 28/30 in run ``closure`` to 29/30: survivor
14 (the inverted clock of lane 0's result gate) is killed by the replay case,
which sends word 3's lane 0 slice on word 2's flit. The same draw left 20 and
100, which change no port (the README gives the reasons).

What was not done
-----------------

* The top is not signed off: its ``drc`` item stays open on the nested
  memories' bars, with ``make check-nested-bars`` standing in.
* DRC checked a sample of each die's windows (the default draw). The two
  further draws of run ``closure`` were not repeated, since the layouts are
  the same.
* Antenna checks were not run (the kit has none), and LVS traced the GDS's
  metal to the cells' pins without extracting devices.
* The memories have no layout, so DRC and LVS never saw inside them.
