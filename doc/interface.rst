Afton-CRE interface
===================

Afton-CRE takes two streams of 512-bit contributions and returns one stream of
reduced 512-bit results. Software configures groups and reads errors over
AHB-Lite. This document gives what is seen at the ports and registers of the
top level ``afton_cre``, and the outcome wherever two requests meet on one
address or resource. The pipeline behind it is in the plan document.

This is the interface of release 1.5. Releases 1.0 to 1.4 behave the same
except where a behaviour is marked with the release that added it; release
1.4 behaves as release 1.3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - core reset, active low, asynchronous assertion
   * - ``contribN_valid``
     - in
     - 1
     - clk
     - south
     - stream N (N = 0, 1) offers a flit
   * - ``contribN_ready``
     - out
     - 1
     - clk
     - south
     - stream N accepts a flit; driven from a register
   * - ``contribN_data``
     - in
     - 512
     - clk
     - south
     - sixteen INT32 or Q16.16, or eight INT64 elements, element 0 in the
       lowest bits; bits ``128L+127 : 128L`` go to lane L
   * - ``contribN_group``
     - in
     - 5
     - clk
     - south
     - group index
   * - ``contribN_child``
     - in
     - 6
     - clk
     - south
     - child port index
   * - ``contribN_word``
     - in
     - 6
     - clk
     - south
     - word offset in the group's buffer
   * - ``result_valid``
     - out
     - 1
     - clk
     - north
     - one result flit
   * - ``result_data``
     - out
     - 512
     - clk
     - north
     - reduced word
   * - ``result_group``, ``result_word``, ``result_last``
     - out
     - 5, 6, 1
     - clk
     - north
     - flit header; ``result_last`` marks the group's last word
   * - ``result_poison``, ``result_overflow``
     - out
     - 1, 1
     - clk
     - north
     - the group's sticky flags
   * - ``result_credit``
     - in
     - 1
     - clk
     - north
     - one credit returned per cycle in which it is high
   * - ``hclk``
     - in
     - 1
     -
     - east
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - east
     - AHB-Lite reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - east
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - east
     - AHB-Lite slave outputs
   * - ``irq_error``
     - out
     - 1
     - hclk
     - east
     - level interrupt
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - west
     - scan shift enable, test mode; both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk, hclk
     - west
     - scan chains; chain 15 shifts on ``hclk``, the others on ``clk``

Contribution streams
--------------------

A flit is transferred in a cycle in which ``contribN_valid`` and
``contribN_ready`` are both high. ``contribN_ready`` comes from a register and
may fall without a transfer. It is low while the core is in reset and during
the scoreboard sweep that follows (256 cycles after the synchronized reset
ends). The reset reaches the core through its synchronizer and two flops, so
a flit can still be taken up to the third ``clk`` edge after ``rst_n`` falls;
it is lost with the reset. Each stream accepts one flit per cycle while the engine keeps up.

A flit adds its elements into slot word ``group * WORDS + word`` of the
group's buffer, where ``WORDS = 512 / GROUPS``. Each of its operands is
admitted or dropped on its own, in this order of checks:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Error bit and counter
   * - ``group`` at or above ``GROUPS``, or ``word`` at or above ``WORDS``
     - the flit is accepted and discarded before any slot is touched
     - ``malformed``
   * - the group is not OPEN (CLOSED, CLOSING or DRAINING), or it has
       reopened since the flit was accepted
     - operand dropped
     - ``drop_closed``
   * - ``word`` at or above the group's length
     - operand dropped
     - ``drop_length``
   * - ``child`` outside the group's child mask
     - operand dropped
     - ``drop_mask``
   * - the child has already contributed to this word in this round
     - operand dropped
     - ``drop_duplicate``

A dropped operand adds nothing and sets no arrival bit. An admitted operand
adds its elements into the word and sets the child's arrival bit. A word is
complete when every child of the mask has arrived. Contributions to a complete
word that has not yet been drained, such as a next round's traffic sent early
or a retry of the same round, find the child's bit set and are dropped as
duplicates.

