Saury-QKD interface
===================

This note gives what is seen at the pins of ``saury_qkd``: ports, host
packets, events, registers and the outcome wherever two requests meet on one
resource. The algorithms behind the packets (sifting, the two reconciliation
passes, the verification tag and the hash) are defined bit by bit in the
specification, section "Algorithms". A testbench built from these two
documents needs nothing else. The note describes release 1.7, the chip after
ECO 1, and says where release 1.6 behaves otherwise.

Ports
-----

Every signal port has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``det_clk``
     - in
     - 1
     - (clock)
     - west
     - detector clock, 100 MHz, forwarded with the detector data
   * - ``det_valid``
     - in
     - 1
     - ``det_clk``
     - west
     - the cycle carries four slots
   * - ``det_click``
     - in
     - 4
     - ``det_clk``
     - west
     - slot ``i`` clicked
   * - ``det_basis``
     - in
     - 4
     - ``det_clk``
     - west
     - measurement basis of slot ``i``
   * - ``det_bit``
     - in
     - 4
     - ``det_clk``
     - west
     - measured bit of slot ``i``
   * - ``rst_det_n``
     - in
     - 1
     - async
     - west
     - detector domain reset, low active
   * - ``host_in_valid``
     - in
     - 1
     - ``host_clk``
     - north
     - host input word valid; scan enable when ``test_mode`` is high
   * - ``host_in_data``
     - in
     - 16
     - ``host_clk``
     - north
     - host input word; scan inputs 0 to 15 in test mode
   * - ``host_in_ready``
     - out
     - 1
     - ``host_clk``
     - north
     - the chip takes the word in this cycle
   * - ``host_out_valid``
     - out
     - 1
     - ``host_clk``
     - south
     - host output word valid
   * - ``host_out_data``
     - out
     - 16
     - ``host_clk``
     - south
     - host output word; scan outputs 0 to 15 in test mode
   * - ``host_out_ready``
     - in
     - 1
     - ``host_clk``
     - south
     - the host takes the word in this cycle
   * - ``key_valid``
     - out
     - 1
     - ``host_clk``
     - east
     - key byte valid
   * - ``key_data``
     - out
     - 8
     - ``host_clk``
     - east
     - key byte
   * - ``key_ready``
     - in
     - 1
     - ``host_clk``
     - east
     - the key user takes the byte in this cycle
   * - ``core_clk``
     - in
     - 1
     - (clock)
     - east
     - core clock, 115 MHz; scan clock (20 MHz) in test mode
   * - ``host_clk``
     - in
     - 1
     - (clock)
     - east
     - host and key port clock, 50 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - east
     - core reset, low active
   * - ``rst_host_n``
     - in
     - 1
     - async
     - east
     - host domain reset, low active
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - scan test; low in functional use

The three clocks are mutually asynchronous. All data ports are sampled and
launched on the rising edge. A valid/ready transfer takes place in a cycle in
which both are high. A driver holds valid and data until the transfer.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at the pin
   * - ``det_valid``, ``det_click``, ``det_basis``, ``det_bit``
     - rising ``det_clk`` at its pin
     - valid 1.0 ns to 4.5 ns after the edge
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``, ``key_ready``
     - rising ``host_clk``
     - valid 10 ns after the edge, held 2 ns
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``, ``key_valid``, ``key_data``
     - rising ``host_clk``
     - valid within 12 ns clock-to-out into 10 pF, held 0 ns

In scan shift (``test_mode`` high, 20 MHz on ``core_clk``) the scan inputs
are valid 10 ns after the ``core_clk`` edge with 2 ns hold, and scan outputs
are valid within 25 ns into 10 pF.

Detector port
-------------

Every ``det_clk`` cycle with ``det_valid`` high carries four slots, slot
``i`` on bit ``i`` of ``det_click``, ``det_basis`` and ``det_bit``. Slots are
numbered from 0 from the start of a segment (see "Starting and resets"), four
to a valid cycle, in order of arrival and of ``i``. Cycles with ``det_valid``
low carry no slot and take no slot number.

