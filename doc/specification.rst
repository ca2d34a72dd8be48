Saury-QKD specification
=======================

Saury-QKD is the post-processing chip of a QKD receiver terminal. It takes
raw detections from the detector front end, sifts them against the peer's
basis list, reconciles each 4,096-bit block with the peer by a Winnow-style
exchange of parities and Hamming syndromes, checks the result with a
verification tag and compresses it with a Toeplitz hash into a final key of
at most 2,048 bits. Configuration, bases, kept masks, syndromes, tags and
status travel on the host port, which is public. Final keys leave only on the
key port.

The chip is built in IHP SG13G2 at 115 MHz, with eleven kit SRAMs and 84
pads, and is signed off as one flat level, ``saury_qkd``, which holds the pad
ring and ``qkd_core``. Ports, packets and registers are in the interface
note; this document gives the algorithms, the block schedule, the units and
memories, clocking, resets, floorplan and power.

Data flow
---------

A block passes four stages, and at full load each is busy on a different
block.

1. Sifting. Each detector cycle carries four slots. A slot is kept when it
   clicked and its basis equals the peer's. The kept bits are appended to the
   open block in the key banks, and the kept flags go back to the host as
   mask words so that the peer keeps the same bits.
2. Reconciliation pass 1, in sifted order: parities of 8-bit blocks,
   Hamming syndromes of the differing ones, correction and privacy
   maintenance, written compacted into a second bank slot.
3. Reconciliation pass 2, in the order of a host-supplied permutation, with
   the same exchange. The final sweep writes the reconciled bits into the
   hash buffer and computes the verification tag on the way.
4. Verification and hash. When the peer's tag matches and the host has sent
   the output length ``m``, the Toeplitz array compresses the block, ``C``
   output bits per pass, and the key leaves as bytes on the key port.

Algorithms
----------

All bit numbering is from 0. Where a word holds bits, bit ``t`` of the word
is element ``t`` of its group.

Sifting
~~~~~~~

Slot ``n`` of a segment is kept when ``click[n] = 1`` and
``basis[n] = peer_basis[n]``, and the chip can store it. Its kept bit is
``bit[n]``. The kept bits, in slot order, form blocks of exactly 4,096 bits,
block numbers counting up by one from the number that ``START`` gave. The
slot after the one that completes a block starts the next block. A slot that
the chip cannot store (detector FIFO full, or no free bank slot) reads as not
kept in the mask. Mask bit ``n`` is 1 exactly when slot ``n`` was kept.

Pass 1
~~~~~~

Let ``k[0..4095]`` be the block in sifted order. It holds 512 groups of
eight, group ``b`` being ``k[8b..8b+7]``, with position ``i = 0..7`` in the
group.

* Parity ``P[b]`` is the XOR of the group's eight bits.
* The peer's parity ``Q[b]`` arrives in a ``PARITY`` packet. The group
  differs when ``D[b] = P[b] xor Q[b]`` is 1. The differing groups, in
  increasing ``b``, are numbered ``e = 0 .. nd-1``.
* Syndrome ``S[b]`` is the XOR, over positions ``i`` from 1 to 7 whose bit
  is 1, of the 3-bit number ``i``. Only differing groups have one. Entry
  ``e`` of the ``SYNDROME`` packet is ``S`` of the ``e``-th differing group
  (bit 3 of the entry is 0).
* With the peer's entry ``R``, the position to correct is
  ``d = S xor R``. Bit ``d`` of the group is inverted (``d = 0`` inverts
  position 0, which is dropped anyway).
* Privacy maintenance: a group that does not differ keeps positions 1 to 7.
  A differing group keeps positions 3, 5, 6 and 7 of its corrected bits.
* The kept bits, group by group and in increasing position, form the pass-1
  result ``u[0 .. L1-1]``, with ``L1 = 3,584 - 3 nd``.

Pass 2
~~~~~~

The permutation is the list of 4,096 table entries of the block's
permutation, taken in order ``e = 0..4095``. Each entry's index ``j`` with
``j < L1`` appends ``u[j]`` to the pass-2 input ``v``; an index of ``L1`` or
more is skipped. The host writes a true permutation of 0 to 4,095, so ``v``
has ``L1`` bits, but the chip follows the rule above whatever the tables
hold, duplicates included.

``v`` is split into ``nb2 = floor(len(v)/8)`` groups, and its last
``len(v) mod 8`` bits are dropped. Parities, syndromes, corrections and
privacy maintenance then follow pass 1 on these groups. The ``PARITY``
packet of pass 2 carries zeros for groups ``nb2`` to 511, and the peer's bits
there are ignored. The result is the reconciled block ``z[0 .. L2-1]`` with
``L2 = 7 nb2 - 3 nd2``.

Hash-buffer slot and verification tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hash-buffer slot holds 128 words of 32 bits, ``x[0..127]``, with bit ``t``
of ``x[j]`` equal to ``z[32j + t]`` for ``32j + t < L2`` and 0 beyond.

The tag is a polynomial hash over GF(2^32) with the reduction polynomial
``x^32 + x^7 + x^3 + x^2 + 1``, bit ``t`` of a word being the coefficient of
``x^t``. With ``K`` from the ``VERIFY_KEY`` registers, ``h = 0``, and for
``j = 0 .. ceil(L2/32) - 1`` in order, ``h = (h xor x[j]) * K``. The tag is
the final ``h``. Both sides must hold ``K`` equal; the host deducts the 32
disclosed bits, with its own margin, from ``m``. A tag that differs from the
peer's discards the block (event ``VERIFY_FAILED``).

The tag is there because Winnow with two passes leaves errors: at a 3% error
rate about a third of blocks still differ after pass 2, since groups with two
errors show no parity difference. The hash would spread one wrong bit over
half of the key, so such a block must not be hashed.

Toeplitz hash
~~~~~~~~~~~~~

The seed ``s`` is 6,144 bits, seed-RAM word ``w`` bit ``t`` being
``s[32w + t]`` for words 0 to 191. With input bits ``x[c]`` (bit ``c mod 32``
of word ``c/32``, ``c`` from 0 to 4,095), key bit ``r`` for ``r`` below
``m`` is::

    key[r] = XOR over c of ( s[c - r + 2047] and x[c] )

The seed index runs from ``c - r + 2047 >= 0`` for every ``r < 2048``, so the
same seed serves every ``m`` up to 2,048.

The array computes ``C`` rows at a time (``C = HASH_COLUMNS``, 128). Pass
``p`` holds rows ``r = pC + i`` for ``i = 0 .. C-1`` in accumulators
``acc[i]``. In cycle ``j`` of the pass the array takes input word ``x[j]`` and
a window of ``C + 31`` seed bits that starts at seed bit
``32j + 2048 - (p+1)C``, which is word aligned because ``C`` is a multiple of
32. Crosspoint ``(i, t)`` uses window bit ``t + C - 1 - i``, so each
accumulator reads a diagonal:

* ``acc[i] = XOR over t of ( window[t + C - 1 - i] and x[j][t] )`` in the
  first cycle of a pass (the load), and the same XORed into ``acc[i]`` in
  the other 127.

The window spans ``W = C/32 + 1`` seed words and slides by one word a cycle.
Pass ``p`` reads seed words ``w0(p) = 64 - (p+1)C/32`` to ``w0(p) + 127 + W - 1``.
Words below 0, which only rows of ``2048`` and above would use, read as zero.
A pass takes ``ceil(m/C)`` passes in all, and the last one delivers
``m - (passes - 1) C`` bits.

Block schedule and budgets
--------------------------

Sifting at full load keeps about half of the slots, so a block fills in
4,096 / 2 = 2,048 detector cycles, which is 20.48 us or 2,355 core cycles.
The hash and reconciliation must each take less.

Hash
~~~~

Each pass takes 128 word cycles plus ``W - 1`` cycles to refill the window
from the single-port seed RAM, because the next pass's window starts
``C/32`` words lower. Passes run back to back: the first word of a pass loads
the accumulators, and the finished pass is copied to the output register in
the same cycle. The latency of the first reads (about 4 cycles) is paid once
a block.

.. list-table::
   :header-rows: 1

   * - ``C``
     - ``W``
     - Passes (m = 2,048)
     - Cycles per pass
     - Hash cycles
     - Scaled to 128 columns
     - Bound
   * - 96
     - 4
     - 22
     - 131
     - 2,882 + 4
     - 2,165
     - 2,200
   * - 128
     - 5
     - 16
     - 132
     - 2,112 + 4
     - 2,116
     - 2,200

The column count can be set to 96 or 128. The bound is 2,200 cycles at 128
columns, scaled by ``128/C``. At ``C = 96`` the hash is slower than sifting at
full rate, so the chain is then paced by the hash and the sifter reports
slots as not kept when no bank slot is free.

We do not offer 160 columns, because the hash would then finish a block
before reconciliation does (see "Reconciliation").

Reconciliation
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Basis
   * - pass 1 read and parities
     - 64
     - one 64-bit line of the block a cycle
   * - syndrome re-read
     - up to 64
     - only lines that hold a differing group
   * - pass 1 sweep
     - 160
     - 64 lines, syndrome RAM reads of the corrections, compaction and writes
   * - gather
     - 1,024
     - one index word (four indices) a cycle
   * - bank conflicts and sifter writes
     - about 90
     - the sifter writes one line per 64 kept bits, and a bad index word costs extra cycles
   * - pass 2 re-read
     - about 50
     - lines of the pass-2 copy that hold a differing group
   * - final sweep
     - 128
     - 32 bits a cycle on port A of the hash buffer
   * - total, planned
     - about 1,650
     - without peer waits

Zero fill of the buffer slot beyond ``L2`` runs while the gather holds port A
idle, so it costs nothing.

The sustained workload (about 1% errors, m = 2,048) measures more than the
plan. Its ``RECON_DONE`` details run from 1,784 to 1,844 cycles (run
``columns-1``), and they do not depend on the column count. Against the hash
that leaves a margin at each offered column count:

.. list-table::
   :header-rows: 1

   * - Columns
     - Hash cycles
     - Reconciliation cycles, most
     - Margin
   * - 96
     - 2,886
     - 1,844
     - 1,042
   * - 128
     - 2,116
     - 1,844
     - 272

At 160 columns the hash takes 1,733 cycles, 111 fewer than reconciliation.

Host port and key port bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One block period (20.48 us) is 1,024 ``host_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Direction
     - Traffic per block
     - Words
   * - host input
     - 8,192 bases (512 words in packets of 16, with headers), 2 parity packets (66), syndromes (about 40), tag and length (5)
     - about 650
   * - host output
     - 8,192 mask flags (512 words in packets of at least 4), 2 parity packets (66), syndromes (about 40), tag (4), events (about 6)
     - about 740

The key port carries 2,048 bits a block, 256 of its 1,024 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Memories
   * - ``det_if``
     - det, core
     - capture flops, 16-entry asynchronous FIFO, drop counter
     -
   * - ``sifter``
     - core
     - basis compare, mask words, compaction of 0 to 4 bits a cycle, bank line packing, block numbering
     -
   * - ``key_banks``
     - core
     - four bank wrappers, per-bank arbitration with the sifter first
     - 4 x 256x16
   * - ``recon``
     - core
     - pass control, slot ownership, parity register, syndrome former, gather, sweeps, verification tag
     -
   * - ``index_tables``
     - core
     - command register and table control, one copy per table pair, four table wrappers, 64-bit write assembly, ready flags and selection
     - 4 x 512x64
   * - ``syndrome_ram``
     - core
     - syndromes of differing groups
     - 1 x 256x16
   * - ``hash_buffer``
     - core
     - four 4,096-bit slots, port A for reconciliation, port B for the hash
     - 1 x 2P 512x32
   * - ``seed_ram``
     - core
     - seed words
     - 1 x 256x32
   * - ``toeplitz``
     - core
     - slot queue, window, C x 32 crosspoint array, accumulators, output register, seed control
     -
   * - ``key_if``
     - core, host
     - 32-byte asynchronous FIFO, key port
     -
   * - ``host_if``
     - core, host
     - input and output asynchronous FIFOs, packet decoder, basis queue, mask queue, output arbiter, registers
     -
   * - ``clock_reset``
     - all
     - test clock muxes, reset synchronizers, reset crossings
     -

The planned column count was 128, and the plan put the units at about 28,500
logic cells before buffering, with about 2,000 more for the verification
tag. The first synthesis gave 37,269 logic cells at 128 columns (run
``synth-1``), so the column count is set to 96, the setting nearest the
plan's 31,000 cells in the accepted range, which gave 35,822 (run
``place-1``). At 96 columns the chain is paced by the hash at full detector
rate, as the schedule table shows. The RTL changes since then took
synthesis to 37,912 logic cells at 96 columns (629,452 um2, 6,646 of them
flops, run ``closure-7``), and that count is the planned size in place of
the first estimate of 31,000. It leaves out the 2,091 buffers and 155 ties
of synthesis, which the floorplan removes or replaces. SRAMs, clock gates,
clock muxes and synchronizers sit behind wrappers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Writers
     - Readers
   * - 4 key banks
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.8
     - sifter, pass 1 sweep, gather
     - reconciliation
   * - 4 index tables
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.5 x 191.3
     - host
     - gather
   * - syndromes
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.8
     - reconciliation, peer words
     - reconciliation, ``SYNDROME`` packets
   * - seed
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.6 x 118.8
     - host
     - hash
   * - hash buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.5 x 219.8
     - final sweep (port A)
     - hash (port B)

* Bit ``x`` of a block in bank slot ``s`` lies in bank ``x mod 4``, word
  ``64s + x/64``, bit ``(x/4) mod 16``. One word address across the four
  banks is therefore a 64-bit line, bits ``64a`` to ``64a + 63``.
* Four bank slots serve three blocks and one scratch slot. Reconciliation
  always owns one slot as scratch: pass 1 writes its result there, and when
  the block leaves, the block's other slot becomes the next scratch. The
  sifter uses the three others for the open block and the blocks waiting.
* Permutation A fills tables 0 and 1 (index words 0 to 511 in table 0,
  512 to 1,023 in table 1), permutation B tables 2 and 3.
* The syndrome RAM holds the local syndromes of differing groups compactly,
  entry ``e`` in word ``e/4`` (words 0 to 127), and the peer's words at
  128 to 255. A peer word is folded into its local word on arrival, which
  leaves the position to correct.
* The hash buffer holds four slots of 128 words, slot ``q`` at words
  ``128q`` to ``128q + 127``. Slots are filled and hashed in block order.
