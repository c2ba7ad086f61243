Afton-CRE integration notes
===========================

``afton_cre`` reaches the switch die as a hard block of 419.04 x 209.52 um.
Its GDS holds the top level with the four lanes and the slot controller merged
in, and timing views, the routed netlist, parasitics and constraints come with
it. Contributions enter on the south edge and results leave on the north edge.
AHB-Lite and the interrupt are on the east edge, and scan is on the west edge.
The die feeds the supply at the block's M9 straps and places its process and
thermal monitor in a keep-out inside the block.

Positions and figures are those of run ``release_1.2`` (the run record
"Release 1.2"), unless another run is named beside them. Release 1.2 keeps
the outline, the pins, the grid and the keep-out of release 1.0 (runs
``closure`` and ``release_1.0``).

Release 1.8
-----------

Release 1.8 is release 1.7 with its own version, ``ID`` 0x4352_4505, and
the controller laid out again (the run record "Release 1.8"). For the die:

* Register map. It is release 1.7's, and ``ID`` reads 0x4352_4505, so
  software tells the behaviour that keeps a bad word bad (below, Release
  1.7) by the version: 0x05 or more has it.
* Behaviour. As release 1.7.
* Masks and views. The lane's routed layout is release 1.7's (its DEF byte
  for byte). The controller and the top are laid out again, so their masks
  and views are new; the partitions' LEF files are release 1.7's, and the
  top's 1,722 pins are the same.
* Timing. In run ``release_1.8`` sign-off gives setup +21.7, +38.8 and
  +35.4 ps at SS and hold +5.0, +7.8 and +11.0 ps at FF for the lane, the
  controller and the top. Flat timing of the die passes at both corners in
  both modes (setup +21.4 ps, hold +5.0 ps), and every partition port is
  within its budget; the least margins are 8.6 ps of hold at
  ``u_slot_ctrl/ctl_drain_clear`` and 55.5 ps of setup at
  ``u_slot_ctrl/ctl_drain_valid``. The port registers stand within 28.1 ps
  of the mean clock arrival (limit 30 ps).
* Spares. The spare lists are new, and no spare is used.

Release 1.7
-----------

Release 1.7 is release 1.6 with one mend in the lane, laid out again at
every level (the run record "Release 1.7"). For the die:

* Register map. It is release 1.6's, and ``ID`` reads 0x4352_4504, as in
  release 1.6.
* Behaviour. A word whose stored check fails stays bad: every later update
  of it and its drain fail their check, until an update that finds no
  arrival for it writes it afresh, so its result flit carries
  ``result_poison`` also when an update dropped as closed found it while its
  group drained. ``CNT_POISON`` and ``ERR_STATUS`` bit 2 count each update
  and drain of a bad word, one for each bad lane (interface document,
  section Result stream).
* Masks and views. Every level is laid out again. The controller's routed
  layout is release 1.6's (its DEF byte for byte, its GDS equal by a layout
  compare), the partitions' LEF files are release 1.6's, and the top's 1,722
  pins are the same; the lane's layout and the top's are new, and so are
  their masks and views.
* Timing. In run ``release_1.7`` sign-off gives setup +21.7, +28.9 and
  +39.2 ps at SS and hold +5.0, +8.9 and +11.0 ps at FF for the lane, the
  controller and the top. Flat timing of the die passes at both corners in
  both modes (setup +21.4 ps, hold +5.0 ps), and every partition port is
  within its budget; the least margins are 4.2 ps of hold at
  ``u_lane1/scan_out[2]`` and 75.4 ps of setup at
  ``u_slot_ctrl/sts_poison[3]``.
* Spares. The spare lists are new, and no spare is used.

Release 1.6
-----------

Release 1.6 is a new base: release 1.5's change is in the sources, three
faults seen at the ports are mended, and every level is laid out again (the
run record "Release 1.6"). For the die:

* Register map. It is release 1.5's, and ``ID`` reads 0x4352_4504.
* Behaviour. A complete group drains, and a closing group reads CLOSED,
  within a few tens of cycles whatever dropped traffic keeps arriving. The
  older of one child's two flits on the two streams is admitted, and a flit
  dropped as closed poisons no round (interface document, sections Result
  stream, Group registers and Pairing and overflow).
* Masks and views. Every level is laid out again, so every mask and every
  view is new. The outlines and pins are release 1.4's: against a rebuild of
  release 1.4's layout at its commit, the partitions' LEF files compare
  equal pin for pin (445 and 346 pins) and the top's 1,722 pins are the
  same in its DEF.
