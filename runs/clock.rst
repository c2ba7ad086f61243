Top clock distribution
======================

Up to release 1.1 the top's ``clk`` was the tree builder's own tree over the
whole net. Its registers arrived at 521.8 ps at SS by flat timing, its 44
clock gates stood up to 234 um from their registers (the placer had pulled
the pin gates of all four lanes to the ``clk`` port), and the launch and
capture clocks of every partition crossing parted near the root. Release 1.2
replaces it with the project's own distribution, derived in the plan
(section Top clock distribution): sinks found by query and grouped by column
and band, the gates moved to their registers, a column tap under each
partition pin with the top's heads behind it, two roots at the port on an
M6 and M7 trunk, the tree builder's trees only below the heads, and a
balance of the taps and heads before and after routing.

The trials ran on copies of release 1.1's build from the top's tree onwards,
with the partitions' layouts unchanged, four to eight threads each. Their
flat timing read the router's extraction (``FLAT_PARASITICS=layout``), where
sign-off runs read sign-off's. Run ``release_1.2`` is a clean build of
commit ``6ec8dce`` with sign-off (``runs/release_1.2.rst``); its layouts are
the same as trial ``clock_t13``'s.

Causes found on the way
-----------------------

**The trunk's estimate.** The first trunk, an H-tree of RVT ``BUFx16f``,
balanced its heads at 630 ps because every trunk stage read 55 to 75 ps. The
router's estimate prices clock nets that reach no register by the signal
wire values, not by ``set_wire_rc -clock``, so the 206 um wire to the far
lanes read about 85 ps, twice what it takes on M6 and M7. While the tree is
balanced, the signal values are now taken from M6 and M7
(``tools/clock_estimate.tcl``, and ``tools/README.rst`` for the tool's
side).

**Repairs buffered the trunk.** In trial ``clock_t2`` the taps and heads,
balanced at 446 ps on the estimate, came out at 482 to 552 ps after
routing. The repairs after the tree had put slew buffers (``BUFx2`` and
``BUFx3``, RVT) on eight of the distribution's nets, one of them in front of
the node to the far lanes. The distribution's cells and nets are now kept as
they are once wired.

**Wide wires routed at the least width.** A rule of double width, and of
triple width on the 267 um net to lanes 2 and 3, was assigned to the trunk,
and the estimate timed the wires at that width. The router wrote every wire
of those rules at the layer's least width (the DEF shows them as ``TAPER``),
so lanes 2 and 3 routed 24 to 28 ps later than estimated (trial
``clock_t9``). The rule now doubles the spacing alone, and the far lanes go
through a node halfway, since a wire's own delay grows with the square of
its length.

**The routed rounds read stale offsets.** The balance on the routed
extraction at first measured its result with the offsets of the round still
added, and read a narrower balance as 55 ps wide (trials ``clock_t8`` and
``clock_t9``). With that mended, a first round narrowed the spread in each
of three trials and a second widened it in two:

.. code-block:: text

   clock_t10  Routed taps and heads lie within 40.8 ps of each other.
              Round 1: routed taps and heads lie within 19.8 ps of each other.
              Round 2: routed taps and heads lie within 23.5 ps of each other.
   clock_t11  Routed taps and heads lie within 35.4 ps of each other.
              Round 1: routed taps and heads lie within 22.8 ps of each other.
              Round 2: routed taps and heads lie within 18.5 ps of each other.
              Round 3: routed taps and heads lie within 17.1 ps of each other.
   clock_t13  Routed taps and heads that aim at the target lie within 13.2 ps of each other.
              Round 1: routed taps and heads that aim at the target lie within 6.2 ps of each other.
              Round 2: routed taps and heads that aim at the target lie within 13.6 ps of each other.

The flow makes one round; run ``release_1.2`` reads 13.2 ps before it and
6.2 ps after.

