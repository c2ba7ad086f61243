Afton-CRE implementation plan
=============================

Afton-CRE is the collective reduction engine of a switch die. Two 512-bit
contribution streams arrive from the crossbar. The top level aligns them by
slot word and gives each of four lanes a 128-bit slice of both. A lane adds
the two operands into the partial sum held in its slot SRAMs, checks the sum
with mod-3 and mod-15 residues and writes it back only when the check passes.
The slot controller keeps an arrival bitmap for every slot word. When every
child of a group has contributed to every word, the group is drained as
512-bit result flits to the egress arbiter under credit flow control.

The engine serves up to 64 child ports and ``GROUPS`` concurrent groups. It is
built in ASAP7 at 1.125 GHz as a top level with two hardened partitions. This
document is the specification: it fixes the pipeline, the partition
interfaces, the memories, the clocking and reset behaviour and the floorplan.
The ports and registers seen from outside are specified in the interface
document (``doc/interface.rst``).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells placed (estimate)
     - Cells placed (corrected)
     - Macros
     - Routing layers
   * - top
     - ``afton_cre``
     - 1
     - 14,000 of its own
     - 21,000 of its own
     - none of its own
     - M1 to M7, supply to M9
   * - lane
     - ``cre_lane``
     - ``u_lane0`` to ``u_lane3``
     - 21,000 each
     - 12,000 each
     - 9 each
     - M1 to M5
   * - slot controller
     - ``cre_slot_ctrl``
     - ``u_slot_ctrl``
     - 18,000
     - 16,000
     - 2
     - M1 to M5

The corrected sizes come from the routed layouts of run ``release_1.1``,
counted without fill, taps and decaps (``make cell-counts``): 21,103 at the
top (13,187 at synthesis), 11,918 a lane (9,804) and 15,881 at the
controller (14,086), 84,656 in all against the 116,000 planned. The lane's
logic came out smaller than estimated. Of the top's cells 4,062 are hold
buffers, most of them on the contribution inputs and the lanes' results,
which pay the OCV of the top's clock latency (see Top clock distribution).
Release 1.0 placed 105,057 cells, 23,743 of them hold buffers.

The shared sizes live in ``rtl/cre_pkg.sv``. ``GROUPS`` is 16 until the first
synthesis sets it (8 to 32 are accepted). A group owns ``WORDS = 512 /
GROUPS`` consecutive slot words. The slot address of a word is ``group *
WORDS + word``, and its lowest bit selects the even or odd bank.

Element types
-------------

.. list-table::
   :header-rows: 1

   * - Code
     - Type
     - Elements in 128 bits
     - Carry chains
   * - 0
     - INT32
     - 4
     - cut at every 32-bit boundary
   * - 1
     - INT64
     - 2
     - cut at bit 64
   * - 2
     - Q16.16
     - 4
     - as INT32
   * - 3
     - reserved
     - refused by the group table
     -

All types are signed two's complement and wrap. Q16.16 adds exactly as INT32.
A write-back overflows when the exact sum of the partial and the operands
issued with it lies outside the signed range of its element. Overflow sets the
group's sticky overflow flag. Because unaligned operands are added one at a
time, the flag can depend on how the aligner paired the operands. The
reference model follows the aligner's pairing rule below.

Pipeline
--------

Edges are numbered from the edge ``t`` at which the top's issue register
captures an operation. Every stage below is a register that captures at the
given edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Top
     - Slot controller
     - Lane
   * - t-1
     - pin registers, skid buffers
     -
     -
   * - t
     - issue register, header copy driving ``hdr_``
     -
     -
   * - t+1
     - distribution register beside each lane
     - scoreboard read (address straight from ``hdr_``), header stage
     -
   * - t+2
     -
     - forwarding, admission, first and drop flags
     - P0 port registers
   * - t+3
     -
     - flag register driving ``ctl_``
     - P1 slot read, operand retain write, pre-add
   * - t+4
     - header FIFO captures ``out_``
     - result header register driving ``out_`` (drains)
     - P2 partial register, flags stored by sequence number, residue retain write
   * - t+5
     -
     -
     - P3 add with forwarding, stored-word check, drain output register ``res_``
   * - t+6
     - north result register (drains)
     -
     - P4 residues of the sum, predicted residues
   * - t+7
     -
     -
     - P5 compare, mismatch register ``sts_mismatch``
   * - t+8
     - mismatch OR register driving ``ctl_squash``
     - scoreboard write
     - P6
   * - t+9
     -
     -
     - P7 verdict register (captures ``ctl_squash``)
   * - t+10
     -
     -
     - P8 checked write of data and residues, or squash

With the first architecture edge numbers (``t`` = 1) this is the edge table of
the architecture. The south pins reach the lane ports in three cycles (pin
register, issue register, distribution register). A lane port is captured at
t+2 and its checked write is at t+10, 8 of the 9 cycles allowed. A drained
word leaves the lane's ``res_`` register at t+5 and the north result register
at t+6, one cycle later.

Read-to-write distance
~~~~~~~~~~~~~~~~~~~~~~

The slot SRAMs and the scoreboard SRAMs are single-ported. An operation reads
its bank at t+3 in the lanes and at t+1 in the controller, and writes it
``RW_DISTANCE`` = 7 edges later in both. The parameter is shared through the
package, and an assertion in each user fails when it is even. A stage added
inside the window at placement must come in pairs.

The aligner keeps the banks of the last seven issue slots. It does not issue
an operation in slot ``n`` whose bank equals that of the operation issued in
slot ``n - 7``; it inserts a bubble instead, so the write wins. Every issued
operation (update, drain or clear) counts as both a reader and a writer,
because the controller writes the scoreboard for each of them. With words
alternating between banks, the aligned workload never meets this rule.

Aligner
~~~~~~~

The aligner looks at the oldest flit of each stream (skid buffer head, or the
pin register when the skid buffer is empty).

* A flit whose group index is at or above ``GROUPS``, or whose word offset is
  at or above ``WORDS``, is taken from its stream and discarded before a slot
  address is formed. It is reported to the controller (``hdr_malformed``) and
  counted.
* When both heads carry the same slot address and different children, both
  are issued together as one update (an aligned pair), provided no flit
  behind either head is older than the other head. Each flit carries the
  number of the other stream's older flits still waiting, and a head may pair
  only while that number is at most one. Two flits of one child are never
  paired: the older goes alone, and the younger then finds the child's bit
  set and is dropped as a duplicate. Pairing them, or pairing a head with the
  other stream's head while an older flit of that head's child waits behind
  it, would let a next-round flit be admitted in place of the current round's
  flit.
* Otherwise the older head is issued alone, and the other waits. Age is the
  cycle in which the flit was accepted at the pins. When both were accepted in
  the same cycle, stream 0 goes first.
* A drain or clear request from the controller takes priority over updates.
  After issuing one, the aligner ignores the request input for one cycle, so
  that the controller can advance it.
* The bank rule above can insert a bubble in place of any of these.
* Nothing is issued while the lanes hold P0 (``sts_hold``), or while the
  controller is not ready (``ctl_ready`` low, during a core reset and the
  scoreboard sweep).

Each issued operation gets the next 6-bit sequence number. Sequence numbers
are shared by all lanes and the controller and wrap at 64. The update carries
the element type of its group, which the aligner takes from the controller's
``ctl_type`` bus (static while a group is open).

Slot controller pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The controller's pipeline never stalls: its timing is fixed relative to the
issue edge. For each update it reads the word's 64-bit arrival bitmap at t+1,
forwards the bitmap of the youngest of the six operations ahead of it to the
same slot address, and forms at t+2, for each operand:

* drop, when the operand is absent (use bit clear), the group is not open or
  the operand's epoch differs from the group's, the word offset is at or above
  the group's length, the child is outside the group's mask, or the child's
  bit is already set. Each drop kind has its own error bit and counter. The
  two operands of a pair always carry different children.
* first, once per update: the bitmap read (or forwarded) was zero.

The new bitmap sets the bits of the admitted children. A word becomes complete
when the new bitmap masked by the child mask equals the mask and the old one
did not; the group's completed-word count then rises by one. The flags leave
the controller at t+3 with the sequence number and are stored by the lanes.
The bitmap is written at t+8. A drain or clear writes a zero bitmap.

The controller records, for each group, the sequence number of the last update
issued to it while it was open and not yet complete, and a pending bit set by
that update. The pending bit clears when lane 0 reports the checked write of
that sequence number (``sts_wvalid``, ``sts_wseq``). Every update issued to a
complete, draining or closing group is dropped, so such updates leave the
pending bit alone and cannot hold a drain or a close.

For each sequence number the controller also keeps the group and whether the
update belongs to the group's open round (the group was open and an operand
carried its epoch). A write report sets the group's poison or overflow flag
only for such an update. An update dropped as closed belongs to no round.

Lane pipeline
~~~~~~~~~~~~~

* P0 registers the update. P0 holds while ``sts_hold`` is set.
* P1 reads the slot data and residue SRAMs of the word's bank, writes both
  operands to four retain register files at the sequence number, forms ``A``,
  ``B`` and ``A + B`` with one extra bit per element, and forms the operand
  residues.
* P2 registers the SRAM partial, stores the operand residues, slot address and
  type in the fifth retain register file, and the flags arriving on ``ctl_``
  are stored in flops at their sequence number.
* P3 selects the operand sum ``X`` from zero, ``A``, ``B`` and ``A + B`` by the
  use bits and drop flags, and the partial ``P`` from zero (first update), the
  youngest in-flight sum of the same slot address, or the SRAM partial. It
  forms ``S = P + X`` per element. The forwarding mux and the 64-bit
  carry-propagate add form the one-cycle loop. The stored word is checked only
  when the SRAM partial is selected.
