Release 1.5: metal-only change on the controller's spares
=========================================================

The change of release 1.5 (``ERR_STATUS`` bit 11, its enable, version 0x03)
made from the spare cells of release 1.4's routed controller by the stage of
the plan's section Design for ECO, subsection Metal-only change of release
1.5. Trials ``eco_t1`` to ``eco_t4`` ran the stage alone on the routed
controller of run ``release_1.4`` (commit a5bb711's build), each followed by
``signoff run signoff/cre_slot_ctrl_eco.toml --only`` the checks named.

Trials
------

``eco_t1``: matching by random-pattern signatures alone

* 30 spare gates of 8 kit kinds and 2 spare flops; version bit 0 swapped
  between its ties; 82 nets changed. The held-net routing closed with 0
  violations; the splice took 81 nets.
* ``frozen`` PASS (16 of 16 items), ``routing`` PASS (6 of 6). ``equiv`` and
  ``rtl`` FAIL: ``u_regs.error_status[11]`` has no partner, and
  ``u_bridge_core.read_data[11]`` and ``u_regs.irq``, which read it, are
  unmatched. The stage's own check had passed the patch (5,100 register
  inputs and outputs equal on patterns of seed 7).
* ``version-ties-eco`` read 0x4352_4503, and 0x4352_4502 with bit 0 moved
  back (all nine copies pass); ``scan-shift-eco`` passed; the spare check on
  the free spares passed.
* Cause: register outputs took random values in the patterns, so no counter
  reached 0xFFFF and nets that part from the new logic only there matched.

``eco_t2``: register buses take words near 0 and near all ones

* 29 gates, 79 nets. Read data bit 11 was mended by a single term, which
  cannot give both reads. ``equiv`` and ``rtl`` FAIL (``read_data[11]``
  differs; ``error_status[11]`` has no partner).
* Cause: the signatures remain a guess for rare conditions, and the second
  draw of patterns checks with the same weakness; with every bus held small
  or complemented together, distinct registers' high bits moved as one, and
  a group register stood for ``IRQ_ENABLE`` bit 11.

``eco_t3`` (no layout): structural matching and the cone proof

