Release 1.8
===========

Release 1.8 is release 1.7 with its own version: ``ID`` reads 0x4352_4505
(interface document, section Registers; plan, Changes after the freeze, row
1.8). Bit 0 of the version is driven by the high tie of its pair in the RTL,
and the controller is laid out again. The lane's RTL and the top's are
release 1.7's. The lane's own bench is the file ``tb/lane/cre_lane_tb.sv``
as it stands, with no patch. Run ``release_1.8`` is a clean clone of commit
``9a0d42d`` with an empty ``build/``, eight threads a level:

1. ``make -j2 layout`` (3 min 13 s).
2. ``make views`` and ``make cell-counts``, beside the next step.
3. ``make signoff SIGNOFF_FLAGS=--record`` (25 min 22 s): the three
   configurations, then the own checks; exit 0.
4. ``signoff run --release`` on ``cre_lane`` (7 min 41 s), ``cre_slot_ctrl``
   (9 min 51 s) and ``afton_cre`` (19 min 24 s), each with its own
   ``--out``, side by side, each to its end, and ``make own-faults`` beside
   them (exit 0).
5. ``make picture readme-picture clock-picture spare-pictures``, and
   ``signoff run --only power -v`` at each level for the power groups.

One candidate came first, at commit ``38e52a5``, with the same design
files. Its ``make signoff`` ended with exit 2: the three configurations gave
the verdicts below, but the four-state bench still expected the old
identifier:

.. code-block:: text

   ERROR: tests/fourstate/fourstate_tb.sv:132: ID reads 43524505 in the first access after the bus reset
   FOURSTATE FAIL: 2 errors

Commit ``9a0d42d`` sets the bench's expected ``ID`` to 0x4352_4505, and the
candidate was stopped as its release runs began. The figures it recorded in
``runs/signoff.csv`` equal this run's, item for item.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
   * - ``cre_lane``
     - PASS (28 passed)
     - PASS (29 passed)
   * - ``cre_slot_ctrl``
     - PASS (28 passed)
     - PASS (29 passed)
   * - ``afton_cre``
     - OPEN on ``drc`` alone (``M4.W.3``, tool row; 28 passed)
     - FAIL on ``drc`` alone (the tool row; 29 passed)

The top's ``M4.W.3`` markers number 2,362, as in release 1.7, every one
inside one of the 38 nested memories, and no ``M4.S.2`` marker was found
(``make check-nested-bars``). Both runs of the top tried the row again with
sign-off 1.6d, and both found the same 2,362 markers. The row stays in
``signoff/pending`` as a fault of the command; it is the only row there, and
``signoff lock`` passes.

``make signoff`` ended with exit 0 and every own check passed: the
placed-design check (the controller places at 55.6%, 54% allowed within 2
points), the SLVT share (1.49%, 0.12%, 0.08%), the channel check, the
nested-memory check, the four-state bench, the scan shift of every chain
through the routed netlists, the latency bench, flat timing with every
partition port within budget, the clock arrival check, the spares' check,
the version ties (nine reads, 0x4352_4505 and each bit moved), the
controller's own bench and the lane's own bench (seeds 1 to 3). ``make
own-faults`` passed: every own check failed on its bad inputs, the lane's
own bench at seed 1 on a copy whose forwarded sums do not carry a bad word.