* P4 forms the residues of ``S`` and the prediction: the sum of the selected
  operand and partial residues less the wrap count of both adds.
* P5 compares them and registers a mismatch.
* P7 registers the verdict from ``ctl_squash``. P8 writes data and residues,
  or drops the write if squashed. An update whose word is bad, because its
  check failed or ``ctl_inject_store`` is set, writes residues with the
  injection's fault, so the word fails again at its next update or drain.

Some choices inside the lane follow from its timing:

* The pre-add ``A + B`` is formed in the P1 cycle and registered at P2, and
  the operand residues are registered at P1, so no adder follows the retain
  register files on the replay path.
* Only the sum of the update immediately ahead comes from the P3 register,
  which is the one-cycle loop. The sums of updates two to six ahead, and the
  SRAM word, are chosen a cycle earlier and registered at P2.
* A forwarded sum brings its own residues into the prediction, and the SRAM
  word brings the residues recomputed by the stored-word check. A bad stored
  word therefore poisons the group and causes no mismatch or replay.
* A forwarded sum that will be written as a bad word makes the update that
  takes it fail too, as the SRAM word would. A sum taken from P5 to P7 says
  so at P2. One taken from P2 to P4 says so three cycles later, when this
  update is in P4 and the other update's check is registered at P5 to P7.
* INT32 and Q16.16 compare the residues of each 32-bit chunk; INT64 compares
  the sum of its two chunk residues. A wrap is an unsigned carry out of an
  element, and each of the two adds can contribute one.
* The flag table has 16 entries, indexed by the low four bits of the sequence
  number; at most ten sequence numbers are live between the issue register
  and P7.

Latency bounds
~~~~~~~~~~~~~~

The latency bench counts clock edges. From the south pins to a lane port is
from the edge that transfers a flit at the pins to the edge at which the
lane's P0 register captures it, for flits that the aligner issues without a
wait. From a lane port to the checked write is from that P0 capture to the
edge at which both slot SRAMs of the bank take the write of that slot. From a
lane to the north pins is from the edge that sets the lane's ``res_valid`` to
the edge that sets ``result_valid``.

Residues and parity
~~~~~~~~~~~~~~~~~~~

The residue SRAM word holds eight bits for each 32-bit chunk ``c`` of the
data word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``8c+1 : 8c``
     - chunk mod 3
   * - ``8c+5 : 8c+2``
     - chunk mod 15
   * - ``8c+6``
     - even parity of the 32 data bits
   * - ``8c+7``
     - even parity of the six residue bits

A chunk is read as an unsigned 32-bit number. Because 2^32 is 1 modulo 3 and
modulo 15, an INT64 element's residue is the sum of its two chunk residues,
and a wrap of an add lowers the residue of the result by one. The stored word
check recomputes the residues and the data parity of each chunk and compares
them, with the residue parity, against the stored byte.

Squash and replay
~~~~~~~~~~~~~~~~~

A first mismatch of an update in any lane is registered at P5 (t+7) and ORed
over the four lanes in the top's mismatch register (t+8), which drives
``ctl_squash`` to every lane and to the controller. At t+9 every lane
registers the verdict. It then:

* squashes the failing update and every younger operation from P1 to P7, so
  no squashed update writes. Drain and clear operations are not squashed: they
  do not write, and they complete at their fixed latency.
* sets ``sts_hold`` from t+9, so that P0, the distribution registers and the
  issue register hold from edge t+10.
* replays the squashed updates in order from the retain buffer, with their
  stored flags, entering at P1 one per cycle. At most seven are replayed, so
  none of them reads a bank in the cycle in which another writes it.
* keeps ``sts_hold`` until the last replayed update has written (9 to 15
  cycles in all). The first replayed update enters P1 two cycles after the
  verdict register, and the replayed updates keep their original spacing. The
  held
  operations then move on together, and the aligner, whose bank history froze
  with them, judges new issues against their actual read cycles.

The top's mismatch register raises no squash in the two cycles after a
squash: the lane mismatches it would capture then belong to updates that the
first squash removes, whose compare ran before the verdict reached them. Lanes
register no mismatch for an update already squashed.

The lane keeps a bit per sequence number that records a first mismatch. A
second mismatch of the same update raises no squash: the update is written,
reported as poisoned and uncorrectable (``sts_poison``, ``sts_uncorrectable``),
and the group is poisoned. A hard adder fault therefore cannot stall the
engine. A mismatch during a replay of an update that had not mismatched
before squashes again, and the replay restarts from that update. A retain
entry whose operand residues fail their parity is reported as uncorrectable.

Completion and drain
~~~~~~~~~~~~~~~~~~~~

