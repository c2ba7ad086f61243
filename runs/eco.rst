ECO of release 1.3
==================

Release 1.3 adds ``ERR_STATUS`` bit 10 (``result_overflow``), its enable and
the identifier 0x4352_4502 to the slot controller of release 1.2 as a
functional ECO (plan, section ECO of release 1.3). The figures below are
those of run ``release_1.3`` (``runs/release_1.3.rst``), a clean build of
commit ``599934e``, unless a trial is named.

The patch
---------

The patched RTL was synthesized by the release's script to 13,971 cells,
against 14,086 for release 1.2, since the whole controller is built again.
The stage found six changed registers and mended or copied their inputs on
the routed controller.

.. list-table::
   :header-rows: 1

   * - Register
     - Cone cells in the new netlist
     - New cells
     - How
   * - ``u_regs.error_status[10]`` (new flop)
     - 21
     - 2
     - copied
   * - ``u_regs.irq_enable[10]`` (new flop)
     - 23
     - 2
     - copied
   * - ``u_regs.irq``
     - 7
     - 4
     - one term set (``es[10] & ie[10]`` behind the reset)
   * - ``u_bridge_core.read_data[0]``
     - 225
     - 2
     - one term cleared (the identifier's read)
   * - ``u_bridge_core.read_data[1]``
     - 226
     - 2
     - one term set (the identifier's read)
   * - ``u_bridge_core.read_data[10]``
     - 218
     - 25
     - copied

In all 37 cells and 2 flops were added, 28 cells removed (read data bit
10's old cone, which the copy left without load) and none resized or moved.
The patch touched 121 nets of the block and added 39, and sign-off counts
298 nets rerouted: those, the 28 removed and the neighbours that the global
and detailed routers moved. The patched connectivity matched the new
netlist on 5,098 register inputs and outputs before placement, on patterns
of another seed. Of the 24,169 fill cells 24,121 stayed by name. The
detailed route ended with 0 violations.

The stage's check of the patched connectivity was shown to fail once, run on
the unpatched controller (``eco_patch.py --verify --seed 7`` on the base's
connectivity):

.. code-block:: text

   eco_verify: differs u_bridge_core.read_data[0]$_DFFE_PP_/D
   eco_verify: differs u_bridge_core.read_data[1]$_DFFE_PP_/D
   eco_verify: differs u_regs.irq_enable[10]$_SDFFE_PP0P_ is missing
   eco_verify: differs u_regs.error_status[10]$_SDFF_PP0_ is missing
   eco_verify: differs u_regs.irq$_SDFF_PP0_/D
   eco_verify: 5096 register inputs and outputs compared, 5 differ

It did not see the fault of trial ``eco_t1`` below, a clear by one address,
which only the equivalence proof found. It did stop trial ``eco_t4``.

.. image:: ../doc/images/cre_slot_ctrl_eco.png
   :alt: the patched controller with the patch's cells marked in red

The picture (``make eco-picture``) marks the 39 new cells, each placed near
the cells that it connects to. They gather right of the middle, where the
controller's wide upper part meets its narrower lower part.

Trials
------

* ``eco_t1`` copied every changed cone and took base nets by signature
  alone: 68 cells added, 65 removed. Sign-off's ``equiv`` and ``rtl``
  failed on ``u_regs.irq``, whose cone had taken a base net of equal
  signature that also carried an error bit's clear by one address, and
  ``electrical`` failed on ``rst_n``, whose port net fed new cells with no
  buffer between.
* ``eco_t2`` took a net only if it reads no source that the new net does not
  read, and a port's net last. ``equiv`` and ``rtl`` passed, setup +32.0 ps
  and hold +6.3 ps, but 455 nets were rerouted against the bound of 300 (217
  touched, 68 added, 65 removed, the rest neighbours). Routing the changed
  nets with the router's own ``follow_edits`` gave 455 as well.
* ``eco_t3`` mended a register with one signal, matched by value alone. For
  read data bit 10 it took ``scan_en``, held at 0, which the patterns could
  not tell from the old function; this was seen in the patch before layout.
  Terms must now read the new flops wherever the new function does.
* ``eco_t4`` mended with terms of up to three signals found on one draw of
  patterns. The stage's check on patterns of seed 7 refuted the mending of
  read data bit 10 (``eco_verify: ... 1 differ``) and stopped the stage.
  Every mending is now checked on a second draw first, and a refuted one
  loses its signals and is searched again; bit 10 is then copied. This is
  the release's patch: 298 nets rerouted.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - controller 1.2
     - controller 1.3
     - top 1.2
     - top 1.3
   * - Setup at SS (ps)
     - +38.5
     - +29.6
     - +42.0
     - +42.0
   * - Hold at FF (ps)
     - +6.3
     - +5.9
     - +11.2
     - +11.2
   * - Power under the workload (mW)
     - 14.324
     - 14.328
     - 258.7
     - see record
   * - Logic power: clock, sequential, combinational (mW)
     - 1.747, 2.457, 0.184
     - 1.748, 2.460, 0.184
     - 1.410, 1.818, 0.534
     - see record
   * - Placed cells
     - 15,881
     - 15,892
     - 20,067
     - 20,067
   * - Wire length (um)
     - 138,890
     - 139,676
     -
     -

The controller's worst setup path at sign-off is the patch's own: from
``u_bridge_core.execute_address[8]`` through the identifier's term to
``u_bridge_core.read_data[1]``, +29.6 ps at SS (+24.0 ps under the flow's
tighter constraints, ``make eco-paths``). The next, +32.5 ps from
``u_groups.complete_count[219]`` to ``u_drain.selected_drain``, passes no
new cell, and release 1.2's worst, from ``sts_drain_valid``, went from +38.5
to +34.6 ps. Those changes come from the rerouted nets and the new loads on
existing nets. The patch's
worst hold path at FF is the hold of ``u_bridge_core.read_data[10]`` through
its copied cone, +47.5 ps by ``make eco-paths``. The controller's worst hold
at sign-off, +5.9 ps on a scan hop from ``u_groups.g_group[20]`` to
``u_groups.g_group[25]`` (+6.3 ps in release 1.2 on another hop), is
outside the patch.

What failed or went unchecked
-----------------------------

* The two new flops are on no scan chain, so their next-state logic is not
  observed in scan test and their outputs are not controlled there (design
  review K3).
* Read data bit 10 is copied, not mended: no mending of up to four terms
  of four signals passed the second draw.
* The signatures that pick the patch are random patterns; only sign-off's
  ``equiv`` and ``rtl`` prove the result.
* The new registers' unit test of a set meeting a clear runs in
  ``make eco-unit-bench``, not under sign-off.
