Release 1.6
===========

Release 1.6 is a new base: release 1.5's change is folded into the sources,
three faults seen at the ports are mended, the version byte is 0x04, and
every level is laid out again (plan, section Changes after the freeze). Run
``release_1.6`` is a clean clone of commit ``27b406e`` with an empty
``build/``, eight threads a level:

1. ``make -j2 layout`` (3 min 52 s).
2. ``make views`` and ``make cell-counts``, beside the next step.
3. ``make signoff SIGNOFF_FLAGS=--record`` (30 min 30 s): the three
   configurations, then the own checks; exit 0.
4. ``signoff run --release`` on ``cre_lane``, ``cre_slot_ctrl`` and
   ``afton_cre``, each with its own ``--out``, side by side, each to its
   end, and ``make own-faults`` beside them.
5. ``make picture readme-picture clock-picture spare-pictures``, and
   ``signoff run --only power -v`` at each level for the power groups.

Three candidates came first, each stopped during its ``make signoff``.

* Commit ``9c07423``: sign-off's mutants of the mended RTL, run beside it,
  left two new survivors (section The mend and its tests).
* Commit ``50d8b3e``: its new replay case was seen to miss controller
  mutant 101, which acts on the clears of one group alone.
* Commit ``37df69e``: CI, run beside it from a clean clone, failed the
  placed-design check on the controller:

  .. code-block:: text

     FAIL  utilization: 56.0% against 54% +/- 2
     ctrl: 16 passed, 1 failed

  The placed figure was 56.05%. The flag mend then kept two bits for each
  of the 64 sequence numbers (the update's round and its epoch), and the
  controller's synthesis rose from 14,020 cells (release 1.4) to 14,502.
  Commit ``4414694`` keeps one bit instead: a drain or clear issues its
  first operation only once every update issued before its start has been
  written, so no update of a round is written after the round ends and the
  epoch compare is not needed. Synthesis then gave 14,228 cells and the
  placed figure 55.4%.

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
   * - ``cre_slot_ctrl``
     - PASS (28 passed)
     - PASS (29 passed)
   * - ``afton_cre``
     - OPEN on ``drc`` alone (``M4.W.3``, tool row; 28 passed)
     - FAIL on ``drc`` alone (the tool row; 29 passed)

The top's ``M4.W.3`` markers number 2,284 in this run (2,362 in releases 1.4
and 1.5), every one inside one of the 38 nested memories, and no ``M4.S.2``
marker was found (``make check-nested-bars``). The row stays in
``signoff/pending`` as a fault of the command.

``make signoff`` ended with exit 0 and every own check passed: the
placed-design check (16, 17 and 40 items), the SLVT share (1.07%, 0.13%,
0.06%), the channel check, the nested-memory check, the four-state bench,
the scan shift of every chain through the routed netlists, the latency
bench, flat timing with every partition port within budget, the clock
arrival check (11 targets met), the spares' check, the version ties (nine
reads, 0x4352_4504 and each bit moved) and the controller's own bench (every
test and three random seeds). ``make own-faults`` passed: every own check
failed on its bad inputs, the controller's own bench on a clear of bit 10
and of bit 11 that wins.

.. code-block:: text

   FLAT TIMING PASS
   CLOCK ARRIVAL PASS
   nested bars: all 2284 markers inside the nested memories
   base: VERSION TIES PASS: ID 0x43524504, expected 0x43524504
   spares: 3 levels, 0 rules failed

The mend and its tests
----------------------