* Timing. In run ``release_1.6`` sign-off gives setup +24.8, +28.9 and
  +40.8 ps at SS and hold +4.9, +8.9 and +11.3 ps at FF for the lane, the
  controller and the top. Flat timing of the die passes at both corners in
  both modes (setup +24.8 ps, hold +4.9 ps), and every partition port is
  within its budget; the least margins are 15.2 ps of hold at
  ``u_slot_ctrl/scan_out[3]`` and 70.2 ps of setup at ``u_lane0/sts_hold``.
* Spares. The spare lists are new, and no spare is used.

Release 1.5
-----------

Release 1.5 is release 1.4 with a metal-only change in the slot controller
(plan, section Design for ECO, Metal-only change of release 1.5; the run
records "Release 1.5" and "Release 1.5: metal-only change on the
controller's spares"). For the die:

* Register map. ``ERR_STATUS`` bit 11 (``counter_saturated``) is set when an
  event would carry one of the ten event counters past 0xFFFF, and
  ``IRQ_ENABLE`` bit 11 enables it onto ``irq_error``; ``IRQ_ENABLE`` still
  resets to 0x0000_0006. ``ID`` reads 0x4352_4503. ``CNT_RESULTS`` and
  ``CNT_UPDATES`` count traffic and reach their top in about 58 us, so
  software that enables bit 11 clears the counter before the bit (interface
  document, section Registers).
* Masks. Every cell, filler and tap of the controller stays where it is;
  the base layers are unchanged. M1 to M5 and V1 to V4 change in the
  controller, so those masks, and nothing below them, are made again; M6 to
  M9 and the top's own layers are release 1.4's (``runs/eco_1.5_masks.rst``,
  written by ``make eco-masks``).
* Views. The controller's abstract (LEF) is unchanged, pin for pin; its
  Liberty views at the three corners and its budget views are new, since the
  change adds logic behind ``irq_error``'s register and the read data. The
  top's own database, netlist and wires are release 1.4's; its GDS merges
  the patched controller, and its timing views are written again with the
  controller's. The lane's views are release 1.4's.
* Spares. The change took 36 kit gates and 2 kit flops of the controller;
  the controller's spare list marks them (column ``used``), and the rest,
  the reserve among them, stay for a later change.
* Scan. The chains and their lengths are release 1.4's: the two flops that
  took the new registers stood on them already.
* Timing. The patched controller meets its budgets, with +36.7 ps of setup
  at SS by sign-off, and its timing view gives the clock pin a minimum period
  of 864.6 ps against the 888.8 ps clock (run ``release_1.5_2``). Flat timing
  of the die passes at both corners in both modes (setup +24.8 ps, hold +4.9
  ps); its per-port table puts ``ctl_drain_clear`` 2.2 ps over its hold
  budget at SS, a shift of the budgets' reference register inside the
  controller, with 81.2 ps of hold slack at the die (``runs/release_1.5.rst``).
  Release 1.5's first run (``release_1.5``) had views that missed the clock by
  16.2 ps; use the views of ``release_1.5_2``.

Release 1.4
-----------

Release 1.4 is a new base: every level is laid out again from sources that
hold release 1.3's change, with spare cells for later metal-only changes and
a version byte that metal can set (plan, sections Changes after the freeze
and Design for ECO; the run record "Release 1.4"). For the die:

* Register map. As in release 1.3: ``ID`` reads 0x4352_4502, ``ERR_STATUS``
  and ``IRQ_ENABLE`` have bit 10. The low byte of ``ID`` is the version,
  driven by tie cells that a metal-only change can swap; it changes with
  every release that changes what software sees. Software tells the engine
  by bits 31 to 8.
* Outline, pins, pin layers, the keep-out and the supply grid are those of
  release 1.3; the floorplan scripts did not change.
* Views. Every view of every level is new: the layouts carry spare cells,
  the controller's registers of bit 10 are scan flops, and the trees and
  repairs differ. Each level's views add a spare list,
  ``LEVEL_spares.tsv`` (below). The Liberty views and budgets keep their
  ports; the partitions meet their budgets, and flat timing passes
  (``runs/release_1.4.rst``).
* Spares. Each level holds groups of spare gates and scan flops within 30
  um of every register: 8 groups in a lane, 9 in the controller and 26 in
  the top's own logic. Their inputs and the flops' D pins are tied low by
  the groups' own ties; the flops take the level's ungated ``clk`` (the
  controller's bridge group ``hclk``) and stand on the scan chains. A
  metal-only change at the die's level may use the top's spares; those of
  a partition belong to that partition's own change.
* Scan. The ports and the 16 chains are as before; the chains are longer by
  the spare flops and the two registers of bit 10. The longest holds 1,464
  flops, 1.10 times the mean (section Scan).

Release 1.3
-----------

Release 1.3 is release 1.2 with a functional ECO in the slot controller (the
run record "ECO of release 1.3"). For the die it changes the register map
and two of the hand-off views, and nothing else.

* Register map. ``ERR_STATUS`` bit 10 (``result_overflow``) is set when a
  result flit with ``result_overflow`` is issued, and ``IRQ_ENABLE`` bit 10
  enables it onto ``irq_error``. ``IRQ_ENABLE`` still resets to 0x0000_0006,
  so the new interrupt is off until software enables it. ``ID`` reads
  0x4352_4502. Software that wrote 1 to the unused bits of ``IRQ_ENABLE``
  gets the new interrupt (interface document, section Registers).
* Views. The top's GDS holds the patched controller, and the top's Liberty
  views are written again with the patched controller's views. The top's
  LEF, DEF, netlist, SPEF, SDC, pins and outline are those of release 1.2.
  The controller's LEF is unchanged, and its GDS, DEF, netlist, SPEF and
  Liberty views are the patched ones. The lane's views are release 1.2's.
* Timing at the ports and the budgets are unchanged; the patched controller
  meets its budgets, and flat timing passes with it.
* The two new flops of bit 10 are not on a scan chain, so the chains, their
  lengths and the scan ports are those of release 1.2.

Outline and pins
----------------

The outline runs from (0, 0) to (419.04, 209.52) um, and the core lies 0.54
um inside every edge. The abstract declares no symmetry, and we have built and
checked the block in R0 (N) only, so the sides below are those of R0. Signal
routing reaches M7 at the top and M5 inside the partitions, and M8 and M9
carry only the supply mesh. The lanes stand in R0 at x = 2.592, 171.072,
250.56 and 330.048 um, all at y = 25.92 um, and the controller at (86.4,
82.368) um.

Every signal pin is a shape 0.024 um along the die edge and 0.084 um deep,
on M5 at the south and north edges and on M4 at the east and west edges. The pins are
placed by the PINS section of ``flow/scripts/top_floorplan.tcl``, with the
band and column sizes of ``flow/top/config.mk``. Each data bit stands under
or over the lane pin that it feeds, so the data pins follow the lanes. The
other groups are spread evenly over their stretch of the edge, in the order
given. Spans are those of the pin centres in the routed DEF
(``build/pnr/top/results/asap7/top/base/6_final.def``, run ``closure``).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports, in order along the edge
     - Side
     - Layer
     - Span (um)
   * - stream data
     - ``contrib0_data[511:0]``, ``contrib1_data[511:0]``
     - south
     - M5
     - x 20.940 to 391.212, in four lane slices (below)
   * - stream headers, clock and reset
     - ``contrib0_valid``, ``contrib0_ready``, ``contrib0_group``,
       ``contrib0_child``, ``contrib0_word``, ``clk``, ``rst_n``, then the
       same ports of stream 1
     - south
     - M5
     - x 84.156 to 168.972 (``clk`` at 125.484, ``rst_n`` at 127.644)
   * - result data
     - ``result_data[511:0]``
     - north
     - M5
     - x 21.036 to 391.116, in four lane slices (below)
   * - result header and credit
     - ``result_valid``, ``result_group``, ``result_word``, ``result_last``,
       ``result_poison``, ``result_overflow``, ``result_credit``
     - north
     - M5
     - x 85.788 to 167.340
   * - AHB-Lite and interrupt
     - ``hclk``, ``hresetn``, the ``ahb_`` ports by name, ``irq_error``
     - east
     - M4
     - y 191.244 to 208.908
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``
     - west
     - M4
     - y 0.924 to 25.548

Within a slice the bits rise from west to east, and bit ``b`` of both streams
stand side by side.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits
     - ``contrib0_data``, ``contrib1_data``, south (x, um)
     - ``result_data``, north (x, um)
   * - 0
     - 127:0
     - 20.940 to 63.756
     - 21.036 to 63.660
   * - 1
     - 255:128
     - 189.420 to 232.236
     - 189.516 to 232.140
   * - 2
     - 383:256
     - 268.908 to 311.724
     - 269.004 to 311.628
   * - 3
     - 511:384
     - 348.396 to 391.212
     - 348.492 to 391.116

Monitor keep-out
----------------

The die's process and thermal monitor (30 um and a 5 um halo) takes a 40 x 40
um keep-out from x 119.68 to 159.68 um and y 32.38 to 72.38 um. Its centre
(139.68, 52.38) lies a third of the width from the west edge and a quarter of
the height up, as the plan fixes (section Floorplan).
``flow/scripts/top_floorplan.tcl`` derives it from the die box and
``MONITOR_KEEPOUT`` in ``flow/top/config.mk``. It stands at the foot of the
column between lane 0 and lane 1, under the controller, and the channel
between it and lane 1 is 11.4 um wide.

.. list-table::
   :header-rows: 1

   * - Layer
     - In the keep-out
   * - cells
     - none. A placement blockage covers it, and the rows are cut at its
       edges, so no M1 or M2 rail enters.
   * - M1 to M7
     - none. The layout obstructs these layers there, the routed block has no
       wire or via on them inside it, and the top's M5, M6 and M7 straps stop
       at least 1.07 um outside it.
   * - M8
     - horizontal VDD and VSS straps, 2 um wide, every 10 um per net
   * - M9
     - vertical VDD and VSS straps, 4 um wide, every 10 um per net, with
       their vias to M8

In the GDS of run ``closure`` only M8, V8 and M9 shapes and one
placement-blockage shape on GDS layer 31/0 overlap the keep-out, besides the
die-area shape (235/0) that covers the whole outline. The top's LEF
leaves the keep-out open on the threshold-voltage layers and M1 to M7, and
obstructs M8 and M9 over it (``flow/scripts/open_keepout.py``, run when the
top's views are written). No pin of the block serves the monitor.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, analysed at 0.7 V. Each
partition draws its own grid and takes its supply at its M5 straps, where the
top's M6 straps land. The top adds rails in its own rows, straps on M5 to M7
and a mesh on M8 and M9 over the whole outline. The grids are drawn by
``flow/scripts/top_grid.tcl`` and ``flow/scripts/partition_grid.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Lanes and controller
   * - M1, M2
     - rails 0.018 um wide along every row
     - rails as at the top
   * - M4
     -
     - the memories' supply bars, joined to M5 by via arrays
   * - M5
     - vertical straps 0.12 um wide, 5.4 um pitch, stopped 1 um short of
       each partition
     - vertical straps 0.216 um wide, 2.7 um pitch, which are the
       partition's supply pins
   * - M6
     - horizontal straps 0.544 um wide, 2.7 um pitch, stopped at the keep-out
     -
   * - M7
     - vertical straps 0.544 um wide, 2.7 um pitch, stopped at the keep-out
     -
   * - M8
     - horizontal straps 2 um wide, 10 um pitch per net (``VDD`` at y = 5.54
       + 10k, ``VSS`` at y = 2.54 + 10k)
     -
   * - M9
     - vertical straps 4 um wide, 10 um pitch per net (42 ``VDD`` straps at
       x = 6.04 + 10k, 41 ``VSS`` straps at x = 11.04 + 10k)
     -

Feed points
~~~~~~~~~~~

The die feeds the block only at its M9 straps. Sign-off's IR analysis takes
the die's bumps as 16 x 16 um pads on a 40 um grid per net, each tying the
two M9 straps of its net under it. The ``VSS`` grid is offset from the
``VDD`` grid, so every pad is centred on a strap of the other net and no two
pads touch. ``signoff/feed_points.py`` holds this grid and prints the feed
points of the ``[power]`` table in ``signoff/afton_cre.toml``, five along each
strap under a pad, 4 um apart. The ``VSS`` straps end at y = 203.54 um, so the
top row of ``VSS`` pads has four points a strap, and sign-off feeds ``VDD`` at
550 points and ``VSS`` at 480.

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Pad centres (um)
   * - ``VDD``
     - 55 (11 x 5)
     - x = 11.04 + 40i for i = 0 to 10, y = 20 + 40j for j = 0 to 4
   * - ``VSS``
     - 50 (10 x 5)
     - x = 36.04 + 40i for i = 0 to 9, y = 40 + 40j for j = 0 to 4

The die's feed must be at least this dense. The drop of a mesh fed at points
grows with the square of their pitch, and single points on the same 40 um
grid read 2.36% at lane 2 against the top's 1.5% (the design review, row L4),
so each bump must tie two straps as the pads do.

IR drop
~~~~~~~

The static IR limit is 2.5% per rail from the feed points to the cells. It is
shared as 1.5% in the top's grid and 1.0% in each partition's, since their
drops add (``ir_drop_pct`` in ``signoff/afton_cre.limits.toml``,
``signoff/cre_lane.limits.toml`` and ``signoff/cre_slot_ctrl.limits.toml``).
Sign-off measured these static drops with the workload's activity in run
``closure``.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Limit
     - ``VDD`` drop
     - ``VSS`` drop
   * - ``afton_cre``, whole block
     - 259.4
     - 1.5%
     - 1.29% (9.0 mV)
     - 1.22% (8.6 mV)
   * - ``cre_lane``, each
     - 60.3
     - 1.0%
     - 0.31% (2.1 mV)
     - 0.30% (2.1 mV)
   * - ``cre_slot_ctrl``
     - 14.3
     - 1.0%
     - 0.14% (1.0 mV)
     - 0.10% (0.7 mV)

The worst drops of the top and a lane add to about 1.6% on ``VDD``, inside the
2.5%. The block draws about 0.37 A at 0.7 V. Power and drop are estimates,
because the memories have typical views only and enter the analysis with
fixed figures per macro (3.0 mW for ``fakeram_256x128``, 1.2 mW for
``fakeram7_256x32``, 1.0 mW for ``fakeregfile_64x64`` and 1.8 mW for
``fakeram_256x64``, in the partitions' limits files).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mode ``func``
     - Mode ``shift``
     - Clocks
   * - ``clk``
     - south, M5, x 125.484
     - 888.8 ps (1.125 GHz)
     - 10 ns
     - the top's registers and the clock pins of the lanes and the controller
   * - ``hclk``
     - east, M4, y 191.244
     - 2.5 ns (400 MHz)
     - 10 ns
     - the top's bus reset registers and the controller's bus half

Both modes take 27 ps of setup and 8 ps of hold uncertainty and 5% OCV
derates. Each partition builds its own tree from one clock pin on its south
edge. The top's own distribution drives those pins and the top's own
registers: a trunk on M6 and M7 from the ``clk`` pin to a tap just below
each partition pin, with the top's registers behind the same taps, balanced
to the lanes' mean arrival (the plan, section Top clock distribution). The
block's own timing views keep its insertion delay on the ``clk`` pin:
240.1 to 391.9 ps at SS and 139.8 to 242.0 ps at FF from the pin to its
registers (the least and most clock tree paths of ``afton_cre_slow.lib`` and
``afton_cre_fast.lib`` at the smallest input slew). The port delays count
from the block's mean arrival, so the die's tree must be balanced to it. The
mean clock arrival at the registers of run ``release_1.2`` is given below
(the flat timing report, section Clock arrival); release 1.1 read 521.8 ps
at SS and 295.8 ps at FF at the top. The lanes are left where the trunk
reaches them, so lanes 2 and 3, the farthest from the pin, come later than
the top's registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers of
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - top
     - 406.2
     - 227.1
   * - ``clk``
     - ``u_lane0``
     - 393.9
     - 229.6
   * - ``clk``
     - ``u_lane1``
     - 392.8
     - 228.6
   * - ``clk``
     - ``u_lane2``
     - 424.6
     - 254.6
   * - ``clk``
     - ``u_lane3``
     - 434.9
     - 264.2
   * - ``clk``
     - ``u_slot_ctrl``
     - 411.0
     - 232.5
   * - ``hclk``
     - top
     - 400.4
     - 241.7
   * - ``hclk``
     - ``u_slot_ctrl``
     - 393.4
     - 244.4

``clk`` and ``hclk`` are asynchronous, and no phase or frequency relation
between them is assumed. Their crossings lie in the controller's register
bridge, which passes a request and an acknowledge through two-flop
synchronizers and holds address, write data and read data stable while they
are sampled (the plan, section The bridge). ``constraints/cre_slot_ctrl.sdc``
bounds these paths to one core period and removes their hold checks.
``irq_error`` leaves through a last synchronizer in the ``hclk`` domain.

Resets
~~~~~~

``rst_n`` and ``hresetn`` are active low. Each is asserted asynchronously and
released through a two-flop synchronizer in its own domain
(``cre_reset_sync``), followed by two plain flops. The core reset is
registered once more beside each partition, so the lanes and the controller
leave reset on the same edge, up to six ``clk`` cycles after ``rst_n`` is
released. Either reset can be asserted alone, and the other domain goes on
(the plan, sections Core reset alone and AHB reset alone).

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Low for at least
     - Effect
   * - ``rst_n``
     - south, M5, x 127.644
     - 4 ``clk`` cycles
     - Pipelines, the group table, the registers, the error counters and the
       credit count clear, and every group is CLOSED. The scoreboard sweep
       then takes 256 cycles, during which ``contrib0_ready`` and
       ``contrib1_ready`` stay low and AHB accesses end with ERROR or, near
       its end, wait (the interface document, section AHB-Lite).
   * - ``hresetn``
     - east, M4, y 191.436
     - 4 ``hclk`` cycles
     - The bridge's bus side and ``irq_error`` reset, and an access in
       flight is abandoned. The core keeps reducing.

Neither reset has a port budget. The constraints bound ``rst_n`` to 888.8 ps
and ``hresetn`` to 2.5 ns from the pin, without hold checks.

Egress arbiter
~~~~~~~~~~~~~~

The engine's credit count is zero after every core reset, and the engine
sends a result flit only with a credit in hand. The egress arbiter must follow
it on ``rst_n`` (the design review, row S3, and the interface document,
section Result stream):

* ``rst_n`` resets the arbiter and empties its result buffer.
* From the eighth ``clk`` cycle after ``rst_n`` is released, the arbiter
  pulses ``result_credit`` once for each free buffer entry, then once for each
  flit that it consumes.
* Pulses while the engine's synchronized reset is asserted (``rst_n`` low and
  up to six cycles after its release) are ignored. Pulses during the sweep
  are counted.
* The count saturates at 255. A pulse beyond it is ignored and sets
  ``credit_overflow``, so the buffer must not hold more than 255 entries.

An arbiter that keeps its buffer or its credits across ``rst_n`` leaves the
two counts apart, and then either the first drain never starts or the
arbiter's buffer overflows.

Test mode
~~~~~~~~~

``scan_en`` and ``test_mode`` are 0 in functional use. ``test_mode`` bypasses
the two synchronizer flops of each reset, which then reaches its domain
through the plain flops after them, two or three clock edges after the pin.
``scan_en`` drives the test enable of every clock gate. Mode ``shift`` sets
both to 1 with both clocks at 10 ns, and the tester holds ``rst_n`` and
``hresetn`` still while it shifts. Sign-off has the two modes ``func`` and
``shift``. A capture cycle with ``test_mode`` high and ``scan_en`` low is not
timed as a mode of its own.

Sign-off does not time the scan-enable and test-mode networks. Both of its
modes hold ``scan_en`` and ``test_mode`` constant by case analysis (0 in
``func``, 1 in ``shift``), so no path from either pin is timed at any level.
Only the layout flow bounds them, to the 10 ns shift period, and repairs
their hold. The die must deliver both pins settled well before the first
capture or shift edge that follows a change.

Port timing
-----------

Top pins
~~~~~~~~

The block was signed off with the delays below, set by
``constraints/afton_cre.sdc`` and locked by ``signoff/afton_cre.limits.toml``.
Mode ``shift`` keeps them against its 10 ns clocks (``signoff/afton_cre.toml``).
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF.
Delays count from the mean arrival of the port's clock at the top's own
registers, through the register whose arrival is nearest that mean, and the
least delay is 0 ps at every pin. In run ``release_1.2`` the top met setup
by 42.0 ps at SS and hold by 11.2 ps at FF over all its
paths, the pins included. Its layout flow times the ports 30 ps tighter for
setup and the outputs 25 ps tighter for hold than these delays, since the
register nearest the mean arrival differs between sessions
(``constraints/afton_cre.sdc``, section FLOW GUARD).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (ps)
   * - ``contribN_valid``, ``contribN_data``, ``contribN_group``,
       ``contribN_child``, ``contribN_word``
     - ``clk``
     - input 400
   * - ``contribN_ready``
     - ``clk``
     - output 350
   * - ``result_credit``
     - ``clk``
     - input 400
   * - ``result_valid``, ``result_data``, ``result_group``, ``result_word``,
       ``result_last``, ``result_poison``, ``result_overflow``
     - ``clk``
     - output 445, for the distant egress arbiter
   * - ``ahb_`` inputs
     - ``hclk``
     - input 1,000
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq_error``
     - ``hclk``
     - output 1,000
   * - ``scan_in[c]``, ``scan_out[c]``
     - ``hclk`` for chain 15, ``clk`` for the others
     - input 200, output 200
   * - ``scan_en``, ``test_mode``
     -
     - constant in each mode
   * - ``rst_n``, ``hresetn``
     -
     - none (see Resets)

Partition budgets
~~~~~~~~~~~~~~~~~

The budgets of the partitions' ports stand in
``constraints/budgets/cre_lane.toml`` and
``constraints/budgets/cre_slot_ctrl.toml``, and nowhere else. The
partitions' constraints read them through ``constraints/budgets.tcl``, their
sign-off includes them, the top's layout times the partitions through
budgeted views written by ``flow/scripts/budget_view.py``, and flat timing
compares every port with them. A budgeted view moves each port's arcs by the
partition's slack against its budget at SS and FF, so the top meets a port
exactly when it keeps to the budget.

A budget is the time outside the partition, counted from the mean clock
arrival at the partition's registers of the port's clock. Of the 888.8 ps
period, 861.8 ps remain after the setup uncertainty for both sides of a path.
Every port has a least time of 0 ps, a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF
load. The plan derives the split (section Port budgets). One lane set serves
all four placements.

.. list-table:: Lane ``cre_lane``
   :header-rows: 1

   * - Ports
     - Outside the lane (ps)
     - Split outside
     - Inside (ps)
   * - ``upd_*``
     - input 350
     - distribution register and wire
     - 512
   * - ``rst_n``
     - input 250
     - reset register beside the lane and wire
     - 612
   * - ``ctl_*`` from the controller
     - input 500
     - 200 in the controller, 300 across the top
     - 362
   * - ``ctl_squash``
     - input 500
     - mismatch register and wire
     - 362
   * - ``sts_*``, ``res_*``
     - output 662
     - top logic, or 300 across the top and 362 in the controller for the
       write reports
     - 200
   * - ``scan_in[2:0]``
     - input 500
     - 200 outside the block, 300 across the top
     - 362
   * - ``scan_out[2:0]``
     - output 560
     - to the top's own segment of the chain
     - 302

.. list-table:: Controller ``cre_slot_ctrl``
   :header-rows: 1

   * - Ports
     - Outside the controller (ps)
     - Split outside
     - Inside (ps)
   * - ``hdr_*``, ``rst_n``, ``credit_pulse``
     - input 250
     - register beside the controller and wire
     - 612, which also covers ``hdr_slot`` to the scoreboard address
   * - ``sts_*`` from the lanes
     - input 500
     - 200 in the lane, 300 across the top
     - 362
   * - ``ctl_squash``
     - input 500
     - mismatch register and wire
     - 362
   * - ``ctl_*``, ``out_*``
     - output 662
     - 300 across the top and 362 in the lanes for the flags, top logic for
       the others
     - 200
   * - ``ahb_*``, ``hresetn``, ``irq_error`` (``hclk``)
     - input and output 1,700
     - 1,000 outside the block, 700 across the top
     - 773
   * - ``scan_in[3:0]``
     - input 500
     - 200 outside the block, 300 across the top
     - 362
   * - ``scan_out[3:0]``
     - output 500
     - 300 across the top and 200 outside for ports 0 to 2, the top's
       ``hclk`` segment for port 3
     - 362

The flat timing report (section Port budgets) gives each partition port's
margin, the flat slack less the partition's own slack against its budget,
for setup and hold at both SS and FF. In run ``release_1.2`` no port bit
took more than its budget outside its partition, in either mode. The least
margins were 5.8 ps of hold, at ``u_lane3/scan_out[2]``, and 78.5 ps of
setup at SS, at ``u_slot_ctrl/ctl_drain_valid``.
Flat timing met setup by 25.1 ps at SS and hold by
4.7 ps at FF over the whole design.

Scan
----

Every flop but the synchronizer flops is on a scan chain of one clock. The
block has 16 chains, and chain ``c`` enters at ``scan_in[c]`` and leaves at
``scan_out[c]`` on the west edge. Lane L keeps its three chains on top chains
3L+2 to 3L+4, and each continues at the top through a segment of the top's
own ``clk`` flops near that lane. The controller's ``clk`` flops form three
chains on top chains 0, 1 and 14 (its scan ports 0 to 2). Its ``hclk`` chain
(port 3) runs on top chain 15 and continues through the top's own ``hclk``
flops. The longest chain is to stay within 1.25 times the mean length. The
counts are those of run ``release_1.8``, spare flops included: 1,489 at
most, 1.11 times the mean of 1,343.3.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Levels
     - Flops
   * - 0
     - ``clk``
     - controller port 0 (1,489)
     - 1,489
   * - 1
     - ``clk``
     - controller port 1 (1,489)
     - 1,489
   * - 2
     - ``clk``
     - lane 0 port 0 (901), then top (510)
     - 1,411
   * - 3
     - ``clk``
     - lane 0 port 1 (901), then top (510)
     - 1,411
   * - 4
     - ``clk``
     - lane 0 port 2 (901), then top (510)
     - 1,411
   * - 5
     - ``clk``
     - lane 1 port 0 (901), then top (510)
     - 1,411
   * - 6
     - ``clk``
     - lane 1 port 1 (901), then top (510)
     - 1,411
   * - 7
     - ``clk``
     - lane 1 port 2 (901), then top (511)
     - 1,412
   * - 8
     - ``clk``
     - lane 2 port 0 (901), then top (510)
     - 1,411
   * - 9
     - ``clk``
     - lane 2 port 1 (901), then top (510)
     - 1,411
   * - 10
     - ``clk``
     - lane 2 port 2 (901), then top (510)
     - 1,411
   * - 11
     - ``clk``
     - lane 3 port 0 (901), then top (510)
     - 1,411
   * - 12
     - ``clk``
     - lane 3 port 1 (901), then top (510)
     - 1,411
   * - 13
     - ``clk``
     - lane 3 port 2 (901), then top (511)
     - 1,412
   * - 14
     - ``clk``
     - controller port 2 (1,489)
     - 1,489
   * - 15
     - ``hclk``
     - controller port 3 (89), then top (2)
     - 91

.. list-table::
   :header-rows: 1

   * - Setting
     - Mode ``func``
     - Mode ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``clk``
     - 888.8 ps
     - 10 ns
   * - ``hclk``
     - 2.5 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``
     - 200 ps outside, against the chain's clock
     - 200 ps outside, against the chain's clock

The reset synchronizers and the bridge and interrupt synchronizers are off the
chains. ``make scan-shift`` shifts a pattern through every chain of each
level in the simulator, from the placed netlists, and ``make signoff`` from
the routed ones, whose chains are ordered again by the clock tree's leaves
(the plan, section Scan chains). In run ``release_1.2`` every chain shifted
512 bits through the routed netlists, the 16 at the top, the lane's three and
the controller's four. The longest chain held 1,452 flops, 1.10 times the mean of
1,321.9.

Hand-off views
--------------

``make views`` gathers each level's views of release 1.4 in
``build/views/LEVEL`` (targets ``views-lane``, ``views-ctrl`` and
``views-top``), and builds first any level whose layout or views are
missing. Release 1.3's views come from its own commit (README, section
Status). The top's views are these.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/afton_cre``
     - Content
   * - GDS
     - ``afton_cre.gds``
     - the top with both partitions merged in, their via cells renamed by
       ``flow/scripts/handoff_gds.py``. The memory cells are empty.
   * - LEF
     - ``afton_cre.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` pins on the grid up to M9,
       and every layer closed over the outline except the keep-out, which is
       open below M8
   * - DEF
     - ``afton_cre.def``
     - the routed layout, with the keep-out as a placement blockage and as
       routing blockages on M1 to M7
   * - Liberty
     - ``afton_cre_slow.lib``, ``afton_cre_typical.lib``,
       ``afton_cre_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), with the partitions timed by their real views
   * - netlist
     - ``afton_cre.v``
     - the routed netlist, with the lanes and the controller as instances
   * - SPEF
     - ``afton_cre_slow.spef``, ``afton_cre_typical.spef``,
       ``afton_cre_fast.spef``
     - the layout's extraction of the top level, one file for each corner.
       The kit has one set of RC rules, so the three hold the same
       extraction.
   * - SDC
     - ``afton_cre_func.sdc``, ``afton_cre_shift.sdc``
     - the committed constraints of each mode, read on the routed block after
       the clock tree and written out whole, so that they source no other
       file
   * - spare list
     - ``afton_cre_spares.tsv``
     - every spare cell of the level, written from its final database by
       ``flow/scripts/spare_list.tcl``: instance, cell, group, place (um),
       tie net, for a flop its clock and scan chain, and ``used``: ``yes``
       for a spare that a metal-only change took (release 1.5's controller)

The lane and the controller have the same views in ``build/views/cre_lane``
and ``build/views/cre_slot_ctrl``. A flat timing of the die needs them
together with the top's, as ``flow/flat/flat_timing.tcl`` reads them.

Typical-only memories
~~~~~~~~~~~~~~~~~~~~~

The four memory types (38 macros) have typical Liberty views only. The flow
and sign-off use the same view at SS and FF, derated by 10% instead of 5%.
Every figure that rests on them is an estimate: the timing of paths through
the memories at SS and FF, the Liberty views of the partitions and the top,
power and IR drop. The memories' cells in the GDS are empty, since the kit
has no layout for them, so the die must bring the real memories' layout, and
DRC and LVS of the block have not seen inside them.

Not signed off
~~~~~~~~~~~~~~

Run ``release_1.2`` gave SIGNOFF PASS for ``cre_lane`` and
``cre_slot_ctrl`` and SIGNOFF OPEN for ``afton_cre``, on ``drc`` alone. ``signoff/pending``
lists what remains.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run ``release_1.2``)
     - Cause
     - Meanwhile
   * - ``afton_cre``, ``drc``, rule ``M4.W.3``
     - 2,236 markers
     - All lie on the 0.096 um M4 supply bars of the memories nested in the
       lanes and the controller. Sign-off excuses these bars where a memory
       is placed, so ``drc`` passes at both partitions, but not one level
       down. This is a fault of the sign-off command.
     - ``make check-nested-bars`` fails unless every marker lies inside a
       nested memory (2,236 of 2,236 inside the 38 memories).
       ``make check-nested-bars-faults`` shows it failing on a marker moved
       off its memory.
   * - ``afton_cre``, ``drc``, rule ``M4.S.2``, other window draws only
     - 6 and 8 markers (``--seed 1`` and ``--seed 2``, run ``closure``)
     - 24 nm gaps between the controller memory's own M4 pins and supply
       bars, which sign-off excuses at the controller. The same fault of the
       command as above.
     - ``make check-nested-bars`` judges this rule too (all markers of both
       draws inside a nested memory).

Sign-off also ran DRC on a sample of each level's windows only. No antenna
check was run, since the kit has none, and LVS traced the GDS's metal to the
cells' pins without extracting devices (the run record "Closure", section
What was not done).