**The far lanes set the latency.** A lane's registers arrive 297.0 ps (SS,
late) behind its pin, and the trunk reaches lanes 2 and 3 about 35 ps after
lanes 0 and 1. Balancing everything to the latest lane put the top's
registers at 420.1 ps (trial ``clock_t11``). Leaving the lanes where the
trunk puts them and balancing the controller and every head to the lanes'
mean put them at 405.8 ps (trial ``clock_t12``), with the lanes 12.9 ps
early to 25.6 ps late against the top.

Trials
------

Latency is the mean late arrival at the top's registers by flat timing on
the router's extraction (run ``release_1.2``: sign-off's extraction); hold
buffers are those of ``make cell-counts`` at the top.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Top, SS / FF (ps)
     - Lanes, SS / FF (ps)
     - Hold buffers
   * - release 1.1
     - the tree builder's tree over the whole net
     - 521.8 / 295.8
     - 517.0 to 523.8 / 300.9 to 304.9
     - 4,062
   * - ``clock_t0``
     - H-tree of RVT ``BUFx16f`` to the column taps
     - (balanced at 630 by the estimate)
     -
     -
   * - ``clock_t4``
     - LVT trunk, two roots, cells kept, balanced to the latest head
     - 459.3 / 253.7
     - 444.5 to 468.7 / 261.5 to 274.8
     -
   * - ``clock_t7``
     - balanced to the latest lane, two routed rounds (stale offsets)
     - 445.1 / 247.0
     - 448.9 to 460.9 / 253.7 to 277.1
     - 2,962
   * - ``clock_t9``
     - to the lanes' mean, triple width on the far net, one round (stale
       offsets)
     - 425.7 / 239.0
     - 430.7 to 449.9 / 247.3 to 273.4
     -
   * - ``clock_t11``
     - double spacing, a node to the far lanes, SLVT trunk, all balanced to
       the latest lane, three rounds
     - 420.1 / 232.0
     - 421.2 to 428.4 / 243.1 to 256.8
     - 3,397
   * - ``clock_t12``
     - the lanes left where the trunk puts them, the rest balanced to their
       mean, three rounds
     - 405.8 / 224.8
     - 392.9 to 431.4 / 227.3 to 259.6
     - 2,888
   * - ``release_1.2``
     - as ``clock_t12``, one round (trial ``clock_t13``)
     - 406.2 / 227.1
     - 392.8 to 434.9 / 228.6 to 264.2
     - 2,887
   * - ``clock_t14``
     - as release 1.2, gates sized up to ``ICGx4`` (dropped)
     -
     -
     -
   * - ``clock_t16``
     - as release 1.2, chains of ``HB4xp67`` delay cells, smaller heads and
       column buffers, LVT taps (dropped)
     - 409.4 / 217.7
     - 398.9 to 438.8 / 229.1 to 262.7
     - 2,851

Release 1.1 against release 1.2
-------------------------------

Both from their release runs, sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top's mean ``clk`` arrival, SS / FF (ps, flat)
     - 521.8 / 295.8
     - 406.2 / 227.1
   * - Partitions against the top, SS (ps, flat)
     - lanes -4.8 to +2.0, controller -11.4
     - lanes -13.4 to +28.7, controller +4.8
   * - Partitions against the top, FF (ps, flat)
     - lanes +5.1 to +9.1, controller -5.0
     - lanes +1.5 to +37.1, controller +5.4
   * - Sign-off's clock latency, skew, port skew, slew
     - 481.1 ps, 38.3 ps, 25.7 ps, 27.5 ps
     - 375.0 ps, 34.1 ps, 21.9 ps, 34.6 ps
   * - Clock power under the workload (mW)
     - 1.254
     - 1.410
   * - Hold buffers at the top: port or partition D, SI hop, other
     - 4,062: 3,410, 73, 579
     - 2,887: 2,472, 68, 347
   * - Cells placed at the top
     - 21,103
     - 20,067
   * - Top's setup at SS and hold at FF (ps, sign-off)
     - +33.7, +8.3
     - +42.0, +11.2
   * - Flat timing, setup SS and hold FF (ps)
     - +25.1, +4.7
     - +25.1, +4.7 (both inside a lane)
   * - Least port-budget margin, hold and setup (ps, flat)
     - 4.6 at ``u_lane1/scan_out[2]``, 49.9 at ``u_lane0/sts_hold``
     - 5.8 at ``u_lane3/scan_out[2]``, 78.5 at ``u_slot_ctrl/ctl_drain_valid``
   * - Delay behind a gate, gate clock pin to its registers' mean, SS (ps)
     - 115.6 to 125.0
     - 110.8 to 136.4