.. code-block:: text

   SIGNOFF PASS cre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slot_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 924 s
           fail rule/M4.W.3: 2362 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF OPEN afton_cre (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   FOURSTATE PASS
   nested bars: all 2362 markers inside the nested memories
   FLAT TIMING PASS
   CLOCK ARRIVAL PASS
   spares: 3 levels, 0 rules failed
   base: VERSION TIES PASS: ID 0x43524505, expected 0x43524505
   lane bench seed 1: PASS
   lane bench seed 2: PASS
   lane bench seed 3: PASS

The lane's routed DEF is byte for byte release 1.7's (run ``release_1.7``'s
build). The partitions' LEF files are byte for byte release 1.7's, and the
top's PINS section is the same. The controller's and the top's layouts are
new.

The version and its tests
-------------------------

The version tie of bit 0 moves in the RTL (``rtl/cre_version.sv``), so
synthesis and layout of the controller ran again from the sources. Synthesis
gave 14,278 cells for 14,228, with the gates mapped differently throughout;
the version nets stay apart from the read logic, and ``make version-ties``
reads each bit moved to its other tie in the routed controller.

The tests were run on release 1.8's RTL and on a copy whose
``rtl/cre_version.sv`` is that of commit ``f075733`` (version 0x04).

.. list-table::
   :header-rows: 1

   * - Test
     - With version 0x04
     - Release 1.8
   * - top bench ``poison``, case "ID of the release that keeps a bad word
       bad": group 6 (children 0 to 2, five words, INT32) gets every flit
       but those of children 1 and 2 for word 3; an injection into lane 0's
       stored residues, count 1; child 1's flit for word 3, then child 2's,
       which finds the word bad and completes the group, which drains;
       ``CNT_POISON`` and ``ID`` before and after
     - ``read of 000 read 43524504, expected 43524505`` at both reads of
       ``ID``; 2 errors
     - BENCH PASS; ``CNT_POISON`` rises from 0x20 to 0x22
   * - top bench ``registers``
     - 4 errors, each ``read of 000 read 43524504, expected 43524505``
     - BENCH PASS
   * - controller's own bench (``make unit-bench``), four reads of ``ID``
     - not run
     - passes
   * - four-state bench (``make fourstate``), first access after a bus
       reset
     - not run
     - FOURSTATE PASS (it failed on release 1.8's RTL while it expected
       0x4352_4504, above)
   * - ``make version-ties`` on the routed controller
     - not run
     - nine reads pass: 0x4352_4505 unmoved and each bit moved;
       ``make version-ties-faults`` fails it on a folded netlist

The reference model's ``ID`` is 0x4352_4505 and its unit tests (53) pass.
When the cases were generated again, the expected ``ID`` changed in the
stimulus of ``bus_reset``, ``counter_saturated``, ``poison``, ``registers``,
``result_overflow`` and ``workload``, and the new case was added to
``poison``.

The lane's own bench is now ``tb/lane/cre_lane_tb.sv`` as it stands (the
content that ``tests/lane/kept_bad.patch`` gave the earlier locked file):
``make lane-bench`` passes at seeds 1 to 3 at 20,000 operations, and the
file run on release 1.6's lane (``rtl/cre_lane.sv`` of commit ``27b406e``,
the only lane file that differs) fails at seed 1:

.. code-block:: text

   ERROR cycle 1193: written residues 5dd65118, expected 58d3541d
   ERROR cycle 1239: written residues 3a4a050c, expected 3f4f0009
   ERROR cycle 1240: sts_poison 0, expected 1 (op 293)

Figures
-------

Release 1.7's figures are in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cre_lane``
     - ``cre_slot_ctrl``
     - ``afton_cre``
   * - Setup at SS, hold at FF (ps)
     - +21.7, +5.0 (same layout)
     - +38.8, +7.8 (+28.9, +8.9)
     - +35.4, +11.0 (+39.2, +11.0)
   * - Power, workload (mW, estimate)
     - 60.21 (60.21)
     - 14.32 (14.25)
     - 259.0 (258.9)
   * - Logic power: clock, sequential, combinational (mW)
     - 0.955, 1.385, 0.848
     - 1.654, 2.536, 0.192 (1.596, 2.529, 0.189)
     - 1.448, 1.902, 0.520 (1.407, 1.894, 0.513)
   * - Static IR drop
     - 0.49%
     - 0.14% (0.10%)
     - 1.29% (1.29%)
   * - Cells at synthesis
     - 9,796
     - 14,278 (14,228)
     - 13,243 (13,244)
   * - Cells placed, without spares
     - 12,110
     - 16,298 (16,266)
     - 19,944 (20,073)
   * - Hold buffers: port or partition D, scan hop, other
     - 202: 74, 40, 88
     - 143: 68, 27, 48 (170: 86, 28, 56)
     - 2,748: 2,314, 90, 344 (2,687: 2,363, 86, 238)
   * - Spare cells: groups, gates, flops, ties; share
     - 8, 240, 32, 48; 1.85%
     - 9, 344, 40, 95; 1.79% (6, 344, 40, 94; 1.80%)
     - 27, 405, 54, 81; 1.84% (24, 360, 48, 72; 1.65%)
   * - Farthest register from a spare group (limit 30 um)
     - 22.0 um
     - 22.8 um (23.7)
     - 24.7 um (21.7)
   * - Routed utilization with and without spares
     - 52.4%, 52.2%
     - 57.2%, 56.5% (56.9%, 56.2%)
     - 73.5%, 73.4% (73.4%, 73.4%)
   * - Global-route overflow, tracks
     - 2 on M3
     - 9: 2 on M2, 6 on M4, 1 on M5 (0)
     - 0 (0)
   * - Mutants caught: all, control
     - 30/30, 19/20
     - 28/30, 19/20
     - 28/30 (one more proved equivalent), 19/20
   * - Coverage of the RTL, lines and branches (top bench)
     - 100%, 100%
     - 99.6%, 99.0%
     - 99.8%, 99.5%