A group is drained when it is open, every word up to its length is complete,
its pending bit is clear and a credit is available. The controller drains one
group at a time, its words in order. A drain or clear sequence issues its
first operation only once every update issued before its start has been
written (the youngest one's report). The round's flags are then complete
when its first flit's header is formed, and no update of the round is written
after the round ends. The wait is one update's write at most, about ten
cycles, since every update issued to the group after the start is dropped as
closed. For each word it requests a drain slot
from the aligner (``ctl_drain_valid``, ``ctl_drain_slot``), which issues a
drain operation and returns it on ``hdr_``. Each drain takes one credit. While
a group drains, updates to it are dropped as to a closed group. The drain
clears the word's bitmap at t+8. The group stays DRAINING until its last
result flit leaves the north register: the controller sees lane 0's
``res_valid`` of the last word (``sts_drain_valid``, t+5) and registers the
reopening at t+6, the edge that puts the flit on the pins. The group is then
OPEN again, its completed-word count and sticky flags cleared.

Each group also has an epoch bit, which toggles at that reopening and when
software opens the group. The controller drives the epochs on ``ctl_epoch``.
The top takes the epoch of a flit's group when it accepts the flit at the pins
and carries it to the issue, where it leaves on ``hdr_epoch``, one bit for
each operand. An operand whose epoch differs from its group's at admission is
dropped as to a closed group. A retry of a finished round that waited at the
aligner, behind drains or a replay, while the group reopened is therefore
never counted in the next round. The protocol model found this case, in which
the retry was admitted and the child's real next-round flit then dropped.

The drain reads the word at P1 in every lane and checks it at P3 like a
stored partial. The lane registers the 128-bit word with its check result on
``res_`` at t+5. The controller registers the flit header (group, word, last,
the group's sticky poison and overflow) on ``out_`` at t+4. The top queues
headers in a four-entry FIFO and pairs each with the next ``res_valid``, since
drains never pass each other. The north result register captures the pair at
t+6. ``result_poison`` is the header's sticky poison, ORed with the four lanes'
check results of this word and with every check result of the group's earlier
flits, so the poison of the last flit covers the whole group.

Closing a group
~~~~~~~~~~~~~~~

Software closes a group by writing ``open`` = 0. The group turns CLOSING,
and updates to it are dropped. When its pending bit is clear, the controller
issues one clear operation per word up to its length, through the aligner like
drains but without credits, and each writes a zero bitmap. Clears and drains
share one sequencer, so the clears wait for a drain that is under way, also
while it waits for credits. The group then
turns CLOSED and its sticky flags and count clear. Mask, length and type can
only be written, and the group only opened, while it is CLOSED; other writes
end with an ERROR response and change nothing. This keeps arrival bits of an
unfinished round from reaching the next one.

Partition interfaces
--------------------

Every partition port is driven from a register, except where noted. Widths in
brackets.

Lane ``cre_lane``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock, synchronous reset from the top's lane reset register
   * - ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, in, out
     -
     - three scan chains
   * - ``upd_valid``, ``upd_drain``
     - in
     - t+1
     - operation present; 1 for a drain read
   * - ``upd_seq[5:0]``, ``upd_slot[8:0]``, ``upd_type[1:0]``, ``upd_use[1:0]``
     - in
     - t+1
     - sequence number, slot address, element type, operands present
   * - ``upd_a[127:0]``, ``upd_b[127:0]``
     - in
     - t+1
     - this lane's slice of stream 0 and stream 1
   * - ``ctl_valid``, ``ctl_seq[5:0]``, ``ctl_first``, ``ctl_drop[1:0]``
     - in
     - t+3
     - flags of one update
   * - ``ctl_inject_predict``, ``ctl_inject_store``, ``ctl_inject_persist``
     - in
     - t+3
     - error injection for this update in this lane
   * - ``ctl_squash``
     - in
     - t+8
     - the top's mismatch OR register
   * - ``sts_mismatch``
     - out
     - t+7
     - first mismatch at P5
   * - ``sts_hold``
     - out
     - t+9
     - P0 holds at the next edge; the top holds its issue and distribution
       registers with it, combinationally
   * - ``sts_wvalid``, ``sts_wseq[5:0]``
     - out
     - t+10
     - an update was written at P8, whatever its drop flags; drains and
       squashed updates do not report
   * - ``sts_overflow``, ``sts_poison``, ``sts_uncorrectable``
     - out
     - t+10
     - the write overflowed, the stored word failed its check or the update
       mismatched twice, the update mismatched twice or its retain entry was bad
   * - ``res_valid``, ``res_data[127:0]``, ``res_poison``
     - out
     - t+5
     - drained word and its check result

``ctl_inject_predict`` corrupts the predicted residue of this update, so its
check fails; ``ctl_inject_store`` corrupts the residues written with it, so
the stored word fails its next check. Without ``ctl_inject_persist`` the
predicted residue is corrupted until the update has mismatched once; with it,
on the replay too, which gives a second mismatch.

Slot controller ``cre_slot_ctrl``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock, synchronous reset from the top's controller reset register
   * - ``hclk``, ``hresetn``
     - in
     -
     - AHB clock, bus-side reset already synchronized in the top
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     -
     - chains 0 to 2 on ``clk``, chain 3 on ``hclk``
   * - ``hdr_valid``, ``hdr_drain``, ``hdr_clear``, ``hdr_seq[5:0]``,
       ``hdr_slot[8:0]``, ``hdr_group[4:0]``, ``hdr_word[5:0]``,
       ``hdr_use[1:0]``, ``hdr_child0[5:0]``, ``hdr_child1[5:0]``
     - in
     - t
     - issued operation, from the top's header copy register. The scoreboard
       address is formed from ``hdr_slot`` without a register
   * - ``hdr_malformed[1:0]``
     - in
     - t
     - a flit of stream N was discarded by the range check
   * - ``hdr_epoch[1:0]``
     - in
     - t
     - the group epoch that each operand's flit took at the pins
   * - ``ctl_valid``, ``ctl_seq[5:0]``, ``ctl_first``, ``ctl_drop[1:0]``,
       ``ctl_inject_predict[3:0]``, ``ctl_inject_store[3:0]``,
       ``ctl_inject_persist``
     - out
     - t+3
     - flags to all lanes; injection bit N goes to lane N
   * - ``ctl_ready``
     - out
     -
     - out of reset and scoreboard sweep done
   * - ``ctl_type[2*GROUPS-1:0]``
     - out
     -
     - element type of each group, for the aligner
   * - ``ctl_epoch[GROUPS-1:0]``
     - out
     -
     - epoch of each group, taken by the top at the pins
   * - ``ctl_drain_valid``, ``ctl_drain_slot[8:0]``, ``ctl_drain_clear``
     - out
     -
     - drain or clear request, held until it appears on ``hdr_``
   * - ``ctl_squash``
     - in
     - t+8
     - a replay starts (counted)
   * - ``sts_wvalid[3:0]``, ``sts_wseq[23:0]``, ``sts_overflow[3:0]``,
       ``sts_poison[3:0]``, ``sts_uncorrectable[3:0]``
     - in
     - t+10
     - the lanes' write reports, lane N in bit N (``sts_wseq`` 6 bits a lane)
   * - ``sts_drain_poison[3:0]``
     - in
     - t+5
     - the lanes' ``res_poison`` when ``res_valid``
   * - ``sts_drain_valid``
     - in
     - t+5
     - lane 0's ``res_valid``, which marks a drained word leaving
   * - ``out_valid``, ``out_group[4:0]``, ``out_word[5:0]``, ``out_last``,
       ``out_poison``, ``out_overflow``
     - out
     - t+4
     - result flit header of a drain
   * - ``credit_pulse``
     - in
     -
     - ``result_credit`` after the top's pin register
   * - ``ahb_*``, ``irq_error``
     -
     -
     - as at the top (interface document)

The lanes are identical and in lockstep, so the controller takes the checked
write pointer from lane 0 and the flags from all four.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival. Of the 888.8 ps period, 861.8
ps are left after the setup uncertainty, and two partitions agree on a path
when the source's output delay plus the receiver's input delay reach 861.8 ps
plus the 300 ps allowed for the top's wire. One lane set serves all four
placements, sized for the lane farthest from the controller. Flat timing of
the first layout showed three budgets too small for the top's side, with
positive flat slack in each case: the wires from the AHB pins to the
controller took up to 574 ps, the distribution registers reached the outer
lanes' ``upd_*`` pins up to 95 ps late, and lane 3's ``scan_out`` wire took
57 ps more. Those budgets were widened where the partition had the slack to
spare.

The figures stand once, in ``constraints/budgets/`` (one file for each
partition). The partitions' constraints and sign-off read them, and flat
timing judges every port copy against them. The top's layout reads them
through budgeted timing views of the partitions, in which each port's arcs
are moved by the port's slack against its budget. The top therefore meets a
partition path only when its own segment fits its share, whatever slack the
partition has left. Without them the top took positive flat slack as room
and overran 59 port bits in run ``eco_layout``.

.. list-table::
   :header-rows: 1

   * - Ports
     - From
     - To
     - Source
     - Across the top
     - Receiver
     - SDC
   * - lane ``upd_*``
     - top distribution register
     - lane port register
     - 350, register and wire
     -
     - 512
     - input 350
   * - lane ``rst_n``; controller ``hdr_*``, ``rst_n``, ``credit_pulse``
     - top register beside the partition
     - partition register (``hdr_slot``: the scoreboard address)
     - 250, register and wire
     -
     - 612
     - input 250
   * - lane ``ctl_*`` from the controller; controller ``sts_*`` from the lanes
     - partition register
     - the other partition's register
     - 200
     - 300
     - 362
     - output 662, input 500
   * - ``ctl_squash``
     - top mismatch register
     - lanes, controller
     - 500, register and wire
     -
     - 362
     - input 500
   * - lane ``sts_mismatch``, ``sts_hold``, ``res_*``; controller
       ``ctl_ready``, ``ctl_type``, ``ctl_epoch``, ``ctl_drain_*``, ``out_*``
     - partition register
     - top logic (mismatch register, hold fan-out, aligner, header FIFO,
       result register)
     - 200
     - 662
     -
     - output 662
   * - controller ``ahb_*``, ``hresetn``, ``irq_error``
     - top pins
     - controller bus half
     - 1,000 outside the die
     - 700
     - 773
     - input and output 1,700
   * - partition ``scan_in``, ``scan_out``
     - top pins, or the lane's ``scan_out`` into the first flop of the top's
       segment behind it
     - chain ends
     - 200
     - 300 in, 360 out
     - 362, 302
     - input 500, output 560 (lane), 500 (controller)

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 0.8888 ns (1.125 GHz)
     - 10 ns
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns

Both modes use 27 ps of setup and 8 ps of hold uncertainty and 5% OCV
derates. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, mode
``shift`` holds both at 1.

Reset structure
~~~~~~~~~~~~~~~

``rst_n`` and ``hresetn`` are active low. The top synchronizes each in its
own domain with a two-flop synchronizer behind ``cre_reset_sync``
(asynchronous assertion, synchronous release), followed by two plain flops,
so that assertion reaches the rest of the domain synchronized as well as
release. In the core domain the result is registered once more next to each
partition and enters it as ``rst_n``, so all lanes and the controller leave
reset on the same edge. The bus-side reset enters the controller as
``hresetn``. Apart from the synchronizer flops, every flop has a synchronous
reset or none. In ``test_mode`` the synchronizer is bypassed by its reset pin.

Core reset alone
~~~~~~~~~~~~~~~~

* Pipelines, the group table, the register bank, the error counters and the
  credit count are cleared. Every group is CLOSED.
* The controller sweeps both scoreboard banks to zero, one word of each bank
  a cycle (256 cycles). ``ctl_ready`` rises when the sweep ends.
* ``contrib0_ready`` and ``contrib1_ready`` stay low until then. The reset
  reaches the core through its synchronizer and two flops, so a flit can
  still be taken up to the third ``clk`` edge after ``rst_n`` falls and a
  result flit sent up to the fourth; both are lost with the reset, and the
  egress arbiter is in reset too. After that no result flit is sent, and
  ``result_credit`` pulses are ignored while ``rst_n`` is asserted. They are
  counted from the first cycle after the synchronized reset ends, sweep
  included.
* AHB accesses during the core reset or the sweep complete with an ERROR
  response, or wait near the sweep's end, as the interface document gives in
  its section AHB-Lite.
* The slot SRAMs are not cleared. A word is always written first by an update
  flagged first, which ignores the stored partial.

AHB reset alone
~~~~~~~~~~~~~~~

The bus side of the bridge and ``irq_error`` are reset, and the core keeps
reducing. An access in flight is abandoned: if the core side has not yet
taken it, it is never performed, and otherwise it completes in the core and
its response is discarded.

The bridge
~~~~~~~~~~

The bridge crosses between ``hclk`` and ``clk`` with a request and an
acknowledge, each through a two-flop synchronizer, and holds address, write
data and read data stable while they are sampled (a qualified crossing). Each
domain's reset state is synchronized into the other. Both halves are held in
reset while either domain is in reset, and the bus side answers ERROR while
the synchronized core status is not ready. The address phase is captured by
flops without reset: ``HTRANS`` is IDLE throughout a bus reset, which clears
them. An access in the first cycle after ``hresetn`` is released is therefore
captured, and wait states are inserted until the bridge has left reset.
The bus reset reaches the bridge four ``hclk`` edges after the pin, so an
access driven in the cycle of the release is accepted three edges before the
bridge leaves reset. The bridge keeps only the accepts of those three edges,
so that a power-up state
cannot hold the slave in wait states through a bus reset, nor start an access
after it. No access is lost, repeated or invented across a reset of either
side.

Result credits
~~~~~~~~~~~~~~

The engine starts with no credit. The egress arbiter is reset with
``rst_n``, which also empties its result buffer, and after reset returns one
pulse for each free buffer entry, then one for each flit it has consumed.
The count saturates at 255; a pulse beyond that is ignored and sets the
``credit_overflow`` error bit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per lane
     - In the controller
     - Power (mW, for IR)
   * - slot data, even and odd
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     -
     - 3.0
   * - slot residues and parity, even and odd
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2
     -
     - 1.2
   * - retain buffer, 5 x 64 bits
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 5
     -
     - 1.0
   * - scoreboard, even and odd
     - ``fakeram_256x64``
     - 16.72 x 42.0
     -
     - 2
     - 1.8

There are 38 macros: nine in each lane and two in the controller. Each is
instantiated behind a ``cre_sram_*`` wrapper. The shipped simulation models
do not serve (the register file's has the wrong ports, and the others OR each
write into the old contents), so the project has its own model of each type:
a plain write, and read data defined on a write cycle. All macro timing views
are typical only, so the flow and sign-off derate them by 10%, and every
figure that rests on them is an estimate. Their pins sit on the left edge in
M4.

Floorplan
---------

The die is a rectangle twice as wide as high, fixed at RTL freeze. The first
estimate was 430 x 215 um; after the first synthesis and placement the
outlines are as below, and the bullets that follow give the first derivation.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization at placement
   * - ``cre_lane``
     - 79.488 x 165.24
     - 51.8% (target 52%)
   * - ``cre_slot_ctrl``
     - 80.352 x 98.82
     - 53.4% (target 54%)
   * - ``afton_cre``
     - 419.04 x 209.52
     - 72.9%, partitions counted as macros

Setup is repaired on the placed wires before legalization, so the figures at
placement include the loads of the scan flops and the port buffers. Hold is
repaired only after the clock tree. Timing-driven global placement keeps the buffers and sizes
of its own repairs, and at the top it once left ``contrib0_valid`` driving
logic with no buffer between (run ``release_1.4_candidate2``). Before
detailed placement the top therefore gives any port that meets logic a
buffer of its own and keeps that port's net out of later repairs.

The lane is 79.5 um wide so that the rows beside the retain register files
stay 14 um wide, which the well taps need. At ``GROUPS`` = 32 the controller
placed about 2,700 um2 of cells and no longer fitted the first column, so the
south band was made taller (25.4 um), which lifts the lanes faster than the
keep-out and gives the controller its 99 um. The north band is 17.8 um and the
column 89 um wide. The monitor keep-out spans x 119.68 to 159.68 and y 32.38
to 72.38, centred at a third of the width and a quarter of the height. The
channel between the keep-out and lane 1 is 11.4 um.

* A lane holds 4,682 um2 of macros and about 3,400 um2 of cells at 52%
  utilization, about 15,500 um2, so we plan 86 x 180 um. The two data banks
  face the central logic column across its width, with each residue SRAM
  on its data bank. The five retain register files stand under the north
  edge, the halves of ``A`` on the residue SRAMs and the halves of ``B``
  facing them, with the header file in the middle. The logic does not reach
  the north of the lane, so a file in the column left channels of 26 um that
  held too little logic. Every macro's pin edge faces the logic. Channels are
  at most 12 um unless they hold logic.
* In a row with four equal channels of about 9 um, the lane's global route
  overflowed on 93 edges (103 tracks) at the south ends of the two operand
  channels, where two pin edges send every net through one mouth. The
  operand channels are now 11.9 um and the channel behind the header, which
  faces no pins, 1.3 um. The ``B`` files stand 7 um higher than the others,
  so the read data of the ``A`` files and the header leaves under them, and
  soft blockages keep logic off the data pin stretch of each channel. The
  global route then ends with no overflow.
* The controller's global route overflowed on 14 edges, scattered, where
  the placer had packed its cells and the hold buffers added after
  placement into about three quarters of the rows. Its placement density
  now follows what the cells need, and both partitions' placers aim their
  routing estimate at 90% of capacity.
* The controller holds 1,404 um2 of macros at 54%, about 7,600 um2.
* A south band about 17 um high holds the pin registers, skid buffers and
  distribution registers. Each lane's slice of both streams has its pins
  directly under that lane.
* The four lanes stand in a row in R0, so their pin patterns repeat at the lane
  pitch, with ``upd_``, ``ctl_`` and ``sts_`` pins on the south edge and
  ``res_`` pins on the north edge.
* The process and thermal monitor takes 40 x 40 um (30 um plus a 5 um halo),
  centred a third of the width from the west and a quarter up, free of cells
  and of M1 to M7 routing, with M8 and M9 power passing over. With the first
  estimate it spans x 123 to 163 and y 34 to 74, so lane 0 stands west of a
  76 um column and lanes 1 to 3 east of it. The monitor sits at the foot of
  the column with the aligner in the channel west of it, and the controller
  fills the column above it.
* A north band about 18 um high holds the result registers. Result pins lie
  above their lanes, and the header and credit pins above the column.
* AHB-Lite, ``hclk``, ``hresetn`` and ``irq_error`` are on the east edge, scan
  pins on the west edge, and ``clk`` and ``rst_n`` on the south edge.

Clock, scan and power
---------------------

* Each partition builds its own tree from one clock pin on its south edge, at
  the same place in every lane. The top's own distribution, a trunk from the
  ``clk`` port to a tap below each partition pin with the top's registers
  behind the same taps, drives the partition pins and the top's own flops,
  balanced to the partitions' register arrivals that each partition's
  layout writes (see Top clock distribution below).
* In the partitions, each memory's clock pins get a buffer of their own
  beside the memory before the tree is built, and the tree balances that
  buffer's input like a flop's. Left on the clock net, the memories would
  get a tree of their own and be clocked well before the flops.
* Clock gates are ``ICGx*_ASAP7_75t_*`` behind ``cre_clock_gate``, with
  ``scan_en`` on their test enable.
* Every flop but the synchronizer flops is on one of the 16 scan chains at
  the top's pins, each within one clock domain, stitched by placement and
  ordered again by the clock tree's leaves, as described under Scan chains
  below.
* Partitions have M1 and M2 rails and M5 straps, with supply pins on M5. The
  top adds M6 and M7 straps, stopped at the monitor's keep-out, and an M8 and
  M9 mesh over it.
* The static IR limit of 2.5% per rail is shared as 1.5% at the top and 1.0%
  in each partition, since their drops add. The top is fed at points on the
  M9 straps, which stand for the die's bumps. A source at every strap would
  hide the drop, so we place them at a pitch of 40 um or less: single points
  at a 50 um pitch read about 2.2% in the review's estimate, and the drop of a
  mesh fed at points grows with the square of the pitch, so 40 um gives about
  2.2% x (40/50)^2 = 1.4%. The lanes draw about 60 mW each on 0.013 mm2,
  more than the estimate assumed, and single points at 40 um read 2.36% at
  lane 2. Each bump is therefore taken as what it is, a 16 um pad that ties
  the two M9 straps of its net under it, on a 40 um grid per net.
* SLVT is at most 25% of the cells at every level.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The top's ``clk`` reaches 6,063 of its own registers, 5,632 of them behind
44 clock gates, and the five partition clock pins; ``hclk`` reaches four
registers and the controller's ``hclk`` pin. The sink map follows the data
flow: the pin, skid, aligner and distribution registers of each lane stand
in the south band under that lane (ten gates of 128 registers each), its
result registers in the north band above it (one gate). Of the 431 ungated
registers (aligner and issue control, the result counters and the reset
synchronizers), 358 stand in the controller's column between lane 0 and
lane 1 and 73 in the lanes' columns. The
lanes' clock pins lie on their south edges at x = 43.3, 211.8, 291.3 and
370.8 um, the controller's at (137.8, 82.4) um just above the monitor
keep-out, and the ``clk`` port at x = 125.5 um on the south edge.

``flow/scripts/top_clock.tcl`` builds the distribution before the tree
builder runs, finding every object by query:

* Groups. Each sink is sorted by the column it stands in (a lane's span in
  x, or the gap between the lanes that holds the controller) and by band
  (south, between the bands, north). A clock gate first moves to the middle
  of its registers, so that its own tree is short; the gates of a group get
  one head buffer that drives their clock pins, and the ungated registers of
  a group get one head whose tree the tree builder builds. There are 16
  groups.
* Column taps. Each partition's tap stands 2 um below its clock pin and
  drives the pin and one column buffer, which drives the heads of the top's
  groups in that column. A partition and the top's registers beside it part
  there.
* Trunk. Two roots stand at the port. The west root drives the taps within
  100 um of it in x (lane 0, the controller and lane 1); the east root
  drives one node in the south band, halfway to the far lanes' middle, which
  drives the taps of lanes 2 and 3. The roots, the node and the taps are
  SLVT, the fastest cells, since the lanes' registers, which the trunk
  reaches last, set the latency; they are eight cells. No trunk cell or wire
  enters the monitor keep-out, which blocks placement and M1 to M7.
* Wires. The trunk's nets route on M6 and M7 (``MIN_CLK_ROUTING_LAYER``)
  under a non-default rule of double spacing, and the balance times them
  from those layers. A rule of double or triple width was tried first; the
  router wrote every such wire at the least width, since the cuts under a
  wider wire would have to be as wide, so the estimate read the long trunk
  wire to lanes 2 and 3 about 25 ps faster than it routed (trial
  ``clock_t9``, ``runs/clock.rst``).
* Trees. The tree builder builds the trees behind the 44 gates and below the
  register heads (``-clk_nets`` on those nets) and nothing above them;
  ``hclk`` keeps the tree builder's own tree from its port.
* Balance. Right after the tree builder, before the scan chains are
  ordered again and before any repair, ``top_clock_balance.tcl`` measures
  each tap's partition (its pin's arrival plus its registers' mean late
  arrival behind the pin, which each partition's abstract step writes, 297.0
  ps for the lane and 272.5 ps for the controller at SS) and each head's
  registers, by the flow's late arrivals at SS with the derates. It puts a
  chain of ``BUFx2`` cells in front of each one that is early, and the cell
  next to the head takes whichever of six RVT and LVT buffer sizes comes
  nearest the target. A head still more than 3 ps off then takes the
  nearest buffer size itself. The target is the mean of the four lanes'
  arrivals: the lanes stay where the trunk puts them, so the near lanes come
  a little early and the far ones a little late, and the controller's tap
  and every head aim at the mean. After routing, ``top_clock_routed.tcl``
  extracts the routed top, measures again, and balances up to three rounds
  on the estimate plus the measured offset of each tap and head. These
  rounds only add or take out chain cells and size the cells next to the
  heads. The heads keep their sizes, only the new and changed cells move,
  and only the chains' nets are routed again. The flow makes one round: in
  three trials a first round narrowed the spread and a second widened it
  in two.
* Kept. The distribution's cells and nets are ``dont_touch`` after they are
  wired, since later repairs would buffer them for slew.

Targets:

* Latency floor. A lane's registers arrive 297.0 ps (SS, late) after its pin.
  The port's own driver takes about 19 ps, the west root and a tap about 75
  ps to lanes 0 and 1, and the east root, the node and a tap about 110 ps to
  lanes 2 and 3 over 267 um of wire. The lanes' mean is therefore about 395
  to 425 ps, and the top's registers, balanced to it, should come at 420 ps
  or less at SS by flat timing.
* Balance. Each partition's mean arrival within 40 ps of the top's at SS
  and FF, and the port registers within 30 ps of the mean at every corner.
  Sign-off's own limit on the port registers is 5% of the period, 44.4 ps.
* Behind a gate. A gate and the tree builder's tree take its 128 registers
  in three stages (the gate, one buffer and a level of five to eight), about
  110 ps at SS from the gate's clock pin to the registers' mean. The chain
  in front of the head makes up the rest to the lanes' arrival, so the delay
  behind a gate sets no latency. Release 1.2 reads 110.8 to 136.4 ps, and
  release 1.1, whose tree builder had also moved the gates to their
  registers, 115.6 to 125.0 ps; a larger gate cell (``ICGx4``) moved that by
  under 4 ps in trial ``clock_t14`` and was dropped.
* OCV. Where launch and capture part (see the table below), the 5% derates
  act on what lies beyond. A crossing between a lane and the top's
  registers of its own column parts at the lane's tap, about 90 ps after the
  port at SS for lanes 0 and 1 and 120 to 128 ps for lanes 2 and 3, so the
  derates act on the lane's own tree and on the top's path beyond the tap,
  about 300 ps each, against about 520 ps each with the tree builder's tree,
  whose branches parted near the root.

.. list-table:: Where launch and capture part, by crossing class
   :header-rows: 1

   * - Crossing class
     - Launch and capture part at
   * - A lane and the top's registers of its own column (distribution into
       the lane, the lane into its result registers)
     - the lane's column tap
   * - A lane and the top's registers of the controller's column (aligner,
       issue and result counters)
     - the west root for lanes 0 and 1, the ``clk`` port for lanes 2 and 3
   * - A lane and the top's registers that stand in another lane's column
       (``upd_valid`` of lanes 2 and 3 and the mismatch register in lane 1's
       column, part of lane 3's distribution registers in lane 2's)
     - the west root or the ``clk`` port, or the east node for lanes 2 and 3
   * - The controller and lanes 0 and 1
     - the west root
   * - The controller and lanes 2 and 3
     - the ``clk`` port, where the two roots part
   * - The controller and the top's registers of its column
     - the controller's column tap
   * - The controller and the top's registers of a lane's column
     - the west root, or the port for lanes 2 and 3
   * - A port and its register
     - nowhere: the port's delay counts from the register nearest the mean,
       whose path shares with the port register's only what the two share
       in the trunk, so the session's choice of that register decides it

