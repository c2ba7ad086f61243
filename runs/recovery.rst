Hold buffer recovery
====================

Release 1.0 was signed off at both partitions, but 23,743 of its 105,057
placed cells were hold buffers: 13,096 at the top, 2,179 in each lane and
1,931 in the controller. This record follows the causes we found in its
layouts, the fixes that went into release 1.1 and the ones that were tried
and dropped. The trials ran on copies of the build, each from the stage that
changed, with the thread count pinned; the figures of release 1.1 come from
run ``release_1.1`` (``runs/release_1.1.rst``).

Causes
------

**Margins for a reading that the repair never sees.** Hold was padded before
routing to 20 ps on the global route's estimate, on top of the 8 ps of hold
uncertainty. We compared the global-route, routed and sign-off readings of
every endpoint of run ``closure`` (the plan, section Hold margins). Routing
took at most 6.6 ps from 95% of the endpoints near the margin, and sign-off's
extraction read at most 5.8 ps below the routed one. Repair now pads 8 ps
on the global route and the routing ECO pads 6 ps on the routed extraction,
so that the few endpoints that routing takes further are mended where the
wires are known. The repair after the tree, on the placement's estimate,
pads no hold.

**Padding where hold is met.** The router's hold repair, by default, also
pads endpoints that meet the margin, to keep slack in hand. On one routed top
the ECO found 318 endpoints under its margin and inserted 4,722 hold
buffers, ending at 12.9 ps against its margin of 6 ps. With only the missing
endpoints padded it inserted 366 and ended at 6.1 ps. Both repairs now pad only the endpoints that miss.

.. code-block:: text

   default:            [INFO RSZ-0046] Found 318 endpoints with hold violations.
                       [INFO RSZ-0032] Inserted 4722 hold buffers.
   -hold_missed_only:  [INFO RSZ-0046] Found 318 endpoints with hold violations.
                       [INFO RSZ-0032] Inserted 325 hold buffers.

