Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets. A
second reading of the plan against the requirements added S1 to S5. Each row
gives the failing case, its severity, the fix now in the specification and
the test or run that covers it. Bench runs are the plusargs of the top
testbench (``tb/afton_cre_tb.sv``); a run that comes later in the project
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Lane 3 mismatches at P5. A squash routed through the controller reaches
       the lanes after lanes 0 to 2 have written the update and all lanes the
       next one, so a replay adds both twice. Updates still upstream of the
       retain write were never retained.
     - high
     - Mismatch registered at P5, ORed over the lanes in one top register,
       verdict registered by P7, checked write at P8. Squash P1 to P7, hold
       P0 and the issue, replay from the retain buffer.
     - ``replay`` (each lane, full rate, back to back, during a drain); lane pipeline model
   * - R2
     - The first and drop flags reach the lane after the retain write and the
       pre-add, so a replayed first update adds the previous round's sum.
     - high
     - Flags stored by sequence number in flops; ``A``, ``B`` and ``A + B``
       kept to P3 and selected there.
     - ``replay`` (injected mismatch on a first update and on a pair with one duplicate)
   * - R3
     - One drop flag per update either loses a new child paired with a
       duplicate, or counts a child sent on both streams twice.
     - high
     - Drop per operand; the controller compares the two children of a pair.
     - ``admission``, ``random``
   * - R4
     - A completed word written back as zero lets next-round traffic or a
       retry be taken as a first update, overwriting the undrained sum.
     - high
     - A complete word keeps its bitmap until its drain clears it; late and
       early traffic is dropped, counted and flagged.
     - ``admission`` (retries), ``credits`` (next-round traffic while complete and while draining); protocol model
   * - R5
     - Without admission checks a child outside the mask blocks completion, a
       word beyond the length completes a group early, and an index out of
       range aliases another group's slots.
     - medium
     - The aligner rejects out-of-range indices before forming the slot
       address; the controller drops the rest; completion uses the masked
       bitmap.
     - ``admission`` at ``GROUPS`` = 32 (group and word out of range at 8 and 16, word alone at 32); all ten runs at 8 and 16 by ``tests/groups/run.sh``
   * - R6
     - A hard adder fault mismatches on every replay, so the engine livelocks
       with ready low and no error.
     - high
     - A second mismatch of one update writes it poisoned, counts it as
       uncorrectable and raises ``irq_error``.
     - ``poison`` (persistent injection, also at full rate)
   * - R7
     - The pre-add wraps before the partial is added, so overflow is flagged
       for sums that fit, and the prediction ignores the pre-add carry.
     - medium
     - ``A + B`` keeps one extra bit per element; overflow on the exact
       three-term sum; the wrap count covers both adds; the model follows the
       pairing.
     - ``overflow`` (every type, aligned and unaligned)
   * - R8
     - The stored-word check fails on never-written words that are forwarded
       or unused (false poison), and nothing checks the word on the drain read.
     - high
     - Check only a selected SRAM partial, check again on every drain read,
       and let the last flit's poison cover the group.
     - ``poison`` (found at update and at drain); every run without injection checks for false poison
   * - R9
     - The shipped SRAM models OR each write into the old data, so the sweep
       leaves X and every second update to a word is wrong.
     - medium
     - Own simulation model of each SRAM type.
     - ``tests/sram/run.sh``
   * - R10
     - A wire stage added inside the read-to-write window makes the distance
       even, and the workload then takes 74 cycles against 64.
     - medium
     - One shared distance parameter with an odd assertion; stages inside the
       window come in pairs.
     - assertions in the lane and controller; workload run, ``accept_cycles`` 64; ``tests/latency/run.sh`` measures 8 cycles from the lane port to the checked write
   * - R11
     - An AHB reset alone in mid-handshake makes the core see a request nobody
       issued; a core reset alone leaves the bus side waiting and performs the
       old access afterwards.
     - high
     - Each side's reset synchronized into the other, both halves reset
       together, ERROR while the core is not ready.
     - ``core_reset``, ``bus_reset``
   * - R12
     - The stored-word check in the SRAM read cycle (240 ps clock-to-output
       and a 32-bit mod-15 tree) misses 888.8 ps at SS.
     - medium
     - Check at P3 from the partial register; operand residues written one
       cycle after the operands.
     - placed timing of the lane at SS
   * - R13
     - The top's IR share of 1.5% holds only with feed points at 40 um or
       less; single points at 50 um read about 2.2%.
     - medium
     - Feed points on the M9 straps at a pitch of 40 um or less, derived in
       the plan.
     - sign-off ``ir`` at the top (1.29% in run ``eco_layout``)
   * - S1
     - Closing a group with an unfinished word leaves its arrival bits. After
       reopening with another mask, a new child's operand is added to the old
       partial and the word completes early without poison.
     - high
     - Closing drops the group's traffic, waits for its issued updates, then
       clears its bitmaps through clear operations; mask, length and type can
       change only while CLOSED.
     - ``registers`` (the group 3 case reads 17 without poison)
   * - S2
     - After a replay, updates already past the aligner read their bank in a
       cycle other than the aligner assumed, and can meet a replayed write in
       one bank; the write wins and a wrong sum passes its check.
     - high
     - P0 and the issue hold until the last replayed update has written; the
       aligner's bank history freezes with them.
     - ``replay`` (updates held behind a replay keep their read: U in P0 and V in the distribution register); lane pipeline model
   * - S3
     - The initial credit count, and the credits after a core reset, are
       undefined, so the first drain never starts or the arbiter overflows.
     - medium
     - The engine starts at zero; the arbiter resets with ``rst_n``, empties
       its buffer and pulses once per free entry; pulses in reset are ignored.
     - ``credits``, ``core_reset``
   * - S4
     - The synchronizer's asynchronous assertion reaches flops that use the
       reset synchronously inside their setup window, so some take it an edge
       late or go metastable.
     - medium
     - Two plain flops after each synchronizer, so assertion is synchronized
       too.
     - ``core_reset``; sign-off ``crossings`` at every level
   * - S5
     - The first AHB access after ``hresetn`` is released is missed by bus-side
       flops still in the synchronized reset, and completes OKAY without
       effect.
     - medium
     - Address-phase flops without reset (``HTRANS`` is IDLE in bus reset),
       wait states until the bridge has left reset.
     - ``bus_reset`` (an access in the first cycle after the release);
       ``make fourstate`` (a read in the cycle of the release, L5)

