Release 1.5: metal-only change on the controller's spares
=========================================================

The change of release 1.5 (``ERR_STATUS`` bit 11, its enable, version 0x03)
made from the spare cells of release 1.4's routed controller, by the stage of
the plan's section Design for ECO, subsection Metal-only change of release
1.5. The trials ran on the routed controller of run ``release_1.4``, rebuilt
by make at commit a5bb711, with the ECO stage invoked on it alone. Release
1.5 is not closed: sign-off's ``equiv`` and ``rtl`` refute the patch.

Trials
------

``eco_t1``: the stage as committed, but for the patterns (below)

* Mapping: 30 spare gates of 8 kit kinds and 2 spare flops, no reserve cell;
  version bit 0 swapped between its ties. 82 nets changed: 30 new, 32 that
  only gain pins, 20 routed again whole.
* Routing (attempt 3 of the plan): the held-net session routed the changed
  nets with 0 violations in about a minute; the splice took 81 nets.
* ``signoff run signoff/cre_slot_ctrl_eco.toml --only frozen,routing,equiv,rtl``:
  ``frozen`` PASS (16 of 16 items: ports, pins, pin order, outline, base
  layers, clock tree and the layers from V5 up unchanged), ``routing`` PASS
  (6 of 6). ``equiv`` and ``rtl`` FAIL: ``u_regs.error_status[11]`` has no
  partner (its spare flop ``spare04_flop4`` neither), and
  ``u_bridge_core.read_data[11]`` and ``u_regs.irq``, which read it, are
  unmatched. The stage's own check had passed it (5,100 register inputs and
  outputs equal on patterns of seed 7).
* Own checks on this layout: ``version-ties-eco`` reads ID 0x4352_4503, and
  0x4352_4502 with bit 0 moved back (all nine copies pass); ``scan-shift-eco``
  flushes the patched controller's chains (SCAN SHIFT PASS); the spare
  check on it with the used spares left out passes (314 free gates, 38 free
  flops, farthest register 23.5 um from a free spare, 1.69%, reserve
  covered).

Diagnosis: the patterns gave register outputs random values, so no counter
reached 0xFFFF in them, and any net of the base that equals a partial OR of
count bits on such patterns could stand for it.

``eco_t2``: register buses take words near 0 and near all ones

* Mapping: 29 gates, 2 flops, 79 nets. Read data bit 11 was now mended by a
  single term at ``_07884_``, which cannot give both the ``ERR_STATUS`` and
  the ``IRQ_ENABLE`` read.
* ``equiv`` and ``rtl`` FAIL: ``read_data[11]`` differs, ``u_regs.irq`` and
  ``error_status[11]`` unmatched as before.

Diagnosis: the signatures stay too weak for rare conditions (a read of one
address with bit 11 set, a counter at its top), and the second draw of
patterns checks with the same weakness. Sign-off's proof is the only judge
that the stage meets. Left: a term or leaf must be proved before it is
taken (an equivalence job on the patched cone), or the matching must take
only nets whose functions the new netlist itself has.

Routing attempts (the plan's layers)
------------------------------------

1. All changed nets routed whole on M2 and M3: 0 violations, but 25 of 82
   nets had M4 or M5 wires in the base, which that removes.
2. Gaining nets held as special wiring, branched from the nearest old pin:
   DRT-0073, no access to 2 (branch pins only) or 32 (all pins kept) pins
   under their own held wires.
3. Gaining nets keep their own wires, branches up to M5: 0 violations,
   ``frozen`` passes with the layers from V5 up held.

Figures not yet measured
------------------------

Setup, hold and power of the patched controller, flat timing, the top's
reassembly and every release run wait on a patch that sign-off proves.
