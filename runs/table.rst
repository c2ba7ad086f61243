Runs
====

One row for each run that decided something. Setup figures are at SS with
scan flops, clock gates, 5% OCV and 27 ps of uncertainty; placed figures use
ideal clocks. Hold, overflow and DRC come with routing. Routed figures are
sign-off's, with its own extraction; hold is the worst of both corners.
Overflow is the global route's, and DRC counts the markers in rules that
stock blocks do not break.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells / core)
   * - ``first_synthesis``
     - lane
     - synthesis
     - -24.6 (estimate)
     -
     -
     -
     -
     -
   * - ``first_synthesis``
     - controller, ``GROUPS`` = 16
     - synthesis
     - -18.7 (estimate, crossing bound)
     -
     -
     -
     -
     -
   * - ``first_placement``
     - lane
     - detailed placement
     - -8.4
     - -21.0
     -
     -
     -
     - 12,871 core, 51.7%
   * - ``first_placement``
     - controller
     - detailed placement
     - +28.5
     - 0
     -
     -
     -
     - 7,748 core, 53.7%
   * - ``first_placement``
     - top
     - detailed placement
     - -679.6
     - -1,784.7
     -
     -
     -
     - 87,120 core
   * - ``scan_bound_placement``
     - lane
     - detailed placement
     - +43.6
     - 0
     -
     -
     -
     - 1,911 / 12,872, 51.8%
   * - ``scan_bound_placement``
     - controller
     - detailed placement
     - +23.9
     - 0
     -
     -
     -
     - 2,704 / 7,748, 53.4%
   * - ``scan_bound_placement``
     - top
     - detailed placement
     - +69.7
     - 0
     -
     -
     -
     - 2,936 / 87,120
   * - ``budgeted_layout``
     - lane
     - GDS, sign-off
     - +16.1
     - 0
     - +3.8
     - not recorded
     - 0
     - 13,135 die
   * - ``budgeted_layout``
     - controller
     - GDS, sign-off
     - +34.8
     - 0
     - +16.3
     - not recorded
     - 0
     - 7,940 die
   * - ``budgeted_layout``
     - top
     - GDS, sign-off
     - +9.5
     - 0
     - +16.4
     - not recorded
     - 30,659
     - 87,797 die
   * - ``eco_layout``
     - lane
     - GDS, sign-off
     - +16.6
     - 0
     - +1.6
     - 103
     - 0
     - 13,135 die, 51.6% placed
   * - ``eco_layout``
     - controller
     - GDS, sign-off
     - +40.3
     - 0
     - +17.4
     - 14
     - 0
     - 7,940 die, 54.5% placed
   * - ``eco_layout``
     - top
     - GDS, sign-off
     - +13.9
     - 0
     - +15.2
     - 0
     - 2,533
     - 87,797 die
   * - ``budget_trial``
     - top, on the ``eco_layout`` partitions
     - routing ECO, flat timing with the router's extraction
     - +12.9 (against the budgets)
     - 0
     - +15.1
     -
     -
     - no port bit over budget (59 before)
   * - ``closure_pre``
     - every level, clean rebuild of ``3d439a8``
     - GDS, sign-off, own checks
     - as ``closure``
     - 0
     - as ``closure``
     - 0
     - as ``closure``
     - layouts identical to ``closure``
   * - ``closure``
     - lane
     - GDS, sign-off
     - +22.3
     - 0
     - +8.0
     - 0
     - 0
     - 13,135 die, 53.5% routed
   * - ``closure``
     - controller
     - GDS, sign-off
     - +32.6
     - 0
     - +15.3
     - 0 (1 before the repair's reroute)
     - 0
     - 7,940 die, 57.2% routed
   * - ``closure``
     - top
     - GDS, sign-off
     - +15.8
     - 0
     - +12.6
     - 0
     - 2,284 (``M4.W.3``, tool row)
     - 87,797 die
   * - ``release_1.0``
     - lane
     - GDS, sign-off, release bars (PASS)
     - +22.3
     - 0
     - +8.0
     - 0
     - 0
     - 13,135 die, 53.5% routed
   * - ``release_1.0``
     - controller
     - GDS, sign-off, release bars (PASS)
     - +32.6
     - 0
     - +15.3
     - 0 (1 before the repair's reroute)
     - 0
     - 7,940 die, 57.2% routed
   * - ``release_1.0``
     - top
     - GDS, sign-off (OPEN), release bars (FAIL on the tool row)
     - +15.8
     - 0
     - +12.6
     - 0
     - 2,284 (``M4.W.3``, tool row)
     - 87,797 die
   * - ``margin_trial``
     - lane
     - GDS, sign-off (PASS)
     - +27.8
     - 0
     - +4.4
     -
     - 0
     - 13,135 die
   * - ``margin_trial``
     - controller
     - GDS, sign-off (PASS)
     - +46.9
     - 0
     - +10.2
     -
     - 0
     - 7,940 die
   * - ``margin_trial``
     - top
     - GDS, sign-off (OPEN on the tool row)
     - +15.9
     - 0
     - +13.0
     -
     - tool row
     - 87,797 die
   * - ``release_1.1_trial``
     - lane
     - GDS, sign-off (PASS)
     - +25.1
     - 0
     - +4.1
     - 0 (1 track over the adjusted capacity on one edge)
     - 0
     - 13,135 die, 52.1% routed
   * - ``release_1.1_trial``
     - controller
     - GDS, sign-off (PASS)
     - +38.5
     - 0
     - +6.3
     - 0 (1 track over the adjusted capacity on one edge)
     - 0
     - 7,940 die, 55.6% routed
   * - ``release_1.1_trial``
     - top
     - GDS, sign-off (FAIL: setup), flat timing (FAIL: hold)
     - -1.6
     - -1.6
     - +11.2
     - 0
     - tool row
     - 87,797 die
   * - ``release_1.1_candidate``
     - top
     - GDS, sign-off (OPEN on the tool row), flat timing (FAIL: hold -0.2 ps)
     - +34.2
     - 0
     - +6.4
     - 0
     - 2,304 (``M4.W.3``, tool row)
     - 87,797 die
   * - ``release_1.1``
     - lane
     - GDS, sign-off, release bars (PASS)
     - +25.1
     - 0
     - +4.1
     - 0 (1 track over the adjusted capacity on one edge)
     - 0
     - 13,135 die, 52.1% routed
   * - ``release_1.1``
     - controller
     - GDS, sign-off, release bars (PASS)
     - +38.5
     - 0
     - +6.3
     - 0 (1 track over the adjusted capacity on one edge)
     - 0
     - 7,940 die, 55.6% routed
   * - ``release_1.1``
     - top
     - GDS, sign-off (OPEN), flat timing (PASS)
     - +33.7
     - 0
     - +8.3
     - 0
     - 2,304 (``M4.W.3``, tool row)
     - 87,797 die
   * - ``clock_t12``
     - top (trial from release 1.1's placement)
     - GDS, flat timing on the router's extraction (PASS)
     - +10.7 (flow)
     - 0
     - +12.1 (flow)
     -
     -
     - top's registers at 405.8 ps at SS, 2,888 hold buffers
   * - ``release_1.2``
     - lane
     - GDS, sign-off, release bars (PASS)
     - +25.1
     - 0
     - +4.1
     - 4 tracks over the adjusted capacity on 4 edges, none short
     - 0
     - 13,135 die, 52.1% routed (layout as in release 1.1)
   * - ``release_1.2``
     - controller
     - GDS, sign-off, release bars (PASS)
     - +38.5
     - 0
     - +6.3
     - 3 tracks over the adjusted capacity on 3 edges, none short
     - 0
     - 7,940 die, 55.6% routed (layout as in release 1.1)
   * - ``release_1.2``
     - top
     - GDS, sign-off (OPEN), release bars (FAIL on the ``drc`` tool row), flat timing (PASS)
     - +42.0
     - 0
     - +11.2
     - 1 track over the adjusted capacity on 1 edge
     - 2,236 (``M4.W.3``, tool row)
     - 87,797 die
   * - ``eco_t1`` to ``eco_t4``
     - controller, ECO of release 1.3
     - GDS, sign-off of the patched controller
     - +32.0 (``eco_t2``)
     - 0
     - +6.3 (``eco_t2``)
     - 14 to 15 after the first incremental pass, routed again with neighbours
     - 0
     - 7,940 die; ``eco_t1`` failed ``equiv``, ``eco_t2`` rerouted 455 nets, ``eco_t4`` stopped at the stage's check (``runs/eco.rst``)
   * - ``release_1.3``
     - controller, patched
     - GDS, sign-off (PASS), release bars (PASS)
     - +29.6
     - 0
     - +5.9
     - none reported by the incremental route
     - 0
     - 7,940 die; 39 cells added, 28 removed, 0 moved, 298 nets rerouted
   * - ``release_1.3``
     - top with the patched controller
     - GDS, sign-off (OPEN), flat timing (PASS)
     - +42.0
     - 0
     - +11.2
     - as in release 1.2
     - 2,236 (``M4.W.3``, tool row)
     - 87,797 die; frozen in full
   * - ``release_1.3``
     - lane, and release 1.2 rebuilt
     - GDS, sign-off (PASS at the lane and release 1.2's controller, OPEN at its top), lane release bars (PASS)
     - as in release 1.2
     - 0
     - as in release 1.2
     - as in release 1.2
     - as in release 1.2
     - layouts identical to release 1.2
   * - ``spare_t1``
     - all levels, spares at a reach of 27 um
     - GDS, sign-off (record item failed at the partitions on the spares' area; the top OPEN on ``drc``, ``levels`` failed with them)
     - +26.3 lane, +44.4 controller, +41.8 top
     - 0
     - +2.3, +6.3, +11.2
     - as at global route: none at the controller and the top, 8 edges in the lane
     - 2,284 (``M4.W.3``, tool row)
     - spares 1.78%, 1.72%, 1.54%; farthest register 28.3 um
   * - ``spare_t2``
     - all levels, reach 25 um, a tie for 12 inputs
     - GDS (flow figures only)
     - +12.4, +26.6, +12.9 (flow)
     -
     - +6.4, +6.4, +12.1 (flow)
     -
     -
     - lane 1,019 hold buffers, tree within 13.8 ps
   * - ``spare_t3a``, ``spare_t3b``
     - lane, reach 27 um and 25 um, 4 threads
     - GDS (flow figures only)
     - +17.3 (t3a, flow)
     -
     - +6.6 (t3a, flow)
     -
     -
     - 224 and about 840 hold buffers; farthest register 27.4 um (t3a)
   * - ``release_1.4_candidate``
     - all levels, commit ``f098d8f``
     - GDS, sign-off (PASS, PASS, OPEN on ``drc``), flat timing (FAIL: one lane port bit 6.1 ps over its hold budget at SS)
     - +24.8, +39.3, +48.3
     - 0
     - +4.9, +5.7, +9.6
     - 8 edges in the lane, none elsewhere
     - 2,362 (``M4.W.3``, tool row)
     - spares 1.82%, 1.80%, 1.77%; farthest register 27.4 um
   * - ``spare_t4``
     - all levels, ``release_1.4_candidate`` with a delay cell on each hop from a partition's scan output
     - GDS, sign-off's ``slack`` and ``parasitics`` at every level, flat timing (PASS), clock arrival (PASS)
     - +47.8 top
     -
     - +11.1 top
     -
     -
     - least scan port margin 18.5 ps (``u_lane0/scan_out[0]``, hold at FF)
   * - ``release_1.4_candidate2``
     - all levels, commit ``f1f943b``
     - GDS, sign-off (PASS, PASS, FAIL at the top on ``port_buffers`` of ``contrib0_valid`` beside the open ``drc``), partitions' release bars (PASS), flat timing (PASS)
     - +24.8, +39.3, +47.8
     - 0
     - +4.9, +5.7, +11.1
     - 8 edges in the lane, none elsewhere
     - 2,362 (``M4.W.3``, tool row)
     - least scan port margin 18.5 ps
   * - ``spare_t5``
     - all levels, ``release_1.4_candidate2`` with the top's port buffers mended
     - GDS, sign-off's ``slack``, ``parasitics`` and ``electrical`` at every level (PASS), flat timing (PASS), clock arrival (PASS)
     -
     -
     -
     -
     -
     - one port buffered (``contrib0_valid``)
   * - ``eco_t1``
     - controller, metal-only change (signatures alone)
     - GDS; sign-off ``frozen``, ``routing``, ``equiv``, ``rtl``
     -
     -
     -
     -
     - 0
     - equiv and rtl FAIL: ``error_status[11]`` unpaired
   * - ``eco_t4``
     - controller, with the cone proof
     - GDS; ``frozen``, ``equiv``, ``rtl`` PASS
     - -138.5
     -
     -
     -
     - 0
     - ``port_buffers`` FAIL on ``rst_n``
   * - ``eco_t14``
     - controller, spares by estimated slack, nets on M2 to M5
     - GDS; ``slack``
     - -4.1
     - -5.0
     -
     -
     - 0
     -
   * - ``eco_t22``
     - controller, flops and mappings by estimated slack
     - GDS; ``frozen``, ``equiv``, ``rtl``, ``slack``, ``electrical`` PASS
     - +1.5
     - 0
     - +6.4
     -
     - 0
     - 36 spare gates, 2 spare flops
   * - ``release_1.5_candidate``
     - all levels and the change
     - ``make layout`` stopped: the patched LEF's pins in another order
     -
     -
     -
     -
     -
     -
   * - ``release_1.5``
     - all levels and the change
     - GDS; ``cre_slot_ctrl_eco`` PASS and release PASS; ``afton_cre_eco`` FAIL (``min_period`` -16.2 ps, ``M4.W.3`` tool row)
     - +1.5 controller, +44.4 top
     - 0
     - +6.4, +9.8
     -
     - 0 (controller), 2,362 ``M4.W.3`` (top)
     - controller 2,976.2 / 7,748
   * - ``eco_t24``
     - controller, estimate from the cells' tables, terms off the latest path
     - GDS; ``frozen``, ``equiv``, ``rtl``, ``slack``, ``electrical`` PASS; ``goals`` FAIL on the old bound (96 nets, at most 95)
     - +36.7
     - 0
     - +5.1
     -
     - 0
     - view's minimum period 864.6 ps; flow's extraction +43.5 ps on the new paths
   * - ``release_1.5_2``
     - all levels and the change
     - GDS; ``cre_slot_ctrl_eco`` PASS and release PASS; ``afton_cre_eco`` OPEN on the ``M4.W.3`` tool row alone (release FAIL on it alone); ``flat-timing-eco`` FAIL on one port bit (``ctl_drain_clear``, 2.2 ps)
     - +36.7 controller, +44.4 top
     - 0
     - +5.1, +9.8
     -
     - 0 (controller), 2,362 ``M4.W.3`` (top)
     - controller 2,976.2 / 7,748
   * - ``release_1.6_candidate``
     - all levels, commit ``37df69e``
     - placed; CI FAIL on the placed-design check (controller 56.05% placed against 54% +/- 2), run stopped in ``make signoff``
     -
     -
     -
     -
     -
     - controller placed at 56.05% of its core
   * - ``release_1.6``
     - all levels
     - GDS; ``cre_lane`` and ``cre_slot_ctrl`` PASS and release PASS; ``afton_cre`` OPEN on the ``M4.W.3`` tool row alone (release FAIL on it alone)
     - +24.8 lane, +28.9 controller, +40.8 top
     - 0
     - +4.9, +8.9, +11.3
     - 8 tracks (lane), 0 (controller), 3 tracks on one M4 edge (top)
     - 0, 0, 2,284 ``M4.W.3`` (top)
     - lane 2,034.0 / 12,871, controller 2,974.3 / 7,748, top 3,421.6 / 87,120
   * - ``release_1.7_first``
     - all levels, commit ``2e87b5c``
     - GDS; ``cre_lane`` and ``cre_slot_ctrl`` PASS and release PASS; ``afton_cre`` OPEN on the ``M4.W.3`` tool row alone; cut off during the top's release run when its machine stopped
     - +21.7 lane, +28.9 controller, +39.2 top
     - 0
     - +5.0, +8.9, +11.0
     - 2 tracks on M3 (lane), 0 (controller), 0 (top)
     - 0, 0, 2,362 ``M4.W.3`` (top)
     - lane 2,008.9 / 12,871, controller 2,974.3 / 7,748, top 3,387.9 / 87,120
   * - ``release_1.7_lock``
     - all levels, commit ``bf6e6ce``
     - GDS; lock FAIL at every level (the lane's bench, a locked file, had changed); stopped in ``make signoff``
     - +21.7 lane, +28.9 controller
     - 0
     - +5.0, +8.9
     - 2 tracks on M3 (lane), 0 (controller), 0 (top)
     -
     - lane 2,008.9 / 12,871, controller 2,974.3 / 7,748
   * - ``release_1.7``
     - all levels
     - GDS; ``cre_lane`` and ``cre_slot_ctrl`` PASS and release PASS; ``afton_cre`` OPEN on the ``M4.W.3`` tool row alone (release FAIL on it alone)
     - +21.7 lane, +28.9 controller, +39.2 top
     - 0
     - +5.0, +8.9, +11.0
     - 2 tracks on M3 (lane), 0 (controller), 0 (top)
     - 0, 0, 2,362 ``M4.W.3`` (top)
     - lane 2,008.9 / 12,871, controller 2,974.3 / 7,748, top 3,387.9 / 87,120
   * - ``release_1.8_first``
     - all levels, commit ``38e52a5``
     - GDS; ``cre_lane`` and ``cre_slot_ctrl`` PASS, ``afton_cre`` OPEN on the ``M4.W.3`` tool row alone; ``make signoff`` exit 2 (the four-state bench still expected ``ID`` 0x4352_4504); stopped at the start of the release runs
     - +21.7 lane, +38.8 controller, +35.4 top
     - 0
     - +5.0, +7.8, +11.0
     - 2 tracks on M3 (lane), 9 (controller), 0 (top)
     - 0, 0, 2,362 ``M4.W.3`` (top)
     - lane 2,008.9 / 12,871, controller 2,991.6 / 7,748, top 3,403.7 / 87,120
   * - ``release_1.8``
     - all levels
     - GDS; ``cre_lane`` and ``cre_slot_ctrl`` PASS and release PASS; ``afton_cre`` OPEN on the ``M4.W.3`` tool row alone (release FAIL on it alone)
     - +21.7 lane, +38.8 controller, +35.4 top
     - 0
     - +5.0, +7.8, +11.0
     - 2 tracks on M3 (lane), 9 on M2, M4 and M5 (controller), 0 (top)
     - 0, 0, 2,362 ``M4.W.3`` (top)
     - lane 2,008.9 / 12,871, controller 2,991.6 / 7,748, top 3,403.7 / 87,120