Pairing and overflow
~~~~~~~~~~~~~~~~~~~~

The engine pairs the heads of the two streams when they carry the same slot
word from two children and no flit waiting behind either head is older than
the other head. It adds the pair in one write-back. Otherwise the older flit
goes alone (stream 0 first when both were accepted in the same cycle), and
the other waits. The sum is the same for every pairing, since it wraps. The
overflow flag is set when the exact sum of one write-back (the stored partial
plus the operands added with it) lies outside the signed range of the element,
so it can depend on the pairing. For example, with INT32 elements, a partial
of 0, and contributions ``2^31-1``, ``1`` and ``-1``: adding the first two as a
pair overflows, adding them one by one with ``-1`` in between does not.

Result stream
-------------

The engine holds a credit count, zero after a core reset. It sends a flit only
with a credit in hand and spends one credit for each. ``result_valid`` is high
for one cycle per flit, with the header and data. A group's flits are sent in
word order 0 to length-1 with nothing of another group between them, and
``result_last`` marks the last.

``result_overflow`` and ``result_poison`` give the group's sticky flags for
this round. ``result_poison`` is set on every flit from the first one whose
word, or any earlier write-back of the group in this round, failed a check,
so the poison on the last flit covers the whole group. A poisoned group's data
must not be used. A word that fails its check stays bad until an update
that finds no arrival recorded for the word, such as the first after a drain
or a close, writes it afresh. Every other update writes a bad word back with
corrupted residues, so its later updates and its drain fail the check again.
A flit dropped as closed belongs to no round, and no check of its update sets
a group's flags, but a word that its update finds bad fails again at its
drain, which poisons that flit and the later ones.

The egress arbiter is reset with ``rst_n``, which also empties its result
buffer. From the eighth cycle after ``rst_n`` is released it pulses
``result_credit`` once for each free buffer entry, then once for each flit
consumed. Pulses while the engine's synchronized reset is asserted (``rst_n``
low and up to six cycles after its release) are ignored; pulses during the
sweep are counted. The count saturates at 255, and
a pulse beyond it is ignored and sets ``credit_overflow``.

A group is drained once it is OPEN, all words below its length are complete,
and every update issued to it before it was complete has been written.
Traffic that reaches a complete group is dropped, and the drain waits only
for the writes of updates issued before it starts (about ten cycles). The
group is OPEN again once its
last flit is on the result pins, with its flags cleared. A flit accepted
before that cycle belongs to the finished round: if it is issued later, it is
dropped as closed.

AHB-Lite
--------

The slave decodes a 12-bit address and supports single 32-bit transfers
(``HSIZE`` = 2, address aligned to 4). ``HBURST`` and ``HPROT`` are ignored, so
a burst is taken as single transfers. An access is completed with an ERROR
response (two cycles, ``HREADYOUT`` low then high) when:

* the core is in reset or its scoreboard sweep is running (an access taken in
  the last 16 ``clk`` cycles of the sweep can instead wait and complete after
  it);
* ``HSIZE`` is not 2 or the address is not aligned;
* the address maps to no register, or to a group at or above ``GROUPS``;
* a write is refused by a group's state, as the group registers say.

Every other access completes with OKAY after wait states, since each crosses
into the core clock domain (about ten ``hclk`` cycles). Read data of an
unused bit is 0. A write to a read-only register (``ID``, ``CONFIG``,
``STATUS``, ``GSTATUS``) ends with ERROR and changes nothing; it does not set
``refused``, which belongs to group writes.

``hresetn`` must be held low for at least four ``hclk`` cycles, and ``rst_n``
for at least four ``clk`` cycles, since each reaches its domain through a
synchronizer and two more flops. During ``hresetn`` the slave drives
``HREADYOUT`` high and ``HRESP`` OKAY and takes no transfer; after a shorter
pulse the wait states of an abandoned access can still show in the first cycle
after the release. An access in the first cycle after ``hresetn`` is released
is taken and completed. When ``hresetn`` is asserted during an access, the
access is abandoned; if the core had already taken it, it completes there.

Registers
---------