Tests at the top's ports showed three faults of the RTL against the
interface document. Each has a test in the project's own benches, written
from the documents and not from the RTL, and each was run first on the RTL before the mend (release 1.5's change folded in,
commit ``4ec092e``) and then on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the mend
     - After
   * - A drain or close held by dropped traffic
     - top bench ``credits``: a drain under dropped flits every 12, 4 and 1
       cycles, a close under retries every 8 cycles
     - ``result flit 466 (group 5 word 0) came before flit 465`` (also
       468/467, 470/469); ``record 2998: 13c did not reach 00000000 in 6
       reads``
     - BENCH PASS
   * -
     - controller bench ``dropped_traffic``
     - ``group 1 drained 403 cycles after its completing update, under a
       dropped update every 12 cycles`` (411, 415 and 418 cycles at P = 8, 4
       and 1); ``group 2 reads CLOSED 1130 cycles after its close, under a
       copy every 4 cycles`` (1127 at P = 8)
     - drain 15 cycles after the completing update (bound 40), CLOSED 0 to
       1 cycles after the close write (bound 60)
   * - A child's younger flit paired ahead of its older one
     - top bench ``admission``: 5 to 8 fillers of a closed group ahead of
       the waiting head, stream 1's copy 0 to 8 cycles behind
     - 14 of 36 timings wrong, for example ``result flit 115 (group 0 word
       0) lane 0: ffe8faaf..., expected ffeb036c...``
     - BENCH PASS
   * - Poison of an update of no round
     - top bench ``poison``: a flit of a closed group with its open 0, 4 and
       8 cycles later, a retry taken while its group drains, a retry
       written before the last word drains
     - ``read of 14c read 00010001, expected 00000001``; ``result flit 103
       of group 4: ... poison 1 ..., expected ... poison 0``
     - BENCH PASS
   * -
     - controller bench ``closed_flags``
     - ``read 0x13c = 0x00030001, expected 0x00000001``; ``out_poison 1,
       expected 0``; ``ERR_STATUS 0x442, model 0x042``
     - 118,200 checks, 0 failures

The controller bench's own model now follows the new rules, so its tests
``start_race`` and ``random`` (seeds 1 to 3) failed on the RTL before the
mend as well. The reference model admits the older of one child's two flits
taken together (stream 0 on a tie), sets no group flag from an update whose
operands were all dropped as closed, and takes mask and length drops that
meet a drain as either kind; six unit tests cover this. Every case was
generated again: ``admission``, ``credits``, ``poison`` and ``replay`` gain
sections, and the others change only in the ``ID`` they read.

Sign-off's mutants of the mended RTL, run on the first version of these
tests, left two survivors that the mend had opened:

* controller 101, a clear counted as an update when the replay takes its
  last sequence number. With a clear issued after the corrupted update, the
  replay waits for a report that never comes and ``STATUS`` keeps its
  replay bit. The replay run now closes two groups of 16 words, sends one
  corrupted update among the second group's clears and reads ``STATUS``,
  once for every group, since the mutant acts on one group's clears. Copies
  of the RTL with the change for all groups, for group 3 and for group 9
  fail it (``read of 008 read 00000803, expected 00000801``).
* top 109, group 12's pending bit set by traffic while the group is not
  OPEN. The credits run now closes every group once under retries every 8
  cycles; a copy with the change fails it (``1cc did not reach 00000000 in
  6 reads``).

Their next runs (``make mutants`` on the tree of ``37df69e``) left only the
survivors known from earlier releases. The mend's second form (commit
``4414694``, a wait for the writes of the updates issued before a drain or
clear) then let top mutant 14 survive (below, Misses).

The controller bench now sees a sequence start at the sequencer and checks
that the first request waits for every update issued before the start and
that no update of a round is written after the round ends. A copy of the RTL
without the wait fails its test ``random``:

.. code-block:: text

   FAIL at 3302472: group 2 requests before the updates issued ahead of its start were written

Weak points of the tests: eight fillers is the most the pairing case can
use, since with nine stream 0 is full and the older flit is not taken in
the cycle it is offered; a flit every cycle is held to the order of the
result flits only, since drains take issue slots; some drop counts of the
close under retries are ranges, since the cycle in which the close lands is
not fixed (the case assumes it lands within 150 cycles of the write).

Figures
-------

