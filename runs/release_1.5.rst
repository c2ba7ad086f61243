Release 1.5
===========

Release 1.5 is release 1.4 with the metal-only change of ``eco/`` on the
routed controller (plan, section Design for ECO, Metal-only change of release
1.5; the change's trials in ``runs/eco_1.5.rst``). Run ``release_1.5_2`` is a
clean checkout of commit ``d241085`` with an empty ``build/``:

1. ``make -j2 layout`` (5 min 26 s): release 1.4's three levels rebuilt, the
   ECO stage on the routed controller (the same mapping as trial
   ``eco_t24``), the controller's views, and the top reassembled with it.
2. ``make signoff SIGNOFF_FLAGS=--record`` (56 min 52 s): the five
   configurations, then the own checks; exit 2, from ``make flat-timing-eco``
   alone (below), and the two tops' ``M4.W.3`` tool rows.
3. ``signoff run --release`` on ``cre_lane``, ``cre_slot_ctrl_eco`` and
   ``afton_cre_eco``, each with its own ``--out``, each to its end.
4. ``make views``, ``make eco-masks eco-picture`` and ``make own-faults``.

The first run of the release, ``release_1.5`` (commit ``f936837``, at the end
of this record), failed the top on the controller's timing view; trial
``eco_t24`` found the cause in the stage's estimate, and commit ``f94735a``
mended it.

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
   * - ``cre_slot_ctrl`` (release 1.4)
     - PASS (28 passed)
     - not run
   * - ``afton_cre`` (release 1.4)
     - OPEN on ``drc`` (``M4.W.3``, tool row)
     - not run
   * - ``cre_slot_ctrl_eco``
     - PASS (29 passed)
     - PASS (30 passed)
   * - ``afton_cre_eco``
     - OPEN on ``drc`` alone (``M4.W.3``, tool row; 29 passed)
     - FAIL on ``drc`` alone (the tool row; 30 passed)

The ``M4.W.3`` rows were tried again with signoff 1.6d: 2,362 markers at each
top, all inside the nested memories (``make check-nested-bars`` and ``make
check-nested-bars-eco`` pass). They were tried once more on the layouts of
this run, with the same signoff 1.6d, after the run (``signoff run --only
drc``, runs ``drc_retry_top`` on ``afton_cre`` and ``drc_retry_eco`` on
``afton_cre_eco``, 1,506 s and 1,507 s): OPEN again on ``M4.W.3`` alone,
2,362 markers at each top, and the nested-bars check on these markers
passes (2,362 of 2,362 inside the 38 nested memories, no ``M4.S.2``
marker).

Own checks: all pass but ``make flat-timing-eco``. Flat timing itself passes
at both corners in both modes (setup +24.8 ps, hold +4.9 ps), but the
per-port table finds one controller port over its budget: ``ctl_drain_clear``,
hold at SS in mode func, by 2.2 ps. Its flat hold slack is 81.2 ps, as in run
``release_1.5``; what moved is the controller's own slack there, 58.3 ps
then and 83.5 ps now. The port budgets count from the clock pin of the
register nearest the mean clock arrival (sign-off's ``at_mean_arrival``),
and the change moved the arrivals enough that another register was chosen:
``u_groups.last_seq[72]`` in place of ``u_groups.g_group[19].mask_high[9]``,
whose clock arrives 1.6 ps earlier but shares more of its tree with the
port's register, so that 34.5 ps of clock reconvergence pessimism come off
the controller's own figure in place of 11.0 (read by a probe of both
patched controllers with sign-off's extraction). Flat timing credits no
such common path, since the path ends in a lane. The margin check is thus
weaker than it reads: it compares a slack that includes the common path to
the budget's reference register with one that does not. The check stays as
it is, and the miss is listed in the README.

How near the choice is was read afterwards by a probe: the controller
alone, with its committed constraints in mode func and sign-off's SS
extraction of each layout, the registers ranked by their distance from the
mean arrival as ``at_mean_arrival`` ranks them. Release 1.4's controller
has its mean at 260.674 ps and ``u_bridge_core.state[1]`` 0.0009 ps from
it (hold slack at ``ctl_drain_clear`` 59.13 ps, 10.98 ps of pessimism
removed); the patched controller has its mean at 260.888 ps, 0.21 ps later,
and ``u_groups.last_seq[72]`` 0.0024 ps from it, with the next two,
``spare03_flop3`` and ``g_group[19].mask_high[9]``, 0.0044 ps away (hold
slack 83.47 ps, 34.48 ps removed). The reference thus turns on a few
thousandths of a picosecond among 4,398 registers, and any change of wiring
that couples to the clock nets can move it: in the two SS extractions, 252
of the 509 nets named as clock nets (``clk``, ``hclk`` and the tree's
``clknet_*``) differ in capacitance, by up to 0.62 fF.
No choice of spares aims at such a difference, so no further layout was run
for this item; the top, whose path to the lanes sets the flat slack, is
frozen in full for this release.

Figures (release 1.4, run ``release_1.4``, in brackets)
-------------------------------------------------------

* Patched controller, sign-off: setup +36.7 ps at SS (+39.3), hold +5.1 ps
  at FF (+5.7; the worst is an input port's path into ``u_groups``, which the
  change does not reach); power 14.422 mW (14.420); cells added, removed,
  moved and resized 0; ``nets_rerouted`` 96, at most 97; ``frozen``: ports,
  pins, pin order, outline, base layers, clock tree and the layers from V5
  up unchanged. ``equiv`` and ``rtl`` PASS against the patched RTL. Wire
  length 144,107 um (143,347).
* The change: 36 kit gates and 2 kit flops (``error_status[11]`` on
  ``spare01_flop3``, ``irq_enable[11]`` on ``spare04_flop2``), no reserve
  cell; 97 changed nets, 36 new, 38 that gain pins, 23 routed whole; one tie
  left open with no wire (``spare01_low2``). In the flow's extraction the
  controller has no negative slack and its view's minimum period is 864.6 ps
  (851.1) against the 888.8 ps clock.
* Masks (``runs/eco_1.5_masks.rst``): 8 of 32 layers differ, M2, V1, V2, M3,
  V3, M4, V4 and M5; every base layer, M1's mask and everything from V5 up
  are the same.
* Top with the patched controller: setup +44.4 ps (+44.5), hold +9.8 ps
  (+9.8), power 259.4 mW (259.4); its own database, netlist and wires are
  release 1.4's (``frozen`` of ``afton_cre_eco`` passes).
* Flat timing (``runs/flat_timing_1.5.rst``), both modes, SS and FF: setup
  +24.8 ps (func, SS), hold +4.9 ps (FF); the controller alone against its
  budgets +24.4 ps setup, +6.2 ps hold; one port bit over budget (above).
* Own checks: ``version-ties-eco`` reads ``ID`` 0x4352_4503 from the patched
  controller, and 0x4352_4502 with bit 0 moved back (all nine copies);
  ``scan-shift-eco`` flushes its chains with the two used flops on them;
  ``check-spares-eco`` passes on the free spares (308 gates, 38 flops; reach
  23.5 um, share 1.67%, reserve covered); ``check-nested-bars-eco``: all
  2,362 markers inside the nested memories; ``eco-unit-bench`` passes, and
  ``eco-unit-bench-faults`` fails it on a clear that wins.
  ``make own-faults`` exit 0.
* Mutants and coverage on the patched design: the controller's and the top's
  ``mutants`` and ``coverage`` pass in sign-off; the survivors lie outside
  the new logic. The hand-made mutants of the new logic of run
  ``release_1.5`` (below) were not run again, since the RTL and the benches
  did not change.

Hand-off views (``make views``): the lane's are release 1.4's; the
controller's LEF is release 1.4's pin for pin, its Liberty and budget views
are new; the controller's spare list marks the 38 used spares; the top's
views are written again with the controller's. Each of the controller's
timing views is written in a session with its corner alone loaded, so that
the fast view does not take the slow corner's delays: read from the views of
this run, the first rising clock-to-output table entry of ``ahb_hrdata`` is
214.0 ps in the slow view and 107.3 ps in the fast one.

First run: ``release_1.5``
--------------------------

Run ``release_1.5`` was a clean checkout of commit ``f936837`` with an empty
``build/``, with the mapping of trial ``eco_t22``:

1. ``make -j2 layout`` (5 min 32 s): release 1.4's three levels rebuilt, the
   ECO stage on the routed controller, the controller's views, and the top
   reassembled with it.
2. ``make signoff SIGNOFF_FLAGS=--record`` (57 min): the five configurations,
   then the own checks; exit 2, from ``afton_cre_eco`` alone (below).
3. ``signoff run --release`` on ``cre_lane``, ``cre_slot_ctrl_eco`` and
   ``afton_cre_eco``, each with its own ``--out``, each to its end.
4. ``make views``: stopped on the top's spare list, which reads the top's
   scan chain record that the reassembly had not copied (FLW-0922). In the
   same build the record was copied by hand, as commit ``3be30fb`` now does
   by rule, and ``make views`` passed. Then ``make eco-masks eco-picture``
   and ``make own-faults`` (exit 0).

A first candidate, ``release_1.5_candidate`` (commit ``f0fbc4b``), stopped in
``make layout``: the patched controller's LEF differed from release 1.4's
byte for byte only in the order of its pins, since the database read from
the spliced DEF lists the supply pins first. Commit ``d495821`` compares the
two pin for pin; a moved supply rectangle fails that comparison.

Its verdicts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
   * - ``cre_lane``
     - PASS (28 passed)
     - PASS (29 passed)
   * - ``cre_slot_ctrl`` (release 1.4)
     - PASS (28 passed)
     - not run
   * - ``afton_cre`` (release 1.4)
     - OPEN on ``drc`` (``M4.W.3``, tool row)
     - not run
   * - ``cre_slot_ctrl_eco``
     - PASS (29 passed)
     - PASS (30 passed)
   * - ``afton_cre_eco``
     - FAIL: ``slack`` ``min_period/func/SS`` at ``u_slot_ctrl/clk``,
       -16.2 ps; ``drc`` open on the ``M4.W.3`` tool row
     - FAIL (the same two)

The top's miss is the controller's timing view: the minimum period of its
clock pin misses the 888.8 ps clock by 16.2 ps at SS. The view is written
from the flow's own extraction of the patched controller; sign-off's
extraction times the new path into ``error_status[11]`` at +1.5 ps, and flat
timing of the die at +1.4 ps, so the flow's extraction of that path is the
likely cause; it was not traced. Flat timing of the die with the patched controller passes at
both corners in both modes (below). The miss stands in ``signoff/pending``.

Its figures (release 1.4 in brackets):

* Patched controller, sign-off: setup +1.5 ps at SS (+39.3), hold +6.4 ps at
  FF (+5.7); power 14.422 mW (14.420), clock 1.773 mW (1.772); IR drop 0.10%;
  cells added, removed, moved and resized 0; ``nets_rerouted`` 94, at most 95;
  ``frozen``: ports, pins, pin order, outline, base layers, clock tree and
  the layers from V5 up unchanged. ``equiv`` and ``rtl`` PASS against the
  patched RTL. Wire length 144,081 um (143,347), +734 um: M2 +60, M3 +187, M4
  +290, M5 +197 um.
* The change: 36 kit gates and 2 kit flops (``error_status[11]`` on
  ``spare01_flop3``, ``irq_enable[11]`` on ``spare04_flop2``), no reserve
  cell; 95 changed nets, 36 new, 38 that gain pins, 21 routed whole; one tie
  left open with no wire (``spare01_low2``).
* Masks (``runs/eco_1.5_masks.rst``): 8 of 32 layers differ, M2, V1, V2, M3,
  V3, M4, V4 and M5; every base layer, M1's mask and everything from V5 up
  are the same.
* Top with the patched controller: setup +44.4 ps (+44.5), hold +9.8 ps
  (+9.8), power 259.4 mW (259.4), clock 1.504 mW; its own database, netlist
  and wires are release 1.4's (``frozen`` of ``afton_cre_eco`` passes).
* Flat timing, both modes, SS and FF: setup +1.4 ps (func, SS; +24.8), hold
  +4.9 ps; no port bit over its budget. The controller alone: setup +1.4 ps,
  hold +6.4 ps.
* Own checks: ``version-ties-eco`` reads ``ID`` 0x4352_4503 from the patched
  controller, and 0x4352_4502 with bit 0 moved back (all nine copies);
  ``scan-shift-eco`` flushes its chains with the two used flops on them;
  ``check-spares-eco`` passes on the free spares (reach 23.5 um, share
  1.67%, reserve covered); ``check-nested-bars-eco``: all 2,362 markers
  inside the nested memories; ``eco-unit-bench`` passes, and
  ``eco-unit-bench-faults`` fails it on a clear that wins.
* Mutants and coverage on the patched design: the controller's and the top's
  ``mutants`` and ``coverage`` pass; the survivors lie outside the new logic.
  Of hand-made mutants of the new logic, the top bench's run
  ``counter_saturated`` fails on bit 11 never set, on ``ID`` left 0x02, on an
  event in the clearing cycle counted as saturating and on bit 11 not
  enabled onto ``irq_error``; it passes a clear that wins, which only the
  controller's own bench sees (``eco-unit-bench-faults``).

Hand-off views (``make views``): the lane's are release 1.4's; the
controller's LEF is release 1.4's pin for pin, its Liberty and budget views
are new; the controller's spare list marks the 38 used spares; the top's
views are written again with the controller's. Each of the controller's
timing views is written in a session with its corner alone loaded, so that
the fast view does not take the slow corner's delays: read from the views of
this run, the first rising clock-to-output table entry of ``ahb_hrdata`` is
214.0 ps in the slow view and 107.3 ps in the fast one.