All registers are 32 bits wide. Reset values apply after a core reset;
``IRQ_ENABLE`` and the interrupt line are in the core domain except for the
interrupt's last synchronizer, which ``hresetn`` also clears.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4352_4505
     - [31:8] engine identifier 0x43_5245, [7:0] version (below)
   * - 0x004
     - ``CONFIG``
     - RO
     - see content
     - [5:0] ``GROUPS``, [14:8] ``WORDS``, [19:16] read-to-write distance (7)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ready (sweep done), [1] replay running, [15:8] credit count
   * - 0x010
     - ``ERR_STATUS``
     - RW1C
     - 0
     - sticky error bits, below; writing 1 clears a bit
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0006
     - one enable per ``ERR_STATUS`` bit
   * - 0x018
     - ``INJECT``
     - RW
     - 0
     - error injection, below
   * - 0x020 to 0x044
     - counters
     - RO, write clears
     - 0
     - 16-bit saturating event counters, below

The low byte of ``ID`` is the version, and it is set by metal. Each bit is
driven by a tie cell with a tie cell of the other polarity beside it, so a
metal-only change can give any version. The version changes with every
release that changes what software sees. It was 0x01 in releases 1.0 to 1.2,
0x02 in releases 1.3 and 1.4 (release 1.3 added ``ERR_STATUS`` bit 10, and
release 1.4 changed nothing that software sees), 0x03 in release 1.5, which
added ``ERR_STATUS`` bit 11, 0x04 in releases 1.6 and 1.7, and is 0x05 from
release 1.8. Release 1.6 changed when a group drains and closes under dropped
traffic, which flit of one child is admitted, and which updates set a group's
flags. Release 1.7 keeps a bad word bad until a first update writes it afresh
(section Result stream), so ``CNT_POISON`` and ``ERR_STATUS`` bit 2 count
every update and drain that finds the word, and its flit is poisoned at every
timing; release 1.8 gives that behaviour its own version, 0x05, and release
1.7 cannot be told from release 1.6 by ``ID``. Software tells the engine by
bits 31 to 8 (0x43_5245) and its register map by the version: a version of
0x02 or more has bit 10 of ``ERR_STATUS`` and ``IRQ_ENABLE``, and one of 0x03
or more has bit 11 too. Software that compares the whole of ``ID`` with an
earlier value does not recognize the releases after it.

``irq_error`` is high while any bit of ``ERR_STATUS & IRQ_ENABLE`` is set, a
few ``hclk`` cycles after the bit is set or cleared.

Every bit stays set until software writes 1 to it, and where a set and a clear
meet in one cycle, the bit stays set. Bit 10 is set when the engine issues the
header of a flit with ``result_overflow`` set. That is a few cycles before the
flit is on the result pins, or longer while a lane holds its drain, so the bit
reads set by the time the flit is seen. Bit 10 and its enable were added in
release 1.3. In releases 1.0 to 1.2, bits 10 to 31 of ``ERR_STATUS`` and
``IRQ_ENABLE`` read 0 and ignore writes, and a group's overflow was seen only
in ``GSTATUS``.
Software must write 0 to the unused bits. Software of those releases that
wrote 1 to bit 10 of ``IRQ_ENABLE`` gets the new interrupt from release 1.3,
and must clear bit 10 of ``ERR_STATUS`` to take ``irq_error`` down again.

Bit 11 is set in the cycle in which an event would carry any of the ten
event counters (0x020 to 0x044) past 0xFFFF, so that the count stays at
0xFFFF and the event is lost; an increment of several events that passes
0xFFFF from below sets it too. Events counted in a counter's clearing cycle
are kept, as before, so a clear and an event in one cycle start the count
anew and do not set the bit. Bit 11 and its enable, whose reset value is 0,
were added in release 1.5. In releases 1.0 to 1.4, bits 11 to 31 of
``ERR_STATUS`` and ``IRQ_ENABLE`` read 0 and ignore writes, and a saturated
counter was seen only as a count of 0xFFFF. Software of those releases that
wrote 1 to bit 11 of ``IRQ_ENABLE`` gets the new interrupt from release 1.5,
and must clear bit 11 of ``ERR_STATUS`` to take ``irq_error`` down again.

