Spare cells of release 1.4
==========================

The trials that set the spares' grid, ties and reach (plan, section Design
for ECO). Each is a full build of every level, ``make -j2 layout`` at the
flow's 8 threads a level unless a row says otherwise, read by ``make
check-spares`` and ``make cell-counts``. The release's own figures are in
``runs/release_1.4.rst``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit or change
     - Lane
     - Controller
     - Top
   * - ``spare_t1``
     - ``2c2a7e8``: reach 27 um, a tie for every 16 cells
     - 8 groups, 240 gates, 32 flops, 1.78%; farthest register 28.3 um;
       224 hold buffers
     - 6 groups, 344 gates, 40 flops (7 on ``hclk``), 1.72%; 23.2 um; 141
     - 23 groups, 345 gates, 46 flops, 1.54%; 26.1 um; 3,075
   * - ``spare_t2``
     - ``4e34016``: reach 25 um, a tie for every 12 inputs
     - 11 groups, 165 gates, 22 flops, 1.24%; 20.0 um; 1,019
     - 8 groups, 1.80%; 23.5 um; 139
     - 26 groups, 390 gates, 52 flops, 1.77%; 27.1 um; 2,770
   * - ``spare_t3a``
     - ``spare_t2`` with the lane's reach at 27 um, lane alone, 4 threads
     - 8 groups, 240 gates, 32 flops, 1.82%; 27.4 um; 224
     -
     -
   * - ``spare_t3b``
     - ``spare_t2`` with a share of 2.8%, lane alone, 4 threads
     - 11 groups; about 840 hold buffers
     -
     -

Shares are the spares' area over the placed cells without fill, taps and
decaps, on the final layout. Hold buffers are all that hold repair added at
the level.

Findings
--------

* The first build stopped in detailed placement on the project's own supply
  check (``FLW-0847``, ``spare00_tie0/VDD is on no net``): the new cells had
  no supply connection. The stage now runs ``global_connect`` after it
  creates them. An earlier try stopped on ``ODB-0373``, since a dont_touch
  net takes no new pin; the nets and cells are set dont_touch once connected.
* At the top the first grid stopped on ``FLW-0903``: global placement had
  left registers over the controller, at (166.0, 125.0) um, where no row
  reaches within 30 um. Registers now count at their nearest row, where
  legalization takes them, and a group needs 2 um of row on either side
  instead of 6, so that it fits the top's east channel.
* In ``spare_t1`` the lane's farthest register, ``res_data[90]``, ended
  28.3 um from a group against a reach of 27 um at the first placement: the
  registers move once the placement is legalized and repaired.
* A reach of 25 um gave the lane 11 groups of one kit. Its clock tree then
  came out within 13.8 ps (``spare_t2``; 11.6 ps in ``spare_t3b``), with the
  memories clocked as late as the flops, where ``spare_t1`` and
  ``spare_t3a`` spread 58 ps with the memories early. Each memory input then
  needs the kit's 50 ps of hold from buffers: global route's hold repair
  found 315 endpoints and added 853 buffers; its worst endpoints were the
  inputs of ``u_retain.g_operand[2].u_file`` (-26.3 ps) and
  ``g_bank[0].u_bank.u_data`` (-4.0 ps after the repair), and
  ``make cell-counts`` puts 922 of the lane's 1,019 hold buffers outside the
  port and scan-hop classes.
  The tree builder spends skew on timing, and why the eleven groups changed
  its choice was not traced. The lane keeps 27 um; the controller and the
  top use 25 um.
* Release 1.2's lane had 162 hold buffers. With spares the lane had 224 in
  ``spare_t1`` and ``spare_t3a`` and has 247 in the release: its 32 spare
  flops add scan hops, and the trees differ.
* Repair resized a few spare flops (one lane flop to ``SDFHx4``, three at the
  top to ``x2``), since flops are not dont_touch; in one build a lane spare
  flop moved 12.6 um from its group. Both are allowed by the plan; the reach
  is measured on the final layout.
* One tie for every 16 cells gave ties of up to 34 inputs, more where
  ``OA332x1`` cells gather. A tie now holds at most 12.
* Trial ``spare_t4`` is ``release_1.4_candidate`` with a delay cell on each
  hop from a partition's ``scan_out`` pin (``runs/release_1.4.rst``). Its
  first build named each cell's output net after the cell; sign-off's
  extraction then found no parasitics for 11 of the 13 nets, since the name
  stood for both. Named apart, flat timing passed with the least scan port
  margin 18.5 ps, and the clock arrival check passed.