Run ``release_1.2`` (``runs/clock.rst``) puts the top's registers at
406.2 ps at SS and 227.1 ps at FF by flat timing, the lanes 13.4 ps early
to 28.7 ps late at SS and 1.5 to 37.1 ps late at FF, and the controller
4.8 and 5.4 ps late. The register grouping goes by where a register stands,
so the registers of one lane that stand in another lane's column part from
their lane high in the trunk. The balance reads the slow corner alone. The
flow's port guard stays as it was: ``make port-sessions`` read the setup of
every port alike in the one- and two-corner sessions of run
``release_1.2``, and the hold 23.8 ps lower to 33.8 ps higher (7.0 ps lower
at most at a port under 60 ps), while trial ``clock_t9`` read setup up to
51.9 ps lower at a port with 181 ps of slack.

Hold margins
~~~~~~~~~~~~

Hold is padded against three readings of the same layout that differ: the
global route's estimate, which the repair before routing sees, the router's
extraction after routing, which the routing ECO sees, and sign-off's
extraction, which sign-off and flat timing read. We compared them endpoint by
endpoint on the layouts of run ``closure`` at the fast corner, over the
endpoints whose hold slack on the global route was under 40 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route to sign-off, 5th percentile (ps)
     - Global route to sign-off, worst (ps)
     - Routed to sign-off, worst (ps)
   * - lane
     - -6.6
     - -17.6
     - -4.0
   * - controller
     - -2.4
     - -8.7
     - -2.8
   * - top
     - -5.7
     - -22.2
     - -5.8