.. list-table::
   :header-rows: 1

   * - ``ERR_STATUS`` bit
     - Name
     - Set when
   * - 0
     - ``corrected``
     - a mismatch was replayed
   * - 1
     - ``uncorrectable``
     - an update mismatched twice, or its retain entry was bad
   * - 2
     - ``poison``
     - a stored word failed its check, at an update or a drain (a second
       mismatch poisons the group but sets only ``uncorrectable``)
   * - 3
     - ``drop_duplicate``
     - an operand was dropped as a duplicate
   * - 4
     - ``drop_mask``
     - an operand's child was outside the mask
   * - 5
     - ``drop_length``
     - an operand's word was at or above the length
   * - 6
     - ``drop_closed``
     - an operand's group was not OPEN
   * - 7
     - ``malformed``
     - a flit's group or word index was out of range
   * - 8
     - ``refused``
     - a group write was refused by the group's state or values
   * - 9
     - ``credit_overflow``
     - a credit pulse arrived at a count of 255 in a cycle in which no credit
       was spent
   * - 10
     - ``result_overflow``
     - a result flit was sent with ``result_overflow`` set (from release 1.3)
   * - 11
     - ``counter_saturated``
     - an event was lost at a counter's 0xFFFF (from release 1.5)

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - 0x020
     - ``CNT_CORRECTED``
     - replays started (one per squash)
   * - 0x024
     - ``CNT_UNCORRECTABLE``
     - updates that mismatched twice or had a bad retain entry
   * - 0x028
     - ``CNT_POISON``
     - stored-word check failures (each lane counts)
   * - 0x02C
     - ``CNT_DUPLICATE``
     - operands dropped as duplicates
   * - 0x030
     - ``CNT_MASK``
     - operands dropped outside the mask
   * - 0x034
     - ``CNT_LENGTH``
     - operands dropped at or above the length
   * - 0x038
     - ``CNT_CLOSED``
     - operands dropped for a group that is not OPEN
   * - 0x03C
     - ``CNT_MALFORMED``
     - flits discarded by the range check
   * - 0x040
     - ``CNT_RESULTS``
     - result flits sent
   * - 0x044
     - ``CNT_UPDATES``
     - updates issued

A counter adds every event of a cycle at once: ``CNT_CORRECTED``,
``CNT_UNCORRECTABLE``, ``CNT_RESULTS`` and ``CNT_UPDATES`` at most one a
cycle, ``CNT_DUPLICATE``, ``CNT_MASK``, ``CNT_LENGTH``, ``CNT_CLOSED`` and
``CNT_MALFORMED`` at most two (one for each stream or operand), and
``CNT_POISON`` as many failed checks as the lanes report in the cycle (a
count of up to 15).
From release 1.5 a cycle whose events would take a count past 0xFFFF sets
``ERR_STATUS`` bit 11, whether or not ``IRQ_ENABLE`` bit 11 is set; the bit
reads set until software clears it. ``CNT_RESULTS`` and ``CNT_UPDATES``
count ordinary traffic and reach 0xFFFF after 65,535 results or updates,
about 58 us at one a cycle, so bit 11 sets in normal operation unless
software clears them. Software that enables bit 11 onto ``irq_error`` clears
the counter that saturated (a write to its address) before it clears the
bit; clearing the bit alone lets the next event at 0xFFFF set it again.

``INJECT`` fields: [1:0] lane, [2] target (0: predicted residue, 1: stored
residues), [3] persist, [7:4] count. Writing a count above 0 corrupts the
next ``count`` updates issued to that lane, whatever their drop flags or their
group's state (drains, clears, replays and discarded flits are not counted);
reads give the fields as written with the remaining count. Injection
corrupts residues only, so the data of a poisoned flit is still the true sum. A corrupted prediction makes the
update mismatch once and be replayed, or, with persist, mismatch again on its
replay and be written poisoned as uncorrectable. Corrupted stored residues make
the word fail its next check, at a later update or at its drain, and poison
the group.