**Scan hops between clock branches.** The chains were stitched along a
serpentine before the tree existed. More than half of the shift hops joined
flops on different leaves of the tree, and with the margins above every scan
hold buffer stood on such a hop. Each chain is now ordered again after the
tree so that the flops of one leaf follow each other, keeping its flops and
its last flop (the plan, section Scan chains). The hops between leaves fell
from 1,432 to 132 in the lane, 3,032 to 477 in the controller and 3,954 to
424 at the top (``FLW-0863`` in the tree's log). ``make scan-shift`` flushes
the placed netlists with the placed order, and ``make signoff`` the routed
netlists with the new one.

**The top's estimates.** Before routing, the top's estimates read many port
paths far worse than the routed wires, and routing gave back up to 33.8 ps of
hold at an endpoint. The top now pads only misses beyond 40 ps before
routing and repairs the rest on the routed extraction, with a margin of 12
ps. In a first build with the 6 ps margin, flat timing read the hold of
``result_valid`` at 2.4 ps against 12.9 ps in the top's ECO, because the
register nearest the mean arrival, to which the port delays count, differs
between the sessions. Its port registers miss by 30 to 45 ps at the fast
corner, which one delay cell (``HB1xp67`` to ``HB4xp67``) pads where
``BUFx2`` takes three to five, so the top's hold repair may use them. In the
partitions they gave more buffers than ``BUFx2`` (1,044 against 930 in the
lane and 701 against 648 in the controller, at the global route).

**Port paths read in other sessions.** The first clean build of these
changes (run ``release_1.1_trial``, commit ``76e7f98``) passed at both
partitions but failed at the top: sign-off missed setup by 1.6 ps from
``contrib0_child[5]`` to ``u_aligner.pairable``, where the flow's own
timing had closed at +15.0 ps, and flat timing missed hold by 1.0 ps at the
output ``result_data[9]``, which the ECO had padded to 12 ps.

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.001619 ns (at least 0), contrib0_child[5] to
     u_aligner.pairable$_DFF_P_/D; 1 of 13485 endpoints miss
   Flat timing fails on 4 counts:
   * flat hold in mode func at FF: WNS -1.0 ps, 1 failing endpoint

Port delays count from the register nearest the mean clock arrival, which
each session picks anew: the flow with both corners loaded, sign-off with
one, and flat timing with the partitions' registers among its own. A session
of the flow's constraints at the slow corner alone read the aligner path
20.9 ps below the flow's. The top's flow constraints now time every port 30
ps tighter for setup and its outputs 25 ps tighter for hold than sign-off
does (``constraints/afton_cre.sdc``, section FLOW GUARD); the modes of
sign-off and flat timing are unchanged. The hold guard was 10 ps at first
(commit ``4dd89b2``) and became 25 ps at the release commit ``7aaa111``,
after flat timing of run ``release_1.1_candidate`` read the hold of
``result_data[46]`` 22.2 ps below the flow.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run ``release_1.0``; release 1.1 is run ``release_1.1``.
Hold buffers are the instances that hold repair added, by the class that
``make cell-counts`` gives them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, 1.0
     - Top, 1.1
     - Lane, 1.0
     - Lane, 1.1
     - Controller, 1.0
     - Controller, 1.1
   * - Hold buffers, all
     - 13,096
     - 4,062
     - 2,179
     - 162
     - 1,931
     - 139
   * - into D from a port or a partition
     - 7,223
     - 3,410
     - 106
     - 55
     - 56
     - 56
   * - on a scan hop
     - 3,688
     - 73
     - 1,432
     - 33
     - 1,725
     - 47
   * - other
     - 2,185
     - 579
     - 641
     - 74
     - 150
     - 36
   * - Cells placed
     - 30,396
     - 21,103
     - 14,248
     - 11,918
     - 17,669
     - 15,881
   * - Setup at SS, hold at FF (ps)
     - +15.8, +12.6
     - +33.7, +8.3
     - +22.3, +8.0
     - +25.1, +4.1
     - +32.6, +15.3
     - +38.5, +6.3
   * - Mean clock arrival, SS and FF (ps)
     - 494.2, 273.0
     - 521.8, 295.8
     - 501.4 to 506.3, 286.7 to 290.9
     - 517.0 to 523.8, 300.9 to 304.9
     - 496.3, 276.9
     - 510.4, 290.8
   * - Tree by the flow's estimate at SS (ps)
     - 197.3 to 494.8, registers 179.6 apart
     - 218.7 to 529.2, registers 194.4 apart
     - 260.0 to 322.8
     - 260.0 to 322.8
     - 163.6 to 297.3
     - 163.6 to 297.3
   * - Power, all (mW)
     - 259.4
     - 258.6
     - 60.26
     - 60.15
     - 14.32
     - 14.32
   * - clock, sequential, combinational (mW)
     - 1.225, 1.804, 0.987
     - 1.254, 1.819, 0.566
     - 0.914, 1.355, 0.973
     - 0.913, 1.369, 0.847
     - 1.754, 2.440, 0.192
     - 1.747, 2.457, 0.184
   * - logic together (mW)
     - 4.016
     - 3.639
     - 3.241
     - 3.129
     - 4.386
     - 4.388

Flat timing met setup by 10.5 ps and hold by 12.4 ps in release 1.0, and by
+25.1 and +4.7 ps in release 1.1, with no partition port bit
over its budget at either corner in either mode (``runs/flat_timing.rst``).
The top's totals hold the partitions, whose memories draw 255.4 mW of its
259.4 mW in release 1.0. The lane draws 57.0 mW and the controller 9.9 mW
in their memories, which are typical-only estimates.

The picture shows the top's clock nets of release 1.1 (``make
clock-picture``). They gather in the south band under the lanes, where the
pin, skid, aligner and distribution registers stand, and reach the result
registers in the north band through the channels beside the controller.

.. image:: ../doc/images/afton_cre_clock.png
   :alt: The top's clock nets over its floorplan


Tried and dropped
-----------------

**A designed trunk at the top.** The plan asked for a trunk in the south band
balanced to the partitions' insertion delays. We scripted it four ways, each
finding its sinks by query and reading the insertion delays from the
partitions' slow views, and none reached the stock tree's hold figures, so
the top keeps the tree builder's own tree, balanced to the same views:

* Taps for the top's registers by function (pin, stage, result) and column,
  each clock gate a head of its own, a driver below each partition pin, and
  the tree builder's tree on the clk net to the 57 heads, which a script
  then delayed to the latest partition. The builder's tree to the heads
  alone took 420 ps at SS, the delay cells balanced the heads only to 15 to
  20 ps, and hold repair after the tree added 13,443 buffers against 6,344
  with the stock tree.
* A core buffer for all the top's registers and a driver below each
  partition pin, the builder's tree on the clk net to these six heads. It
  took 235 to 251 ps at SS for six sinks, and the heads balanced at 607.9 ps
  (placement estimate, late), later than the stock tree's registers.