The power figures and their groups are those of sign-off's power check in
``make signoff`` (``report.json``). Logic power stays below release 1.0's at
every level: the lane's 3.188 mW against 3.241 mW, the top's 3.869 mW
against 4.016 mW, and the controller's 4.382 mW against 4.386 mW, a margin
of 0.004 mW (0.1%), where release 1.7's layout had 4.314 mW. The top's clock
power, 1.448 mW, stays above the 1.254 mW target.

Flat timing with every level's sign-off extraction
(``runs/flat_timing_1.8.rst``): setup +21.4 ps at SS and hold +5.0 ps at FF,
both modes; no port bit over its budget. The least margins in mode func are
8.6 ps of hold at ``u_slot_ctrl/ctl_drain_clear`` (FF) and 55.5 ps of setup
at ``u_slot_ctrl/ctl_drain_valid`` (SS); release 1.7's least was 4.2 ps of
hold at ``u_lane1/scan_out[2]``, now 10.7 ps. Mean ``clk`` arrival at SS:
top 384.8 ps (limit 420), lanes -12.4 to +28.0 ps and the controller +5.0 ps
against it; at FF lanes +2.1 to +35.7 ps and the controller +3.8 ps (limit
40 ps either way). Sign-off's port skew, the port registers against the
mean, is 28.1 ps against the limit of 30 ps (19.6 ps in release 1.7). Scan:
16 chains shift through the routed netlists, the controller's ``clk``
chains 1,489 flops each, the longest chain 1,489 flops, 1.11 times the mean
of 1,343.3.

The workload figures did not move: 16 contributions accepted in 64 cycles,
the group reduced in 101 cycles at every level's bench.

Misses
------

* The controller's global route ends with 9 tracks over (2 on M2, 6 on M4,
  1 on M5; the tightest area at (30.8, 28.5) um at 98% of what detailed
  routing can fill), where release 1.7's layout of the controller had none;
  detailed routing left no violation. The lane's 2 tracks on M3 remain. The
  target is none. Why the new synthesis of the controller routes tighter was
  not traced, and no layout setting was changed for this release.
* Sign-off's mutant 14 of the top (the clock of lane 0's result gate
  inverted) survives, as in releases 1.6 and 1.7 (``runs/release_1.6.rst``).
  No better test was found. Lane 96, controller 3, 27 and 99 and top 20 and
  100 survive as before.
* The top's clock power (1.448 mW) is above the 1.254 mW target, as in
  releases 1.2 to 1.7.
* Margins that narrowed with the new layouts, each still within its limit:
  sign-off's port skew 28.1 ps of 30, lane 3's clock at FF +35.7 ps of 40,
  the controller's placed utilization 55.6% of 56, and the controller's
  logic power 0.004 mW below release 1.0's.
* ``CNT_POISON`` counts every update of a bad word and its drain, so one
  injected word read by eight closed retries counts nine; software that
  reads the counter as a count of faulty words over-counts.