The flow's last hold figure at each level was within 1.7 ps of sign-off's
(9.7 against 8.0 ps in the lane, 14.9 against 15.3 in the controller, 11.6
against 12.6 at the top).

* Before routing, repair pads the endpoints that miss 8 ps on the global
  route, which covers what routing took from all but the last 5% of them.
* The routing ECO pads, on the routed extraction, the endpoints that miss 6
  ps, which covers the worst routed-to-sign-off difference (5.8 ps). Both
  repairs pad only the endpoints that miss. By default the router's repair
  also kept slack in hand at endpoints that already met the margin, which
  accounted for most of the buffers that release 1.1 recovered at the top.
* The top repairs hold on the routed extraction alone. Its global-route
  estimate reads many paths worse than the routed wires, and routing gave
  back up to 33.8 ps of hold at an endpoint, so before routing it pads only
  misses beyond 40 ps. Its ECO margin is 12 ps, since flat timing read the
  hold of ``result_valid`` 10.5 ps below the top's own extraction in a
  first build with these margins.
* Port paths at the top read differently in each session, since port
  delays count from the register nearest the mean arrival and each session
  picks its own. The top's flow constraints time every port 30 ps tighter
  for setup and its outputs 25 ps tighter for hold than sign-off does, after
  run ``release_1.1_trial`` read the setup of ``contrib0_child[5]`` 20.9 ps
  apart between a one-corner and the flow's two-corner session, and flat
  timing of run ``release_1.1_candidate`` read the hold of
  ``result_data[46]`` 22.2 ps below the flow. ``make port-sessions``
  measures the difference between the sessions on the top's routed layout;
  release 1.2's figures are under Top clock distribution.
* The top's hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``,
  since its port registers miss by 30 to 45 ps at the fast corner under 5%
  OCV on about 270 ps of latency. In the partitions, where most misses are
  a few picoseconds, they gave more buffers than ``BUFx2``.

Scan chains
~~~~~~~~~~~

A pattern shifts for as many cycles as the longest chain holds, so the chains
are balanced across the partitions. Each lane stitches three ``clk`` chains
and the controller three ``clk`` chains and one ``hclk`` chain, every one cut
in equal lengths along a serpentine over the partition. Every level turns
the flops of its chains into the kit's scan flops after the floorplan, each
under its own name, and stitches the chains after a first global placement.
The top has no chains of its own. Its flops are stitched between a
partition's ``scan_out`` pin and the top's ``scan_out`` port, behind that
partition's chain.

* Lane L takes chains 3L+2 to 3L+4. The top's ``clk`` flops are cut west to
  east into four groups of equal count, one for each lane in the lanes'
  order. Each group is ordered along a serpentine and cut into three
  segments, one behind each of the lane's chains, which run from the lane's
  pin towards the scan pins on the west edge.
* The controller's ``clk`` chains 0 to 2 are chains 0, 1 and 14, with no flop
  of the top.
* Chain 15 is the controller's ``hclk`` chain followed by the top's two
  ``hclk`` flops.
* The reset synchronizers stay off the chains. The first plain flop behind
  each (``u_reset.core_first_n``, ``u_reset.bus_first_n``) samples the
  synchronizer's output one flop after the asynchronous crossing, so no chain
  ends on it, and every scan output stays two flops away from a crossing.
* Every scan flop is rising edge. The stitch stops if a falling edge flop
  would follow a partition's chain, since it would take two bits in one
  shift cycle.
* From release 1.4 each hop from a partition's ``scan_out`` pin to the top's
  first flop of that chain passes one delay cell (``HB1xp67``,
  ``scan_hop_delay_N``, dont_touch), set by the first flop. The hop crosses
  from the partition's tree to the top's, and the top's first flop stands
  by the partition's pin: in run ``release_1.4_candidate``, without them, flat
  timing read the hold of ``u_lane1/scan_out[2]`` 6.1 ps below the lane's
  budget at SS, with lane 1 clocked 8.4 ps before the top.
* The longest chain, partition flops included, holds at most 1.25 times the
  mean of the 16. The scan-shift bench checks this from the stitch records
  before it shifts.
* After the clock tree, each chain keeps its flops and its last flop, and the
  others are ordered again so that the flops on one leaf net of the tree
  follow each other, the leaves in the order of their first flop on the
  serpentine. A shift hop inside a leaf needs no hold buffer. One between
  leaves sees the skew between branches. In run ``closure`` 3,639 of the
  top's 3,642 scan hold buffers, 1,180 of a lane's 1,410 and 1,645 of the
  controller's 1,700 stood on such hops, and with the hold margins below
  every one did. The last flop stays, since the placement's repair may
  share cells between its path to ``scan_out`` and its functional fanout.
  The stitch keeps the placed order in ``scan_chains_placed.txt`` and the
  new order replaces ``scan_chains.txt``. The scan-shift bench flushes the
  placed netlists with the first and the routed netlists with the second
  (``make signoff``).