``det_clk`` may stop while ``det_valid`` is low. It must run from the
assertion of any reset pin until the host has seen ``STARTED``, because the
detector domain leaves reset and learns of the accepted ``START`` only
through synchronizers on ``det_clk``.

The port has no ready. When the chip cannot take a slot it reports it as not
kept, so the host and the peer drop it too. Two causes exist:

* the detector FIFO (16 cycles deep) is full, because the sifter waits for
  peer bases or the core is in reset;
* no key-bank slot is free for a new block.

From every reset until the host has seen event ``STARTED``, the front end
must hold ``det_valid`` low. The first ``det_valid`` cycle after that event
holds slots 0 to 3. ``det_valid`` cycles that arrive before the chip has
accepted ``START`` are ignored and take no slot number.

Host port
---------

The host port carries 16-bit words in packets, on ``host_clk``, in both
directions. Every packet opens with one header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - ``type``
   * - 11:8
     - ``aux`` (pass, count, selector or event code, by type)
   * - 7:0
     - ``block``, the block number (modulo 256)

The payload follows with no gap required. Its length is fixed by the type, by
``aux``, or by a count word, as the tables below give.

Host input packets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - ``aux``
     - ``block``
     - Payload
   * - 1
     - ``START``
     - 0
     - number of the first block of the segment
     - none
   * - 2
     - ``BASIS``
     - word count minus 1
     - 0
     - 1 to 16 words of peer bases, bit ``t`` of word ``w`` is the basis of slot ``16 w + t`` after the last slot sent
   * - 3
     - ``PARITY``
     - pass (1 or 2)
     - block
     - 32 words of peer parities, bit ``t`` of word ``w`` is block ``16 w + t``
   * - 4
     - ``SYNDROME``
     - pass (1 or 2)
     - block
     - a count word ``n`` (entries), then ``ceil(n/4)`` words of 4-bit entries, entry ``e`` in bits ``4(e mod 4)+3`` to ``4(e mod 4)`` of word ``e/4``. Unused entries of the last word are 0 on output and ignored on input
   * - 5
     - ``TAG``
     - 0
     - block
     - 2 words, the peer's verification tag, low half first
   * - 6
     - ``LENGTH``
     - 0
     - block
     - 1 word, the output length ``m`` in bits: 0 discards the block, otherwise a multiple of 8 from 256 to 2,048
   * - 7
     - ``CONFIG``
     - register address
     - 0
     - 1 word, the register's new value
   * - 8
     - ``SEED_CHANGE``
     - 0
     - first block hashed with the new seed
     - none
   * - 9
     - ``SEED_WRITE``
     - 0
     - 0
     - a count word ``n`` (seed words, 1 to 256), a start address word, then ``2 n`` words, low half of each seed word first. The address counts modulo 256 from bits 7:0 of the start word, so a write past word 255 continues at word 0
   * - 10
     - ``SEED_RELEASE``
     - 0
     - 0
     - none
   * - 11
     - ``TABLE_WRITE``
     - permutation (0 = A, 1 = B)
     - 0
     - a count word ``n`` (index words, 1 to 64), a start address word (0 to 1023), then ``4 n`` words, the entries of each index word in order
   * - 12
     - ``TABLE_COMMIT``
     - permutation
     - 0
     - none
   * - 13
     - ``PERM_SELECT``
     - 0 alternate, 1 A only, 2 B only
     - first block that uses the selection
     - none

A table entry is 16 bits: the index in bits 11:0 and bits 15:12 reserved
(written as 0, ignored). Entry ``e`` of a permutation (``e`` from 0 to 4095)
is entry ``e mod 4`` of index word ``e/4``.

The host input is never held back by a busy memory or an early packet.
``host_in_ready`` is low only while the host or core domain is in reset and
for at most 8 ``host_clk`` cycles after the later of the two resets ends, and
when the 8-word input FIFO is full. The core drains that FIFO at one word
every two core cycles, so it fills only if the core clock stops, if the host
leaves the host output unread while events wait, or while events are raised
faster than the host output carries them (a run of rejected packets, or the
events after a host reset). The decoder takes no word while an event that an
earlier packet raised has not yet entered the 4-entry event queue, so that no
``DROPPED`` report is ever lost. The index tables raise theirs one cycle
later than the other units and keep up to four in a queue of their own, so
the ``DROPPED`` report of a table packet can follow that of the packet after
it.