* The same heads fed by our own root buffer at the port and one repeater
  halfway to each head, which the builder left alone. The heads balanced at
  569.3 ps, the registers behind the pin gates spread over 45 ps at FF, and
  after routing and its ECO the top still missed setup by 58.1 ps, with
  5,155 hold buffers.

* The tree builder's own tree for the top's registers alone, with the
  partitions' clock pins taken off the clk net before the tree and driven
  after it from our own trunk along the south band (a root beside the port,
  a spine buffer at each pin in x and a driver below each pin), the heads
  balanced with delay cells and driver sizes to within 9 ps. This one kept
  the builder's balance through the clock gates. The builder's tree for the
  top's registers alone still took 452 to 463 ps at SS, so the partitions
  were delayed to meet it. After routing the top's registers read 498 ps at
  SS and 269 ps at FF against 511 and 276 ps with the stock tree in the same
  flow, but the routed lanes came out about 20 ps later against the top than
  the placement's estimate had balanced them, and 999 hold buffers went on
  the paths into the partitions' pins (3,821 at the top against 2,933).

What limits it here: the lanes' own insertion delay (251 ps at SS, 144 ps at
FF in their views), the top's gated branches behind its 44 clock gates (96
to 237 ps at SS behind the gate alone), and the estimate's clock wire of 51
ohm/um, with which the long trunk wires to lane 3 read slow.

**Result registers clocked early.** The four clock gates of the result
registers were moved up their branches by 14 to 38 ps at SS, to capture the
lanes' results earlier. With the flow of the time the top then had 8,165
hold buffers against 7,518 without the move, so it was dropped.

**Shorter partition trees.** The lane's tree reached 260.0 to 322.8 ps at SS
by the builder's estimate, 7 levels deep, three of them behind its clock
gates. None of the options tried moved the earliest register below 251 ps:

.. list-table::
   :header-rows: 1

   * - Lane tree option
     - Latency at SS (ps)
     - Hold buffers after the tree
   * - stock
     - 260.0 to 322.8
     - 637
   * - larger buffers at the root and in the tree
     - 257.7 to 322.4
     - 993
   * - clusters of 64 sinks, 60 um
     - 278.7 to 346.6
     - 529
   * - skew limit 30 ps
     - 325.3 to 333.3
     - 1,723
   * - 200 um between buffers, larger root
     - 251.1 to 331.2
     - 888
   * - copies of the clock gates
     - 260.0 to 322.8
     - 637

The controller's tree (163.6 to 297.3 ps) was left as it was. The lanes'
insertion delay is therefore the same as in release 1.0.

**Other margins at the top.** Before the missing-only padding, pads of 5 and
12 ps before routing gave 7,852 and 8,560 hold buffers against 7,518 at 8
ps.

Unchecked and open
------------------

* The top's clock latency rose from 494.2 to 521.8 ps at SS. The tree
  builder's tree for the top is deeper on the placement of release 1.1,
  whose partitions changed; we found no setting of its own that shortens it,
  and the four designed distributions above did not reach its hold figures.
  The port registers pay about a tenth of that latency in OCV.
* The requirement that the clock structure be designed from the data flow
  and not left to the tool's settings is not met at the top: the design
  review (row H7) keeps it open.
* The lanes' and the controller's trees are as in release 1.0.
* The controller's logic draws 4.388 mW against 4.386 mW, so its power target
  is missed by 0.03%. Its combinational power fell with the hold buffers,
  but its flops now drive their scan wires directly, and its sequential
  power rose by 0.017 mW.
* The lane and the controller end their global route one track over the
  router's adjusted capacity on one edge, with free tracks there; release
  1.0 ended at none after the repair's reroute. Detailed routing ends with
  no violation at every level.
* The lane's sign-off hold slack fell from 8.0 to 4.1 ps and the
  controller's from 15.3 to 6.3 ps, as the margins intend.
* The trials ran from the stage that changed, not from clean checkouts; only
  runs ``margin_trial`` (commit ``1f9a2d0``), ``release_1.1_trial``
  (``76e7f98``), ``release_1.1_candidate`` (``dd2e4ce``) and
  ``release_1.1`` were clean builds with sign-off. The partitions' routed
  layouts of the last three are the same.
* The power figures are sign-off's workload estimates; no other activity
  was tried.