The chains of run ``release_1.4`` are below, spare flops and the two
registers of ``ERR_STATUS`` and ``IRQ_ENABLE`` bit 10 included. Chains 0, 1
and 14 are the longest, at 1.10 times the mean of 1,335.8 flops. In run
``scan_balance`` (release 1.0) the longest held 1,452 flops, also 1.10 times
the mean.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Levels
     - Flops
   * - 0, 1
     - ``clk``
     - controller chains 0 and 1
     - 1,464 each
   * - 2, 3, 4
     - ``clk``
     - lane 0 chains 0 to 2 (898 each), then 509, 509 and 510 flops of the
       top
     - 1,407, 1,407, 1,408
   * - 5, 6, 7
     - ``clk``
     - lane 1 chains 0 to 2 (898 each), then 509, 509 and 510 flops of the
       top
     - 1,407, 1,407, 1,408
   * - 8, 9, 10
     - ``clk``
     - lane 2 chains 0 to 2 (898 each), then 509, 509 and 510 flops of the
       top
     - 1,407, 1,407, 1,408
   * - 11, 12, 13
     - ``clk``
     - lane 3 chains 0 to 2 (898 each), then 509, 510 and 510 flops of the
       top
     - 1,407, 1,408, 1,408
   * - 14
     - ``clk``
     - controller chain 2
     - 1,464
   * - 15
     - ``hclk``
     - controller chain 3 (89, four of them spare flops), then 2 flops of the
       top
     - 91

Design for ECO
--------------

From release 1.4 every level carries spare cells for later metal-only
changes, and the identifier's version byte can be set in metal. A metal-only
change keeps every base layer and rewires only what the change needs: a
spare gate's input moves from its tie net to a signal, its output reaches
the new load, and a register's input can move to a spare's output.

Mix
~~~

The mix starts from the cells that release 1.3's patch used and from the
changes a block usually sees after tape-out.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells it needs
   * - An inverted term
     - ``INVx1``
   * - A term gated by a new condition, or a new set or clear
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``,
       ``OAI21x1``
   * - A multiplexer, a select between two terms
     - ``AO22x1`` or ``AOI22x1``, with an ``INVx1`` for the select
   * - A compare or a parity bit
     - ``XOR2x1``
   * - A new sticky bit alone
     - a scan flop, an ``OR2x2`` to set it, an ``AND2x2`` or ``NOR2x1`` to
       clear it and a gate for its synchronous reset, since no spare flop
       has a reset pin
   * - A new error bit with its enable, interrupt and read-back, as release
       1.3's
     - two flops and about eleven gates for the bits, the enable's write
       and the interrupt, and the read-back's path into the read data (25
       cells copied in release 1.3): more than one kit, which the
       controller's reserve covers
   * - A timing fix: a buffer on a long net, or delay on a hold path
     - ``BUFx4``, ``HB1xp67``

One kit holds two inverters, two each of ``NAND2x1`` and ``NOR2x1``, one
each of the other nine gates (15 gates, 1.46 um2) and two scan flops (0.73
um2), 2.2 um2 in all. A spare flop is the level's own scan flop, the rising-edge kind most
of its registers use (``SDFHx1``). Release 1.3's patch used 37 gates of 12
kinds and 2 flops: 15 ``OA332x1``, 5 ``INVx1``, 3 ``AND4x1``, 3 ``AO32x1``, 2
each of ``OR2x2``, ``AND3x1`` and ``AND2x2``, and one each of ``OR3x1``,
``OAI22x1``, ``NAND2x1``, ``AOI21x1`` and ``AND5x1``. The controller holds a
reserve of twice those, 74 gates and 4 flops, on top of its kits, so that the
change could be made twice over from spares alone. ``OA332x1`` stands for
most of the reserve since the patch copied a read-data cone that synthesis
had built from it.

Each level's groups hold whole kits, as many as bring the spares to about
2% of the placed cells' area at the first placement (``SPARE_SHARE``).
Repair and hold buffers add area afterwards; on the final layouts of run
``release_1.4`` the spares take 1.82% in the lane (8 groups, 2 kits each),
1.80% in the controller (9 groups, 2 kits each and the reserve) and 1.77% at
the top (26 groups, 1 kit each), inside the specification's 1% to 3%.
``make cell-counts`` gives spares as a class at every level, and
utilization with and without them.

Grid
~~~~

The groups are placed by query after the first global placement
(``spare_cells.tcl``, called from the stitch before the chains are cut).

* The registers are the level's flops. Where global placement leaves one off
  the rows, over a memory or a partition, it counts at the nearest row,
  where legalization will put it.
* Their extent is cut into tiles of at most 40 um a side, as many in each
  direction as that needs, so the tiles come out smaller (27.5 by 39.3 um
  in the lane).
* A group stands at the mean place of its tile's registers, which follows
  the register banks and the data flow through them, when that place
  reaches every register of the tile within ``SPARE_REACH`` (25 um, 27 um in
  the lane). Else it stands at the tile's centre. The room left to the
  specification's 30 um allows for the registers' moves after the first
  placement: at a reach of 27 um, trial ``spare_t1`` ended with a lane
  register 28.3 um from its group. The lane keeps 27 um since at 25 um its
  11 groups went with a clock tree balanced to 12 to 14 ps, the memories
  clocked as late as the flops, and 840 to 850 hold buffers on the
  memories' inputs against 224 at 27 um (``runs/release_1.4.rst``). Either place moves to the nearest point that
  has 2 um of row on either side and lies outside the placement blockages:
  rows stop at the memories' and partitions' halos, and the monitor
  keep-out is a hard blockage. A tile that no such place serves is cut in
  four.
* The groups' cells fill three-micron pieces of row, alternately above and
  below the place, and stand firm through the placement and its repair.
  Detailed placement then legalizes them with everything else.
* The stage stops if any register is left beyond reach. ``make
  check-spares`` measures the final layout: no placed register farther than
  30 um from a cell of a spare group, the share, the controller's reserve,
  the ties and the chains.

Ties and scan
~~~~~~~~~~~~~

* Each group has a ``TIELOx1`` for every 12 inputs of its cells
  (``SPARE_TIE_PINS``), and every input of its gates and the D pin of each
  spare flop hangs on one of those nets (``spareNN_lowT``). A tie net
  stays within its group, a few microns long. Gates, ties and tie nets are dont_touch, so repair
  neither sizes, buffers nor removes them.
* Spare flops are not dont_touch, since the tree builder must reach them.
  They take their level's ungated ``clk``. In the controller a group takes
  the clock of most of the registers within its reach, and the group by the
  bridge takes ``hclk``.
* ``SE`` is on ``scan_en``, and the stitch takes the spare flops into the
  chains with every other scan flop, by place. A flop that an ECO uses is
  therefore already in scan test: the change moves its D from the tie net
  to the new logic and keeps ``SI``, ``SE`` and the chain. Its output is
  ``QN``, as every scan flop of the kit has.
* Names: ``spareNN_<kind><k>`` for the gates and flops of group NN, such as
  ``spare03_oa332_1`` or ``spare03_flop0``, and ``spareNN_tie<T>`` for its
  ties. The stage writes each group's place, clock and mix to
  ``spare_groups.txt``, and ``make views`` writes each level's spare list
  from the final database.

Version wrapper
~~~~~~~~~~~~~~~

``ID`` reads ``{0x43_5245, version}``. ``cre_version`` drives each of the
eight version bits from its own tie cell, ``u_bit<N>_hi`` or
``u_bit<N>_lo``, and holds the tie of the other polarity beside it with its
output open. Synthesis keeps all sixteen and the version nets
(dont_touch), the controller's floorplan keeps them through the flow's tie
repair and fails unless it finds all sixteen, and the placement sets each
open tie on the row beside its driving one. A metal-only change to the
version moves a bit's net from one tie's output to its neighbour's, a few
microns of M1 and M2. The version changes with every release that changes
what software sees (interface document, section Registers).

Using them
~~~~~~~~~~

A metal-only change starts from the release's routed database, as the ECO
of release 1.3 did, and maps the new logic onto spares instead of new cells.
The ECO stage of release 1.3 adds, places and removes cells and refills the
gaps; its spare-mapping mode, written for release 1.5 (below), makes such a
change.

* Synthesize the changed RTL and find the changed registers and their
  mended or copied terms, as ``eco_patch.py`` does.
* Map the new terms onto the kinds on hand: synthesis picks any kind of the
  library, and release 1.3's patch used seven kinds that only the
  controller's reserve holds. Each new term is built again from the kit's
  kinds (two-input gates, ``AOI21``, ``OAI21``, ``AO22``, ``AOI22``,
  ``XOR2`` and inverters) where no spare of its own kind is within reach.
* Map each gate to a spare of its kind in the nearest group, and each new
  register to a spare flop of its clock. The flop's output is ``QN``, so the
  term behind it takes the inversion, and its reset is a gate at D.
* Disconnect the used spares' inputs from their tie nets, connect them and
  their outputs, and route only the changed nets with every cell locked;
  nothing is added, removed, moved or refilled.
* A version change moves one net per changed bit from a tie's output to the
  other tie's. ``make version-ties`` simulates each such move on the routed
  controller.
* The base layers, the cells' own layers below the first routing layer's
  wires, stay unchanged: sign-off's ``frozen`` ``base_layers`` judges every
  cell, filler and tap in its place, and ``make eco-masks`` compares every
  layer of the two streams and fails naming any base layer that differs.