Host output packets
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - ``aux``
     - ``block``
     - Payload
   * - 2
     - ``MASK``
     - word count minus 1
     - 0
     - 1 to 16 words of kept flags, bit ``t`` of word ``w`` is slot ``16 w + t`` after the last slot reported
   * - 3
     - ``PARITY``
     - pass
     - block
     - 32 words of local parities, as on input
   * - 4
     - ``SYNDROME``
     - pass
     - block
     - count word ``n``, then ``ceil(n/4)`` words of local syndromes, as on input
   * - 5
     - ``TAG``
     - 0
     - block
     - 3 words: the reconciled length ``L2``, then the local tag, low half first
   * - 14
     - ``EVENT``
     - event code
     - block concerned
     - 1 word of detail

A ``MASK`` packet is sent when four or more mask words are queued, when a
mask word has waited 256 core cycles, or when a segment ends. The mask queue
holds 32 words (512 slots, 1.28 us at full detector rate), and a packet
carries at most 16 of them. Mask words always leave in slot order. The other
packet types may leave in any order between mask packets, and the host must
not assume one, with one exception for a segment: its ``STARTED`` comes
first, then its mask words, and the ``ABANDONED`` of a detector reset comes
after both (see "Events"). The output port never sends a packet with a gap
between its words other than one that ``host_out_ready`` or a stopped
``core_clk`` causes.

A packet in progress is never interrupted, so while a long ``PARITY`` or
``SYNDROME`` packet leaves, mask words wait in the queue and the host learns
of no new slot. For a host that keeps the rule in "Basis flow", the bases and
not the queue then set the limit. The host keeps 496 slots of bases beyond
the last slot reported to it. Up to about 80 of them are already sifted when
the hold begins (three mask words that wait for a packet, a partial word and
the slots sifted while the last ``MASK`` packet crossed to the host). After
the hold, the answer to the next ``MASK`` word takes about 200 ns (80 slots)
to reach the sifter: two words out, two ``host_clk`` cycles to answer, two
words in and the crossings. With the 64 slots of the detector FIFO, other
output may therefore hold the mask words for less than
496 - 80 - 80 + 64 = 400 slots, 1 us at full detector rate, which is 50 words
read at one word per ``host_clk`` cycle. A 33-word ``PARITY`` packet fits,
and so does a ``SYNDROME`` packet of up to 48 words (184 differing groups).
These figures are derived from the sizes given here, not measured. Beyond
that the sifter waits, the detector FIFO overflows and slots are reported as
not kept.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - ``block``
     - Detail
     - Meaning
   * - 0
     - ``STARTED``
     - first block
     - the hash's column count ``C``
     - ``START`` was accepted, slot 0 is the next ``det_valid`` cycle
   * - 1
     - ``ABANDONED``
     - abandoned block
     - cause: 1 detector reset, 2 host reset
     - the block is dropped; its slots and key are void on both sides
   * - 2
     - ``DROPPED``
     - the packet's ``block`` field
     - bits 15:12 reason, 11:8 packet type, 7:0 0
     - a host packet was dropped whole; see the reason table
   * - 3
     - ``VERIFY_FAILED``
     - block
     - 0
     - the tags differ; the block is discarded and gives no key
   * - 4
     - ``DISCARDED``
     - block
     - the reconciled length ``L2``
     - ``m`` was 0 or more than ``L2``; the block gives no key
   * - 5
     - ``SEED_STOPPED``
     - the block named by ``SEED_CHANGE``
     - 0
     - the hash has stopped and takes ``SEED_WRITE`` packets until ``SEED_RELEASE``
   * - 6
     - ``HASH_DONE``
     - block
     - hash cycles spent on the block, from its first seed read to the copy of its last pass, cycles held by a full key FIFO included, at most 65,535
     - the block's last key byte has entered the key FIFO
   * - 7
     - ``RECON_DONE``
     - block
     - reconciliation cycles, from the block's first read until it enters the hash buffer, with waits for peer packets, for ``TABLE_COMMIT`` and for a free hash-buffer slot left out and waits for the host output counted, at most 65,535
     - the reconciled block is in the hash buffer and its ``TAG`` packet is queued
   * - 8
     - ``REPLAY``
     - number of the next event, modulo 256
     - number of events sent again (0 to 4)
     - sent first after a host reset; see Starting and resets

