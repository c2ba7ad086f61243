Release 1.4
===========

Release 1.4 is commit ``760fe06``. Run ``release_1.4`` built it from a fresh
clone with an empty ``build/``, eight threads a level: ``make -j2 layout``,
then ``make signoff SIGNOFF_FLAGS=--record``, ``signoff run
signoff/LEVEL.toml --release`` at each level with its own ``--out``
(``build/signoff/release/LEVEL``), each after ``make signoff`` had recorded
its figures and each run to its end, then ``make views``, ``make
cell-counts``, ``make spare-pictures``, ``make picture``, ``make
readme-picture``, ``make clock-picture`` and ``make own-faults``. The clone stood where sign-off
could compare it with the locked limits and the locked testbench.

Two candidates came first, each built the same way from a clean clone.

* Run ``release_1.4_candidate``, commit ``f098d8f``. Its ``make signoff``
  passed the lane and the controller, left the top OPEN on ``drc`` alone
  and passed every own check but flat timing:

  .. code-block:: text

     FAIL  u_lane1/scan_out[2:0] over budget by up to 6.1 ps on 1 bit (hold at SS, mode func)
     FAIL  u_lane1/scan_out[2:0] over budget by up to 6.1 ps on 1 bit (hold at SS, mode shift)
     FLAT TIMING FAIL

  The flat hold slack there was +138.1 ps against the lane's budgeted
  +144.2 ps. The top's first flop of chain 7 stands by the lane's pin, and
  at SS lane 1 is clocked 8.4 ps before the top, so the hop from the lane's
  last flop gave the top less than its budget. Release 1.2 had 5.8 ps to
  spare on the same class of port (``u_lane3/scan_out[2]``). Each hop from
  a partition's ``scan_out`` pin to the top's first flop now passes one
  delay cell (plan, section Scan chains). A trial of it named the cell's
  output net after the cell, and sign-off's extraction found no parasitics
  for 11 of those nets; the net is now named apart (trial ``spare_t4``).
* Run ``release_1.4_candidate2``, commit ``f1f943b``. The partitions passed
  ``make signoff`` and the release bars, every own check passed (flat timing
  with 18.5 ps least margin on a scan port) and ``make own-faults`` passed,
  but the top failed sign-off on one item beside the open ``drc``:

  .. code-block:: text

     FAIL  electrical   12 of 13 items passed, 58 s
             fail port_buffers: 1 ports meet logic with no buffer or pad between: contrib0_valid
     SIGNOFF FAIL afton_cre (not signed off): 27 passed; failed: electrical; open: drc

  Timing-driven global placement keeps the buffers of its own repairs; it
  had taken out the port buffer of ``contrib0_valid`` and rebuffered the
  net with an ``AND2`` on the port (already in the global placement's
  database). Before detailed placement the top now gives such a port a
  buffer of its own and keeps the port's net out of later repairs (plan,
  section Floorplan). Trial ``spare_t5`` buffered ``contrib0_valid`` alone
  and passed ``electrical``, ``slack``, ``parasitics`` and flat timing.
  The run was stopped during the top's release bars.

The partitions' layouts are the same in the three runs (their routed DEFs
are byte for byte equal), since neither fix acts on them.