* The seed RAM uses words 0 to 191.
* Macro area is 941,200 um2. The slow-corner clock-to-output of these macros
  is 4.9 ns (256x16) to 6.9 ns (2P 512x32) against an 8.695 ns period, so
  every macro output is captured in a flop next to its pins with no logic in
  between, and every macro input is driven from a flop through at most one
  mux. BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` high.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad ``core_clk``
     - 8.695 ns
     - everything but the port ends, all SRAMs
   * - ``det_clk``
     - pad ``det_clk``
     - 10 ns
     - detector capture and FIFO write side
   * - ``host_clk``
     - pad ``host_clk``
     - 20 ns
     - host and key port ends of the FIFOs
   * - ``scan_clk``
     - pad ``core_clk``, mode ``shift``
     - 50 ns
     - every flop

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Setup is
closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% on-chip variation. The functional clocks are mutually
asynchronous. Data cross only through Gray-pointer FIFOs and two-flop
synchronizers, whose paths are bounded by ``set_max_delay -datapath_only``
to one period of the faster clock, with ``set_false_path -hold``.

Clock pins are held to 150 ps of slew at the typical corner. Clock buffers
switch about 1.5 times slower at the slow corner, so both SDCs limit clock
paths to 0.22 ns there, and the tree is built to that limit. Every pin of
the routed tree is measured against it at each corner and in each mode.

In ``shift`` mode ``test_mode`` is high, the clock muxes of the detector and
host domains select the ``core_clk`` pad, reset synchronizers are bypassed
and all flops shift at 20 MHz. Clock gates (``sg13g2_slgcp_1``) sit in
wrappers with their test enable on scan enable. Scan has 16 chains, each of
one functional domain, balanced in length, stitched after placement.

Scan enable reaches every flop, so in ``shift`` every register is a port
register and the port skew budget (3% of 50 ns, 1.5 ns from the mean
arrival) holds the whole chip.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each clock enters on one pad, and its sinks lie where the floorplan puts
their units. Coordinates are from the core's lower-left corner.

.. list-table:: Clock entries and sinks (placement of run ``closure-9``)
   :header-rows: 1

   * - Clock
     - Pad and pin
     - Sinks
     - Sink centre
     - Distance from the pad
   * - ``core_clk``
     - east edge, (1,854, 900)
     - 6,154 registers, 12 SRAM clock pins, 182 clock gates
     - (1,153, 819)
     - 740 um
   * - ``det_clk``
     - west edge, mid-side, (-40, 900)
     - 260 registers of ``det_if`` at the band's west edge
     - (330, 1,198)
     - 670 um
   * - ``host_clk``
     - east edge, (1,854, 366)
     - 232 registers of the host and key FIFO ends, south-east to north-east
     - (1,534, 938)
     - 890 um

.. list-table:: ``core_clk`` sinks by unit
   :header-rows: 1

   * - Unit
     - Sinks
     - Clock gates
     - Centre
     - Spread (um)
     - From the pad (um)
   * - ``recon``
     - 2,094
     - 11
     - (898, 524)
     - 1,634 x 1,081
     - 1,332
   * - ``host_if``
     - 1,859
     - 97
     - (1,496, 903)
     - 1,126 x 1,727
     - 360
   * - ``toeplitz`` control and slots
     - 630
     - 18
     - (1,576, 783)
     - 475 x 1,096
     - 394
   * - ``index_tables``
     - 573
     - 8
     - (562, 850)
     - 1,298 x 1,623
     - 1,342
   * - hash array
     - 352
     - 4
     - (1,170, 1,352)
     - 668 x 367
     - 1,136
   * - ``key_if``
     - 334
     - 32
     - (1,687, 1,389)
     - 227 x 329
     - 656
   * - ``key_banks``
     - 180
     - 8
     - (523, 846)
     - 740 x 317
     - 1,384
   * - ``sifter``
     - 158
     - 7
     - (1,071, 768)
     - 1,156 x 775
     - 914
   * - ``hash_buffer``
     - 87
     - 3
     - (1,269, 1,001)
     - 759 x 352
     - 685
   * - ``seed_ram``
     - 77
     - 2
     - (1,174, 1,584)
     - 700 x 242
     - 1,364

The core clock's sinks spread over the whole core, with their centre 740
um west of the pad. Most clock gates serve 8 to 64 registers within 100 um.
The large groups are the parity register (512 flops, 275 x 435 um), the
gather ring (384, 237 x 525 um), the array's window, accumulators and
output register (96 to 128 each, across the 650 um wide array) and the
SRAM capture rows (32 to 48 flops along a pin edge up to 668 um long).

Wire and repeaters
""""""""""""""""""

Clock nets above the leaves are routed on Metal4 and Metal5 at the
default width, clear of the lower layers that carry pin access. The
platform's layer values give 0.63 and 0.68 ohm/um and 0.17 and 0.09 fF/um
for the two layers, about 0.66 ohm/um and 0.13 fF/um as the average that
every stage estimates these nets with. A rule of twice the width and
spacing was tried (trial t12r and run ``closure-10``). It routed clean,
but sign-off's extraction left 106 of those nets with pins outside their
parasitic network, so the trunk keeps the default width. At the slow
corner a buf_8 switches with about 0.34 kohm (0.75 ns/pF of output slew)
and a buf_16 with half of that. A buf_8 driving 700 um of this wire and a
few buffer inputs gives about 0.12 ns of slew from its drive and 0.09 ns
from the wire's own RC, 0.15 ns together, against the 0.22 ns clock slew
limit and the tree stage's 0.14 ns target. A branch therefore needs a
repeater only every 500 to 700 um, and the tree builder sizes its
segments from the same wire model rather than from a fixed spacing. The
100 um spacing of release 1.3's trees put up to ten buf_8 in a row between
the pad and the first gate, many of them driving one buffer and a few tens
of fF.

Tree
""""

* The tree builder makes an H-tree from the sinks' centre, reached from the
  pad by a trunk of buf_16, for each clock. Registers form one tree, and
  clock gates and SRAM clock pins another, each clustered by at most eight
  within 60 um (registers) or 100 um (gates and SRAMs).
* Every clock gate roots a tree of its own over its registers, built the
  same way. A gate with a large group adds one or two levels below itself.
* Clock nets whose slew exceeds 0.14 ns on the placement estimate, or
  0.18 ns on the global route's estimate, have their driver sized up one
  step, and are split only when the driver is already a buf_16 (a pad,
  gate or mux output is split at once).
* An SRAM clock pin whose driver stands more than 150 um away (a split
  round the macro) gets a buf_8 beside the pin.
* The ECO reads the clock pins once more on the routed and extracted
  design. A clock buffer with a load over 0.18 ns at the slow corner takes
  the next larger size. Where a buf_16 still misses, each far load that is
  a clock buffer moves to the middle of the path round the macros between
  the buf_16 and that buffer's own loads and takes at least a buf_8, so
  the wire is halved without a stage more. A far load of another kind
  gets a buf_8 repeater at the middle of the path. A route that detours
  round a macro is longer than either estimate sees, and the kit's Metal5
  capacitance is about half of what the extraction gives (run closure-11:
  0.155 pF estimated and 0.281 pF extracted on one branch across index
  table 1, 0.276 ns at its far leaf driver).
* Latency balancing then evens out the depth that gates, splits and
  uneven clusters leave. On the global route's estimate the latest
  register arrival of each clock is its target, and every subtree whose
  latest register ends 0.08 ns or more before the target, less the delay
  already put in front of its ancestors, gets a chain of delay cells and
  buffers at its root (a dlygate4sd3_1 for each 0.63 ns, a buf_1 for each
  0.11 ns left, the delays that they showed on trial t15). A whole gated
  group or ungated cluster thus moves together, and a register that a
  split left one level above its neighbours gets a chain of its own. The
  targets are kept from the first of three passes, and each later pass
  adds only what the first fell short by.
* SRAM clock pins are left early on purpose, up to 1.0 ns before the
  earliest register. A macro's clock-to-output is 4.9 to 6.9 ns at the slow
  corner and its read data are captured next to the pins, so an early
  macro clock adds directly to the tightest paths of the design. The
  macro's inputs come from flops through at most one mux and keep several
  nanoseconds of slack.

In ``shift`` mode the detector and host muxes pass the core clock. The host
mux takes it from a buffer beside the ``core_clk`` pad, ahead of the core
tree's root, since its tree spans the east edge. The detector mux takes it
from a leaf of the core tree near the band.

Budgets
"""""""

The clock budgets come from the timing budget of the core clock. The
longest register-to-register path of run ``closure-9`` (host decoder to
reconciliation state) took 5.55 ns from the launching clock pin to the
data pin and 0.37 ns of setup. Of the 8.695 ns period, 0.261 ns is setup
uncertainty, and 5% on-chip variation on each side of an insertion delay
of 2.5 ns takes 0.25 ns between launch and capture. A skew of 0.5 ns then
leaves such a path 1.8 ns of slack, and closes paths of up to 7.3 ns from
clock pin to data pin. A skew of 0.5 ns is also what hold repair covers
with a few delay cells on the short paths, where closure-9's 2.7 ns of
skew took 1,568 hold cells. The insertion budget of 2.5 ns holds the variation term to that
0.25 ns.

.. list-table:: Clock budgets at the slow corner
   :header-rows: 1

   * - Item
     - Budget
     - Measured over
   * - ``core_clk`` skew, mode ``func``
     - 0.50 ns
     - late arrivals at every register clock pin
   * - ``core_clk`` insertion, mode ``func``
     - 2.50 ns
     - latest late arrival, registers and SRAM clock pins
   * - SRAM clock pins, mode ``func``
     - from 1.00 ns before the earliest register to the latest register
     - late arrivals at the 12 SRAM clock pins
   * - ``host_clk`` and ``det_clk`` skew, mode ``func``
     - 0.50 ns each
     - late arrivals at every register clock pin
   * - distance from the mean, mode ``shift``
     - 1.50 ns
     - late arrivals without derate at every register clock pin (the
       sign-off port skew item)

Skew is the spread of the late arrivals at one derate. The early and late
derates of on-chip variation are counted in the timing paths, and the own
clock report prints the early-to-late spread too, as information. The
report (``scripts/clock_tree_report.tcl``) runs in ``make signoff`` on the
final database with extracted parasitics at both corners, judges the
budgets at the slow corner and fails when one is over. It also gives the
buffer levels per clock, the number of repeaters that drive a single
buffer and the number of delay cells, and the tree stage and the route
stage print the same table on their estimates.

Resets
------

The effect of each reset is given in the interface note. The minimum low time
is 200 ns for each reset pin. A reset passes into another domain through a
two-flop synchronizer there, so it takes at most three cycles of the
slowest clock (60 ns) plus the pad-to-flop delay to clear every domain that
it must clear, and the rest of the 200 ns covers the release of those
synchronizers. A FIFO between two domains is cleared when either side
resets, and holds its write and read ports closed until both sides are out
of reset.

Reset-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

A reset asserts without regard to the clock of the flops it clears, so a
register that it clears can change in the middle of a cycle of another
reset's flops that read it. The stream resets ``host_stream_rst`` and
``det_stream_rst`` are not among these, because they pass a two-flop
synchronizer under ``core_rst_n`` on both edges and reach the units two or
three core cycles after the pin falls. A crossing is a register or reset net
of one reset whose value reaches the D pin or clock-gate enable of a flop
that some pin leaves running while that reset is asserted, through logic
without a synchronizer. Test mode is left out, since the reset pins then act
directly on every flop.

``scripts/reset_crossings.py`` finds them in the synthesized netlist
(``make reset-crossings``). It takes the reset of each flop from its
``RESET_B`` pin back through buffers and the test muxes with ``test_mode``
at 0, the pins that assert each reset from the reset synchronizers, and the
synchronizers from the netlist's ``qkd_sync`` and ``qkd_reset_sync``
instances. It fails on any crossing that the table below does not list. A
destination register is listed when it starts with a name in the fourth
column.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Destination reset
     - Destination registers
     - At the assertion
     - Relied on
     - Bench run
   * - ``host_core_rst_n``
     - ``u_host_if.u_out_fifo.wr_rst_n``, ``u_host_if.u_out_fifo.wr_ptr``, ``u_host_if.u_out_fifo.u_rd_gray_sync.sync_out``
     - ``core_rst_n``, ``none``
     - ``u_host_if.u_arbiter``, ``u_host_if.u_events.pop_q``, ``u_host_if.u_mask``, ``u_recon``, ``u_toeplitz.slot_tag_open``, ``u_host_if.u_out_fifo.g_entry``
     - ``out_ready`` falls at any point of the cycle. The arbiter, the event
       queue's pop register, the mask queue and recon's packet register each
       take the word in flight as written or as not written.
     - The word is lost either way, since the FIFO is cleared. The stream
       reset follows before ``out_ready`` can rise again, returns the arbiter
       to idle, clears the mask queue and ends recon's packet. The pop enters
       ``pop_q`` alone, and an event counted as sent is sent again after
       ``REPLAY``.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_key_if.u_fifo.wr_rst_n``, ``u_key_if.u_fifo.wr_ptr``, ``u_key_if.u_fifo.u_rd_gray_sync.sync_out``
     - ``core_rst_n``, ``none``
     - ``u_toeplitz``, ``u_key_if.u_fifo.g_entry``
     - ``key_byte_ready`` falls. The hash counts the byte in flight as taken
       or keeps it, and the last byte of a key can set ``done_event`` and
       ``last_key_open``.
     - The byte is lost either way. At the stream reset the hash abandons
       the block whose key is being sent and, while ``last_key_open`` is
       set, the last complete key.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_key_if.fifo_core_rst_n``, ``u_key_if.u_fifo.u_rd_gray_sync.sync_out``
     - ``core_rst_n``
     - ``u_key_if.key_rd_ptr``
     - The enable falls while the synchronized read pointer clears, so
       ``key_rd_ptr`` keeps its value, takes the last pointer or takes 0.
     - ``key_rd_ptr`` does not take 0. Nothing in the RTL excludes that
       capture, and 0 is where a 256-byte key ends, see below.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_key_if.key_wr_ptr``
     - ``none``
     - ``u_toeplitz.last_key_end``
     - A key whose last byte is counted in this cycle records the end from
       the old or the cleared write pointer.
     - ``last_key_open`` is judged at the stream reset, two cycles later,
       and ``key_rd_ptr`` does not meet a wrong end before then.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_host_if.u_in_fifo.rd_valid``, ``u_host_if.u_in_fifo.rd_data``
     - ``core_rst_n``, ``none``
     - ``u_host_if.u_decoder``, ``u_host_if.own_valid``, ``u_host_if.own_block``, ``u_host_if.own_reason``, ``u_host_if.own_type``
     - ``in_valid`` falls and ``in_data`` clears. The decoder takes the word
       at the port or leaves it, and can take it with cleared data.
     - The stream reset clears the decoder. A word taken here belongs to a
       packet from before the reset, which the interface note lets the chip
       lose. A header taken with cleared data is not covered, see below.
     - ``host_reset_crossings``
   * - ``host_rst_n``
     - ``u_host_if.u_in_fifo.wr_rst_n``, ``u_host_if.u_in_fifo.wr_ptr``, ``u_host_if.u_in_fifo.u_rd_gray_sync.sync_out``, ``u_host_if.host_in_ready``
     - ``none``
     - ``u_host_if.u_in_fifo.g_entry``
     - An input FIFO entry takes the word in flight or not.
     - The cleared pointers free the entry, so it is never read.
     - ``host_reset_crossings``
   * - ``det_core_rst_n``
     - ``u_det_if.u_fifo.rd_valid``, ``u_det_if.u_fifo.rd_data``
     - ``core_rst_n``, ``none``
     - ``u_sifter``, ``u_host_if.u_basis``
     - ``entry_valid`` falls and ``entry_data`` clears. The sifter takes the
       entry in flight, and a basis word with it, or leaves both.
     - The detector stream reset follows, flushes the sifter's mask state,
       clears the basis queue and abandons the open block.
     - ``det_reset_crossings``
   * - ``det_rst_n``
     - ``u_det_if.u_fifo.wr_rst_n``, ``u_det_if.u_fifo.wr_ptr``, ``u_det_if.u_fifo.u_rd_gray_sync.sync_out``, ``u_det_if.dropped``, ``u_det_if.u_started_sync.sync_out``
     - ``none``
     - ``u_det_if.u_fifo.g_entry``
     - A detector FIFO entry takes the cycle in flight or not.
     - The cleared pointers free the entry, so it is never read.
     - ``det_reset_crossings``
   * - ``core_rst_n``
     - every register it clears (``*``)
     - ``none``
     - every register without reset (``*``)
     - A register without reset can load a value of the cleared state.
     - The core reset clears every register that reads these, and each is
       loaded again before it is read. This is not checked here.
     - ``core_reset``, ``all_resets``

The bench runs ``host_reset_crossings`` and ``det_reset_crossings`` start
from a core reset for each pair of rounds, run segment 0 and then segment 1,
and assert the reset in mid-traffic in each. A host round places the reset a
swept number of core cycles after a mark seen at the pins:

* the take of a one-word packet, two to six cycles before the reset, which
  spans the decoder's take of the word, the two writes of its ``DROPPED``
  event and the event's pop;
* the first byte of a burst at the key port, while the burst is still
  written into the key FIFO;
* the header of a ``PARITY`` packet, while recon writes its words;
* the first word after a 600 ns hold of the host output, while queued mask
  words are written as fast as the host reads them;
* the ``HASH_DONE`` of a 256-byte key whose last 20 bytes wait in the key
  FIFO.

After each reset the bench checks that every event arrives once across
``REPLAY``, that every block gets its outcome by the interface note, and
that no kept key loses or repeats a byte. A detector round resets in the
first block of the segment while entries flow into the sifter and checks
the ``ABANDONED`` event and the count of mask words. In sign-off the host run
has eight rounds and the detector run four. Counted by the probe below on
the same two sign-off entries, the eight host rounds meet two host output
FIFO writes in flight, one of them with the event pop, one key FIFO write
and one input word taken, and three of the four detector rounds meet an
entry taken by the sifter.

A reset that falls near a clock edge can leave each destination flop with
the old or the new value. The bench cannot see this, so ``make
reset-bench`` runs the same tests under ``tb/saury_qkd_reset_tb.sv``. In the
first core cycle of each host or detector reset it forces the destination
inputs of one crossing per run to their value from before or after the
assertion, taking each combination in turn, and it counts what was in
flight. A crossing is forced in its own run because the bench stops soon
after its first error.

.. list-table::
   :header-rows: 1

   * - Crossing forced
     - Rounds
     - Combinations reached
     - Result on the frozen RTL
   * - host output FIFO write
     - 64
     - arbiter against event queue, mask queue and recon, four each
     - pass
   * - key FIFO write
     - 64
     - ``key_byte_ready`` against ``key_wr_ptr`` at the hash, four
     - pass
   * - ``key_rd_ptr``
     - 64
     - held, last pointer, 0, with and without the last key open
     - fail
   * - input FIFO read
     - 120
     - ``in_valid`` against ``in_data`` at the decoder, four
     - fail
   * - detector FIFO read
     - 64
     - ``entry_valid`` against ``entry_data`` at the sifter, four
     - pass

Both failures are faults of the RTL at a reset crossing. They were not
fixed, since the RTL is frozen.

* ``key_rd_ptr`` loads the synchronized read pointer while
  ``fifo_core_rst_n`` is high. A host reset drops the enable and clears the
  pointer at once, so a capture of the cleared pointer with the enable still
  high gives 0. With a 256-byte key complete and 20 of its bytes still in the
  key FIFO, the last key's end is also 0, ``last_key_open`` clears before
  the stream reset, and the key is neither sent whole nor abandoned. The
  bench reports block 8 with 236 of 256 key bytes out and no ``ABANDONED``.
* The input FIFO's read register clears with ``host_core_rst_n``. When the
  decoder takes a header with ``in_valid`` from before and ``in_data`` from
  after the assertion, it reads type 0 and reports ``DROPPED`` (malformed,
  type 0, block 0) for a packet that the host never sent.

The probe also watches recon's own event queue for 32 core cycles after
each host reset asserts. It is full in all three rounds of
``host_reset_queue_full``, where recon's ``RECON_DONE`` of block 0 waits
behind its ``TAG`` and the reset loads ``ABANDONED`` for blocks 1 to 3, the
last of which the sifter completes in the reset's first core cycle. No
other run fills it.

Limits
------

.. list-table::
   :header-rows: 1

   * - Limit
     - Behaviour
   * - detector FIFO full
     - detector cycles are dropped and counted; the sifter later reports their slots as not kept
   * - basis queue empty
     - the sifter waits; the detector FIFO fills
   * - basis queue full
     - the ``BASIS`` packet is dropped (``OVERFLOW``)
   * - no free bank slot
     - slots are reported as not kept until a slot frees
   * - mask queue full (host output held, or a long packet leaving)
     - the sifter waits; the detector FIFO fills
   * - peer packet early, late or repeated
     - dropped (``UNEXPECTED``); the block waits for the right one
   * - permutation not ready
     - pass 2 waits for ``TABLE_COMMIT``
   * - all four hash-buffer slots full
     - the final sweep waits
   * - ``m`` of 0, or over ``L2``
     - the block is discarded (``DISCARDED``)
   * - tags differ
     - the block is discarded (``VERIFY_FAILED``)
   * - key FIFO full
     - the hash holds its pass until a byte leaves

Floorplan
---------

The core is a square sized so that standard cells and the macros (941,200
um2) fill 56% of it after routing. The plan took 610,000 um2 of cells with
scan, tree and repair. The first placements held about 750,000 um2 before
the clock tree (run ``place-1``), and routing added 18% for the tree, hold
and slew repair, to 908,755 um2 (run ``signoff-1``). The core is therefore
sized from the routed cell area, ``sqrt((908,800 + 941,200) / 0.56) =
1,814.4`` um on the site grid. Run ``route-2`` routed the present RTL in it
at 56.3% (913,120 um2 of cells). The die is 2,534 um square, set by the
core and the space for the core ring rather than by the 22 pads a side.

.. list-table:: Outline at RTL freeze (run ``route-2``)
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 2,534.0
     - 2,534.0
     - 6,421,156
   * - core
     - 1,814.4
     - 1,814.4
     - 3,292,047

The RTL was frozen with this outline at commit ``926165d``, the RTL of runs
``route-2`` and ``signoff-2``. From freeze on, an RTL change needs a reason
from a report, a review or a failing test, and the die size stays as it is.

Area budget
~~~~~~~~~~~

At 56% of the frozen core the standard cells may take 902,362 um2 after
routing. Release 1.2 routed 966,703 um2 (57.95%). The budget below takes
each class from the account of that build (run ``area-1``) and from what
the function and the kit need. The ties follow the kit's fanout limit of
eight pins, the clock leaves need buf_2 or buf_4 for eight sinks within
60 um, and the SRAM pins need a tie only where tied and a diode only on
tie nets. The classes that the function or the checklist fix (flops, scan,
gates, fanout repair, spares) keep their release 1.2 area, and the budget
keeps about 12,000 um2 in hand.

.. list-table:: Standard-cell area by class after routing (um2)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Budget
   * - logic gates of synthesis
     - 299,561
     - 300,000
   * - scan flops
     - 422,859
     - 423,000
   * - clock gates
     - 6,385
     - 6,400
   * - placement repair buffers (fanout, slew)
     - 60,677
     - 61,000
   * - clock-tree buffers
     - 69,435
     - 34,000
   * - ties
     - 48,974
     - 11,000
   * - SRAM pin buffers
     - 7,200
     - 7,200
   * - hold cells
     - 21,767
     - 26,000
   * - spares
     - 14,864
     - 14,900
   * - antenna diodes
     - 14,550
     - 5,000
   * - setup repair and ECO cells
     - 432
     - 2,000
   * - total
     - 966,703
     - 890,500

Coordinates are from the core's lower-left corner, and the positions below
are the plan's; the flow computes them from the core and macro sizes.

* West column (x 0 to 785), reconciliation. The index tables form two facing
  pairs, tables 0 (MX) and 1 (R0) on the south edge with a 120 um channel
  between them, and tables 2 (MX) and 3 (R0) on the north edge. Each pair's
  channel holds its address and output flops. The band between the pairs
  (y 500 to 1,160) holds the key banks as a 2 x 2 group with pins facing a
  central channel, the gather and reconciliation datapath in that channel,
  and ``det_if`` and the sifter against the west edge. A first global
  placement finds the median place of each table pair's control logic. The
  flops on that copy's two gated clocks (command register and write
  assembly) and their clock gates are packed in one block there
  and held while the second, timing-driven placement puts the logic around
  them, so that each gated clock tree stays one leaf wide.
* The host reset synchronizer is placed beside the host-domain flop nearest
  the ``rst_host_n`` pad, so that it shares a leaf of the host clock tree.
* East column (x 830 to 1,660), hash. The syndrome RAM and host output logic
  lie south, next to the host output pads. The hash buffer (MX, pins up) lies
  above them, the crosspoint array (about 650 x 500 um) above the buffer,
  and the seed RAM (R0, pins down) above the array, so that key words and
  seed words enter the array from opposite sides. Host input logic lies
  north, key FIFO and key port logic against the east edge.
* Pads: detector west (``det_clk`` on the mid-side pad facing the band),
  key port, clocks, resets and ``test_mode`` east, host input north, host
  output south. Supply pads are one IOVDD/IOVSS pair on each side and core
  VDD/VSS pairs one each on north, south and west and two on east, next to
  the hash array: 19, 22, 22 and 21 pads from west to east.
* Macros are R0 or MX only, with 40 um halos and soft blockages in channels
  that carry only macro pins.
* Each SRAM's read-data capture flops and their clock gate are fenced after
  global placement in a strip of rows just outside the halo along the pin
  edge, each flop at its pin, so that the gated clock's leaves never cross
  the macro. The hash buffer's and the seed RAM's pin edges face the array's
  fence, so their capture flops join the array's group instead and are
  placed at their pins just inside the fence. Each read-data pin drives a
  small buffer in the strip at the pin, and the buffer, the decap in the
  strip's gaps and any ECO cell placed there join the strip's group,
  because the legalizer moves every other cell out of a region into the
  full channel between the facing tables.
* Tie cells are shared. After the first global placement the tied pins of
  each group take one tie for at most eight pins within 60 um. At each
  SRAM, neighbouring tied pins share a tie at their middle pin, at most
  eight within 25 um of the pin edge, and each such tie net has a diode at
  that pin, as has every SRAM clock pin. Every other SRAM pin hangs on a
  short stub from a buffer at the pin and is left to the router's antenna
  repair.
* The array fills the slot between hash buffer and seed RAM, inside an
  exclusive fence. A buffer joins it when everything it drives lies in the
  array. An array cell may stand outside the slot only where one of its nets
  leaves the slot (key words from the hash buffer, seed words from the seed
  RAM's capture flops), and the floorplan check holds the placed and routed
  design to that.

Power
-----

Core VDD and VSS come from five pad pairs into a ring on TopMetal1 and
TopMetal2, with straps on TopMetal1 (vertical) and TopMetal2 (horizontal),
Metal1 rails, and over each SRAM a grid of Metal5 stripes across its Metal4
supply pins, joined to TopMetal1. Signals stay on Metal1 to Metal5. The
static drop is at most 2% per rail at 1.25 times full-load power, which is
1.6% at the workload's power, with current density within the technology
LEF's DC limits at 1.25 times. Full load is the testbench's sustained run.
TopMetal2 lines wider than 5 um keep 5 um to any neighbour that runs beside
them for over 50 um.

Faults of the frozen RTL
------------------------

Four bench runs show faults of the frozen RTL. They stay failing, each
with a row in the pending list, until a functional ECO fixes them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Fault
     - Seen as
   * - ``tag_wait`` (sign-off bench)
     - Recon queues sifted blocks in two entries, but the key-bank slots let
       three sifted blocks wait while a reconciled block's ``TAG`` waits on a
       host output that is read slowly. The third block overwrites the
       first entry of the queue. A host may read the output at any rate, so
       the traffic is legal. A pop at depth 2 in the cycle of ``block_done``
       also loses a block, because only entry 0 is written and the count
       stays 2, so entry 1 keeps the block that moved down. The new block's
       bank slot is never freed, not even by a host reset.
     - ``PARITY`` pass 1 of block 4 before the ``SYNDROME`` pass 2 of block 3,
       and blocks 1 and 4 never finish
   * - ``det_reset_started_order`` (sign-off bench)
     - The output arbiter takes the ``ABANDONED`` of a detector reset, which
       travels with the mask words, ahead of queued events. When the
       ``STARTED`` of the open block still waits in the event queue, for
       instance behind a full host output queue, the ``ABANDONED`` reaches
       the host first (model fault 4 under "Faults found")
     - ``ABANDONED`` (cause 1) of block 32 read as event 5, ahead of its
       ``STARTED`` (event 6)
   * - ``host_reset_crossings`` under the reset probe (``make reset-bench``)
     - ``key_rd_ptr`` can capture 0 from its clearing synchronizer at a host
       reset, see "Reset-domain crossings"
     - a 256-byte key neither sent whole nor abandoned
   * - ``host_reset_crossings`` under the reset probe
     - the decoder can take a header whose valid is from before the host
       reset and whose data is already cleared
     - ``DROPPED`` for a packet that the host never sent

While ``tag_wait`` and ``det_reset_started_order`` fail, the sign-off
mutant check cannot judge any mutant, because it needs every run to pass
with no mutant on.

ECO 1
-----

Release 1.7 fixes the four faults above and three more: a ``REPLAY`` count
over two host resets, the close of the last key after a core clock stop,
and key bits that scan could shift out. The RTL under ``rtl/`` stays as
released, and the changes are patches that the build applies to copies.
The patched RTL is laid out by the release's own flow, from synthesis to
GDS, inside release 1.6's die, pad ring and pin order, and is signed off
as the level ``saury_qkd_eco1``. The fixes below are derived from the RTL of
``recon``, ``sifter``, ``host_if``, ``host_if_events``, ``host_if_mask``,
``host_if_arbiter``, ``host_if_decoder``, ``qkd_async_fifo``, ``key_if``,
``toeplitz`` and ``clock_reset``. The bounds in this section were read from
that RTL and are not proved. The pipeline model checks the queue bound at
the new depth.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Fault
     - Unit
     - Flops added
     - Change
   * - queue of sifted blocks
     - ``recon``
     - 10
     - third queue entry (``queue_slot[2]``, 2 bits, ``queue_num[2]``, 8 bits), every loop over the queue taken to three entries
   * - order of a detector reset's ``ABANDONED``
     - ``sifter``, ``host_if``, ``host_if_mask``, ``host_if_events``
     - 5
     - the sifter loads its marker only once its own event register is empty, and the marker leaves only after the events queued before it (``marker_events_ahead``, 4 bits). The sifter abandons the block again at a host reset while the marker may be lost (``det_abandoned``)
   * - ``key_rd_ptr`` taking 0
     - ``toeplitz``
     - 0
     - the last key closes on ``key_rd_ptr`` only while ``host_core_rst_n`` is high
   * - decoder header at a host reset
     - ``host_if``
     - 2
     - the decoder's bus valid ``cmd_valid`` follows the taken word (``word_valid``) by one cycle and takes ``host_core_rst_n``, and a ``DROPPED`` of the host's own packets waits a cycle in ``own_pending`` before ``own_valid`` takes it with ``host_core_rst_n``
   * - ``REPLAY`` after a second host reset
     - ``host_if_events``
     - 3
     - ``carried`` counts the events after ``rd_ptr`` that the host output already carried, and adds to ``replay_count``
   * - last key after a core clock stop
     - ``toeplitz``
     - 0
     - the last key closes once ``key_rd_ptr`` has reached or passed its end
   * - key bits in the scan chains
     - ``clock_reset`` and the units that hold key bits
     - 2
     - the flops that can hold key bits are cleared over the first two ``core_clk`` edges in test mode, before any shift

Queue of sifted blocks
~~~~~~~~~~~~~~~~~~~~~~

The four bank slots bound the queue. Recon always owns its scratch slot, and
while a block is in hand (``unpushed``) it owns that block's slot as well.
At ``ST_PUSH`` the old scratch slot is freed and the pushed block's slot
becomes the scratch slot, so from ``ST_TAG_SEND`` until the next pop recon
owns one slot. The sifter owns the slot of its open block, and every queued
block keeps its own slot. Each slot has one owner, so

``queue_count + unpushed + open + 1 <= 4``

where ``open`` is 1 while the sifter holds a slot. The queue is deepest, at
three blocks, while recon waits in ``ST_TAG_SEND``, ``ST_DONE_EVENT`` or
``ST_IDLE`` and the sifter holds no slot. This is the state of ``tag_wait``:
a block's ``TAG`` waits on a host output that is read slowly, and the sifter
completes three blocks behind it. No fourth block can complete, because the
sifter then finds no free slot and reports its slots as not kept until
recon pushes the next block.

We give the queue a third entry rather than take the bank slot from the
sifter while two blocks wait. A withheld slot would report up to a full
block of slots as not kept each time a ``TAG`` waits, although the banks
have room for the block. The third entry costs 10 flops, and ``queue_count``
keeps its 2 bits, since the bound above never lets it reach 4. Abandoning a
block to make room is not a fix, because the interface note gives no such
cause and the bench fails on any ``ABANDONED`` outside a reset.

Every loop over the queue covers three entries:

* the free-slot loop at a host reset frees ``queue_slot[0..2]`` below
  ``queue_count``;
* a push writes entry ``queue_count`` (two bits, no longer ``queue_count[0]``);
* a pop moves entries 1 and 2 down by one, and a block completed in the same
  cycle goes to entry ``queue_count - 1`` (release 1.6 wrote only entry 0,
  which lost the block at depth 2, see "Faults of the frozen RTL");
* the abandon list takes ``queue_num[q]`` into entry ``q + unpushed`` for
  ``q`` from 0 to 2;
* the abandon count stays ``unpushed + queue_count + block_done`` in 3 bits.

At a host reset the abandon list starts with ``unpushed + queue_count +
block_done`` entries. A block that completes in that cycle still holds the
sifter's slot, so the bound gives at most three, with either three queued
blocks and none in hand, or a block in hand and at most two others. The
sifter leaves its segment at the reset and returns its slot, and only the
line already in flight can still complete a block in the next cycle
(``abandon_done``). That block held a slot at the reset, so it is one of the
three. Any further block needs a new ``START`` and 4,096 kept slots, at
least 1,024 detector cycles, and recon queues its ``ABANDONED`` events long
before that unless the host leaves the output unread. The list's four
entries therefore keep one spare, as in release 1.6.

Order of a detector reset's ABANDONED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ABANDONED`` of a detector reset (cause 1) stays a marker in the mask
queue. It closes the mask packet in front of it, carries no event number and
is not kept for a replay. Moving it into the event queue was weighed and
rejected: it would take a number and enter the replay record, the note's
numbering would change, and the marker's place behind the last mask word
of its segment would need a second ordering rule between the two queues.

Instead the marker waits for the events that were queued before it. Two
changes make this exact:

* The sifter loads its marker (``marker_load``) only while its own event
  register is empty (``!ev_valid``). A ``STARTED`` that still waits at the
  sifter's port for room in the event queue is thus pushed before the marker
  exists.
* When the marker enters the mask queue, ``host_if_mask`` loads
  ``marker_events_ahead`` (4 bits) with the events in the event queue after
  that cycle's push and pop, at most eight after a replay. Each event that
  ``host_if_events`` pops counts it down, the replay's own ``REPLAY`` word
  excepted. The arbiter picks the marker only when the count is 0, because
  ``host_if`` passes it the marker's valid only then, and the arbiter
  itself is unchanged. A host reset clears the count with the marker.

The arbiter keeps its priorities otherwise. Mask words ahead of the marker
still go first, and the marker still closes their packet, so mask words
keep slot order and the words of the next segment wait behind the marker.
While the count is above 0 recon packets and events leave as before, and
no new event can pass the marker: once the count reaches 0 the marker wins
the next packet boundary over every event. The delay is bounded by eight
events (16 words) and the recon packets that go ahead of them, and mask
words of the next segment queue meanwhile, up to the 32 entries that already
cover a held output.

The host then reads, for one segment, ``STARTED`` first, the segment's mask
words in slot order, and the ``ABANDONED`` of a detector reset after every
mask word of the segment and after every event that entered the event queue
before the marker. At a host reset the sifter's ``ABANDONED`` (cause 2)
travels in the event queue behind the block's ``STARTED``, and the replay
keeps that order. A ``STARTED`` or ``DROPPED`` that the host reset replaces
in the sifter's register is never sent, as before.

A host reset also clears the mask queue and the output FIFO, and with them
a marker that has not reached the host. The sifter is idle by then and recon
never held the block, so nothing else would report it. The sifter therefore
sets ``det_abandoned`` when it loads its marker and clears it at the next
accepted ``START`` or host reset. A host reset that finds the flag set loads
``ABANDONED`` (cause 2) for ``open_block`` even in ``IDLE``. ``open_block``
still holds the marker's block number, because only an accepted ``START``
or a running segment changes it, so one flop is enough. When the marker had
already left, the host reads a second ``ABANDONED`` for a block it no longer
holds open and ignores it. A host reset that meets the sifter in ``FLUSH``
or ``MARK`` abandons the block as in release 1.6.

Key read pointer and decoder at a host reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both crossings are fixed where the value is used. A flop that takes its
input in the core cycle in which ``host_core_rst_n`` asserts can settle to
the old or the new value, each bit on its own. Its value is used no earlier
than the next core edge, and we gate that use with the level of
``host_core_rst_n`` itself. If the reset asserted before the capturing edge,
the level is low through the whole following cycle, so the use is blocked.
If it asserts after the capturing edge, the captured value is a true one
from before the reset, and using it or not is both allowed. Gating the
capturing flop with the same reset, as ``key_rd_ptr``'s enable does in
release 1.6, is the race itself. A synchronously asserted copy of the reset
would come too late, because the decoder and the hash act on the captured
values in the two or three cycles before ``host_stream_rst``.

For the key read pointer, ``toeplitz`` gets the port ``host_core_rst_n``,
and ``last_key_open`` clears once ``key_rd_ptr`` has reached or passed
``last_key_end`` (below), only while ``host_core_rst_n`` is high and
``host_stream_rst`` is low. ``key_rd_ptr``
keeps its enable. It is decoded from Gray code through a chain of
synchronizer bits that clear one by one, so at the assertion it may take any
6-bit value. None of these can close the last key after the assertion, so a
key whose bytes may still be in the key FIFO is abandoned at the stream
reset. A key gets one of two outcomes at a host reset, for any settled
value:

* the core saw its last byte read before the reset asserted, and it is sent
  whole with ``HASH_DONE`` and no ``ABANDONED``;
* otherwise it gets ``HASH_DONE`` when its last byte entered the key FIFO
  and ``ABANDONED`` (cause 2) after the reset, and the host drops it.

The view of the read pointer lags the port by up to three core cycles, so a
key that left whole just before the reset can take the second outcome, as
the interface note allows.

For the decoder, exactly one flop samples ``host_core_rst_n`` for the
command bus. The decoder's word decision now goes to a new flop
``word_valid``, and its bus valid ``cmd_valid`` takes ``word_valid`` and
``host_core_rst_n`` one cycle later. Every unit, the basis queue and the
``CONFIG`` registers included, takes the bus only through ``cmd_valid``,
which keeps its name and its loads, so that the ECO leaves the units'
logic as it is. All units thus see one
synchronous valid, and a register kept through a host reset, such as the
``m`` of a ``LENGTH`` in ``toeplitz`` or the verify key, takes a word whole
or not at all. The decoder takes at most one word in two cycles, so its bus
registers (``cmd_type``, ``cmd_data`` and the others) hold the word through
the extra cycle and need no second stage.

The decoder keeps its rate of one word in two cycles. An event that a word
causes must still find its port free, and it now reaches its port three
cycles after the take instead of two, after the next word may have been
taken. When the decoder takes a word, ``hold`` is low, so every event port
is empty and at most two events are pending in the event queue. The
previous word's event then reaches its port in the next cycle, with at most
two events pending and no push in the cycle before. A sifter event is
pushed at once, since only a checked ``DROPPED`` of the host's own packets
goes ahead of it and none can be checked yet. Recon, the hash and the
tables queue their drops four deep and meet at most two words in flight.
The one collision left is a basis or ``CONFIG`` drop of the previous word
in the cycle in which the decoder drops the next one, which would meet in
the own event register. ``hold`` therefore also covers ``basis_drop`` and
``config_drop``, which holds the take for one cycle after such a word.

A ``DROPPED`` of the host's own packets first waits one cycle in the new
flop ``own_pending``. ``own_valid``, the event port's valid, takes it only
while ``host_core_rst_n`` is high, and it is the only flop here that
samples that reset. A drop decided in the cycle in which the reset asserts
is thus discarded, and ``hold`` covers ``own_pending`` as it covers
``own_valid``. A header taken with stale valid and cleared data (type 0)
therefore raises no ``DROPPED``, and a payload word taken that way (all
zeros) reaches no unit. A ``DROPPED`` that waited in ``own_valid`` from
before the reset keeps its place and is sent. A decoder drop is
reported one core cycle later than in release 1.6, and a basis or
``CONFIG`` drop two cycles later. Commands act one cycle later at every
unit, so the margins of ``PERM_SELECT`` and ``TABLE_COMMIT`` in the
interface note grow by one cycle.

The input FIFO's ``rd_data`` keeps its reset. Leaving the reset out would
remove the type-0 header, but the probe forcing single flops would still
let the decoder take a word while ``cmd_type`` keeps an older header's
type, so the gate above is needed in any case.

The chip then takes a packet that is in flight at a host reset whole, as a
prefix of its words or not at all, and never takes a word that the host did
not send. No ``DROPPED`` or other event is raised for a packet that the host
never sent, for either settled value of ``in_valid`` and ``in_data``.

Both gates rely on ``core_clk`` running while the reset is low. The
interface note requires it to run for at least three cycles while any reset
pin is low, and otherwise a core reset. At power-up ``rst_core_n`` clears
every flop, and ``host_core_rst_n`` follows ``rst_host_n & rst_core_n``, so
both gates stay shut until the core has left reset.

REPLAY count over two host resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.6, ``host_if_events`` cleared ``sent`` at every host reset and
gave ``REPLAY`` the count ``sent_after`` alone. A second host reset before
the replayed events left the chip lost the count of the events that the
first reset had stepped back over, so the second ``REPLAY`` named event 1
with detail 3 while events 1 to 4 were sent again. ``carried`` now counts
the events after ``rd_ptr`` that the host output carried before. It steps
down on each pop and, at a host reset, becomes ``carried + sent_after``,
which is also the new ``replay_count``. It needs 3 bits, since the detail is
at most 4. The bench run ``host_reset_double_replay`` covers the case.

Key end after a core clock stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key FIFO's read pointer reaches the core through a Gray-code
synchronizer, one step a core cycle while both clocks run. While
``core_clk`` is stopped the key user can read several bytes, and after the
restart the core's copy can step from before ``last_key_end`` to past it in
one cycle, so an equality never held and the key read whole was abandoned
at the next host reset. The close now tests the 6-bit difference
``key_rd_ptr - last_key_end`` below 32, the FIFO's depth. The pointer is at
most 32 entries behind the end, so the difference is 32 or more while the
key still has bytes in the FIFO. The other compares of pointers from
another clock are the async FIFOs' full and empty flags and the host input
ready. Each moves by one step from its own side and only needs to see the
far pointer late, so none has this fault. The bench run
``key_read_clock_stop`` covers the case.

Key bits at test entry
~~~~~~~~~~~~~~~~~~~~~~

Full scan lets a tester shift out every flop on the host output pads. In
release 1.6 test mode cleared nothing, so the key FIFO entries (the last 32
bytes of a key) and the hash's accumulators and output register could
leave on ``host_out_data`` after a key had been read. The patch clears
every flop that can hold key bits over the first two ``core_clk`` edges
after ``test_mode`` rises, and holds scan enable and the scan outputs low
until then. The integration notes, section "Test mode and scan", give the
rule and the 1,194 flops that are cleared without a reset. The two entry
flops ``test_seen`` and ``test_ready`` have no reset and stay out of the
chains (``scan_stitch`` ties each one's scan input to its own data input),
because a reset or a shift could otherwise end the clear early. The read
registers of the key banks and the hash buffer capture 0 while
``test_mode`` or ``test_ready`` is high, so a capture edge in test mode
cannot load a key word from a macro. The SRAM contents are not cleared,
since the chains do not reach them.

The own check ``scan_key`` reads a key through the key port of the final
netlist, raises ``test_mode``, resets and scan enable together, shifts every
chain out, and fails if a register holds four or more consecutive bytes of
that key or if the scan outputs are not low over the two entry edges.

Numbers at the wrap
~~~~~~~~~~~~~~~~~~~

Block and event numbers count modulo 256. The fixes compare none of them
by size:

* Queue entries hold the block number as the sifter gives it, and a block's
  place in the queue, not its number, decides its order. Blocks 254, 255, 0
  and 1 queue and abandon like any others.
* ``marker_events_ahead`` counts events, not event numbers, so it does not
  see the wrap of ``wr_ptr`` and ``rd_ptr``, and the ``REPLAY`` number after
  a host reset near the wrap is taken as in release 1.6.
* The host matches ``STARTED`` and ``ABANDONED`` by the 8-bit block number.
  The interface note requires the block number ``S`` of a ``START`` after a
  host reset to give ``(S - b) mod 256`` from 1 to 127 for every block ``b``
  that may still be reported, so an old block's ``ABANDONED`` after the wrap
  is not taken for a new block.
* The key pointers are FIFO pointers and do not involve block numbers.

Reset-domain crossings after ECO 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the table that ``scripts/reset_crossings.py`` reads for the
patched netlist (``--title "Reset-domain crossings after ECO 1"``). We wrote
it from the patch and then ran the query on the patched RTL's synthesis by
the frozen settings. In run eco1-2 it found 225 crossings to 1,107
registers, all in the table, against 219 to 1,031 in release 1.6. Against the table of release
1.6, the rows of ``key_rd_ptr`` and of the input FIFO read are changed, two
rows from ``host_core_rst_n`` itself are new, and no row goes. The added queue entry, counter, marker gate and
``det_abandoned`` lie inside ``core_rst_n`` and cross nothing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Destination reset
     - Destination registers
     - At the assertion
     - Relied on
     - Bench run
   * - ``host_core_rst_n``
     - ``u_host_if.u_out_fifo.wr_rst_n``, ``u_host_if.u_out_fifo.wr_ptr``, ``u_host_if.u_out_fifo.u_rd_gray_sync.sync_out``
     - ``core_rst_n``, ``none``
     - ``u_host_if.u_arbiter``, ``u_host_if.u_events.pop_q``, ``u_host_if.u_mask``, ``u_recon``, ``u_toeplitz.slot_tag_open``, ``u_host_if.u_out_fifo.g_entry``
     - ``out_ready`` falls at any point of the cycle. The arbiter, the event
       queue's pop register, the mask queue and recon's packet register each
       take the word in flight as written or as not written.
     - Unchanged. The word is lost either way, the stream reset returns the
       arbiter to idle and clears the mask queue with its marker and
       ``marker_events_ahead``, and an event counted as sent is sent again
       after ``REPLAY``.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_key_if.u_fifo.wr_rst_n``, ``u_key_if.u_fifo.wr_ptr``, ``u_key_if.u_fifo.u_rd_gray_sync.sync_out``
     - ``core_rst_n``, ``none``
     - ``u_toeplitz``, ``u_key_if.u_fifo.g_entry``
     - ``key_byte_ready`` falls. The hash counts the byte in flight as taken
       or keeps it, and the last byte of a key can set ``done_event`` and
       ``last_key_open``.
     - Unchanged. The byte is lost either way, and at the stream reset the
       hash abandons the block being sent and, while ``last_key_open`` is
       set, the last complete key.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_key_if.fifo_core_rst_n``, ``u_key_if.u_fifo.u_rd_gray_sync.sync_out``
     - ``core_rst_n``
     - ``u_key_if.key_rd_ptr``
     - ``key_rd_ptr`` can take any 6-bit value, since each synchronizer bit
       of the Gray-coded pointer clears on its own.
     - Any value is harmless, because ``last_key_open`` closes on
       ``key_rd_ptr`` only while ``host_core_rst_n`` is high.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_toeplitz.host_core_rst_n``
     - ``core_rst_n``
     - ``u_toeplitz.last_key_open``
     - The close of the last key is allowed or blocked in the cycle in which
       the reset asserts.
     - A close allowed there uses a ``key_rd_ptr`` taken before the
       assertion, which is a true pointer. A value taken at the assertion
       is used a cycle later, when the level is stably low.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_key_if.key_wr_ptr``
     - ``none``
     - ``u_toeplitz.last_key_end``
     - A key whose last byte is counted in this cycle records the end from
       the old or the cleared write pointer.
     - ``last_key_open`` is judged at the stream reset and cannot close
       before then, so a wrong end is never compared.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_host_if.u_in_fifo.rd_valid``, ``u_host_if.u_in_fifo.rd_data``
     - ``core_rst_n``, ``none``
     - ``u_host_if.u_decoder``, ``u_host_if.own_pending``, ``u_host_if.own_block``, ``u_host_if.own_reason``, ``u_host_if.own_type``
     - ``in_valid`` falls and ``in_data`` clears. The decoder and the own
       event register take the word at the port, leave it or take it with
       cleared data, each flop on its own.
     - Nothing taken here is used before the next edge, where ``cmd_valid``
       and ``own_valid`` take ``host_core_rst_n``. The stream reset clears
       the decoder, and a drop left in ``own_pending`` is discarded.
     - ``host_reset_crossings``
   * - ``host_core_rst_n``
     - ``u_host_if.host_core_rst_n``, ``u_host_if.u_decoder.host_core_rst_n``
     - ``core_rst_n``
     - ``u_host_if.u_decoder.cmd_valid``, ``u_host_if.own_valid``
     - ``cmd_valid`` takes the decoder's word or not, and ``own_valid``
       takes the drop in ``own_pending`` or not.
     - The decoder's word at that edge was taken before the assertion and is
       a word the host sent, and every unit sees the one settled valid, so
       the word is taken whole by all or by none. A ``DROPPED`` not taken
       is lost, as the note allows for a packet in the input queue.
     - ``host_reset_crossings``
   * - ``host_rst_n``
     - ``u_host_if.u_in_fifo.wr_rst_n``, ``u_host_if.u_in_fifo.wr_ptr``, ``u_host_if.u_in_fifo.u_rd_gray_sync.sync_out``, ``u_host_if.host_in_ready``
     - ``none``
     - ``u_host_if.u_in_fifo.g_entry``
     - An input FIFO entry takes the word in flight or not.
     - Unchanged. The cleared pointers free the entry, so it is never read.
     - ``host_reset_crossings``
   * - ``det_core_rst_n``
     - ``u_det_if.u_fifo.rd_valid``, ``u_det_if.u_fifo.rd_data``
     - ``core_rst_n``, ``none``
     - ``u_sifter``, ``u_host_if.u_basis``
     - ``entry_valid`` falls and ``entry_data`` clears. The sifter takes the
       entry in flight, and a basis word with it, or leaves both.
     - Unchanged. The detector stream reset follows, flushes the sifter's
       mask state, clears the basis queue and abandons the open block.
     - ``det_reset_crossings``
   * - ``det_rst_n``
     - ``u_det_if.u_fifo.wr_rst_n``, ``u_det_if.u_fifo.wr_ptr``, ``u_det_if.u_fifo.u_rd_gray_sync.sync_out``, ``u_det_if.dropped``, ``u_det_if.u_started_sync.sync_out``
     - ``none``
     - ``u_det_if.u_fifo.g_entry``
     - A detector FIFO entry takes the cycle in flight or not.
     - Unchanged. The cleared pointers free the entry, so it is never read.
     - ``det_reset_crossings``
   * - ``core_rst_n``
     - every register it clears (``*``)
     - ``none``
     - every register without reset (``*``)
     - A register without reset can load a value of the cleared state.
     - Unchanged. The core reset clears every register that reads these, and
       each is loaded again before it is read. This is not checked here.
     - ``core_reset``, ``all_resets``

``cmd_valid`` and ``own_valid`` are the only destinations of
``host_core_rst_n`` used as data in ``host_if``. The units behind the bus
read a flop of the core domain and are no crossing destinations. The reset
probe runs on the patched RTL and their results are given under "Bench and
probe at ECO 1".

Bench and probe at ECO 1
~~~~~~~~~~~~~~~~~~~~~~~~

The test patch adds runs to the copies of the signoff testbench and the
reset probe. Seven new bench runs join existing sign-off entries, so the
bench keeps twelve. Two more runs are too long for the bench and run only
under the probe.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - What it checks
     - Where it runs
   * - ``tag_hold``
     - The ``TAG`` of block 1 waits while blocks 2 to 4 are sifted, so recon
       holds three queued blocks, and the host then leaves its output
       unread for 40 us. Every block must be reconciled once, in order.
     - entry 12, probe
   * - ``tag_hold_reset``
     - The same state meets a host reset after 10 us. Blocks 1 to 4 must
       each be abandoned (cause 2), and the segment runs again under new
       numbers.
     - entry 12, probe
   * - ``number_wrap``
     - Blocks 252 to 1 and event numbers across 256, with a host reset
       while blocks 255, 0 and 1 are open and five reports wait in the chip.
     - entry 6
   * - ``det_reset_host_reset``
     - A detector reset's ``ABANDONED`` waits in the mask queue behind a
       held output, and a host reset clears it. Block 4 must still be
       abandoned once, now with cause 2.
     - entry 3
   * - ``host_reset_double_replay``
     - The host reads events 0 to 4, resets the host port, reads ``REPLAY``
       and resets it again within a ``host_clk`` cycle, before the replayed
       events leave. The second ``REPLAY`` must name event 1 with detail 4.
     - entry 7
   * - ``key_read_clock_stop``
     - ``core_clk`` stops while the key user reads the rest of a complete
       key and the start of the next, then runs again, and a host reset
       follows before the next key completes. The key read whole must not
       be abandoned, and the next one must.
     - entry 2
   * - ``key_end_crossings``
     - Sixteen host resets, each zero to seven core cycles after the last
       byte of a complete key leaves the key port.
     - probe
   * - ``queue_pop_done``
     - Recon pops its queue of sifted blocks in the cycle in which the
       sifter completes a block, at depth 1 and at depth 2 (below). Every
       block must be reconciled once, in order, with its key.
     - probe
   * - ``test_entry``
     - ``test_mode`` rises with the reset pins and ``host_in_valid`` high,
       and each reset pin then falls on its own. The host and key outputs
       must stay low, ``host_out_data`` until the two entry edges have
       passed, and the chip must finish a block after the start-up resets.
       Under the probe, every reset output must stay asserted and scan
       enable low over two ``core_clk`` edges, and then follow its pins with
       no clock edge.
     - entry 8, probe

The sign-off entries of ``saury_qkd_eco1`` are these.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Entry
     - Runs
   * - 1
     - ``workload``
   * - 2
     - ``high_error``, ``seed_change``, ``key_read_clock_stop``
   * - 3
     - ``det_reset``, ``det_reset_crossings``, ``det_reset_host_reset``
   * - 4
     - ``host_reset``, ``host_reset_replay``, ``host_reset_queue_full``
   * - 5
     - ``all_resets``, ``host_reset_block_end``
   * - 6
     - ``peer_order``, ``number_wrap``
   * - 7
     - ``perm_rewrite``, ``host_reset_double_replay``
   * - 8
     - ``backpressure``, ``test_entry``
   * - 9
     - ``verify_fail``, ``core_reset``
   * - 10
     - ``exchange``, ``pipeline_three_stale_events``, ``discard_ring``, ``perm_timing``
   * - 11
     - ``exchange_tag_after_send``, ``host_reset_crossings``
   * - 12
     - ``tag_wait``, ``det_reset_started_order``, ``tag_hold``, ``tag_hold_reset``

Every entry passes on the patched copies. In the sign-off run of
``eco1-2`` the twelve took 45 s of simulation together, more than the 40 s
that the sign-off command advises, which slows the gate-level runs and
mutants but fails no item. In a ``make function-eco1`` run beside two
syntheses they took 39.8 s. ``queue_pop_done`` (58 s) and
``key_end_crossings`` run only under the probe, so the sign-off bench never
reaches a pop that meets a completed block, and the coverage report lists
that branch of ``recon`` as not reached.

With coverage and mutants on the same copies, the runs reach 98.9% of the
RTL's lines and 98.1% of its branches. The full draw catches 27 of 30, and
its three survivors are those of "Mutants that no bench run kills" (the
index table's read enable, the core reset synchronizer's first stage and
the hash buffer's port A write enable). The control draw catches 19 of 20
and proves one more mutant equivalent (the detector FIFO's drop test). Its
survivor holds ``test_ready`` at 0 in the detector reset's test-mode gate,
so the detector domain stays in reset for the whole of test mode. The bench
cannot see that reset at the ports. The probe run ``test_entry`` reads it,
and on a copy of the RTL with that mutant made by hand it failed with::

    ERROR at 1188.5 ns: test mode, 2 core_clk edges after entry, pins 111, host_in_valid 1: det_rst_n 0 (expected 1)

The patch leaves ``index_table_ram`` as it is, so ``make formal``'s proof
of the first survivor stands. It adds the test entry inputs to
``hash_buffer`` and ``qkd_reset_sync``. The proof of the hash buffer's
survivor was not run again, and holds on the argument that those inputs
are 0 in functional use, where the proof's assumptions apply. The reset
synchronizer mutant stays neither killed nor proved.

``make reset-bench-eco1`` builds the probe on the patched copies and runs
the release 1.6 list followed by the runs of the ECO. The runs that force a
single flop were retargeted after the RTL patch moved the bus valid into the
decoder. ``word_valid`` now takes the decoder's word and ``cmd_valid`` takes
``word_valid`` and ``host_core_rst_n``, and a decoder ``DROPPED`` waits in
``own_pending`` until ``own_valid`` takes it with ``host_core_rst_n``. The
``bus`` run therefore forces ``u_host_if.u_decoder.cmd_valid`` and
``u_host_if.own_valid``, the two flops that now sample the reset, where it
forced the removed ``u_host_if.cmd_valid`` and ``own_checked`` before. The
``decoder`` run forces ``word_valid`` as one more decoder flop. Its force of
the decoder's ``cmd_valid`` is kept, but that flop no longer samples the
input, so the shadow decoder gives it the value the design takes.

All 17 runs pass on the patched copies, and every one of the 73 cover points
is reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Crossing forced
     - Result and covers
   * - release 1.6 list, 11 runs
     - as in "Reset-domain crossings"
     - pass, including the ``key_rd_ptr`` and input FIFO read runs that
       fail on the frozen RTL
   * - ``host_reset_crossings``, 240 rounds
     - one decoder flop (16 flops, ``word_valid`` among them, and the own
       event register) against the rest of the decoder
     - pass; 33 words taken at an assertion, each flop on its own side 2
       or 3 times, each pair of sides 5 or 6 times
   * - ``host_reset_crossings``, 120 rounds
     - ``u_host_if.u_decoder.cmd_valid`` and ``u_host_if.own_valid``
     - pass; a word in ``word_valid`` at 2 assertions (taken once, left
       once), a ``DROPPED`` in ``own_pending`` at 12 (6 each way)
   * - ``host_reset_crossings``, 64 rounds
     - ``key_rd_ptr`` bits mixed from held, last and cleared values, or
       set to the last key's end
     - pass; 40 mixed, 8 at the end of an open key
   * - ``key_end_crossings``, 16 rounds
     - the last key's close, allowed or blocked
     - pass; a close at 2 assertions
   * - ``tag_hold``, ``tag_hold_reset``
     - none
     - pass; three queued blocks 6 times over the probe runs
   * - ``queue_pop_done``, 32 rounds
     - none
     - pass; a pop with a completed block at depth 2 in 4 rounds and at
       depth 1 in 3

The bus and decoder runs meet few words at an assertion, because only one
host round in two places the reset near a one-word packet, so each side of
the bus valid is reached once.

Review row E9 is reached by ``queue_pop_done``. A block completes at a
fixed delay after its last slot at the detector pins, and recon pops its
queue at a fixed delay after the host reads the ``TAG`` word that lets the
``TAG`` finish. Both delays were taken from runs of the probe, and the host
reads that word 142 to 182 ns after the detector resumes, in 10 ns steps,
each step at four phases of the core clock. The probe counts the pops that
meet ``block_done`` at each depth and fails when either depth is missed.
On the patched RTL every block is reconciled once, in order, with its key.
The same run on the frozen RTL (probe built with ``FROZEN_RTL``) meets the
state in its first round, at 314,683.5 ns, and fails::

    ERROR at 353265.6 ns: second PARITY pass 1 of block 3

Recon had taken block 2, entry 1 kept block 3 where block 4 belonged, and
block 4 was lost. A round whose pop comes a cycle after ``block_done`` fails
on the frozen RTL with the third queue entry instead (``PARITY pass 1 of
block 4 before the SYNDROME pass 2 of block 3``). The run depends on those
two delays, so an RTL change that moves either of them can make it miss the
state, which the probe's cover then reports.

Layout of the ECO
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized by the frozen synthesis script and settings
and laid out by the release's own flow (``make eco1-gds``) in a build folder
of its own, with every stage and setting of release 1.6: floorplan, pad
ring, macros, power grid, placement, scan stitching, clock tree, routing,
the timing ECO stage, decap, filler, fill and the GDS with seal ring. The
floorplan sizes the core from the planned cell and macro area, not from the
netlist, so the die (2,534 um), the core (1,814.4 um) and the pads are
release 1.6's. The ``[frozen]`` table of ``saury_qkd_eco1`` compares pins,
pin order and outline with release 1.6's final database. Cells, clock trees
and routes are new, so placement and clock tree are not compared.

Synthesis of the patched RTL gives 40,037 logic cells, 2,126 more than
release 1.6, most of them the clear gates of the 1,194 reset-less flops
that can hold key bits. After routing the standard cells take 898,511 um2,
a utilization of 55.88% against the 56% limit (release 1.6 55.22%, run
eco1-2). The clock tree stage built two more buffer levels on the patched
netlist, and the ``core_clk`` insertion delay is 3.085 ns at the slow
corner, over the 2.5 ns budget of section "Budgets" (release 1.6 2.479 ns).
Setup and hold close with it at sign-off, and the miss stays open until a
new layout mends it.

The database ECO that copied the changed cones into release 1.6's layout is
not used. Its scripts stay in ``eco/eco1`` outside the build and CI, and
run from the Makefile of commit ``a230f57``.

Mutants that no bench run kills
-------------------------------

The sign-off mutant draw leaves a few mutants alive. With the index tables'
control split per table pair, the full draw catches 27 of 30 and the control
draw 20 of 20, and the first three rows below are the survivors. On
ECO 1's copies the control draw also leaves the test entry mutant of
section "Bench and probe at ECO 1".
The last two rows are the survivors of the earlier draw (26 of 30 and 19
of 20 at commit ``b7d1f70``), which the present draw does not pick. A new
survivor of the split, pair B's write count taken from the header, is
killed by the out-of-range writes to permutation B in ``backpressure``.

We looked for a killing bench run for each row and found none, so no bench
check was added. Two of the present survivors are proved to leave every
value that another unit takes unchanged in the cycles in which it takes
it, for every input sequence that the assumptions below allow. The reset
synchronizer mutant is neither killed nor proved. The reasons for the last
two rows come from reading the RTL and are not proved.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Mutant
     - Verdict
     - Reason
   * - ``index_table_ram``: the read register also loads on a write
     - proved (``table_ram.sby``, ``table_collision.sby``)
     - The read register then takes the written word two cycles after each
       write. The gather samples it only in the third cycle after its own
       read, when it holds that read's word in both copies. Only a write
       in the cycle of a gather read of the same table would show, and
       ``index_tables`` drops every ``TABLE_WRITE`` to a permutation that
       the gather can use.
   * - core reset synchronizer, first stage stuck at 1
     - survivor
     - The core leaves reset one ``core_clk`` cycle earlier, while the
       stream resets and the FIFO sides release as before. Neither this
       document nor the interface note gives a cycle-exact latency from a
       reset's end to any port, and the first host word reaches the core at
       least three host cycles after the release. No legal sequence kills
       it, and there is no equivalence to prove, because the outputs do
       move by one cycle.
   * - ``hash_buffer``: port A write enable stuck at 1
     - proved (``hash_buffer.sby``)
     - Port A then repeats the last loaded address and data in every cycle.
       That changes a word only from a random start or after a core reset
       has cut a write short, and recon writes every word of a slot before
       the hash reads it.
   * - ``index_tables``: last word of ``TABLE_WRITE`` never seen
     - survivor
     - A table write also needs the ``TABLE_WRITE`` type and an index of 2
       or more. The decoder sends every header before its payload, so the
       next such word belongs to a later ``TABLE_WRITE`` whose header has
       cleared the write state already.
   * - host input FIFO: ``full`` stuck at 0
     - survivor
     - ``host_if`` writes the FIFO only when its own ready flop allows, which
       it computes from a copy of the write pointer. The FIFO's ``full``
       drives only an unconnected ready output.

Proofs of the surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proofs run under SymbiYosys with Yosys and the slang front end, from
``formal/run.sh`` (``make formal``), which is not part of CI. The script
makes each mutated copy from the RTL file with sed, renames its module and
fails when the substitution changes another number of lines than expected.
Each miter drives the original unit and the mutated copy with the same
inputs and asserts that the value another unit takes is equal in the cycles in
which that unit takes it. These cycles were read from the consumer's RTL.

Every run steps both clock phases (``multiclock on``), so the kit's
latch-based clock gate is modelled as a latch open while the clock is low.
Each input comes from a flop and changes only after a rising edge, and the
reset is low in the first cycle and otherwise free. The reset therefore
asserts at the start of a cycle in the proofs. The unit's flops sample
nothing inside a cycle, so an assertion at any other point of the cycle
acts the same.

We took these abstractions:

* Each SRAM macro is replaced by a plain behavioural memory with the
  macro's pins. It follows the kit's model, including the write-through on
  a write with ``A_REN`` high and the old word for a port-B read that meets
  a port-A write of the same word. The BIST pins are ignored, since the
  design ties them inactive.
* The memory is compared at one word whose address is free but fixed for
  the run, and a read of that word is what the assertion checks. Because
  the address is arbitrary, this covers every word.
* In the collision proof the index table macro's read data are left free,
  as the property concerns requests only.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Proof
     - Engine
     - Claim and assumptions
   * - ``table_ram.sby`` (task ``mutant``)
     - smtbmc, Yices, k-induction
     - ``index_table_ram`` and its mutant give the same ``rdata`` in the
       third cycle after every request with ``en`` high and ``we`` low
       (the gather's ``fetch_pipe[2]`` and ``index_tables``'
       ``rd_table_q[2]``). The copies start with the same memory word. No
       other assumption is needed.
   * - ``table_collision.sby`` (task ``prove``)
     - ABC PDR
     - In the original ``index_tables``, no table has its write and a
       gather read in the same cycle, from the reset on. Pass 2 starts only
       with ``perm_ready`` (interface note, "Permutations", and recon's
       ``ST_PERM_WAIT``). The gather reads only after a pass 2 has started
       since the reset (this document, "Memories", and ``recon_gather``'s
       active flag). A payload word carries its header's type and aux, a
       header never carries ``cmd_drop``, and no payload word follows a
       dropped count word (interface note, "Host input packets", and the
       decoder's RTL).
   * - ``hash_buffer.sby`` (task ``mutant``)
     - smtbmc, Yices, k-induction
     - ``hash_buffer`` and its mutant give the same ``buf_b_rdata`` in the
       third cycle after every read (toeplitz's ``word_token[3]``). A word
       is assumed to be read only after a write of it was requested in an
       earlier cycle since the last core reset (interface note,
       "Where requests meet" and "Starting and resets", and this document,
       "Memories"). Both copies' port-A flops may start with different
       contents.

The two index table proofs together cover the first mutant. The step
between them was read from the RTL and not proved. ``index_tables`` routes
a table's ``rdata`` to the gather only through ``rd_table_q[2]``, three
cycles after a read with that table selected.

Each proof was also run on a bad input, where it must fail. ``make formal``
passes only when the proofs pass and these runs fail at the output
assertion (``output_equal``) or at a collision assertion (``_apart``).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - Bad input
   * - ``table_ram.sby`` ``bad``
     - the read register never loads
   * - ``table_ram.sby`` ``collide``
     - the mutant, with a write in the cycle of a gather read counted as a
       gather read
   * - ``table_collision.sby`` ``bad``
     - the control's ``IN_USE`` check removed
   * - ``hash_buffer.sby`` ``bad``
     - port A's write enable stuck at 0
   * - ``hash_buffer.sby`` ``free_reads``
     - the mutant, with reads of words not written since the reset allowed

The bad runs are bounded (``mode bmc``, 16 steps of half a cycle, 40 for
``table_collision``) and leave the induction invariants out. The two miters
are proved by k-induction at 16 steps, with invariants asserted in the
harness, and ``table_collision`` by PDR. All eight runs took 23 s on two
cores. The proofs took 6 s (``hash_buffer``), 10 s (``table_ram``) and 3 s
(``table_collision``), and each bad run failed within 1 s, at step 7 or 9.

These limits remain:

* The behavioural memories follow the kit's simulation model. The macro's
  own behaviour for a port-B read that meets a port-A write of the same
  word was not read from its datasheet. With the hash buffer mutant, port A
  keeps writing the last word written to a slot while the hash reads that
  slot, so such a collision would occur on silicon.
* The assumptions rest on this document, the interface note and the RTL of
  recon, the gather, toeplitz and the decoder, which were read but are not
  part of the proofs.

Model check of the reconciliation exchange
------------------------------------------

We wrote two Murphi models of reconciliation after the RTL froze (commit
``926165d``), from this document, the interface note and, where both are
silent, the RTL of ``recon``, ``index_tables``, ``host_if``, ``toeplitz``
and ``sifter``. The host-reset behaviour has since been brought in line with
the interface note, section "Starting and resets", and the models follow
that text. They now describe the chip after ECO 1 (section "ECO 1"), with
recon's queue of three sifted blocks and the detector reset's ``ABANDONED``
held behind the events queued before it. The behaviour of release 1.6 is
kept as settings whose cases must fail. The models are checked with Rumur on
two threads by ``model/murphi/run.sh`` (``make model``), which is not part
of CI. Each case sets a few constants of one model and names its expected
verdict. The script first generates and compiles every case, as many at once
as it has threads, and then runs the verifiers one after the other. It
compiles with ``-O1``, because with ``-O2`` the compiler took more time than
the faster search saved. A case that fails to compile, times out after 300 s
or gives another verdict fails the run. An expected error must also carry
its own message.

* ``exchange.m`` holds the packets between chip, host and peer. The chip
  sifts up to two blocks, recon queues up to three and takes one block at a
  time through both passes, and the hash buffer has two slots. The host
  forwards each peer packet only after the chip's own and may forward one
  packet early. One host, one detector and one core reset can each strike at
  any point. The host also sends one ``PERM_SELECT`` and rewrites one
  permutation. Commands reach ``index_tables`` one step after the other
  units.
* ``pipeline.m`` steps the core clock. It holds the bank-slot roles, the
  recon queue of three entries, the abandon list, the recon event queue, the
  ready flags, the selection and the write state of ``index_tables`` behind
  its entry register, and the hash-buffer ring. The RTL keeps one copy of
  that register and state per table pair, and the model holds one, because
  both copies take the same inputs and resets. Each input of a cycle
  (command word, peer packet, sifter line, event pop, hash pop, host reset,
  and whether the host output takes recon's ``TAG`` packet) is chosen
  freely, so the host can hold a ``TAG`` for any number of cycles. A block
  that the sifter completes between the reset's first cycle and the last
  queued ``ABANDONED`` event is abandoned with the others.

``exchange.m`` checks that no peer packet is taken before the chip has sent
its own or taken again after it, that the chip and the peer use the same
permutation and table content in pass 2, that the host keeps only keys the
chip delivered, that every state can still reach one where all blocks
are settled, and in the replay cases that the host takes every event once.
The host acts on each event by the rules of the interface note, and an
event that it does not expect, a repeated outcome included, is an error.
Ghost counters per block number record the ``STARTED`` events made and
those the host has taken. Each ``ABANDONED`` notes how many were made before
it, whatever its cause, and the host must have taken that many when it reads
the ``ABANDONED`` (else "ABANDONED ahead of the STARTED of its block"). A
``STARTED`` that a host reset replaces is not counted as made.

``pipeline.m`` checks that each bank slot has exactly one role and that no
slot is leaked, that the gather reads a ready table which no write touches,
and that no block sifted before a host reset is reconciled after it. It
also checks that recon's queue never overflows, that recon takes the sifted
blocks in order without skipping one, and that the ``ABANDONED`` events of
a host reset name each abandoned block exactly once. The abandon list and
the free-slot loop visit ``ABANDON_LOOP`` queue entries, as the RTL's loops
do, while the ghost roles follow every entry, so a loop that stops short
leaves a slot that is neither free nor owned. Every state with no enabled
rule is a deadlock.

Events across a host reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``REPLAY`` set, ``exchange.m`` numbers the events and checks that the
host takes each of them once across a host reset. The chip holds its event
queue, the host output queue and a record of the last events it wrote into
that queue. An event leaves the event queue, takes its number and enters the
record in one step, once both of its words are in the host output queue.
``host_if_events`` pops its entry on the second word, so this is the
chip's own count. The numbers start from 0 at a core reset, and ``REPLAY``
and the ``ABANDONED`` event of a detector reset take none.

.. list-table::
   :header-rows: 1

   * - Queue
     - Model
     - RTL
   * - event queue
     - four events from the units; after a replay it holds the sent-again events in front, eight at most
     - ``host_if_events`` ring of eight, a push only while fewer than four wait
   * - host output queue
     - four entries, an event in each (two words); every other packet also takes one entry
     - ``qkd_async_fifo`` of eight words, a word counted until the host has taken it from the port
   * - record of written events
     - the last ``KEPT_EVENTS`` (4) written since the last host reset
     - the ring's last four entries behind the read pointer, counted by ``sent``

The output queue cannot hold more than four events, so no more than four
written events can be unread at a reset, and the record of four covers
them. An event that the host has read in part is discarded by the host and
is still in the record. The model counts a packet other than an event as one
entry, fewer words than it has, so events can follow packets more closely
than in the chip.

A host reset clears the output queue. The recorded events go back in front
of the queued ones with their numbers, and the chip sends ``REPLAY`` first
with the number of the first of them (in the ``block`` field, as in the
RTL). A core reset clears the queue, the record and the count, and
``REPLAY`` with number 0 follows it, since the host stream reset stays
asserted for two core cycles after the core reset. The host keeps the number
of the next event, and sets it to 0 when it asserts the core reset. On
``REPLAY`` with number n it drops the next (expected - n) modulo ``EV_IDS``
events and goes on counting.

The model counts numbers modulo 5 (``EV_IDS``), where the chip counts
modulo 256. The host drops between none and four events, one for each
recorded event that it had already read, and five is the smallest modulus
that tells these five counts apart. With four, a replay of four events that
the host holds reads as nothing to drop, and ``exchange_replay_four_numbers``
shows the repeat.

The check uses a ghost number for each written event, counted modulo 16,
far more than the events that can be in flight. The host asserts that an
event it drops is one it has already taken (else "event lost"), and that an
event it takes is the next one (else "event taken twice" or "event lost").
The invariant "no written event is lost" adds that once the output queue is
empty and no drop is pending, the host has taken every event written. An
event that enters the event queue is written unless a core reset clears it
or it is a replaced ``STARTED`` (below), so a lost event shows as a gap in
the ghost numbers. A one-off run with the
settings of ``exchange_replay``, in which the host left ``HASH_DONE`` out of
its count, failed on that invariant after 1,161 states.

The full queue needs more events than one block gives, so the replay cases
start with four ``DROPPED`` events (``STALE_EVENTS``) of ``CONFIG`` packets
sent before the run. ``exchange_replay_full`` stops at the first host reset
that meets four unread events in the output queue and more in the event
queue, which shows that ``exchange_replay`` reaches that state.

The other cases run without ``REPLAY`` and keep the earlier shortcut. There
the events queue in the output queue itself, and a host reset drops its
packets and mask words and keeps its events in order. This is what a correct
replay gives, which the replay cases check at their size.

The exceptions of the interface note are modelled. A ``STARTED`` that is the
last event queued, for the block the sifter has open, may be replaced by
that block's ``ABANDONED``, as for a ``START`` taken in the core cycle
before the reset. In the replay cases it is taken out of the event queue
before it has a number, as the RTL never queues it. A ``START`` in the input
queue at the reset is lost without ``DROPPED``.

The ``ABANDONED`` event of a detector reset travels with the mask words and
is lost in a host reset. In the replay cases it is a marker that counts the
events in the event queue when it is made, and each event written to the
output counts it down. It enters the output once the count is 0, and from
then on it goes ahead of every event, ``REPLAY`` included. Without
``REPLAY`` every event enters the output queue at once, so the marker does
too. A host reset clears a waiting marker. The model then either sends
nothing for the block or sends its ``ABANDONED`` after the reset, as the
sifter does while it still holds the marker. The model makes the marker as
soon as the detector reset strikes, because its ``STARTED`` is already in
the event queue.

In the replay cases a ``STARTED`` can wait in the event queue while mask
words pass it. There the sifter completes a block only once the host has
read the ``STARTED`` of its segment, because the front end holds
``det_valid`` low until then. Without ``REPLAY`` the ``STARTED`` enters the
output queue at once, ahead of any mask word.

With the settings of ``exchange_tag_after_send``, one-off assertions (not
kept as cases) showed that the model reaches a lost ``STARTED``, a late
answer to the ``START`` that was out at the reset, an ``ABANDONED`` for a
block the host never saw open and a ``VERIFY_FAILED`` for a block the host
closed at the reset.

The model's chip takes no host packet while a unit still has an
``ABANDONED`` event of a host reset to queue, as the RTL does. We read this
from the RTL and did not simulate it.
The decoder holds while any unit has an event waiting for the event queue.
Recon loads its ``ABANDONED`` events into its own four-entry queue during the
reset, one a cycle, so that queue cannot run empty while ``ST_ABANDON`` has
events left, and the hash loads its slot events back to back. The sifter's
event register holds a ``STARTED`` for exactly one cycle, because the decoder
takes ``START`` only while fewer than three events are queued and no other
port is waiting, and the sifter's port goes ahead of recon, ``index_tables``
and the hash.

Cases
~~~~~

Five settings keep the faults found below. ``TAG_AT_PUSH`` is the frozen
RTL's ``TAG`` acceptance, ``EVENTS_KEPT = false`` its loss of events in a
host reset, and ``ABANDON_LATE = false`` its late abandon, all three fixed
before release 1.6. ``MARKER_WAITS = false`` is release 1.6's detector-reset
``ABANDONED``, which enters the output as soon as the detector reset
strikes, and ``QUEUE_DEPTH = 2`` with ``ABANDON_LOOP = 2`` is its recon
queue of two entries. The defaults describe the chip after ECO 1.
``START_RULE`` picks the number of the first ``START`` after a host reset: 0
reuses the number of the ``START`` that was out, 1 takes the next one, and 2
(the default) goes past every block that the chip can have opened, as the
interface note requires. The host knows that block from the bases it has
sent, and the model gives it that number. ``ABANDON_FIRST = false`` lets the
chip take ``START`` before the reset's ``ABANDONED`` events are queued.

``REPLAY`` turns on the numbered events of the section above.
``KEPT_EVENTS = 3`` keeps one event too few for a replay, ``DROP_FEWER = 1``
has the host drop one repeat too few, and ``EV_IDS = 4`` counts the numbers
modulo 4. ``FULL_WITNESS`` stops the search at a host reset that meets four
unread events in the output queue and at least one more in the event queue.
``MARKER_WITNESS`` stops it at a host reset that clears a marker whose count
is not yet 0. Every case of ``exchange.m`` completes one block
(``BLOCK_BUDGET = 1``) unless the table says two.

In ``pipeline.m`` the sifter completes two blocks unless the table gives
another number. ``TAG_HOLD`` (on in every case) lets the host output hold
recon's ``TAG`` packet, ``ABANDON_LOOP = 2`` alone keeps the three-entry
queue but stops the abandon and free-slot loops after two entries (a
deliberate fault), and ``FULL_WITNESS`` stops the search at a host reset
that meets a full recon queue.

.. list-table::
   :header-rows: 1

   * - Case
     - Settings
     - Expected
   * - ``exchange``
     - the chip after ECO 1, all three resets, no settle proof
     - pass
   * - ``exchange_two_blocks``
     - two blocks, host and detector resets, no early forward, no ``PERM_SELECT`` or rewrite, no settle proof
     - pass
   * - ``exchange_tag_at_push``
     - as ``exchange``, ``TAG`` taken once the block is pushed (the frozen RTL)
     - error, peer ``TAG`` taken before the chip sent its own
   * - ``exchange_events_lost``
     - host reset only, events lost in it (the frozen RTL)
     - error, deadlock
   * - ``exchange_tag_after_send``
     - host reset only, no ``PERM_SELECT`` or rewrite
     - pass
   * - ``exchange_host_reset_tables``
     - host reset only, no early forward, no settle proof
     - pass
   * - ``exchange_start_at_next``
     - two blocks, as ``exchange_tag_after_send``, ``START_RULE = 0`` (deliberate fault)
     - error, ``STARTED`` taken for the wrong ``START``
   * - ``exchange_start_one_past``
     - as ``exchange_tag_after_send``, ``START_RULE = 1``
     - pass
   * - ``exchange_start_before_abandon``
     - as ``exchange_tag_after_send``, ``ABANDON_FIRST = false``
     - pass
   * - ``exchange_one_past_before_abandon``
     - two blocks, as ``exchange_tag_after_send``, ``START_RULE = 1`` and ``ABANDON_FIRST = false`` (deliberate fault)
     - error, mask words of a block that is not open, or chip packet for a block the host has closed
   * - ``exchange_detector_reset``
     - detector reset only, no settle proof
     - pass
   * - ``exchange_core_reset``
     - core reset only
     - pass
   * - ``exchange_repeat``
     - no reset, one taken peer packet sent again
     - pass
   * - ``exchange_no_pass_check``
     - as ``exchange_repeat``, recon ignores the pass field (deliberate fault)
     - error, peer packet taken again
   * - ``exchange_replay``
     - ``REPLAY``, four stale events, host reset only, no ``PERM_SELECT`` or rewrite
     - pass
   * - ``exchange_replay_full``
     - as ``exchange_replay``, ``FULL_WITNESS``
     - error, a host reset meets a full output queue and more queued events
   * - ``exchange_replay_three_kept``
     - as ``exchange_replay``, ``KEPT_EVENTS = 3`` (deliberate fault)
     - error, event lost
   * - ``exchange_replay_drop_fewer``
     - as ``exchange_replay``, ``DROP_FEWER = 1`` (deliberate fault)
     - error, event taken twice
   * - ``exchange_replay_four_numbers``
     - as ``exchange_replay``, ``EV_IDS = 4`` (deliberate fault)
     - error, event taken twice
   * - ``exchange_replay_core_reset``
     - as ``exchange_replay`` with the core reset too, no early forward, no settle proof
     - pass
   * - ``exchange_replay_detector_reset``
     - ``REPLAY``, four stale events, detector reset only, no early forward, no ``PERM_SELECT`` or rewrite
     - pass
   * - ``exchange_replay_marker_first``
     - as ``exchange_replay_detector_reset``, ``MARKER_WAITS = false`` (release 1.6)
     - error, ``ABANDONED`` for a block the host never opened
   * - ``exchange_replay_both_resets``
     - ``REPLAY``, four stale events, host and detector resets, no early forward, no ``PERM_SELECT`` or rewrite
     - pass
   * - ``exchange_replay_marker_cleared``
     - as ``exchange_replay_both_resets``, ``MARKER_WITNESS``
     - error, a host reset clears a marker that waits for queued events
   * - ``pipeline``
     - one block, two events waiting at the start
     - pass
   * - ``pipeline_no_table_delay``
     - two blocks, no entry register in ``index_tables``
     - pass
   * - ``pipeline_four_stale_events``
     - one block, four events waiting at the start
     - pass
   * - ``pipeline_three_stale_events``
     - three blocks, three events waiting at the start, no commands
     - pass
   * - ``pipeline_queued_into_reset``
     - as ``pipeline_three_stale_events``, a block completed in the reset's first cycle is queued (the frozen RTL)
     - error, block from before a host reset reconciled after it
   * - ``pipeline_no_in_use``
     - two blocks, ``index_tables`` takes every ``TABLE_WRITE`` (deliberate fault)
     - error, gather reads a table under write
   * - ``pipeline_tag_wait``
     - four blocks, four events waiting at the start, no commands
     - pass
   * - ``pipeline_tag_wait_two_entries``
     - as ``pipeline_tag_wait``, ``QUEUE_DEPTH = 2`` and ``ABANDON_LOOP = 2`` (release 1.6)
     - error, recon queue overflow
   * - ``pipeline_reset_queue_full``
     - four blocks, two events waiting at the start, no commands, ``FULL_WITNESS``
     - error, a host reset meets a full recon queue
   * - ``pipeline_short_abandon_loop``
     - as ``pipeline_reset_queue_full`` without the witness, ``ABANDON_LOOP = 2`` (deliberate fault)
     - error, a bank slot with no single role

The four ``START`` cases show what each of the two protections is worth. A
``START`` that reuses the number of the one that was out fails. In the trace
of ``exchange_start_at_next`` the host reset strikes while ``START`` for
block 0 is still in the input queue, so it is lost without ``DROPPED``. The
host sends ``START`` for block 0 again, and its ``STARTED`` cannot be told
from an answer to the lost one. One number past is enough while the chip
keeps its order (``exchange_start_one_past``), and the rule of the interface
note is enough without that order (``exchange_start_before_abandon``). With
neither, the trace of ``exchange_one_past_before_abandon`` runs as follows.
Block 0 completes and block 1 opens, and the reset loses the mask words. The
host's next ``START`` names block 1, its ``STARTED`` arrives before the
``ABANDONED`` of the old block 1, and the host drops the new block while the
chip sifts it.

``model/murphi/known_faults`` names the cases that keep a fault of release
1.6, with the error text that shows it. An ``error`` case listed there that
ends on that text meets its expectation and is marked as a release 1.6
fault in the output. A ``pass`` case that fails on a listed fault is
reported as a known miss and still counts as failed, so ``make model``
fails while such a fault stands. The list holds two cases now,
``exchange_replay_marker_first`` (fault 4 below) and
``pipeline_tag_wait_two_entries`` (fault 5).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Data bits, syndromes and the verification tag. A tag is equal or not,
  ``m`` is valid or void, and a permutation is a number and a version.
* Syndrome-entry fold timing, sweeps, gather bank conflicts and key bytes.
  The pass steps of ``pipeline.m`` take one cycle, and its host reset lasts
  six core cycles instead of about 23.
* Seeds, ``CONFIG``, ``BASIS`` and mask flow control. The key port is not
  modelled, so a partly sent key is never abandoned and ``ABANDONED`` never
  follows ``HASH_DONE``. ``RECON_DONE`` and ``SEED_STOPPED`` are not
  modelled. A ``DROPPED`` for ``BASIS`` (``NOT_STARTED``) is not modelled,
  so a host that holds a block open which the chip has left learns nothing.
* The numbered replay is checked only in the ``exchange_replay`` cases, with
  one block, without ``PERM_SELECT`` or the table rewrite, and never with all
  three resets in one case. The other cases use the shortcut of the section
  above. Each replay case has exactly one host reset, so a second host reset
  during a replay, which the RTL handles by keeping the old count, is not
  covered. The host reads whole packets, so its discarding of a part-read
  packet is the same as not reading it.
* Every packet other than an event takes one entry of the output queue, and
  the arbiter's order (mask words, marker, reconciliation packet, event) is
  not modelled. Any order is allowed instead, except that a marker whose
  count is 0 goes ahead of every event.
* The marker's count is modelled by packets, not by cycles. It is loaded
  with the events not yet written when the detector reset strikes and
  counts down on every event written, so it assumes that
  ``marker_events_ahead`` counts exactly the events that ``host_if_events``
  pops. The cycle in which the count is loaded, the pop register
  ``pop_q`` and the sifter's ``FLUSH`` and ``MARK`` states are not modelled.
  A host reset in those states is stood for by the choice between sending
  the block's ``ABANDONED`` after the reset and sending nothing.
* The marker is checked only in the replay cases with one block. Its case
  with both resets (``exchange_replay_both_resets``) has no early forward,
  no table changes and no core reset, and the detector reset and the core
  reset never meet in a replay case.
* The sifter of ``exchange.m`` completes blocks whether or not the host has
  read ``STARTED``, while the front end holds ``det_valid`` low until then.
  This gives more orders than the chip can produce. The replay cases wait
  for the read (see above).
* Block numbers do not wrap within a run, so the modulo-256 compare is not
  exercised.
* The hash buffer has two slots in ``exchange.m``.
* ``exchange.m`` has recon's three queue entries, but with at most two
  blocks it never fills the third. The queue depth is checked only in
  ``pipeline.m``.
* The four-block cases of ``pipeline.m`` (``pipeline_tag_wait``,
  ``pipeline_tag_wait_two_entries``, ``pipeline_reset_queue_full`` and
  ``pipeline_short_abandon_loop``) send no table or selection commands, so
  the gather and write checks are not exercised with four blocks. A trial
  of ``pipeline_tag_wait`` with commands was stopped after 200 s and five
  million rules fired. The host output holds only the ``TAG`` packet.
  A held ``PARITY`` or ``SYNDROME`` packet is stood for by the free wait for
  the peer, and a held ``RECON_DONE`` by the event queue's pops.
* Each reset strikes at most once.
* The whole set must finish within five minutes on two threads, of which the
  compiler takes about 40%. To stay within that we cut the cases of run
  ``model-5`` down. ``exchange_events_lost``, ``exchange_tag_after_send``,
  ``exchange_host_reset_tables``, ``exchange_start_one_past``,
  ``exchange_start_before_abandon``, ``exchange_detector_reset``,
  ``exchange_core_reset``, ``exchange_repeat``, ``exchange_no_pass_check``,
  ``pipeline`` and ``pipeline_four_stale_events`` now complete one block
  instead of two. ``exchange`` and ``exchange_tag_at_push`` lost the settle
  proof, and ``exchange_two_blocks`` its core reset, which had made it ten
  million states. The only pass case with two blocks and a host reset is now
  ``exchange_two_blocks``, without early forwarding, table changes and the
  settle proof, and no case has two blocks and a core reset. Every verdict
  of run ``model-5`` is unchanged. In trials during this work,
  ``exchange_replay_both_resets`` with two blocks and no settle proof took
  180 s (about 8.6 million states), and with early forwarding 25 s (about
  0.5 million), so the kept case has neither.
* The settle proof (Rumur ``liveness``) does not run in ``exchange``,
  ``exchange_two_blocks``, ``exchange_host_reset_tables``,
  ``exchange_detector_reset`` or ``exchange_replay_core_reset``. There only
  deadlock detection runs, so a cycle of states that never settles would go
  unseen.
* ``pipeline_three_stale_events`` and ``pipeline_queued_into_reset`` send no
  table or selection commands, so the gather and write checks are not
  exercised with three blocks. In a trial with commands the first of them
  came close to the time limit.
* After a host reset the sifter of ``pipeline.m`` starts again at once,
  without ``START``. A block of the new segment can therefore complete while
  recon still queues its ``ABANDONED`` events, and it is then abandoned too.
* After a host reset the host of ``exchange.m`` sends ``START`` before any
  other packet, even with nothing left to sift. Other orders are not tried.
* A taken peer packet is sent again only in ``exchange_repeat``, only once,
  and only as the pass-1 packet of the type that pass 2 waits for.
* The host sends ``PERM_SELECT`` for block N only before it forwards the
  peer's pass-1 ``SYNDROME`` of N, the order that the interface note gives
  as safe. It names an open block or the next ``START`` number, and a block
  further ahead is not tried.

Decisions where the documents are silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models rely on these host rules. We propose them for the interface note.

* ``TABLE_WRITE``, ``TABLE_COMMIT`` and ``PERM_SELECT`` are not
  acknowledged, and a ``DROPPED`` for ``TABLE_WRITE`` does not name the
  permutation. The host therefore does not assert ``rst_host_n`` until its
  table and selection packets have been taken. A host reset can otherwise
  drop a ``TABLE_COMMIT`` that is still in the input queue, and pass 2 then
  waits for it forever.
* A ``START`` that was out at a host reset may still be answered after it,
  because its ``STARTED`` is kept. That ``STARTED`` comes before the answer
  to the next ``START``. The host takes it as the answer to the old
  ``START`` and treats the block as abandoned, and an ``ABANDONED`` for the
  block may follow.
* At a host reset the host closes every block it holds open, except one
  whose matching peer ``TAG`` it had forwarded, early or in order, because
  the chip may have passed that comparison. Such a block stays open and its
  ``LENGTH`` is sent again with the same ``m``. If the chip's own ``TAG`` had
  not been read, the host does not know ``L2`` and sends ``m = 0``, so the
  block ends ``DISCARDED`` or ``ABANDONED``. A ``DROPPED`` (``UNEXPECTED``)
  for such a block is not answered.
* A block that the host closed at a host reset gets at most one outcome
  after it, which may be ``VERIFY_FAILED`` or ``DISCARDED`` as well as
  ``ABANDONED``, since that outcome may have been queued before the reset.
  The host takes it and keeps the block closed.
* A packet dropped as ``UNEXPECTED`` is sent again only if it was
  forwarded early. A peer packet that reaches the host again after the
  chip took it is dropped by the chip and not sent again. A ``LENGTH``
  dropped for a block that has already failed verification or been
  discarded is not sent again.
* The host sets the number of its next event to 0 when it asserts
  ``rst_core_n``, since the chip counts from 0 after a core reset.

For the replay cases we read these points from the RTL of ``host_if``, as
the interface note does not give them.

* An event takes its number when its second word enters the host output
  queue, where ``host_if_arbiter`` pops the event queue. An event whose first
  word alone is in the queue at a host reset is sent whole after it.
* The record of written events starts empty at every host reset, so the
  events sent again are recorded again as they go out.
* ``REPLAY`` follows a core reset because the host stream reset leaves its
  synchronizer asserted for two core cycles after ``rst_core_n``.
* After a replay the event queue can hold eight events, and the units push
  again only once fewer than four wait. The decoder holds while three or
  more wait.

Results
~~~~~~~

.. list-table:: Run ``model-7`` (Rumur 2025.02.02, two threads)
   :header-rows: 1

   * - Case
     - Expected
     - Verdict
     - States
     - Rules fired
     - Time (s)
   * - ``exchange``
     - pass
     - pass
     - 1,594,538
     - 4,571,271
     - 31
   * - ``exchange_two_blocks``
     - pass
     - pass
     - 765,716
     - 2,111,356
     - 15
   * - ``exchange_tag_at_push``
     - error
     - error: peer ``TAG`` taken before the chip sent its own
     - 58,492
     - 144,200
     - 1
   * - ``exchange_events_lost``
     - error
     - error: deadlock
     - 39,016
     - 90,479
     - 1
   * - ``exchange_tag_after_send``
     - pass
     - pass
     - 4,311
     - 9,013
     - 0
   * - ``exchange_host_reset_tables``
     - pass
     - pass
     - 44,811
     - 108,161
     - 1
   * - ``exchange_start_at_next``
     - error
     - error: ``STARTED`` taken for the wrong ``START``
     - 48
     - 63
     - 0
   * - ``exchange_start_one_past``
     - pass
     - pass
     - 4,311
     - 9,013
     - 0
   * - ``exchange_start_before_abandon``
     - pass
     - pass
     - 9,419
     - 20,763
     - 1
   * - ``exchange_one_past_before_abandon``
     - error
     - error: mask words of a block that is not open
     - 4,426
     - 8,475
     - 0
   * - ``exchange_detector_reset``
     - pass
     - pass
     - 51,539
     - 135,752
     - 1
   * - ``exchange_core_reset``
     - pass
     - pass
     - 31,771
     - 81,833
     - 1
   * - ``exchange_repeat``
     - pass
     - pass
     - 29,725
     - 71,616
     - 2
   * - ``exchange_no_pass_check``
     - error
     - error: peer packet of an earlier step taken again
     - 261
     - 458
     - 0
   * - ``exchange_replay``
     - pass
     - pass
     - 113,000
     - 328,603
     - 6
   * - ``exchange_replay_full``
     - error
     - error: a host reset meets a full output queue and more queued events
     - 94
     - 161
     - 0
   * - ``exchange_replay_three_kept``
     - error
     - error: event lost
     - 481
     - 783
     - 0
   * - ``exchange_replay_drop_fewer``
     - error
     - error: event taken twice
     - 185
     - 314
     - 0
   * - ``exchange_replay_four_numbers``
     - error
     - error: event taken twice
     - 1,029
     - 1,780
     - 0
   * - ``exchange_replay_core_reset``
     - pass
     - pass
     - 200,014
     - 576,715
     - 4
   * - ``exchange_replay_detector_reset``
     - pass
     - pass
     - 818
     - 1,700
     - 0
   * - ``exchange_replay_marker_first``
     - error
     - error: ``ABANDONED`` for a block the host never opened (release 1.6 fault)
     - 52
     - 95
     - 0
   * - ``exchange_replay_both_resets``
     - pass
     - pass
     - 70,698
     - 197,819
     - 3
   * - ``exchange_replay_marker_cleared``
     - error
     - error: a host reset clears a marker that waits for queued events
     - 99
     - 168
     - 0
   * - ``pipeline``
     - pass
     - pass
     - 51,555
     - 1,170,506
     - 11
   * - ``pipeline_no_table_delay``
     - pass
     - pass
     - 95,590
     - 1,614,349
     - 17
   * - ``pipeline_four_stale_events``
     - pass
     - pass
     - 80,812
     - 1,958,935
     - 19
   * - ``pipeline_three_stale_events``
     - pass
     - pass
     - 6,533
     - 24,561
     - 1
   * - ``pipeline_queued_into_reset``
     - error
     - error: invariant "no block from before a host reset is reconciled after it" failed
     - 1,357
     - 3,177
     - 0
   * - ``pipeline_no_in_use``
     - error
     - error: invariant "the gather reads a ready table that no write touches" failed
     - 11,284
     - 177,438
     - 2
   * - ``pipeline_tag_wait``
     - pass
     - pass
     - 22,811
     - 102,313
     - 3
   * - ``pipeline_tag_wait_two_entries``
     - error
     - error: recon queue overflow (release 1.6 fault)
     - 402
     - 899
     - 0
   * - ``pipeline_reset_queue_full``
     - error
     - error: a host reset meets a full recon queue
     - 1,935
     - 7,216
     - 0
   * - ``pipeline_short_abandon_loop``
     - error
     - error: invariant "every bank slot has one role" failed
     - 1,224
     - 3,591
     - 1

The run ends with ``model: 34 of 34 cases met their expectation (2 on a
frozen RTL fault), 0 failed (0 known misses on RTL faults, 0 unexpected),
200 s in all`` and exits with status 0. We ran ``make model`` with
``MODEL_THREADS=2`` under ``taskset -c 12-13``. Compiling the 34 verifiers,
two at a time, took 79 s of the 200 s. The times in the table are those of the verifiers alone, in
whole seconds as the script counts them, and add up to 121 s. ``exchange``
is the longest case. On the same machine, the 27 cases of run ``model-6``
took 71 s to compile and 77 s to run just before this work. The pipeline
cases of run ``model-6`` gained states from the held ``TAG`` and the new
ghosts. Of its exchange pass cases only ``exchange`` changed, from
1,402,298 to 1,594,538 states, through the ghost counters.

We ran each of the 16 error verifiers of this run eight more times, and
each ended on the same message every time.

Five of the new checks fail in no case of the set, so we showed each of
them failing once in a one-off run of a changed copy of the model, with the
settings of ``pipeline_tag_wait`` but two stale events for ``pipeline.m``
and those of ``exchange_replay_marker_first`` for ``exchange.m``.

.. list-table::
   :header-rows: 1

   * - Check
     - Change in the copy
     - States to the error
   * - "ABANDONED lost"
     - the abandon count leaves out the block in hand
     - 63
   * - "ABANDONED for a live block or sent twice"
     - the abandon list takes ``queue_num[0]`` for every entry
     - 286
   * - "a sifted block is skipped or taken twice"
     - recon takes the newest queued block instead of the oldest
     - 258
   * - "no bank slot is leaked"
     - ``ABANDON_LOOP = 2``, and the ghost roles stop at two entries too
     - 1,761
   * - "ABANDONED ahead of the STARTED of its block"
     - the host's own check for an ``ABANDONED`` of a block it never opened left out
     - 52

The overflow check of ``exchange.m``'s recon queue cannot fail with two
blocks and was not shown failing there. ``pipeline.m`` has the same check,
which ``pipeline_tag_wait_two_entries`` fails.

``exchange_tag_after_send`` and ``exchange_start_one_past`` reach the same
number of states. A one-off assertion in run ``model-5`` showed that the two
``START`` rules give different numbers after the reset. We take it that,
with the chip's order kept, the two runs differ only in how the new blocks
are numbered, but did not prove it. States of an error case are those
explored up to the error, and they vary from run to run with the thread
schedule.

With one block, four stale events are the fewest at which a host reset
meets a full output queue. In one-off runs of ``exchange_replay_full`` with
three, two and one stale events the search ended without the error, at
112,467, 103,478 and 88,037 states. With two blocks and no stale event the
search did not finish in 300 s.

Faults found
~~~~~~~~~~~~

The models found four faults and show a fifth that the bench found first.
The first three were in the frozen RTL and were fixed before release 1.6.
The fourth and fifth are faults of release 1.6 that ECO 1 fixes. Each of the
five keeps its old behaviour as a case that must fail.

1. ``toeplitz`` took a peer ``TAG`` (and a ``LENGTH``) as soon as recon
   had pushed the block into the hash buffer. This happened while recon was
   still sending the chip's own ``TAG`` packet, and the interface note
   requires ``UNEXPECTED`` for it. Only a host that forwards early can see
   this, and the tag was still compared correctly. Fixed: recon signals
   when its ``TAG`` packet has been handed to the host output, and
   ``toeplitz`` takes ``TAG`` and ``LENGTH`` only after that (bench run
   ``exchange``, case ``exchange_tag_at_push``).
2. ``rst_host_n`` cleared the host interface's event queue and output FIFO,
   so events that were queued before it were lost. These include
   ``HASH_DONE``, ``VERIFY_FAILED``, ``DISCARDED`` and ``STARTED``. In the
   trace of ``exchange_events_lost`` block 0 is verified and hashed, and
   its ``HASH_DONE`` is lost in the reset. The host keeps the block open
   and sends ``LENGTH`` again, the chip drops it, and block 0 never gets an
   outcome. Fixed: the event queue keeps its entries through the reset and
   numbers them, and after the reset the chip sends ``REPLAY`` and the last
   four events written into the output queue again, so the host reads each
   event once (bench runs ``exchange_tag_after_send`` and
   ``host_reset_replay``).
3. A block that the sifter completed in the first cycle of a host reset
   entered the recon queue. Recon abandoned the blocks it held and would
   abandon this one on its next pass through ``ST_IDLE`` while the reset was
   still high. The host interface takes no event during a reset, so when
   the recon event queue (four entries) could not hold every ``ABANDONED``
   event, ``ST_ABANDON`` lasted past the reset. The queued block was then
   reconciled after the reset without an ``ABANDONED`` event, although its
   last mask words were lost. In the trace of ``pipeline_queued_into_reset``
   block 0 is in pass 1, block 1 is queued, block 2 completes in the
   reset's first cycle, and three events wait. Fixed: a block completed from
   the reset's first cycle until recon has queued its ``ABANDONED`` events is
   abandoned with the others (bench run ``host_reset_block_end``).
4. The ``ABANDONED`` event of a detector reset can reach the host before the
   ``STARTED`` of the same block. In the trace of
   ``exchange_replay_marker_first`` (run ``model-7``) two of the four stale
   events have been written and two wait in the event queue. The host sends ``START`` for
   block 0, the chip takes it and queues ``STARTED`` behind the two, and the
   detector reset strikes. Its ``ABANDONED`` (cause 1) travels with the mask
   words, which ``host_if_arbiter`` takes ahead of queued events, so it
   enters the host output before the ``STARTED``. The host reads the two
   stale events and then the ``ABANDONED`` for block 0, which it does not
   hold open. Under the interface note it ignores it, and it then opens
   block 0 on the ``STARTED``, while the chip's sifter has already left the
   block. In the chip this needs the ``STARTED`` to wait in the event queue
   for the few core cycles until the marker is queued, for instance behind
   a full host output queue. The cases without ``REPLAY`` cannot show it,
   because their ``STARTED`` enters the output queue at once. The bench run
   ``det_reset_started_order`` shows it on the RTL: after a core reset the
   host holds its output, ``REPLAY`` and three ``DROPPED`` reports fill the
   output queue, and the ``STARTED`` of the next block waits in the event
   queue while the detector reset strikes. The run fails on release 1.6.
   Fixed by ECO 1: the marker waits for the events that were queued before
   it. With that rule ``exchange_replay_detector_reset`` and
   ``exchange_replay_both_resets`` pass, and
   ``exchange_replay_marker_first`` keeps the old order and fails as above.
   Holding the marker only while ``ev_valid`` is high does not fix it,
   because ``host_if_events`` drives ``head_valid`` low in the cycle after
   each pop (``pop_q``), and the idle arbiter then picks the marker ahead
   of the events still queued. A one-off copy of
   ``exchange_replay_detector_reset`` in which the marker may also leave right
   after an event fails after 87 states. Two stale events wait ahead of
   ``STARTED``, one leaves, and the ``ABANDONED`` follows it.
5. Recon queued two sifted blocks, while the bank slots let a third complete
   behind a block whose ``TAG`` the host output holds. The bench run
   ``tag_wait`` found it first. ``pipeline.m`` missed it, because no case
   completed four blocks and its ``TAG`` packet always left in one cycle.
   With four blocks and a held ``TAG``, ``pipeline_tag_wait_two_entries``
   fails on it. In its trace of run ``model-7`` block 0 is sifted and taken
   by recon, block 1 completes as pass 2 ends and block 2 just after the
   push of block 0. Recon waits in ``ST_TAG_SEND`` while the host output
   holds the ``TAG``, and block 3 completes into the slot that the push
   freed, as a third queued block. Fixed by ECO 1 with a third entry and
   every queue loop taken to three entries. ``pipeline_tag_wait`` passes
   with four blocks, ``pipeline_reset_queue_full`` shows that a host reset
   meets a full queue there, and ``pipeline_short_abandon_loop`` shows that
   loops which stop at two entries leak a bank slot.

A host reset can clear a detector reset's ``ABANDONED`` while it waits in
the mask queue. In release 1.6 the cause-2 event came only from
``host_hit`` while the sifter was in ``RUN``, ``FLUSH`` or ``MARK``, and the
sifter leaves ``MARK`` in the cycle in which ``host_if_mask`` takes the
marker, so such a block got no outcome. ECO 1 keeps ``det_abandoned`` until
the next accepted ``START`` and sends the cause-2 event at the host reset
also from ``IDLE`` (review row E8). ``exchange_replay_marker_cleared`` shows
that the model reaches a host reset that clears a waiting marker. The model
allows the event to come or not, and its host closes the block at the
reset, so it does not check that the event comes. The test patch's bench
run for this case does.

Modelling errors
~~~~~~~~~~~~~~~~

Five counterexamples of earlier runs were faults of the model, and all
five are fixed.

* At a host reset, the model's host closed a block whose equal ``TAG`` it
  had forwarded early, before it had read the chip's ``TAG``, while the chip
  had taken the tag and kept the block. The chip then waited for ``LENGTH``
  forever, which Rumur reported as a deadlock of the events-kept case. The
  host now keeps such a block open with ``m = 0`` (see the decisions).
* That deadlock also ended ``exchange_no_pass_check`` before its own fault.
  Besides, no host in the model ever sent a packet of the wrong pass, so
  the deliberate fault could not show. ``exchange_repeat`` now sends a
  taken pass-1 packet again, and the chip's check names the step it took.
* The first run of ``exchange_replay`` ended on "mask words of a block that
  is not open". The host reset struck with two stale events unread, the
  replay sent them again, the chip took ``START`` for block 0 and the sifter
  completed block 0 while its ``STARTED`` waited in the event queue. The
  host read the mask words of block 0 first. The front end holds
  ``det_valid`` low until the host has read ``STARTED``, so the chip cannot
  do this. The sifter of the replay cases now waits for that read.
* The first form of the order check kept one flag per block number, set
  by a ``STARTED`` and cleared when the host read it, and failed in a trial
  set run in ``exchange_start_one_past``. There ``START`` for block 0 is
  taken, block 0 completes and its mask words open block 1, and the host
  reset loses the mask words. Both blocks are abandoned after it, and the
  host's next ``START`` names block 1, which the chip takes after queuing
  both ``ABANDONED`` events. The host reads the ``ABANDONED`` of the old
  block 1 while the ``STARTED`` of the new one waits behind it. In a second
  form the ``ABANDONED`` noted the flag when it was made. It failed in
  ``exchange_start_at_next``, where the reset abandons block 0 behind its
  ``STARTED``. The host sends ``START`` for block 0 again and reads the old
  ``STARTED``, and the chip takes the new ``START`` before the host reads
  the old ``ABANDONED``. Both were false alarms on a block number used twice. The
  check now counts the ``STARTED`` events made before each ``ABANDONED``.

``exchange_one_past_before_abandon`` can end on either of two host checks,
because the two threads of the search reach its traces in a varying order.
In 25 runs of its verifier from run ``model-6``'s model it ended once on
"chip packet for a block the host has closed" and 24 times on "mask words of
a block that is not open", and a trial set run of this work also ended on
the first. Both show the host dropping the new block while the chip works
on it, so the case now accepts either text.