When the tags differ and ``m`` is 0 or over ``L2``, the first of the two
packets to arrive decides: a ``LENGTH`` of 0 or over ``L2`` gives
``DISCARDED``, a differing ``TAG`` gives ``VERIFY_FAILED``.

``DROPPED`` reasons:

.. list-table::
   :header-rows: 1

   * - Reason
     - Name
     - Cause
   * - 1
     - ``MALFORMED``
     - unknown type, a count out of range, a ``SYNDROME`` count that differs from the number of differing blocks, ``m`` other than 0 or a multiple of 8 from 256 to 2,048, a register address that does not exist, a permutation other than 0 or 1, a selection other than 0 to 2, a table start address and count that pass word 1,023
   * - 2
     - ``UNEXPECTED``
     - a ``PARITY``, ``SYNDROME``, ``TAG`` or ``LENGTH`` packet for which the chip has not yet sent its own packet of that type, block and pass, or which has already been received; a ``SEED_RELEASE`` while the hash is not stopped for a seed; a ``START`` while sifting runs or while the detector domain is in reset
   * - 3
     - ``IN_USE``
     - a ``TABLE_WRITE`` to a ready permutation that a selection in force or pending names, a ``SEED_WRITE`` while the hash is not stopped for a seed change, a ``SEED_CHANGE`` while another is pending or while the hash is stopped for a seed
   * - 4
     - ``NOT_STARTED``
     - a ``BASIS`` packet between a reset and the acceptance of ``START``
   * - 5
     - ``OVERFLOW``
     - a ``BASIS`` packet that does not fit in the 32-word basis queue

A ``TAG`` or ``LENGTH`` for a block whose ``VERIFY_FAILED`` or ``DISCARDED``
has been raised is taken with no effect or dropped (``UNEXPECTED``), and is
not sent again. An unknown type is dropped as a single word, and the next
word is read as a header. Every other dropped packet is consumed to its end.
The host must send again every packet reported as dropped, once the cause has
gone.

The host never reads a block's ``ABANDONED`` ahead of its ``STARTED``. The
``ABANDONED`` of a detector reset (cause 1) leaves after the last mask word
of its segment and after every event that entered the event queue before
the detector reset reached the sifter, the segment's ``STARTED`` included.
It can therefore come up to eight events later than the reset, and the
next segment's ``STARTED`` and mask words come after it. The ``ABANDONED``
of a host reset (cause 2) travels in the event queue behind the block's
``STARTED``. Release 1.6 could send a detector reset's ``ABANDONED`` ahead
of a ``STARTED`` that still waited in the event queue.

Key port
--------

Each hashed block leaves as ``m/8`` bytes on ``key_data``, in block order,
with no marker between blocks. Byte ``q`` of a block holds key bits
``8q`` to ``8q+7``, bit ``r mod 8`` on ``key_data[r mod 8]``. The host knows
``m`` of each block, and ``HASH_DONE`` on the host port confirms each
complete key. A block that is discarded, fails verification or is abandoned
leaves no byte. The key FIFO holds 32 bytes; while it is full the hash stops.