The release holds release 1.3's change in its sources, the version wrapper,
the spare cells of every level and the mended clock balance (plan, sections
Changes after the freeze and Design for ECO; ``runs/spares.rst``,
``runs/clock.rst``). Every level is laid out again.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS cre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slot_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN afton_cre (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

   signoff run --release:
   SIGNOFF PASS cre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slot_ctrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL afton_cre (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The top fails the release bars on its ``drc`` item alone, the open
``M4.W.3`` tool row (2,362 markers, every one on the M4 supply bars of a
memory nested in a partition), as in releases 1.0 to 1.3.

``make signoff`` ended with exit 0 and every own check passed: the
placed-design check (16, 17 and 40 items), the SLVT share (1.07%, 0.02%,
0.05%), the channel check, the nested-memory check (2,362 of 2,362
``M4.W.3`` markers and no ``M4.S.2`` marker, all inside the 38 nested
memories), the four-state bench, the scan shift of every chain through the
routed netlists, the latency bench, flat timing, the clock arrival check,
the spares' check, the version ties (nine reads) and the controller's own
bench. ``make own-faults`` passed: every own check failed on its bad
inputs.

Figures
-------

Release 1.3's figures are in brackets: the lane and the top are release
1.2's layouts, the controller the patched one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cre_lane``
     - ``cre_slot_ctrl``
     - ``afton_cre``
   * - Setup at SS, hold at FF (ps)
     - +24.8, +4.9 (+25.1, +4.1)
     - +39.3, +5.7 (+29.6, +5.9)
     - +44.5, +9.8 (+42.0, +11.2)
   * - Power, workload (mW, estimate)
     - 60.27 (60.15)
     - 14.42 (14.33)
     - 259.4 (258.7)
   * - Logic power: clock, sequential, combinational (mW)
     - 0.978, 1.415, 0.855 (0.913, 1.369, 0.847)
     - 1.772, 2.532, 0.179 (1.748, 2.460, 0.184)
     - 1.504, 1.889, 0.521 (1.410, 1.818, 0.534)
   * - Static IR drop
     - 0.49% (0.31%)
     - 0.10% (0.14%)
     - 1.29% (1.29%)
   * - Cells placed, without spares (hold buffers)
     - 12,259 (162 of 11,918)
     - 16,261 (139 of 15,892)
     - 20,212 (2,887 of 20,067)
   * - Hold buffers: port or partition D, scan hop, other
     - 247: 91, 33, 123
     - 139: 67, 34, 38
     - 3,003: 2,760, 99, 144 (2,887: 2,472, 68, 347)
   * - Spare cells: groups, gates, flops, ties; area and share
     - 8, 240, 32, 48; 37.1 um2, 1.82%
     - 9, 344, 40, 95; 53.7 um2, 1.80%
     - 26, 390, 52, 78; 60.4 um2, 1.77%
   * - Farthest register from a spare group (limit 30 um)
     - 27.4 um
     - 23.5 um
     - 25.7 um
   * - Routed utilization with and without spares
     - 52.6%, 52.4% (52.1%)
     - 57.0%, 56.3% (55.6%)
     - 73.5%, 73.4%
   * - Cells at synthesis
     - 9,804 (9,804)
     - 14,020 (13,971)
     - 13,183 (13,207)
   * - Sign-off's clock latency, skew and port skew (ps)
     - 287.4, 14.6, 7.7
     - 260.8, 24.4, 11.3
     - 392.5, 34.2, 22.3 (375.0, 34.1, 21.9)

Placed cells over all levels are 85,509 without spares (83,631 in release
1.3), and 2,279 spare cells come on top, 87,788 in all. Hold buffers over
all levels are 4,130 (3,674).

Losses against release 1.3 beyond the record's 2%:

* Cell area: the spares add 1.8% at each level, and the controller's logic
  was synthesized whole with bit 10 (14,020 cells against 13,971 for the
  patched netlist). Sign-off's record item compares area within 2%, so the
  partitions' first runs without ``--record`` failed it (trial
  ``spare_t1``).
* Hold buffers: the lane's rose from 162 to 247. Its 32 spare flops add
  scan hops, and its tree is new; ``runs/spares.rst`` gives the trials, in
  which a lane tree balanced to 12 to 14 ps took 1,019. The top's rose from
  2,887 to 3,003, its port or partition D class from 2,472 to 2,760, since
  the lanes' and the controller's views and the top's tree changed; its
  other class fell from 347 to 144.
* Logic power: the lane's clock power rose from 0.913 to 0.978 mW and its
  sequential from 1.369 to 1.415 mW, for 32 spare flops on ``clk`` with their
  tree; the controller's sequential from 2.460 to 2.532 mW, for 40 spare
  flops. Their D pins are tied, so only their clock pins toggle.
* IR drop in the lane rose from 0.31% to 0.49%, still under the 1.0%
  limit.
* The top's clock power rose from 1.410 to 1.504 mW and its sequential from
  1.818 to 1.889 mW: 52 spare flops on ``clk`` and a tree that reaches them.
  Sign-off's clock latency at the top rose from 375.0 to 392.5 ps, with the
  skew and port skew about as before (34.2 and 22.3 ps).
* The top's hold slack fell from +11.2 to +9.8 ps, inside the record's
  17.8 ps.

Flat timing met setup by +24.8 ps at SS and hold by +4.9 ps at FF in both
modes (release 1.3: +23.1 and +4.7), with no partition port bit over its
budget at either corner in either mode (``runs/flat_timing_1.4.rst``). The
least margins against the budgets are 10.7 ps of hold at
``u_slot_ctrl/ctl_drain_clear`` and 62.6 ps of setup at
``u_lane2/scan_in[2]``. The top's mean ``clk`` arrival is 403.6 ps at SS and
225.8 ps at FF; the lanes stand -8.3 to +28.3 ps from it at SS and +1.3 to
+31.9 ps at FF, the controller +6.0 and +4.3 ps (``make
check-clock-arrival``).

Scan
----

The 16 chains hold 1,464 flops at most, 1.10 times the mean of 1,335.8,
spare flops included; the controller's chains 0 to 2 hold 1,464 flops each
and its ``hclk`` chain 89 (85 and 4 spare flops). ``u_regs.error_status[10]``
and ``u_regs.irq_enable[10]`` stand in the controller's chains, which closes
review K3 of release 1.3. ``make scan-shift`` shifts every chain through
the routed netlists.

Hand-off views
--------------

``make views`` wrote every level's views, each with its spare list
(``LEVEL_spares.tsv``: 320 rows in the lane, 479 in the controller, 520 at
the top). The first rows of the controller's:

.. code-block:: text

   instance	cell	group	x_um	y_um	tie_net	clock	chain
   spare00_and2_0	AND2x2_ASAP7_75t_R	00	11.502	72.630	spare00_low1	-	-
   spare00_and2_1	AND2x2_ASAP7_75t_R	00	12.798	72.630	spare00_low2	-	-
   spare00_flop0	SDFHx1_ASAP7_75t_R	00	10.800	71.820	spare00_low6	clk	1

Pictures
--------

.. image:: ../doc/images/cre_lane_spares.png
   :alt: the routed lane with its eight spare groups marked

.. image:: ../doc/images/cre_slot_ctrl_spares.png
   :alt: the routed controller with its nine spare groups marked

.. image:: ../doc/images/afton_cre_spares.png
   :alt: the routed top with its own spare groups and the partitions' marked

What was not done
-----------------

* The top is not signed off: its ``drc`` item stays open on the nested
  memories' bars, with ``make check-nested-bars`` standing in.
* No metal-only change was made on the spares; the version change is
  simulated only (``make version-ties``).
* DRC checked a sample of each die's windows (the default draw).
* Antenna checks were not run (the kit has none), and LVS traced the GDS's
  metal to the cells' pins without extracting devices.
* The memories have no layout, so DRC and LVS never saw inside them.