Capacity is limited. A group holds one or two kits, so a timing fix has one
or two buffers and delay cells in reach: enough for a few paths, not for a
whole bus whose hold is missed, which needs a new base. The reach is measured
to any spare; a register's nearest flop of its own clock may be farther, and
only the controller's bridge has ``hclk`` spare flops.

Metal-only change of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``ERR_STATUS`` bit 11 (``counter_saturated``), its enable
and version 0x03 (interface document, section Registers) by rewiring the
spares of release 1.4's routed controller. ``eco/`` holds the RTL, model and
bench patches; the sources of release 1.4 stay as they are. The stage is
``flow/scripts/eco_spare_stage.tcl`` with ``eco_patch.py --spares``
(``eco_spares.py``); ``eco_route_held.tcl`` and ``eco_splice.py`` route it.
Its steps:

1. Version: each tie pair whose bit differs between the routed block and the
   synthesized patched RTL swaps its nets, so bit 0's net moves from
   ``u_bit0_lo`` to ``u_bit0_hi`` and the open net to the low tie.
2. Registers: a new register must be on the port ``clk`` in the new netlist
   (a copy of the input of a gated register onto an ungated flop would load
   on every cycle); it takes the free spare scan flop on ``clk`` nearest to
   the register whose name it shares most of, and in a second run nearest
   to its input's latest leaves (step 7). The flop keeps ``SI``, ``SE``,
   ``QN`` and its chain; only ``D`` leaves its tie.
3. Matching, the stage's own: a net of the new netlist matches a net of the
   routed block where it is the same function of nets that match in turn,
   back to registers and ports by name, against release 1.4's synthesized
   netlist (buffers and inverters passed through), and then by name in the
   routed block where the signatures agree. About 8,340 nets match so, and
   1,740 more as complements. The counters do not: the new output changed how
   synthesis built them, so their carries out of 0xFFFF are no single nets
   of the routed block. Where no structure matches, a net of equal
   random-pattern signature stands in until a proof refutes it. A leaf on a
   port's net takes the port buffer's output.
4. Rectification: where the old cone of a pin can be mended, an inner net
   read by that cone alone is set or cleared by terms of at most four
   signals each, the signals taken first from the gates of the new cone
   that read a new register. Of the nets that a term mends alike (each
   input of an AND that a clear reaches, say), the one with the most slack
   in the routed block takes it, so that the new gates stand off the
   latest path. Where none serves, the pin gets a copy of its new cone,
   back to matched nets.
5. Proof: every matched net that the patch reads (a leaf) is proved equal to
   the new net it stands for, and every changed register input with the
   patch to the new netlist's, as functions of registers and ports, by the
   equivalence checker (``tools/cone_proof.sh``). A refuted leaf sends the
   copy one cell deeper; a refuted pin gets the checker's counterexample as
   a pattern of its own and is mended again, and after five refutations is
   copied. The stage goes on only with everything proved.
6. Mapping: the new logic, as assignments over the leaves, is synthesized
   onto the kinds that free spares hold, the kit's kinds first
   (``tools/spare_map.sh``), with each leaf arriving when its net does in
   the routed block (the release's own extraction at SS) and the outputs
   due at several latenesses: all as due, later by 50, 150 or 400 ps, or
   free; the new registers' inputs as due with the rest free; and outputs
   40 ps early, since the mapping's synthesis sees no wires. A kind short
   within reach is dropped for others before the reserve's kinds join.
7. Spares: each mapped gate takes the nearest free spare of its kind, then
   the gates on the estimated worst path try every free spare of their kind
   within reach and trade spares with the other gates of their kind, and
   each new register tries every free flop on ``clk`` within reach of the
   register beside it, keeping what gives the best estimated worst slack.
   The estimate (``eco_delay.py``) takes each gate's delay and transition
   from its Liberty tables at its input transition and its load: the pins
   it drives and 0.19 fF an um of the half perimeter round them, the wire
   load that the new nets of trial ``eco_t22`` showed in the extraction. A
   leaf arrives when its net does in the routed block, later by what the
   new branches' load costs its driver at the driver's own load and
   transition, and that cost also comes off the leaf's old paths, which
   count as paths of their own. A mended net is due when it was, and a
   slower transition than its old one costs 0.3 ps a ps at its old loads.
   The mapping with the best estimate stands. A gate whose place lies
   between groups may take a spare up to 1.25 times the reach (30 um) away,
   which the report lists.
8. Edits: the chosen spares' inputs leave their tie nets for the leaves,
   their outputs drive new nets, the mended nets' loads move to the new
   outputs. A tie net that loses every load keeps its tie, with no wire
   (sign-off counts a tie that drives no net as a removed cell). Nothing is
   added, removed, moved or resized; the stage fails if any base cell
   changed its master, place or orientation, and its own check compares
   every register input and output with the new netlist on patterns of
   another seed.
9. Routing, in a session of its own from the patched DEF: every net but the
   changed ones becomes special, its wires special wires, so that the
   router can neither move nor rip them. New nets and nets that lose pins
   are routed whole, and a net that only gains pins keeps its wires, which
   the router loads and adds a branch to, all on M2 to M5 (pins on M1). The
   changed nets' entries are spliced into the patched DEF, which must keep
   each net's connections, and the spliced DEF is the variant's filled
   database.

The top is reassembled as in release 1.3: its database, netlist, wires and
extraction are release 1.4's and ``afton_cre_eco`` freezes all of them; its
stream is merged again with the patched controller's, whose LEF must come
out the same as release 1.4's; the controller's timing views and the top's
are written again. Flat timing runs with the patched controller's netlist
and extraction (``make flat-timing-eco``).

The mapping as run ``release_1.5_2`` made it, the same as trial
``eco_t24`` (the stage is deterministic on the same base):

.. list-table::
   :header-rows: 1

   * - Pin
     - How
     - Spares
   * - ``u_regs.error_status[11]`` D
     - copy, 20 cells of the new netlist
     - kit gates in groups 00, 01, 02, 04, 05 and 08; flop
       ``spare01_flop3``, beside the counters whose clears arrive last
   * - ``u_regs.irq_enable[11]`` D
     - copy, 4 cells
     - kit gates of group 04; flop ``spare04_flop2``, 6.7 um from
       ``irq_enable[1]``
   * - ``u_bridge_core.read_data[11]`` D
     - ``_07874_``, one of the read multiplexer's terms (an input of the
       AND of the terms, off its latest path), cleared by ``ERR_STATUS``'s
       select with bit 11 and by ``IRQ_ENABLE``'s select with its bit 11
     - kit gates of group 00, beside the term's gate
   * - ``u_regs.irq`` D
     - ``_13960_``, an input of the interrupt's AND term, cleared by bit
       11 and its enable
     - a kit gate of group 04
   * - version bit 0
     - nets swapped between the pair's ties
     - none

36 kit gates of 8 kinds (11 ``OR2x2``, 6 ``NOR2x1``, 5 ``AND2x2``, 5
``OAI21x1``, 4 ``INVx1``, 2 ``AO22x1``, 2 ``AOI21x1``, 1 ``NAND2x1``; 14 in
group 01, 10 in group 04, 6 in group 00, 4 in group 05, 1 each in groups
02 and 08) and 2 kit flops; no reserve cell, so the reserve stays whole (74
gates, 4 flops) and 38 free flops remain. Nets: 36 new, 38 that only gain
pins (leaves and the new flops' ``QN``), 23 routed again whole (the two nets
mended, the version's two, the tie nets that lose pins, of which one loses
every load, and others whose pins move). The bound on ``nets_rerouted`` is
that count, 97, which no reroute may exceed; the goals hold cells added,
removed, moved and resized at 0. The mapping of release 1.5's first run
(``release_1.5``) mended the AND's output itself and changed 95 nets, and
the bound was 95 then.

Timing. With the spares chosen by distance alone, trial ``eco_t4`` missed
setup into ``error_status[11]`` by 138 ps: the counters' clear arrives
about 0.96 ns after the edge, and the copy added six gates and 28 um of M2
and M3 behind it. Choosing spares and mappings by an estimate, routing new
nets up to M5 and placing the flop beside the counters closed it by
sign-off in trial ``eco_t22`` (+1.5 ps), but the first release run
(``release_1.5``) failed the top: the controller's timing view, written from
the flow's own extraction, gave its clock pin a minimum period 16.2 ps over
the clock, with ``read_data[11]`` at -16.2 ps and ``error_status[11]`` at
-9.8 ps there. The estimate had costed a gate at 25 ps whatever it drove
and a branch on a weak leaf driver at 1 ps an um. With the estimate from
the cells' tables, the trades of spares and the terms off the latest path
(steps 4, 6 and 7 above), trial ``eco_t24`` and run ``release_1.5_2`` give
the controller +36.7 ps by sign-off, no negative slack in the flow's
extraction and a view's minimum period of 864.6 ps (``runs/eco_1.5.rst``).

Layers. The aim was M1 to M3 and their vias, with M4, M5 and their vias
held. Three attempts:

1. Every changed net routed again whole on M2 and M3: 0 violations, but 25
   of 82 nets had wires on M4 or M5 in the base, which that takes away.
2. Nets that only gain pins keep their wires, held as special wiring, and
   get a branch from their nearest old pin: the router finds no way into 2
   to 32 pins that the held wires cover (DRT-0073), and stops.
3. Nets that only gain pins keep their wires as their own, which the router
   loads and adds to, with branches up to M5. 0 violations.