Release 1.4's figures are in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cre_lane``
     - ``cre_slot_ctrl``
     - ``afton_cre``
   * - Setup at SS, hold at FF (ps)
     - +24.8, +4.9 (+24.8, +4.9)
     - +28.9, +8.9 (+39.3, +5.7)
     - +40.8, +11.3 (+44.5, +9.8)
   * - Power, workload (mW, estimate)
     - 60.26 (60.27)
     - 14.25 (14.42)
     - 259.2 (259.4)
   * - Logic power: clock, sequential, combinational (mW)
     - 0.977, 1.412, 0.853 (0.978, 1.415, 0.855)
     - 1.596, 2.529, 0.189 (1.772, 2.532, 0.179)
     - 1.483, 1.896, 0.518 (1.504, 1.889, 0.521)
   * - Static IR drop
     - 0.49% (0.49%)
     - 0.10% (0.10%)
     - 1.29% (1.29%)
   * - Cells at synthesis
     - 9,804 (9,804)
     - 14,228 (14,020)
     - 13,233 (13,183)
   * - Cells placed, without spares
     - 12,259 (12,259)
     - 16,266 (16,261)
     - 20,201 (20,212)
   * - Hold buffers: port or partition D, scan hop, other
     - 247: 91, 33, 123 (247)
     - 170: 86, 28, 56 (139)
     - 2,973: 2,557, 87, 329 (3,003)
   * - Spare cells: groups, gates, flops, ties; share
     - 8, 240, 32, 48; 1.82%
     - 6, 344, 40, 94; 1.80%
     - 26, 390, 52, 78; 1.76%
   * - Farthest register from a spare group (limit 30 um)
     - 27.4 um
     - 23.7 um (23.5)
     - 25.0 um (25.7)
   * - Routed utilization with and without spares
     - 52.6%, 52.4%
     - 56.9%, 56.2% (57.0%, 56.3%)
     - 73.5%, 73.4%
   * - Mutants caught: all, control
     - 30/30, 19/20
     - 28/30, 19/20
     - 28/30 (one more proved equivalent), 19/20
   * - Coverage of the RTL, lines and branches (top bench)
     - 100%, 100%
     - 99.6%, 99.0%
     - 99.8%, 99.5%

Flat timing with every level's sign-off extraction: setup +24.8 ps at SS and
hold +4.9 ps at FF, both modes; no port bit over its budget, the least
margins 15.2 ps of hold at ``u_slot_ctrl/scan_out[3]`` (FF) and 70.2 ps of
setup at ``u_lane0/sts_hold`` (SS). Mean ``clk`` arrival at SS: top 405.1 ps
(limit 420), lanes -13.3 to +34.2 ps and the controller +3.5 ps against it;
at FF lanes -2.8 to +37.0 ps and the controller +1.6 ps (limit 40 ps either
way). The lane's sources did not change, and its routed DEF and netlist are
byte for byte those of a rebuild of release 1.4 at its commit. The global
route of the top ends with 3 tracks over on one M4 edge at (116.3, 60.4) um,
where release 1.4's had none; detailed routing left no violation at any
level.

The workload figures did not move: 16 contributions accepted in 64 cycles,
the group reduced in 101 cycles at every level's bench.

Misses
------

* Sign-off's mutant 14 of the top (the clock of lane 0's result gate
  inverted) survives. It shows only when two drain words reach lane 0 in
  consecutive cycles, which needs a lane hold that begins right after a
  drain word issues. The replay run reached that until release 1.5; since a
  drain now waits for the writes of the updates issued before its start,
  their replays end before its first word. Trials of the other group's
  corrupted update 4 to 47 cycles after the completing one, on words 0 to 3,
  of replays of the traffic around the drain, and of a credit stall (refused
  by the reference model: "releasing credits needs a sync after the last
  beat") reached no two drain words in consecutive cycles, seen through a
  copy of the lane that prints them. A copy of the aligner that prints its
  issues by cycle shows why: a corrupted update issued in a drain's free
  cycle meets the bank rule seven slots later (the drain word seven slots
  before it had the other bank, so the one seven after has its own), the
  drain word there slips to the eighth cycle after the update, and the
  replay's hold starts after the ninth, one cycle too late to hold a word
  in the issue register. No better test was found.
* The lane's logic power (3.242 mW) is not below release 1.0's 3.241 mW;
  the top's clock power (1.483 mW) is above the 1.254 mW target, as in
  releases 1.2 to 1.5.
* An update dropped as closed while its group drains still reads and writes
  back its word; where that word's stored check fails, the write-back gives
  it a fresh code and flags no round, so the word's flit can carry the
  corrupted sum unpoisoned (found by reasoning, no test).