* Nets match by structure against the release's synthesized netlist; the
  equivalence checker proves each leaf and each changed register input, and
  its counterexamples join the patterns. With exact matches alone the copies
  grew to 211 cells (the counters' structure changed with the new output) and
  did not fit the spares in reach; with signature matches standing in until
  refuted, and buses drawn each on its own, the patch was proved in five
  rounds: 12 leaves refuted, the read-data pin mended again twice on
  counterexamples.

``eco_t4``: the stage as committed

* 37 gates (no reserve cell) and 2 flops; 95 nets changed: 37 new, 38 that
  gain pins, 20 routed again whole. The router's last pass left 0
  violations; the splice took 95 nets.
* ``frozen`` PASS, ``equiv`` PASS, ``rtl`` PASS. ``goals``: cells added,
  removed, moved and resized 0, ``nets_rerouted`` 94 (at most 95). A first
  run of it counted one cell removed: a tie whose net the stage had
  destroyed. The stage now keeps such a tie on its net with no wire.

Setup into the new register (trials ``eco_t5`` to ``eco_t22``)
--------------------------------------------------------------

Each trial ran the stage and then ``signoff run signoff/cre_slot_ctrl_eco.toml
--only frozen,equiv,rtl,goals,slack,electrical``; ``frozen``, ``equiv`` and
``rtl`` passed in every one. Worst setup at SS (func), by sign-off:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Worst setup
   * - ``eco_t4``
     - spares by distance; ``rst_n``'s port net read directly
     - -138.5 ps into ``error_status[11]``'s flop; ``port_buffers`` fails on
       ``rst_n``; 12 ``u_groups`` inputs 3 to 13 ps short behind it
   * - ``eco_t5``
     - leaves on ports move behind the port buffer; mapping with the leaves'
       arrivals; the tie-net rule dropped, so the flops sit 5.4 and 4.6 um
       from their neighbours
     - -16.9 ps; ``port_buffers`` passes
   * - ``eco_t7``
     - a spare ``BUFx4`` behind each one-drive gate with loads beyond 15 um
     - -31.1 ps: the buffer took 52 ps on the 28 um wire, worse
   * - ``eco_t8``
     - the flops beside their inputs' latest leaves
     - -117.7 ps, and 14 slew misses in group 08
   * - ``eco_t10``
     - outputs due as in the block (required times from the neighbours'
       inputs)
     - -174.5 ps: the mapping spread its gates
   * - ``eco_t11``
     - outputs free; spares by an estimate of the paths
     - -87.1 ps: six gates behind the late clear
   * - ``eco_t13``
     - mappings at several latenesses, the best estimate kept
     - -11.7 ps
   * - ``eco_t14``
     - new nets may route on M2 to M5
     - -4.1 ps
   * - ``eco_t18``
     - a branch on a leaf costs twice
     - -14.6 ps (reverted)
   * - ``eco_t22``
     - the new registers' inputs due and the rest free among the mappings;
       each new register tries every free flop within reach, with the gates'
       spares chosen again for it
     - met: ``error_status[11]`` on ``spare01_flop3`` beside the counters;
       +1.5 ps in the full sign-off (``eco_full2``)
   * - ``eco_t23``
     - matched nets that arrive late copied up to three cells deeper
     - -44.5 ps (reverted)

Cause throughout: the counters' clear decode arrives about 0.96 ns after the
edge at SS (a subtraction of the register index), and the new bit must take
it in the same cycle, since a clear and an event together do not set it. The
copy behind it, its wires between groups and the flop's place decide the
last 150 ps.

Routing attempts (the plan's layers)
------------------------------------

1. All changed nets routed whole on M2 and M3: 0 violations, but 25 of 82
   nets had M4 or M5 wires in the base, which that removes.
2. Gaining nets held as special wiring, branched from the nearest old pin:
   DRT-0073, no access to 2 (branch pins only) or 32 (all pins kept) pins
   under their own held wires.
3. Gaining nets keep their own wires, branches up to M5: 0 violations,
   ``frozen`` passes with the layers from V5 up held.

Release run
-----------

Run ``release_1.5`` (commit ``f936837``, ``runs/release_1.5.rst``) made the
same mapping as ``eco_t22``: 36 kit gates (11 ``OR2x2``, 6 ``NOR2x1``, 5
``AND2x2``, 5 ``OAI21x1``, 4 ``INVx1``, 2 ``AO22x1``, 2 ``AOI21x1``, 1
``NAND2x1``) and the kit flops ``spare01_flop3`` and ``spare04_flop2``, no
reserve cell; 95 changed nets, 94 rerouted by sign-off's count.

Figures before (release 1.4, run ``release_1.4``) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup at SS, hold at FF (sign-off)
     - +39.3 ps, +5.7 ps
     - +1.5 ps, +6.4 ps
   * - Power, clock power
     - 14.420 mW, 1.772 mW
     - 14.422 mW, 1.773 mW
   * - Cells placed (fill, taps and decaps aside), cell area
     - 16,740, 2,976.2 um2
     - 16,740, 2,976.2 um2
   * - Free spare gates, free spare flops
     - 344, 40
     - 308, 38
   * - Reserve (74 gates, 4 flops)
     - covered
     - covered, none of it used
   * - Wire length
     - 143,347 um
     - 144,081 um
   * - Nets rerouted
     - 
     - 94 (bound 95)

Misses
------

* The top with the patched controller fails sign-off's ``min_period`` at
  ``u_slot_ctrl/clk`` by 16.2 ps at SS: the controller's timing view comes
  from the flow's extraction, in which the new path is slower than sign-off
  and flat timing find it (+1.5 and +1.4 ps). The path has no margin for
  that difference; the cause in the two extractions was not traced.
* The layers are M1 to M5 with V1 to V4, not M1 to M3 (three attempts).
* The new path into ``error_status[11]`` has 1.5 ps of setup slack; any
  later change near the counters' clear decode starts from there.
* Gates may take spares up to 1.25 times the reach from their places; the
  mapping that the release kept needed none beyond the reach (the farthest,
  28.9 um), but two of the mappings it weighed did (30.2 um).
* The random-pattern signatures choose, and only the cone proof and
  sign-off decide; the stage's own check of the patched connectivity uses
  patterns too.