The protocol model (``model/protocol.m``) found two more faults in the plan
before their RTL was built. Both changed the architecture and are listed here
in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - Child 0's flit for word 0 waits on stream 1 while child 0's next-round
       flit for word 0 arrives on stream 0. The aligner pairs them, and the
       controller admits stream 0's next-round operand and drops the current
       round's as a duplicate.
     - high
     - Two flits of one child are never paired; the older goes alone and the
       younger is then a duplicate.
     - ``admission`` (older flit of one child goes first, the model's trace);
       protocol model; an assertion in the scoreboard
   * - M2
     - A retry of a finished round waits at the aligner behind the drains.
       The group reopens when its last drain is issued, the retry is then
       admitted into the next round, and the child's real next-round flit is
       dropped as a duplicate.
     - high
     - The group reopens when its last flit is on the result pins, and a
       group epoch taken at the pins drops any flit accepted before that.
     - ``credits`` (retries around the reopening); protocol model; the
       controller's unit testbench

The first layout of every level and its whole sign-off run found four more
faults, each in the design or its implementation rather than in the plan's
architecture. The runs that followed found L5 to L8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - At power-up the bus half's held-access flag and its WAIT state start
       set. Each keeps the other set through the whole bus reset, so
       ``HREADYOUT`` stays low in reset and an access that no master made is
       carried out after it.
     - high
     - The bridge keeps only the accepts of the last edges of the reset
       tail, a history that empties from any start state (three edges since
       L5).
     - sign-off gate-level runs of the top from random starts (10 of 20
       failed before the fix); ``bus_reset``
   * - L2
     - The top's tree builder clocked the top's own ``hclk`` registers 200 ps
       after the controller's. Each level passed alone, and only flat timing
       showed the 102 ps hold miss at ``scan_in[1]``.
     - medium
     - The top's trees are built with a bound on skew.
     - ``make flat-timing``
   * - L3
     - The AHB wires from the pins to the controller took up to 574 ps
       against the 300 ps of the budget, and the outer lanes' ``upd_*`` wires
       up to 95 ps more than theirs. Flat slack stayed positive, but a
       partition rebuilt to its budget could fail in place.
     - medium
     - Budgets widened where the partitions had slack to spare (AHB 1.7 ns,
       ``upd_*`` 350 ps, lane ``scan_out`` 560 ps).
     - ``make flat-timing`` (per-port table)
   * - L4
     - Each lane draws about 60 mW, and the top's drop with one feed point a
       bump on a 40 um grid read 2.36% against its 1.5% share.
     - medium
     - Bumps taken as 16 um pads over two M9 straps of their net.
     - sign-off ``ir`` at the top
   * - L5
     - A read driven in the cycle in which ``hresetn`` is released is taken
       three edges before the bridge leaves reset. The two-edge history of
       L1 had emptied by then, so the read ended at once with OKAY and data 0.
     - high
     - The history keeps three edges, which still empties within the bus
       reset from any start state.
     - ``make fourstate`` (bus reset alone); sign-off gate-level runs from
       random starts
   * - L6
     - From a random start the reset registers ahead of a partition can pass
       one cycle of reset before the pin's reset reaches them. That cycle
       armed the RTL checks of the controller while the lanes still held
       their start values, and the top's gate-level runs from one seed
       stopped on ``a_header_before_word`` at 1 ns.
     - low (checks only)
     - The checks arm after a first reset of eight cycles, longer than the
       reset pipeline.
     - sign-off ``gatesim`` at the top
   * - L7
     - The top's GDS merge drew the partitions' via cells into the top's cells
       of the same name, so each cut stood two or three times in one cell
       (28,266 ``M5.AUX.3`` markers), and the tech via ``VIA45`` on the
       memories' supply bars broke M4 spacing (9 ``M4.S.2`` markers).
     - medium
     - The partitions' GDS reach the top with their via cells renamed, and
       the bars are joined by generated via arrays.
     - sign-off ``drc`` at the top
   * - L8
     - The lane met setup at sign-off (+5.1 ps) but its timing view, written
       from the router's extraction, carried a -1.5 ps internal path, which
       the top read as a missed minimum period at all four lanes.
     - medium
     - A sizing ECO on the routed block of every level, timed from the
       router's extraction with a 10 ps margin.
     - sign-off ``slack`` at the top

The scan plan changed after the RTL freeze, to balance the chains. One
reviewer, given only the specification and the change, read it. The first
row is the change, and the others are the review's findings with what
followed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The top's own ``clk`` flops (6,061) made one chain and the
       controller's (4,270) another, against about 890 in each lane chain,
       so every pattern shifted about four times longer than 16 balanced
       chains need.
     - medium (test time)
     - The top's ``clk`` flops follow the twelve lane chains in segments
       taken by placement, the controller has three ``clk`` chains and one
       ``hclk`` chain (scan ports 3:0), and chain 15 alone shifts on
       ``hclk``. The longest chain may hold 1.25 times the mean.
     - ``make scan-shift`` (balance rule and shift of all 16 chains),
       ``make check-placed``
   * - C2
     - Hold on the hop from a partition's ``scan_out`` into the top's first
       segment flop crosses two clock trees with no common path.
     - high
     - Partition scan ports carry hold budgets (``-min 0``), which the top's
       layout meets through the budgeted views and flat timing judges in
       mode ``shift`` at both corners.
     - ``make flat-timing``
   * - C3
     - A falling edge flop behind a partition's rising edge chain would take
       two bits in one shift cycle, and no check would see it.
     - medium
     - The stitch stops on such a flop. The design has no falling edge scan
       flop today.
     - the stitch at placement
   * - C4
     - The stitch finds a partition's chain from the netlist. If it did not,
       a chain would silently take top flops alone.
     - medium
     - The placed-design check follows each top chain through the
       partition chain that the plan puts in front, and fails otherwise.
     - ``make check-placed``; fault ``partition-swap`` in
       ``make check-placed-faults``
   * - C5
     - The stitch and the shift bench read the partitions' chain records,
       which could be stale.
     - low
     - The records are written by the partitions' placement, which the
       top's layout depends on through the partitions' views.
     - ``make scan-shift`` on the closing build
   * - C6
     - The plan's budget row and the interface still described the old
       chains.
     - low
     - Both updated. The controller's scan budgets cover its four bits.
     - reading of the plan and interface
   * - C7
     - The reason for keeping chains off the first flop behind a reset
       synchronizer was given wrongly.
     - low
     - The plan gives the reason: that flop samples the synchronizer's
       output, so a scan output there would sit one flop from an
       asynchronous crossing.
     - ``make check-placed`` (chain ends)

Release 1.1 changed the hold margins, the order of the scan chains after the
clock tree and the hold repair of the top, and tried four designed clock
distributions at the top. One reviewer, given the specification and the
change at commit ``7bd73bd``, worked sink counts, latencies and OCV at both
levels, the port budgets at the four lane placements, shift mode and the
monitor keep-out on a build of that commit. The rows are the faults found,
with what followed; run ``release_1.1`` covers every row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The flow's comments cited a plan section on hold margins and a run
       record that did not exist, so none of the figures behind the margins
       could be traced.
     - high
     - The plan has the section Hold margins with the measured
       differences, and ``runs/recovery.rst`` records the trials.
     - reading of the plan and the record
   * - H2
     - Re-ordering a chain moved ``scan_out`` to the new last flop and
       deleted the port's buffer: lane ``scan_out[0]`` and ``[1]`` and
       controller ``scan_out[0]``, ``[2]`` and ``[3]`` were driven by a QN
       net that also fed logic.
     - high
     - Each chain keeps its last flop; its path to ``scan_out`` may share
       cells with its functional fanout (controller ``scan_out[0]`` runs
       through an inverter that also feeds logic), so it is never rewired.
     - sign-off ``electrical`` at the partitions; ``make scan-shift`` of
       the routed netlists
   * - H3
     - The delay cells were freed for every stage at the top: 1,037 input
       port buffers, 536 output buffers and 293 setup buffers became
       ``HB1xp67`` to ``HB4xp67``.
     - medium
     - They are freed only around the hold repairs (before routing and in
       the routing ECO).
     - cell counts of run ``release_1.1``
   * - H4
     - The ECO's first line read the routed block without its wires
       (hold -27.5 ps in the lane against 9.1 ps).
     - medium
     - The ECO reads its extraction through a SPEF before it reports.
     - ``eco:`` lines of run ``release_1.1``
   * - H5
     - Flat timing read the hold of the top's output ``result_valid`` at
       2.4 ps against 12.9 ps in the top's ECO, because the register
       nearest the mean arrival, to which port delays count, differs between
       the sessions. The 6 ps margin did not cover it.
     - medium
     - The top's ECO pads hold to 12 ps. Runs ``release_1.1_trial`` and
       ``release_1.1_candidate`` then missed sign-off setup by 1.6 ps at
       ``contrib0_child[5]`` and flat hold by 0.2 ps at
       ``result_data[46]``, so the top's flow constraints time every port 30
       ps tighter for setup and the outputs 25 ps tighter for hold.
     - sign-off ``slack`` and ``make flat-timing`` in run ``release_1.1``
   * - H6
     - The repair after the clock tree was described as setup alone, yet
       it inserted hold buffers (16 at the top, 44 in the lane, 5 in the
       controller).
     - low
     - The comment says that setup repair mends the hold misses that its
       own sizing makes.
     - ``4_1_cts.log`` of each level
   * - H7
     - The top's clock is the tree builder's tree with a skew limit, while
       the plan described a trunk in the south band, and the trunk that was
       tried appeared in no record.
     - medium
     - Four designed distributions are recorded with their figures in
       ``runs/recovery.rst``; none reached the builder's tree on hold, so
       the top keeps it, and the plan describes what is built. This item
       stays open against the requirement that the clock structure be
       designed rather than left to the tool.
     - ``runs/recovery.rst``
   * - H8
     - The clock arrival table of the integration notes gave release 1.0's
       figures.
     - low
     - The table follows run ``release_1.1``.
     - reading of ``doc/integration.rst``
   * - H9
     - (observation) The 5% derates cost 43 to 74 ps of setup at SS and 21
       to 37 ps of hold at FF on the partition crossings, most of it on the
       top's tree before each partition pin, which no partition view
       covers. Every flat margin stayed positive.
     - low
     - The plan's section Top clock distribution states the cost.
     - ``make flat-timing``

Release 1.2 replaced the top's ``clk`` tree by the project's own
distribution (``runs/clock.rst``). One reviewer, given the specification and
the change at commit ``6ec8dce``, worked sink counts, latencies and OCV at
both levels and both corners, the port budgets at the four lane placements,
shift mode with the ``hclk`` chain, and the monitor keep-out on the build of
run ``release_1.2``. The rows are what was found, with what followed; run
``release_1.2`` covers every row. Row H7 is closed by this change: the top's
``clk`` is built by the project's script above the heads, and the tree
builder builds only below them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - The plan and the clock record said the gates of release 1.1 stood up
       to 234 um from their registers; that held after placement only,
       since the tree builder had moved them to within 1.3 um at the tree.
       Behind a gate release 1.2 reads 110.8 to 136.4 ps at SS against
       115.6 to 125.0 ps, and misses the plan's 110 ps.
     - medium
     - The plan and ``runs/clock.rst`` give the measured figures of both
       releases; the target stays missed and is listed.
     - gate-to-register delays on the routed extraction of runs
       ``release_1.1`` and ``release_1.2``
   * - J2
     - The balance reads the slow corner alone. At FF lane 3 comes 37.1 ps
       after the top, 2.9 ps inside the 40 ps rule, and no own check judges
       that rule. Sign-off's port-register limit is 44.4 ps, not the 30 ps
       the plan said it held.
     - medium
     - Listed as a miss in ``runs/clock.rst`` and the README; the plan
       states both limits. No check was added in this release.
     - ``make flat-timing``, section Clock arrival
   * - J3
     - The parting table lacked the class of a lane and the top's registers
       that stand in another lane's column (``upd_valid`` of lanes 2 and 3,
       the mismatch register, part of lane 3's distribution registers). The
       worst setup path into lane 2 from the top starts there and parts at
       the port. The taps come 90 to 128 ps after the port, not 110 to 150.
     - medium
     - The table has the row and the tap times; the grouping by location is
       listed as a weakness.
     - flat sessions with full clock paths; the plan's table
   * - J4
     - Every gate was moved, every sink is in a group, and no repair buffer
       stands on a distribution net. One group holds a single register with
       its own head, chain and tree.
     - low
     - Listed in ``runs/clock.rst``.
     - the top's routed DEF and ``4_1_cts.log``
   * - J5
     - Lane 3's ``scan_out[2]`` has 5.8 ps of hold margin against its
       budget, and the far lanes' inputs have less hold than the near ones
       (about 20 against 25 to 37 ps at FF).
     - low
     - None in this release; every port bit is within budget.
     - ``make flat-timing``, port budgets
   * - J6
     - The top's final DEF has the keep-out's placement blockage but not its
       M1 to M7 obstructions, which the database holds; the same in release
       1.1. No clock cell or wire, and no wire at all, lies in the keep-out.
     - low
     - Listed in ``runs/clock.rst``.
     - reading of the top's final DEF
   * - J7
     - The clock record left out a routed-balance trial that the settings
       cited, had no FF figures, and the plan promised port-session figures
       that were not there.
     - low
     - ``runs/clock.rst`` has the trials, FF figures and the port sessions;
       the plan gives them too.
     - ``make port-sessions``
   * - J8
     - Stale comments in the balance script (the target, half a step), heads
       that the driver sizing made LVT while the settings say RVT, and no
       reason for the roots' two cell sizes.
     - low
     - Left as they are in release 1.2, whose scripts are the release's;
       listed here.
     - reading of ``flow/scripts`` and ``flow/top/config.mk``
   * - J9
     - (observation) Shift mode clocks ``clk`` and ``hclk`` at 10 ns on the
       same ports, so the same trunk and trees. Chain 15's hops keep at
       least 21.5 ps of hold at FF. ``hclk`` keeps the tree builder's tree,
       575 um long through the south band.
     - low
     - None.
     - flat sessions in mode ``shift``
   * - J10
     - (observation) Clock power rose from 1.254 to 1.410 mW and hold
       buffers fell from 4,192 to 2,887 by the repairs' own counts.
     - low
     - Listed as a miss.
     - sign-off ``power``, repair logs


Release 1.3 adds ``ERR_STATUS`` bit 10 and its enable as a functional ECO on
release 1.2 (plan, section ECO of release 1.3). One reviewer, given the
requirements, the interface document and the ECO plan with the patch at
commit ``6bf526f``, worked the set against a same-cycle clear, both resets
alone with an access after each, the interrupt with and without the enable,
the identifier, reads while results flow, and the patch procedure on a small
netlist of its own. The reviewer ran the unit bench and the ECO bench on the
patched copy and on a copy where a clear wins over a set, and ran no layout
or sign-off check. The RTL change itself held in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - With every changed cone copied, the patch reroutes 455 nets (350 by
       the plan's own estimate) against a bound of 300, so the ECO could
       not sign off.
     - high
     - The patch mends a cone at its register where a few terms of existing
       signals do it (the identifier bits and the interrupt) and copies only
       read data bit 10; 298 nets are rerouted.
     - sign-off ``goals`` of ``cre_slot_ctrl_eco``, run ``release_1.3``
   * - K2
     - Only the controller's own bench sees a set and a clear of bit 10 meet
       in one cycle, and nothing ran it: with the clear winning, the ECO
       bench still passed.
     - medium
     - ``make eco-unit-bench`` runs the unit bench on the patched copy in CI
       and in ``make signoff``; ``make eco-unit-bench-faults`` shows it
       failing on a copy where the clear wins.
     - ``eco-unit-bench``, ``eco-unit-bench-faults``
   * - K3
     - The two new flops are on no scan chain, against the plan's rule that
       every flop but the synchronizers is scanned; their next-state logic
       is not observed and their outputs are not controlled in test.
     - medium
     - None in release 1.3: stitching them would reorder a chain and its
       ports' routing. Listed as a miss in the README and the ECO record.
     - none
   * - K4
     - Where a changed register's new input is a net that the block already
       has, the patch reconnected the pin without rerouting that net, which
       would leave the pin open (seen on a small netlist of the reviewer's
       own; this ECO moves no pin onto an old net).
     - medium
     - Such a net now counts as touched and is routed again.
     - none in this ECO; LVS would show the open
   * - K5
     - The kit has no antenna rules, so the stage's antenna check finds
       nothing, and its repair branch would have legalized with the base
       cells free.
     - low
     - The plan says the check finds nothing on this kit; the branch locks
       the base cells first.
     - sign-off ``antenna`` (N/A, no rules)
   * - K6
     - Software written for releases 1.0 to 1.2 may write 1 to the unused
       bits of ``IRQ_ENABLE``; in 1.3 that enables bit 10 and an overflowed
       group holds ``irq_error`` high until bit 10 is cleared.
     - low
     - The interface document says so, and that unused bits must be
       written 0.
     - document
   * - K7
     - The plan's derivation of the added cells disagreed with its own
       table.
     - low
     - The bounds are derived again from the table of the final patch.
     - document

Release 1.4 folds the change of release 1.3 into the sources, adds the
metal-programmable version byte and puts spare cells at every level (plan,
sections Changes after the freeze and Design for ECO). One reviewer who had
no part in the work was given the requirements, the interface document and
the plan, and worked later metal-only changes through the spares (a new
sticky error bit with its enable and read-back, a one-term decode fix, a
hold fix on a port path, a version change), the scan and tie arrangements,
the share and reach arithmetic, and the register map after the fold. The
reviewer read no RTL, script or run and ran nothing. Rows M1 to M6 were
marked serious by the reviewer.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A patch's gates need not be of the kinds the spares hold: 26 of
       release 1.3's 37 gates were of seven kinds that only the controller's
       reserve has, so the same change in a lane or at the top would find no
       spare of its kind.
     - serious
     - The plan's procedure builds each new term again from the kit's kinds
       where no spare of its own kind is within reach.
     - none until the first metal-only change; open
   * - M2
     - No metal-only change is rehearsed, and the ECO stage of release 1.3
       adds, removes and refills cells, which a metal-only change may not.
     - serious
     - The plan says the stage needs a spare-mapping mode, the next ECO's
       work. A version change is simulated on the routed controller.
     - ``make version-ties`` for the version; none for a logic change; open
   * - M3
     - Synthesis or layout could keep the ties but fold the version into the
       read logic; equivalence and the bench read 0x02 either way, so a
       later tie swap would change nothing.
     - serious
     - An own check moves each bit's net to its other tie in the routed
       controller's netlist and reads ``ID`` through the bus.
     - ``make version-ties`` (9 runs) and ``make version-ties-faults``
       (fails on a folded netlist), run ``release_1.4``
   * - M4
     - One tie per 16 cells put about 34 inputs on a tie, and 120 where
       ``OA332x1`` cells gather, on dont_touch nets that repair cannot mend.
     - serious
     - A tie holds at most 12 inputs (``SPARE_TIE_PINS``).
     - ``make check-spares`` (ties), sign-off ``electrical``, run
       ``release_1.4``
   * - M5
     - Spares raise the lane and the controller above the specification's
       utilization of 52% and 54%, and the plan did not say which figure the
       check holds to the target.
     - serious
     - The placed-design check holds the placed utilization, spares
       included, to the target within 2 points; the README gives the routed
       figure with and without spares.
     - ``make check``, ``make cell-counts``, run ``release_1.4``
   * - M6
     - The requirements ask that every cell serve the function; spares and
       the open version ties do not serve the block's function.
     - serious
     - Kept: they serve later metal-only changes, which the release asks
       for. No limit is changed.
     - none; listed in the README
   * - M7
     - The mix's row for a new sticky bit counted two gates; a bit with its
       enable, interrupt and read-back takes two flops and about eleven gates
       and its read path, more than one kit.
     - minor
     - The table gives both cases; the controller's reserve covers release
       1.3's change twice.
     - ``make check-spares`` (reserve)
   * - M8
     - The plan's counts disagreed: 14 against 15 gates in a kit, a tie per
       16 cells against a kit with its tie.
     - minor
     - Corrected.
     - document
   * - M9
     - Where the controller's reserve stands and which clock its flops take
       was not defined; flops by the bridge on ``hclk`` serve no ``clk``
       register.
     - minor
     - The plan says the reserve is dealt among the groups in turn; every
       group's kits hold ``clk`` flops but the bridge's.
     - ``make check-spares``, spare list of run ``release_1.4``
   * - M10
     - Reach is measured to any spare, not to a flop of the register's clock
       or a gate of the needed kind; the plan's 28.3 um tile figure exceeded
       the reach it named.
     - minor
     - The plan says so under Capacity; the tile wording is corrected.
     - ``make check-spares`` (any spare)
   * - M11
     - The share arithmetic ignored cells added after placement, hold
       buffers above all.
     - minor
     - The share is measured on the final layout.
     - ``make check-spares`` (share), run ``release_1.4``
   * - M12
     - The plan gave release 1.3's reason as a refused flit, against the
       interface's flit sent with ``result_overflow``; the interface still
       named release 1.3 and gave software no rule to compare ``ID``.
     - minor
     - Corrected; the interface says software tells the engine by bits 31 to
       8 and the register map by the version.
     - document
   * - M13
     - A group holds one or two buffers and delay cells, enough for a few
       paths, not for a bus whose hold is missed.
     - minor
     - The plan states the limit.
     - document
   * - M14
     - Spare flops at the top on ``clk`` in bands without other ungated
       registers may need clock heads of their own; spares near the lane's
       operand channels may crowd the routing.
     - minor
     - The top's clock distribution takes every sink on ``clk`` into its
       groups by place; the lanes' global route is read in the release.
     - sign-off ``clocks`` and ``routing``, run ``release_1.4``
   * - M15
     - Tied D pins may leave unconstrained endpoints; extra flops may upset
       equivalence; the base layers were not defined; ``hclk`` spare flops
       must go on the ``hclk`` chain; the chain table predated release 1.4.
     - minor
     - The stitch takes flops by their clock's chain; the plan defines the
       base layers and gives the new chains.
     - sign-off ``constrained`` and ``equiv``, CI ``equivalence-lane``,
       ``make scan-shift``, run ``release_1.4``

Release 1.5 makes ``ERR_STATUS`` bit 11, its enable and version 0x03 as a
metal-only change on the controller's spares (plan, section Design for ECO,
Metal-only change of release 1.5). One reviewer who had no part in the work
was given the requirements, the interface document and the plan, after the
trials that first closed the proof (``eco_t4``) and before the release run,
and worked the bit's boundary cases, the mapping, the proofs, the layers,
the bound and what a later change keeps through them. The reviewer read no
code, script or run and ran nothing. Rows N1 to N6 and N9 were marked
serious by the reviewer. Rows N13 and N14 come from the release runs, not
from the reviewer: N13 from the top's failure in run ``release_1.5``, N14
from the flat timing of run ``release_1.5_2``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The frozen ``layers`` of the change, V5 and up, are empty in the
       controller, which routes on M1 to M5 only, so that item cannot fail;
       no base layer is named in it.
     - serious
     - The base is judged by sign-off's ``frozen`` ``base_layers`` (every
       cell, filler and tap in place) and by ``make eco-masks``, which
       compares every layer of the two streams and fails naming any base
       layer that differs; the plan says what the layers item holds.
     - ``make eco-masks`` (fails on a copy with one gate shape moved),
       sign-off ``frozen``, run ``release_1.5``
   * - N2
     - The rule that passed over spares whose tie nets reach above M3
       protected no layer once branches reach M5, yet left two free flops
       and put ``irq_enable[11]`` 31 um from its logic.
     - serious
     - The rule is gone for spares and flops; flops are chosen by the
       estimated slack of the paths through them.
     - trial ``eco_t22``, run ``release_1.5`` (the flops' places in
       ``runs/eco_1.5.rst``)
   * - N3
     - The flops used in trial ``eco_t4``, ``spare04_flop4`` and
       ``spare02_flop4``, are reserve flops, against "no reserve cell".
     - serious
     - With N2 the change takes kit flops; the record names the flops and
       kinds used, and the reserve's counts stay covered.
     - ``make check-spares-eco`` (reserve), run ``release_1.5``
   * - N4
     - The plan does not say what a later change can still use.
     - serious
     - The plan and the record give the free spares by kind after the
       change; the hand-off spare list marks the used ones; the spare
       check judges the free ones.
     - ``make check-spares-eco``, ``make views`` (column ``used``)
   * - N5
     - A new register put behind a clock gate in the new netlist would be
       copied onto an ungated flop and load on every cycle, while a proof of
       its input alone passes.
     - serious
     - The stage stops unless each new register is on the port ``clk`` in
       the new netlist; sign-off's ``equiv`` and ``rtl`` judge the next state
       of every register, the spare flops paired by behaviour.
     - stage check, sign-off ``equiv`` and ``rtl`` of ``cre_slot_ctrl_eco``
   * - N6
     - No setup or hold figure for the changed endpoints after the route.
     - serious
     - The stage times its choices on the release's extraction; sign-off
       times the patched controller at SS and FF in both modes, and flat
       timing runs with its views.
     - sign-off ``slack`` of ``cre_slot_ctrl_eco``, ``make flat-timing-eco``,
       run ``release_1.5``
   * - N7
     - A leaf could be a port's net, ``rst_n`` say, before its buffer.
     - minor
     - A leaf on a port's net takes the port buffer's output; trial
       ``eco_t4``'s layout had failed ``port_buffers`` on ``rst_n``.
     - sign-off ``electrical`` (``port_buffers``)
   * - N8
     - The bound on ``nets_rerouted`` is the trial's own count, with no
       margin, and the cell goals are not stated.
     - minor
     - The bound is the stage's count of changed nets, which a reroute may
       not exceed; the goals hold cells added, removed, moved and resized
       at 0.
     - sign-off ``goals``
   * - N9
     - ``CNT_RESULTS`` and ``CNT_UPDATES`` count traffic and reach 0xFFFF in
       about 58 us, so bit 11 sets in normal operation and comes back after
       a clear while the counter stays at its top.
     - serious
     - The interface gives the rule: clear the saturated counter before the
       bit. The bit's scope is the specification's (all ten counters).
     - interface, section Registers; the sustained workload past 65,536
       updates was not run
   * - N10
     - The interface gives no counter's largest increment, and does not say
       that bit 11 reads set whatever its enable.
     - minor
     - Both added to the interface.
     - the controller's own bench (``counter_saturated``: all ten counters,
       0xFFFC + 4 on ``CNT_POISON``)
   * - N11
     - Release 1.5 at the top is not planned.
     - minor
     - The plan gives the top's reassembly: its database frozen in full, its
       stream merged again, the controller's LEF unchanged, its views new.
     - ``afton_cre_eco``, ``make flat-timing-eco``, run ``release_1.5``
   * - N12
     - Stale text: "no metal-only change has been made", no 1.5 row under
       Changes after the freeze, tie names.
     - minor
     - Mended.
     - document
   * - N13
     - The estimate that chose the spares costed a gate at 25 ps whatever it
       drove and a branch on a leaf at 1 ps an um whatever the leaf's
       driver, and a mending term took the AND's output on the latest path;
       the first release run's controller view missed the clock by 16.2 ps
       at the top.
     - serious
     - The estimate reads the cells' Liberty tables at their loads and
       charges a leaf's driver from its own load and transition; gates trade
       spares; a term goes to the net with the most slack among those it
       mends alike.
     - trial ``eco_t24``; run ``release_1.5_2`` (``afton_cre_eco`` ``slack``
       passes)
   * - N14
     - The per-port margin of flat timing compares the partition's own slack,
       which credits the clock tree it shares with the budgets' reference
       register, with a flat slack that has no such common path; a change
       that moves the reference register moves the margin.
     - minor
     - Listed: ``ctl_drain_clear`` 2.2 ps over its hold budget at SS in run
       ``release_1.5_2``, with 81.2 ps of flat hold slack; the check stays
       as it is. The nearest registers to the mean arrival lie 0.0024 and
       0.0044 ps from it (``runs/release_1.5.rst``), so the margin can move
       by some 24 ps with no change to the port's paths.
     - ``make flat-timing-eco``, run ``release_1.5_2``