Group registers
~~~~~~~~~~~~~~~

Group ``g`` (0 to ``GROUPS``-1) has four registers at ``0x100 + 16 * g``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0
     - ``MASK_LO``
     - RW
     - 0
     - children 31 to 0
   * - 0x4
     - ``MASK_HI``
     - RW
     - 0
     - children 63 to 32
   * - 0x8
     - ``CTRL``
     - RW
     - 0
     - [6:0] length in words, [9:8] element type, [12] open (reads 1 while
       OPEN or DRAINING, 0 while CLOSED or CLOSING)
   * - 0xC
     - ``GSTATUS``
     - RO
     - 0
     - [1:0] state (0 CLOSED, 1 OPEN, 2 DRAINING, 3 CLOSING), [14:8] complete
       words, [16] poison, [17] overflow

* While the group is CLOSED, ``MASK_LO``, ``MASK_HI`` and ``CTRL`` can be
  written. A ``CTRL`` write with open = 0 stores length and type unchecked. A
  ``CTRL`` write with open = 1 opens the group with its mask registers and the
  length and type of this write;
  it is refused when the mask is zero, the length is 0 or above ``WORDS``, or
  the type is 3.
* While the group is OPEN, a ``CTRL`` write with open = 0 closes the group
  (CLOSING); its other fields are ignored. Any other write is refused.
* While the group is DRAINING or CLOSING, every write is refused.
* A refused write changes nothing, sets ``refused`` and ends with ERROR.
* Closing drops the group's traffic at once, waits until every update issued
  to it while it was OPEN and not complete has been written, clears its
  arrival bitmaps and then reads CLOSED. The clears wait for a drain that is
  under way, also while it waits for credits. Any
  partial results are discarded, and no flit is sent for them. Clear
  operations read and check nothing in the lanes. ``CTRL`` then reads its
  length and type as last written, with open = 0.
* While a group drains, ``GSTATUS`` keeps its complete-word count and flags
  until its last flit is on the result pins; they then clear.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both streams on one word in the same cycle
     - one aligned update; both operands are added in one write-back
   * - both streams on different words
     - the older flit goes first and the other waits; stream 0 first on a tie
   * - one word back to back
     - every update sees the previous update's sum (forwarded); at most seven
       updates to one bank issue in a row, then the bank rule inserts bubbles
   * - a duplicate child
     - dropped, ``drop_duplicate``
   * - the same child on both streams
     - never paired: the older flit is admitted (stream 0 on a tie), the
       younger dropped as a duplicate
   * - a child outside the mask
     - dropped, ``drop_mask``
   * - a word at or above the group's length
     - dropped, ``drop_length``
   * - a group index at or above ``GROUPS``, or a word offset at or above
       ``WORDS``
     - flit discarded, ``malformed``, nothing else touched
   * - a group's next-round traffic before its drain
     - dropped as duplicates while the word is complete; dropped as closed
       while the group drains
   * - a retry accepted before the group's last flit is sent
     - dropped as closed, even when it is issued after the group reopens
   * - a drain against updates in one bank
     - the operation that would read the bank in the cycle of another's write
       waits a cycle; drains go before updates
   * - a drain during a replay
     - no drain starts during a replay; one already past the lanes' first
       stage completes and is not repeated
   * - an update during a replay
     - waits; updates are never reordered
   * - an AHB write to an OPEN group
     - refused, except the close write
   * - an AHB access during the core reset or sweep
     - ERROR, or wait states near the sweep's end (section AHB-Lite)
   * - an AHB access during ``hresetn``
     - not taken; the master is in reset too
   * - the first AHB access after either reset
     - completes normally (after the sweep, for the core reset)
   * - credits exhausted
     - complete groups wait; their traffic is dropped as duplicates;
       other groups keep reducing
   * - two groups complete together
     - the lower group index drains first, unless one is already draining
   * - the overflow flag, aligned and unaligned
     - judged on each write-back's exact sum, so it follows the pairing