So the change keeps every base layer and changes M1 to M5 and V1 to V4. The
controller has no wires above M5, so its frozen ``layers`` (V5 and up) hold
empty layers and judge nothing; the base is judged by ``base_layers`` and by
``make eco-masks``. What limits the layers is the gaining nets: the counter
bits that the new cone reads already run on M4 or M5, and their branches
leave from those wires. Once M4 and M5 change, new nets may use them too,
which the timing needed.

What a later change keeps: every spare but the 36 gates and 2 flops, the
reserve whole; the hand-off spare list marks the used spares, and ``make
check-spares-eco`` judges the free ones (reach, share, reserve, ties).

ECO of release 1.3
------------------

Release 1.3 adds ``ERR_STATUS`` bit 10 (``result_overflow``), its enable in
``IRQ_ENABLE`` and the new ``ID`` (interface document, section Registers) as a
functional ECO on the routed controller of release 1.2. The released RTL,
constraints and layout scripts stayed as they were, so ``make`` rebuilt
release 1.2 first. The change was a set of patches in ``eco/`` (RTL,
reference model, testbench and its cases), which ``make eco-source`` applied
to a copy in ``build/eco/src``. The lanes and the top's own layout did not
change.

Release 1.4 folds the change into the sources (section Changes after the
freeze), and the patches, their make rules and the ECO's two sign-off
configurations left the tree with it. Release 1.3 builds at its own commit
(README, section Releases). The stage's scripts (``eco_stage.tcl``,
``eco_patch.py``, ``eco_dump.tcl``, ``eco_paths.tcl``, ``eco_picture.py``)
stay in ``flow/scripts`` for the next ECO, which uses the spare cells of
section Design for ECO.

Procedure
~~~~~~~~~

* The patched controller is synthesized by the release's script
  (``build/eco/syn``). This netlist is ``files.synth`` of the ECO's sign-off
  configuration, so equivalence is proved against it, and ``rtl`` compares
  the layout with the patched RTL.
* The stage ``eco_stage.tcl`` starts from the controller's final database of
  the rebuilt release and writes the filled database of the flow variant
  ``eco``. The flow's last steps then report, extract and stream it out as
  they do the base.
* ``eco_patch.py`` finds the changed registers. It reads the routed block's
  connectivity and the new netlist, and gives every net a signature over
  12,288 patterns of random register and port values. Each block of 1,024
  patterns draws its ones at another rate, and two blocks hold every bus at
  small values, so that address decodes are reached. A register whose input
  signature differs, and every new register, is changed. The registers of
  ``u_regs`` and the bridge's read data are compared in any case.
* For each changed register the stage first tries to keep the old cone and
  mend it at the register. The new function F is built from the old one G
  by up to four terms, each setting or clearing the bits where an AND of up
  to four signals holds: signals that the routed block has (reading no
  source that F and G do not read) or outputs of the new registers. The
  terms are found greedily on the patterns and checked on a second draw of
  12,288 patterns. A term that the second draw refutes has its signals
  taken out of the choice, and the search runs again, up to 12 times.
* Where no such mending is found, the new netlist's fan-in cone is copied
  back from the register until it meets a net that the routed block already
  has, with the same signature and reading no source that the new net does
  not read. Patterns alone took a net that carries an error bit's clear by
  one address for that bit in a first trial, and equivalence failed on
  ``u_regs.irq``. The copy takes the nearest such net, and a port's own net
  only where there is no other, since ports keep their buffers.
* The base cells that the new cones leave with no load are removed, and so
  is every cell behind them that then has none.
* The patched connectivity is compared again with the new netlist on
  patterns of another seed before anything is placed. The same comparison
  on the unpatched block reports the five changed registers and fails.
* Each new cell starts at the mean place of the cells that it connects to,
  over nets of 24 pins or fewer, and is legalized with every other cell
  locked. Base fill is kept by name where no new cell lands on it, and new
  fill takes the rest.
* Only the nets whose pins changed lose their wires. The incremental global
  route and the detailed route then route them, and the routers move some
  neighbours as well. The kit has no antenna rules, so the antenna check after
  routing finds nothing to repair.
* The two new flops are plain flops on the clock nets of their neighbours
  (``irq_enable[1]`` and ``error_status[1]``). They are not on a scan chain,
  so the chains and the scan ports keep their release 1.2 order.
* The top keeps its database, netlist and wires. Its DEF is written again
  from the database, its stream is merged again with the patched
  controller's, and its timing views are written again with the
  controller's new views. The controller's LEF must come out the same as
  the release's, and the views step fails otherwise.

Bounds
~~~~~~

The fan-in cones of the changed registers in the resynthesized netlist, to
registers and ports, hold these cells.

.. list-table::
   :header-rows: 1

   * - Register
     - Cone cells
     - New cells
     - How
   * - ``u_regs.error_status[10]`` (new)
     - 21
     - 2
     - copied
   * - ``u_regs.irq_enable[10]`` (new)
     - 23
     - 2
     - copied
   * - ``u_regs.irq``
     - 7
     - 4
     - one term set
   * - ``u_bridge_core.read_data[0]``
     - 225
     - 2
     - one term cleared
   * - ``u_bridge_core.read_data[1]``
     - 226
     - 2
     - one term set
   * - ``u_bridge_core.read_data[10]``
     - 218
     - 25
     - copied

* ``cells_added`` at most 100. Copied whole, the six cones hold 720 cells.
  The new flops' next states need only a few cells each, since their write
  decodes already exist. Where one term mends a cone it costs its AND gate,
  an inverter or two and the gate at the register. A read data bit that is
  copied needs the path from the changed terms up to the register, about a
  tenth of its 220 cells. Two flops, 10 cells for the flops and the
  interrupt, 10 for the two bits of the identifier and 25 for bit 10 make 47,
  and 87 if all three read data bits had to be copied.
* ``cells_moved`` at most 0. Every base cell is locked while the new cells
  are legalized.
* ``nets_rerouted`` at most 300. Each new cell adds a net, and each of its
  inputs on a net of the routed block adds that net. A term reaches three
  or four base nets and the register's old input. A copied read data bit
  reaches about 70 base nets, and its old cone's cells go with their output
  nets. One copied bit, the rest mended, gives 39 new nets, 28 removed and
  about 120 base nets, 190 before the routers move any neighbour. The
  bound leaves about 110 for those. Had every cone been copied, the
  estimate would be 350 before any neighbour (455 measured in a trial),
  over the bound. For bit 10 the search found no mending with two terms
  that the second draw did not refute.

The stage's settings were in ``eco/eco.mk`` at release 1.3 and are in the
stage's scripts: the
registers that the change reaches (``u_regs.*`` and
``u_bridge_core.read_data*``), the scan outputs as ports that layout rewired,
the slow Liberty of the three flavors and the controller's memory for the
cells' functions, the seeds 1, 1001 (the second draw) and 7 (the check), and
24 pins as the largest net that places a new cell.

Changes after the freeze
------------------------

The RTL was frozen for release 1.0. Each later change to what the block
does is listed here with its reason.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.3
     - ``ERR_STATUS`` bit 10 (``result_overflow``), its enable in
       ``IRQ_ENABLE`` bit 10 and ``ID`` 0x4352_4502, made as a functional
       ECO on the routed controller (section ECO of release 1.3)
     - The interface document's change of release 1.3: software sees that a
       result flit was sent with ``result_overflow`` set, and the identifier
       tells the register map apart
   * - 1.4
     - The change of release 1.3 is in the RTL, the reference model and the
       testbench. The two registers that the ECO added as plain flops are
       scan flops on the chains like every other register.
     - The same specification change; a patch outside the sources is not
       carried into a full-layer release, and the ECO's flops stood off the
       chains (design review, K3)
   * - 1.4
     - The low byte of ``ID`` comes from the version wrapper
       ``cre_version`` (section Design for ECO); its value stays 0x02
     - A later metal-only change sets the version without new base layers
   * - 1.5
     - ``ERR_STATUS`` bit 11 (``counter_saturated``), its enable in
       ``IRQ_ENABLE`` bit 11 and ``ID`` 0x4352_4503, made as a metal-only
       change on the routed controller's spares (section Design for ECO,
       Metal-only change of release 1.5), with the patches in ``eco/``
     - The interface document's change of release 1.5: software sees that an
       event was lost at a counter's top; a change after tape-out must keep
       the base masks
   * - 1.6
     - The change of release 1.5 is in the RTL, the reference model and the
       testbench
     - A full-layer release carries no patch outside the sources
   * - 1.6
     - The pending bit counts only updates issued while the group is open and
       not complete; a drain or clear issues its first operation once the
       updates issued before its start are written; a write report sets a
       group's flags only for an update of its open round; two stream heads
       pair only while no flit behind either is older than the other head;
       ``ID`` 0x4352_4504
     - Faults against the interface document: dropped traffic held a drain
       or a close for as long as it came, a child's younger flit could be
       admitted ahead of its older one, and a flit dropped as closed could
       poison the group's next round
   * - 1.7
     - A lane writes a bad word back bad: an update whose check failed, or
       whose partial is a forwarded sum that will be written bad, stores the
       injection's residue fault, as an injected update does. The lane alone
       changes
     - Fault against the interface document: an update dropped as closed
       while its group drained found a bad word and wrote it back with good
       residues, so the word's flit left unpoisoned; an injected word taken
       forwarded by the next update escaped its check the same way
   * - 1.8
     - ``ID`` 0x4352_4505: bit 0 of the version is driven by the high tie of
       its pair in the RTL, and the controller is laid out again
     - The interface document's rule that the version changes with every
       release that changes what software sees: the change of release 1.7
       counts and poisons a bad word at every update and drain that finds it