Release 1.1's record gave 96 to 237 ps behind a gate from the tree
builder's report at the tree; on the routed extraction the same gates read
115.6 to 125.0 ps. Its gates stood up to 268 um from their registers only
after placement: the tree builder had moved them to within 1.3 um of their
registers' centre at the tree, as ``top_clock.tcl`` now does before it.

Derate cost by crossing class
-----------------------------

The clock paths' share of what the 5% derates take from the worst path of
each class (``make flat-timing``, section Derate cost on the crossings),
least to most over the partition copies, with all derates in brackets.
Release 1.1 was measured again with the same method on its own layouts.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - the top's registers into lanes
     - setup SS
     - 23.4 to 41.3 (37.0 to 63.2)
     - 25.5 to 31.4 (40.2 to 51.0)
   * - the top's registers into lanes
     - hold FF
     - 16.7 to 23.9 (21.4 to 28.2)
     - 14.3 to 15.2 (18.8 to 19.5)
   * - lanes to the top's registers
     - setup SS
     - 32.5 to 40.2 (61.3 to 64.8)
     - 32.7 to 38.7 (53.9 to 64.1)
   * - lanes to the top's registers
     - hold FF
     - 22.7 to 23.4 (26.4 to 27.6)
     - 15.0 to 15.9 (18.3 to 20.3)
   * - the controller into lanes
     - setup SS
     - 39.9 to 40.3 (64.6 to 67.6)
     - 32.5 to 38.5 (58.2 to 68.1)
   * - the controller into lanes
     - hold FF
     - 23.1 to 23.2 (30.7 to 34.2)
     - 18.9 to 22.8 (26.9 to 34.3)
   * - the top's registers into the controller
     - setup SS
     - 40.4 (69.5)
     - 25.2 (54.6)
   * - the top's registers into the controller
     - hold FF
     - 22.9 (27.4)
     - 13.8 (18.6)
   * - the controller to the top's registers
     - setup SS
     - 40.5 (72.0)
     - 25.4 (57.4)
   * - the controller to the top's registers
     - hold FF
     - 22.7 (27.3)
     - 13.6 (17.4)
   * - the top's ports into lanes
     - setup SS
     - 47.4 to 47.9 (59.9 to 61.7)
     - 37.2 to 39.2 (47.1 to 55.2)
   * - the top's ports into lanes
     - hold FF
     - 27.7 to 27.9 (33.0 to 35.2)
     - 21.6 to 23.3 (25.5 to 31.4)

The clock paths' share fell by a third or more between the controller and
the top's registers at both corners, and on hold between the lanes and the
top's registers. It fell by less on setup into and out of the lanes, and
barely between the controller and lanes 2 and 3, which part at the port.
The worst setup path into lanes 2 and 3 from the top's registers starts at
``g_lane[2].u_distribution.upd_valid``, which stands in lane 1's column and
so parts from lane 2 at the port: the grouping goes by where a register
stands, not by the lane it serves.

Port sessions
-------------

``make port-sessions`` on run ``release_1.2``, against the two-corner
session of the flow's constraints:

.. code-block:: text

   setup: the slow session alone reads ports down to +0.0 ps and up to +0.0 ps against the two-corner session, over 1712 timed ports
   hold: the fast session alone reads ports down to -23.8 ps and up to +33.8 ps against the two-corner session, over 1710 timed ports
   hold: of the 1605 ports under 60 ps with both corners, the fast session alone reads them -7.0 to +33.8 ps