At a host reset a complete key is either sent whole with ``HASH_DONE``, when
the chip saw its last byte read before the reset, or reported ``ABANDONED``
(cause 2) after its ``HASH_DONE``, and the host drops it (see "Starting and
resets"). Release 1.6 could leave a 256-byte key with bytes in the key FIFO
neither sent whole nor abandoned.

Registers
---------

Registers are written by ``CONFIG`` packets. They are not readable.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Function
   * - 0
     - ``VERIFY_KEY_LO``
     - 0x0000
     - bits 15:0 of the verification key ``K``
   * - 1
     - ``VERIFY_KEY_HI``
     - 0x0000
     - bits 31:16 of ``K``

A ``CONFIG`` write takes effect for every tag that the chip starts to compute
after the write has been decoded. A tag in progress keeps the old key, so the
host changes ``K`` only between ``RECON_DONE`` and the next block's
``PARITY`` pass 2 packet.

Block protocol
--------------

A block passes these steps, each named by the chip's packet and the host's
answer. Block and pass fields must match the chip's own packet.

.. list-table::
   :header-rows: 1

   * - Step
     - Chip sends
     - Host sends after it
   * - sifting
     - ``MASK`` words
     - ``BASIS`` words ahead of the detector
   * - pass 1 parities
     - ``PARITY`` (pass 1)
     - the peer's ``PARITY`` (pass 1)
   * - pass 1 syndromes
     - ``SYNDROME`` (pass 1)
     - the peer's ``SYNDROME`` (pass 1)
   * - pass 2 parities
     - ``PARITY`` (pass 2)
     - the peer's ``PARITY`` (pass 2)
   * - pass 2 syndromes
     - ``SYNDROME`` (pass 2)
     - the peer's ``SYNDROME`` (pass 2)
   * - verification
     - ``TAG``, then event ``RECON_DONE``
     - the peer's ``TAG``, then ``LENGTH``
   * - hash
     - key bytes, then event ``HASH_DONE``
     - nothing

The host forwards a peer packet of a type, block and pass only after it has
received the chip's own packet of the same type, block and pass. This holds
per type: the peer's syndromes wait for the chip's ``SYNDROME`` packet even
when the peer sent them together with its parities. ``LENGTH`` may follow
the chip's ``TAG`` at once, before the peer's tag. A ``SYNDROME`` packet is
sent for every pass, with a count of 0 when no block differs.

The chip judges these rules from its own side: its packet counts as sent in
the core cycle in which the last word enters the host output queue, and a
peer packet or ``LENGTH`` that arrives before that is dropped
(``UNEXPECTED``). A host that keeps the forwarding rule never meets this,
since it receives the chip's packet later.

The chip reconciles one block at a time, in block order, and hashes blocks in
the order in which they left reconciliation. A block enters the hash only
when its tags match and its ``m`` has arrived, and then only after every
earlier block has been hashed or discarded.

Basis flow
~~~~~~~~~~

The chip queues up to 32 basis words (512 slots). The host must keep fewer
than 512 slots of bases outstanding beyond the last slot reported in a
``MASK`` word. At full detector rate no slot is lost when the host also:

* keeps 496 slots outstanding, answering each ``MASK`` word with bases
  within two ``host_clk`` cycles;
* sends ``BASIS`` packets of at most 4 words;
* sends a peer packet longer than 8 words only after a ``MASK`` word that
  arrived after the packet was queued has been answered with bases.

A 33-word ``PARITY`` packet holds the mask reports (the chip's packet) or the
bases (the peer's packet) for 660 ns, in which the detector delivers 264
slots. The bases kept outstanding cover such a hold of the mask reports (see
"Host output packets"). A long peer packet starts only with the bases just
topped up, and short ``BASIS`` packets keep every answer quick, so the sifter
does not run dry. Otherwise the detector FIFO overflows and the lost slots
are reported as not kept. A ``BASIS`` packet that does not fit whole is
dropped with reason ``OVERFLOW``. The host has then lost alignment and must
restart the segment by a detector reset.

Permutations
~~~~~~~~~~~~

Each permutation (A in tables 0 and 1, B in tables 2 and 3) has a ready flag.
A core reset clears both flags and sets the selection to alternate from
block 0. The first ``TABLE_WRITE`` to a permutation clears its flag, and
``TABLE_COMMIT`` sets it. With the alternate selection an even block uses A
and an odd block B.

``PERM_SELECT`` names its first block. It stays pending until reconciliation
starts pass 2 of that block or of a later one, and then replaces the selection
in force. A permutation is in use while it is ready and the selection in
force or a pending one can give it to a block. A ``TABLE_WRITE`` to a
permutation in use is dropped (``IN_USE``). A permutation that is not ready
may be written even while selected, because no block can use it until
``TABLE_COMMIT``; this is how the tables are first loaded after a core
reset, when the alternate selection names both. A second ``PERM_SELECT`` while one is pending replaces
the pending one.

A block's permutation comes from the selection alone. If that permutation is
not ready when pass 2 is due, reconciliation waits for ``TABLE_COMMIT``. A
ready flag never changes which permutation a block uses.

The index tables sit on the far side of the die from the packet decoder, so
they take every command, and the host stream reset, through a register of
their own. Each table pair has its own copy of that register and of the
table control behind it, and both copies hold the same state. ``TABLE_WRITE``, ``TABLE_COMMIT`` and ``PERM_SELECT`` therefore act
one core cycle after the other units see the same packet, while their order
among themselves is unchanged. A block's selection is fixed in the cycle in
which its pass 2 starts. A ``PERM_SELECT`` whose header the decoder takes
four or more cycles before that applies to the block, and a later one
applies from the next block that starts pass 2. Pass 2 starts only after the
pass-1 sweep, more than 100 core cycles after the block's last pass-1 packet
from the peer, its ``SYNDROME``. A host that sends ``PERM_SELECT`` for block
``b`` before the peer's pass-1 ``SYNDROME`` of ``b`` therefore always gets the
new selection from ``b`` on, and the chip and its peer agree. The same margin
covers ``TABLE_COMMIT``: pass 2 starts in the fourth cycle after the decoder
takes it at the earliest. Release 1.6 gave three cycles in both places.

Seed
~~~~

After a core reset the hash is stopped for a seed load, as after
``SEED_STOPPED``, with block 0 named. No ``SEED_STOPPED`` is sent for the
stop after a core reset. ``SEED_CHANGE`` names the first block ``k`` of the
new seed. The hash finishes every block before it, stops before that block
(or the first later one that reaches it) and sends ``SEED_STOPPED``.
``SEED_WRITE`` packets are then accepted, and ``SEED_RELEASE`` resumes the
hash. Bases, masks and reconciliation go on meanwhile, and the four
hash-buffer slots take the blocks that wait.

``SEED_STOPPED`` is sent once the next block to be hashed has reached ``k``,
and the hash does not stop while no such block has arrived. A block whose
hash has started keeps the seed it started with, so the host sends
``SEED_CHANGE`` for ``k`` before the ``LENGTH`` of ``k``. Block numbers are
compared modulo 256: block ``b`` has reached ``k`` when
``(b - k) mod 256 < 128``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - key banks
     - sifter write against a reconciliation read or write in the same bank
     - the sifter goes first; reconciliation waits one cycle. Keys are unchanged, only ``recon_cycles`` grows
   * - key banks
     - four gathered indices of one index word in fewer than four banks
     - the gather takes one cycle for each index in the most loaded bank. The result is the same
   * - syndrome RAM
     - a peer syndrome word against the reconciliation's own access
     - the order is free; each peer word is folded before the sweep reads its entries
   * - index tables
     - ``TABLE_WRITE`` against the gather
     - cannot meet: a permutation that the gather can use is in use, and the write is dropped
   * - index tables
     - ``PERM_SELECT`` for block ``b`` against the start of pass 2 of ``b``
     - the selection applies to ``b`` when the decoder takes the packet at least four cycles before pass 2 starts, else from the next block. A host that sends it before the peer's pass-1 ``SYNDROME`` of ``b`` always meets the first case
   * - index tables
     - ``TABLE_COMMIT`` against a block waiting for that permutation
     - pass 2 starts four cycles after the decoder takes the packet at the earliest. The wait is left out of ``recon_cycles``
   * - seed RAM
     - ``SEED_WRITE`` against the hash's reads
     - cannot meet: writes are taken only while the hash is stopped
   * - hash buffer
     - reconciliation writes (port A) against hash reads (port B)
     - cannot meet on one word: a slot is written only while it is free and read only once written
   * - host output
     - mask, reconciliation packets and events
     - mask words keep slot order; the order between other packets is free, except that a segment's ``STARTED``, its mask words and a detector reset's ``ABANDONED`` leave in that order
   * - host output
     - a detector reset's ``ABANDONED`` against events queued before it
     - the ``ABANDONED`` waits for them, at most eight events; mask words behind it wait too
   * - reconciliation queue
     - a third sifted block against a ``TAG`` waiting on a slowly read host output
     - the block waits in the queue's third entry; the sifter then finds no free bank slot and reports slots as not kept
   * - packet decoder
     - ``rst_host_n`` against a word taken in the same core cycle
     - the word is used only if the reset has not asserted by the next core edge; a packet in flight is taken whole, in part or not at all, with no event for a word the host did not send
   * - key port
     - ``rst_host_n`` against the last byte of a complete key leaving the key FIFO
     - the key is sent whole only if the chip saw that byte read before the reset; otherwise ``ABANDONED`` (cause 2) follows its ``HASH_DONE``
   * - block number
     - ``PARITY`` or ``SYNDROME`` for a block or pass other than the one waiting
     - dropped (``UNEXPECTED``), reported, and must be sent again at the right step

Starting and resets
-------------------

Each reset is asserted asynchronously and released through a synchronizer in
each clock domain that it clears. The minimum low time of every reset pin is
200 ns, which covers three cycles of the slowest clock and the crossing of
the reset into the two other domains. ``core_clk`` may stop in functional
use, but it must run for at least three cycles while any reset pin is low,
because the stream resets are formed in the core domain. A host or detector
reset that begins and ends while ``core_clk`` is stopped leaves the core in
an undefined state, and the chip then needs a core reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Blocks abandoned
     - Kept
   * - ``rst_core_n``
     - all core state, every FIFO, the seed and permutation state, registers
     - everything in flight; no event is sent for them
     - nothing
   * - ``rst_det_n``
     - the detector FIFO, the sifter's slot count and mask state, the basis queue
     - the open sifting block, with ``ABANDONED`` (1) also when it holds no kept bit
     - blocks already sifted, in reconciliation, verification or hash
   * - ``rst_host_n``
     - both host FIFOs, the key FIFO, the packet decoder, the basis and mask queues, the sifter's slot count
     - every block that has not passed its tag comparison, the block whose key is being hashed and has bytes in the key FIFO, and the last complete key if the key FIFO may still hold bytes of it
     - verified blocks whose key has not started; their ``LENGTH`` may still be sent

After any reset the chip waits for ``START``. ``rst_det_n`` flushes the
sifter's last mask word (slots that were never taken read as not kept), and
the ``ABANDONED`` event of the open block leaves after every mask word of
the old segment. A ``rst_host_n`` abandons the block whose key is partly
sent: the hash stops that block, its remaining bytes are never sent, and the
next key starts at its first byte. Because ``m`` is at least 256 bits (32
bytes, the FIFO's depth), at most one complete key can have bytes in the key
FIFO. The chip judges this from its own view of the key port's read pointer,
which lags the port by up to three ``core_clk`` cycles, so a key that left
whole just before the reset may still be reported as abandoned. The host
drops every block reported as abandoned, whatever it received. ``ABANDONED`` events for a host reset are
sent after ``host_in_ready`` rises again.

Every event that has entered the event queue reaches the host exactly
once, across host resets too. The chip numbers the events of its event
queue as it writes them to the host output, from 0 after a core reset,
modulo 256. ``REPLAY`` and the ``ABANDONED`` event of a detector reset carry
no number. The event queue keeps its entries through ``rst_host_n``.
The host output queue is cleared, so the chip also keeps the last four
events that it wrote into it, which covers every event that the queue
(eight words) can hold unread. When the reset ends, the chip sends
``REPLAY`` first, then up to those four again, then the events still queued.
A core reset also ends with ``REPLAY`` (number 0, none sent again).
The host keeps the number of the next event it expects. On ``REPLAY`` with
number n it drops the next (expected - n) modulo 256 events, which it has
already received, and goes on counting. The host discards a packet that it
had received only in part when it asserts ``rst_host_n``.

An event can still be missing in two cases, and neither names a block that
the host must settle:

* A packet that the host sent before a host reset can be lost in the input
  queue without a ``DROPPED``, as before.
* A ``STARTED``, or a ``DROPPED`` of a ``START``, that has not yet entered
  the event queue when the reset reaches the sifter is lost. A ``STARTED``
  is then replaced by ``ABANDONED`` (cause 2) for that block. The host
  ignores an ``ABANDONED`` for a block that it does not hold open.

After a host reset the host sends ``START`` again. Its block number ``S``
must give ``(S - b) mod 256`` from 1 to 127 for every block ``b`` that the
chip may still report, which the host knows from the bases it has sent, so
that an event of an old block cannot be taken for a new one. The host keeps reading the host
output while it waits for ``STARTED``, because the decoder holds words while
three or more events are queued.

Events of blocks from before a host reset can still arrive after it, since
they are kept. A ``STARTED`` that answers a ``START`` sent before the reset
comes ahead of the answer to the new ``START``, and the host treats that
block as abandoned. A block that the host closed at the reset can still get
one outcome (``ABANDONED``, ``VERIFY_FAILED`` or ``DISCARDED``), which the
host takes without reopening the block.

The ``ABANDONED`` event of a detector reset travels with the mask words and
is neither numbered nor kept. It leaves after the block's ``STARTED`` and
after the events queued before it, as "Events" gives. A host reset that
follows it, up to the next accepted ``START``, abandons that block again
with ``ABANDONED`` (cause 2), since the host reset may have cleared the
first one. When both arrive, the host ignores the second.

A packet that is in flight at the packet decoder when ``rst_host_n`` asserts
is taken whole, as a prefix of the words the host sent, or not at all. The
chip never takes a word that the host did not send, and it reports no
``DROPPED`` or other event for one. A ``DROPPED`` that the chip raised for a
packet in the last core cycle before the reset can be lost. Release 1.6
could take a header with cleared data at the reset and report ``DROPPED``
(type 0, block 0) for a packet that the host never sent.

Every block that the sifter completes is reconciled in order, at any rate
at which the host reads the host output. Recon queues up to three sifted
blocks, which is what the four bank slots allow while a block's ``TAG``
waits, and the sifter reports slots as not kept while no bank slot is free.
Release 1.6 queued two and lost a block when a third waited.

A block that the sifter completes while recon handles a host reset, from
the reset's first core cycle until recon has queued its ``ABANDONED``
events, is abandoned with the others (cause 2), even when the reset has
ended by then. Its last mask words may have been lost in the reset.

``START`` numbers the blocks of the new segment from its ``block`` field.
The host chooses a number that no block in flight has. ``START`` while
sifting runs or while the detector domain is in reset is dropped
(``UNEXPECTED``). After a detector reset, sifting runs until the open
block's ``ABANDONED`` (1) has been queued, which is before the host
receives it.

A ``START`` is outstanding from the time the host sends it until its
``STARTED`` or ``DROPPED`` arrives, and the host must not assert
``rst_det_n`` while a ``START`` is outstanding. Otherwise the ``START`` is
taken before the reset reaches the sifter (``STARTED``, then ``ABANDONED``
(1) for its block up to eight events later), dropped while the detector
domain is in reset, or taken after it (the segment runs), and the host
cannot tell the first case from the last before the front end drives
``det_valid``.

No port takes a transfer while the logic behind it is in reset:
``host_in_ready``, ``host_out_valid`` and ``key_valid`` are low while the
host or core domain is in reset, and detector cycles are ignored while the
detector or core domain is in reset.

Test mode
---------

With ``test_mode`` high, ``core_clk`` clocks every flip-flop (the detector
and host domains included), every reset synchronizer is bypassed so that the
reset pins act directly, ``host_in_valid`` is scan enable,
``host_in_data[15:0]`` are the scan inputs of chains 0 to 15 and
``host_out_data[15:0]`` their outputs. ``host_in_ready``, ``host_out_valid``,
``key_valid`` and ``key_data`` are held low in test mode.

The flops that can hold key bits are cleared over the first two ``core_clk``
edges after ``test_mode`` rises. Every reset is held asserted for that time,
and scan enable and the scan outputs stay low. Shift can start from the third
edge.
The read registers of the key banks and the hash buffer capture 0 in test
mode and for two ``core_clk`` edges after ``test_mode`` falls.