On trial ``clock_t9`` the same comparison read setup from -51.9 to +19.2 ps
(+8.6 ps at the 27 ports under 60 ps) and hold from -1.7 to +1.4 ps. The
difference comes from the common path that the register nearest the mean
shares with each port register, and it changes from layout to layout. The
flow's guard stays at 30 ps for setup and 25 ps for hold: it covers every
difference seen at a port near its limit, and flat timing's session, which
picks its reference among the partitions' registers too, is not measured by
this comparison.

What failed or went unchecked
-----------------------------

* The top's mean arrival is 406.2 ps at SS, under the 420 ps target, but at
  FF lane 3 comes 37.1 ps after the top, 2.9 ps inside the 40 ps rule. The
  balance reads the slow corner only, and the trunk's long wires, which do
  not scale with the corner, make the far lanes relatively later at FF. No
  own check judges the 40 ps rule. From release 1.4, ``make
  check-clock-arrival`` judges it at SS and FF from flat timing. The balance
  still reads SS alone: the chains' delay scales by about 0.55 from SS to
  FF, so 4 ps gained for lane 3 at FF would cost about 7 ps of the top's
  margin under 420 ps at SS and push lane 1 to about -19.5 ps at SS.
* Clock power rose from 1.254 to 1.410 mW, against a target of lower.
  Everything above the gates toggles every cycle: the delay chains take
  142.9 uW, the trunk's eight cells 148.6 uW, the column buffers 108.9 uW
  and the heads 141.6 uW, against 839.7 uW in the tree builder's trees
  (1,226.8 uW in release 1.1). Two attempts to lower it were dropped: larger
  gates (``clock_t14``, no gain behind the gate) and chains of delay cells
  with smaller heads and column buffers (``clock_t16``, 22 chain cells
  against 77), whose delay cells scale less with the corner and put lane 3
  45.0 ps after the top at FF.
* The derates' cost fell by a third only for the classes above. Crossings
  between the controller and lanes 2 and 3, and between a lane and top
  registers that stand in another lane's column, part at the port.
* Trial ``clock_t15`` found a fault in the balance's fallback: when one more
  chain cell did not help, it took out the oldest cell of the chain, not
  the one just added. Whether it acted in release 1.2 was not traced; its
  routed round read 13.2 ps before and 6.2 ps after. It is not mended in
  release 1.2. Release 1.4 mends it (commit ``cd321d9``): the fallback
  takes out the cell just added, gives the cell next to the head back its
  size, and stops (``FLW-0889``) if the cell taken out is not the new one.
  In trial ``clock_t17``, a build of release 1.3's sources with the mended
  balance, it acted four times, three before routing and one in the routed
  round, and each time came back to the arrival it had before:

  .. code-block:: text

     [INFO FLW-0888] clock_head_1_north_gates3008: one more delay cell reads 415.4 ps; clock_delay3044 taken out, 406.0 ps as before it (406.0).
     [INFO FLW-0888] clock_head_0_north_registers3021: one more delay cell reads 411.6 ps; clock_delay4908 taken out, 401.6 ps as before it (401.6).

  None of the four cells taken out is in the final layout, and the cell
  next to each head keeps its chosen size.
* The delay behind a gate is 110.8 to 136.4 ps at SS, against about 110 ps
  planned: a gate (``ICGx1``) drives one tree buffer and a level of five to
  eight.
* The group ``clock_head_0_north_registers`` holds one register
  (``u_result.result_valid``) with its own head, chain and tree.
* The final DEF of the top carries the keep-out's placement blockage but
  not its M1 to M7 obstructions, which the database holds, as in release
  1.1. No clock cell or wire lies in the keep-out.
* ``hclk`` keeps the tree builder's tree from its port, 575 um of wire that
  runs down the east edge and west along the south band.
* The trials ran from the top's tree onwards on copies of one build; only
  ``release_1.2`` is a clean build with sign-off.

The picture shows the top's clock nets of run ``release_1.2``: the trunk in
the south band, the taps under the lanes' pins, the column buffers' M7 runs
over the lanes to the north heads, and the middle column's wires round the
monitor keep-out.

.. image:: ../doc/images/afton_cre_clock.png
   :alt: The top's clock nets over its floorplan
