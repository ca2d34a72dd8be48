Design review
=============

The plan was reviewed against the requirements before design work, in three
passes that each hunted one class of fault: ordinary operation, limits with
errors and mode changes, and budgets. A second reading of the plan against
the requirements added cases C1 to C6. Each row gives the failing case, its
severity, the fix now in the specification and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With parities and syndromes four to a word in the single-port syndrome RAM, pass 1 needed two writes a step and each sweep step four reads. Reconciliation reached 2,150 to 2,400 cycles, over the hash and near the 2,355-cycle sifting period.
     - serious
     - Parities live in a 512-bit register with the peer's XORed in on arrival. Syndromes are formed, stored and exchanged only for differing groups, and the peer's word is folded into the local one on arrival. Budget about 1,650 cycles.
     - ``workload`` (goal ``reconciliation_lag_cycles``) and ``high_error`` at 8% errors, both printing ``recon_cycles``
   * - R2
     - Seed writes waited for the hash to be between blocks. A 384-word seed then spanned a block start, mixing old and new seed, and held ``host_in_ready`` low for up to 19 us, which dropped about 1,900 detector cycles. A host that sent the seed before draining the key port deadlocked.
     - serious
     - ``SEED_CHANGE`` names its first block. The hash stops before it, takes the seed, and resumes on ``SEED_RELEASE``. The host input is never held back by a busy memory.
     - ``seed_change``: change in mid-traffic with the key port stalled; no detector drop, bases flow, keys from the named block use the new seed
   * - R3
     - ``rst_host_n`` alone cleared the host FIFOs while the sifter kept its slot count, so 64 mask bits never reached the peer and every later key differed. ``rst_det_n`` alone lost up to 64 slots without a not-kept report.
     - serious
     - A port-domain reset also resets the core state of its stream, abandons the blocks whose exchange it breaks, reports them and waits for ``START``.
     - ``det_reset``, ``host_reset``, ``all_resets`` (minimum length, random point, each cycle of a crossing), ``core_reset``
   * - R4
     - About nine overhead cycles a pass fitted only 128 columns. At 96 and 160 columns the scaled hash time was 2,261 and 2,226 cycles against 2,200, and the planned shadow window could not fill from a seed RAM busy 127 of 128 cycles.
     - serious
     - Passes of ``128 + W - 1`` cycles, back to back, the first word loading the accumulators and read latency overlapped with the previous pass. At 96 columns the chain is paced by the hash, as the specification states.
     - goal ``hash_cycles_at_128_columns`` in every sign-off run, and the column-count simulation at 96 and 160 columns
   * - R5
     - Peer parities of block k+1, forwarded in arrival order, sat ahead of block k's pass-2 syndromes, filled the queue and stopped block k and the bases.
     - moderate
     - Block and pass fields in every peer packet. The host forwards a peer packet only after the chip's own packet of that type, block and pass. An early or repeated packet is dropped and reported, never held.
     - ``peer_order``
   * - R6
     - A permutation takes 4,096 host words, about ten block periods, while alternation leaves a table idle for about 1.5. A block gathered through a half-written table matched neither of the peer's permutations.
     - moderate
     - Ready flag per permutation, cleared by the first write and set by ``TABLE_COMMIT``. Writes only to a permutation that no selection can give to a block.
     - ``perm_rewrite``
   * - R7
     - A ceiling of 62,000 cells with the size check's factor of 1.5 allows 93,000 cells, three times the estimate, which would not fit the pad ring.
     - serious as raised
     - No change to the ceiling, because synthesis settings alone move the count by half. Nearness to 31,000 cells is set by the column count after the first synthesis.
     - cell count at the first synthesis and after the column count is set, in the run records
   * - R8
     - A hash goal taken at whatever ``m`` the sustained run used would pass at ``m = 1,024`` with half the work.
     - moderate
     - Goal ``bench_hash_output_bits`` of at least 2,048; the sustained run uses ``m = 2,048``.
     - ``workload`` and the goal in every sign-off run
   * - R9
     - Macro clock-to-output was planned at 5.0 to 6.6 ns. Liberty gives up to 6.86 ns for the 2P 512x32 and 6.73 ns for the 512x64 at the slow corner.
     - minor
     - 4.9 to 6.9 ns, leaving about 1.3 ns for wire and setup at the hash buffer. Every macro output is captured next to its pins.
     - slow-corner setup of every macro output path at placement and sign-off
   * - R10
     - The final sweep was counted as 100 cycles, but port A takes 128 writes for a zero-filled slot.
     - minor
     - Zero fill during the gather, while port A is idle. Sweep budgeted at 128.
     - ``recon_cycles`` in ``workload``
   * - R11
     - Capture flops at the pads cannot hold, because only about eight of the 15 detector pads face the band between the table pairs.
     - minor
     - Capture flops at the band's west edge, ``det_clk`` on the mid-side pad, the other pads reach the band through the gap between core and pad ring.
     - detector input setup and hold at both corners in sign-off timing
   * - C1
     - At 3% errors about a third of blocks still differ after pass 2, because groups with two errors show no parity difference. The hash spreads one wrong bit over half the key, and a model written from the plan agrees with the chip, so tests pass.
     - serious
     - A 32-bit polynomial verification tag over GF(2^32) is computed in the final sweep and exchanged. A block is hashed only when the tags match, else it is discarded with ``VERIFY_FAILED``. The host deducts the tag from ``m``.
     - ``verify_fail``, and the discarded blocks of ``workload`` and ``high_error``
   * - C2
     - A host reset cleared the key FIFO while the hash went on with the same block, so the key user completed one key with bytes of the next and every later key was shifted.
     - serious
     - A host reset also abandons the block being output and the last complete key that may still be in the key FIFO. The next key starts at its first byte. ``m`` is at least 256 bits, so at most one complete key fits in the 32-byte FIFO.
     - ``host_reset``
   * - C3
     - After a detector reset the front end keeps sending, and ``START`` takes effect at a detector cycle the host cannot know, so bases and masks could refer to slots four places apart.
     - serious
     - The front end holds ``det_valid`` low from any reset until the host sees ``STARTED``; the first ``det_valid`` cycle after it is slot 0. Cycles before ``START`` is accepted are ignored.
     - ``det_reset``, ``all_resets``
   * - C4
     - The forwarding rule named block and pass only, so the host could forward the peer's syndromes together with its parities, before the chip had formed its own.
     - moderate
     - The rule holds per packet type. Early packets are dropped and reported, and the host sends them again.
     - ``peer_order``
   * - C5
     - The output length ``m`` was not tied to a block, so a block could be hashed before the host had chosen its shorter ``m``.
     - serious
     - ``LENGTH`` names its block, and a block is hashed only once its ``m`` has arrived. The four buffer slots cover the wait.
     - every run (``LENGTH`` per block), ``verify_fail`` for ``m`` of 0 and over ``L2``
   * - C6
     - Ready flags changed which permutation a block used, depending on when a table write arrived, without the peer knowing.
     - serious
     - Only ``PERM_SELECT``, which names its first block, changes the selection. A permutation that is not ready holds pass 2 back but never changes it. Writes to a selected permutation are dropped.
     - ``perm_rewrite``
   * - C7
     - After RTL freeze, one register stage was put on the command bus at the index tables' entry (setup -0.457 ns from the decoder to table 0's address register in run eco-2). A second reading of the change against the requirements and the specification found that the stated latencies were one cycle short (a ``PERM_SELECT`` taken two cycles before pass 2 now misses the block, and pass 2 starts three cycles after ``TABLE_COMMIT``), that a table packet's ``DROPPED`` report can now follow the next packet's, that the last pass-1 packet is always the peer's ``SYNDROME``, and that the new register ran on the ungated clock.
     - minor
     - The interface note gives three cycles and the host rule (``PERM_SELECT`` before the peer's pass-1 ``SYNDROME``, more than 100 cycles ahead of pass 2). The event order between packets is free, and no report is lost because the tables keep four. The register is clock-gated by ``cmd_valid``.
     - ``perm_timing``, ``perm_rewrite``

   * - C8
     - After RTL freeze, the model check found that a host reset cleared the queued events and the host output queue, so a block that had passed its tag comparison and been hashed could end without ``HASH_DONE``. A first fix sent the last four events again and let the host drop repeats by block and code. A second reading of that fix against the requirements and the specification found that a replayed ``DROPPED`` of a ``SEED_CHANGE`` or ``TABLE_WRITE`` cannot be told from a new one, that the queue's read pointer could take a pop that raced the asynchronous clear of the output queue, and that a ``START`` dropped during a detector reset would be filed as an old event.
     - serious
     - Events are numbered from the core reset, and after a host reset the chip sends ``REPLAY`` with the number of the first event it sends again, so the host drops exactly what it already has. The pop is taken into a flop before it moves the read pointer. A block completed while recon queues its ``ABANDONED`` events is abandoned with them.
     - ``exchange_tag_after_send``, ``host_reset_replay``, ``host_reset_block_end``, ``host_reset``, ``all_resets``; Murphi cases of the exchange
   * - C9
     - After RTL freeze, the index tables' command register was split into one copy per table pair, each with its own clock gate and table control, because the single gated register spread between the host decoder and the tables and its clock came 2.3 ns late (setup -0.878 ns into table 3 and shift port skew 1.981 ns in run closure-2). A second reading of the change against the requirements, the specification and the old RTL, with a lockstep simulation of old and new RTL behind the packet decoder, found no functional fault. It found that synthesis merged the copies' ungated flops (``cmd_valid_q``, ``host_stream_rst_q``), so that table 2 and 3 requests started from pair A's flop, that pair B's unread outputs raised new lint warnings, that a clock-power term in the write assembly's gate could not be seen at any port, and that the comment claimed the copies held the same state while their write words differed.
     - minor
     - Each copy is a module of its own (``index_table_control``), which the hierarchical synthesis keeps apart, and the netlist holds two of every flop. The write assembly of both copies runs on every table entry, so both hold exactly the same state. Nothing changes at the ports, and the interface note names the two copies.
     - ``perm_timing``, ``perm_rewrite``; the lockstep simulation (7 seeds of 400,000 cycles on the split version, no mismatch) was run for the review and is not kept; run closure-3

ECO 1 review
------------

The specification's section "ECO 1" was reviewed against the four faults of
the frozen RTL in one round, which hunted the same three classes of fault
and found E1 to E5. A second review of the revised section, against the
same faults and the RTL, found E6 to E13.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Faults 3 and 4 fixed by having the destination ignore its source while the source's reset is asserted. ``key_rd_ptr`` already does that with the same asynchronous reset, so the race stays. A synchronously asserted reset copy alone does not help either, because the probe forces the destinations: the decoder still takes a type-0 header, and the hash still closes the last key on ``key_rd_ptr == last_key_end``, in the two or three cycles before the stream reset.
     - serious (limits)
     - Faults 3 and 4 are fixed where the value is used: the hash closes the last key and the units take the command bus only while ``host_core_rst_n`` is high, and a ``DROPPED`` of the host's own packets is queued only by ``own_valid`` taking it one cycle later with that reset high.
     - the frozen reset probe passing every run on the patched RTL, and the probe runs ``decoder``, ``bus`` and ``pointer_bits`` forcing single flops (run bench-4)
   * - E2
     - Fault 1 fixed by abandoning a block before the queue overflows. ``tag_wait`` has no reset, and the bench fails on any ``ABANDONED`` outside a reset.
     - moderate (ordinary)
     - A third queue entry, the most that the bank-slot rotation allows. Taking the bank slot from the sifter while the queue is full was the other choice.
     - ``tag_wait`` unchanged, and ``tag_hold``, which holds the host output for 40 us, with the probe's cover point on three queued blocks (run bench-4)
   * - E3
     - Register names carry the inferred cell type, so a cone copy that matches names misses exactly the changed registers.
     - moderate (budgets)
     - The copy matched by RTL names without the suffix and failed on a name that matched no register or several. The ECO is now a new layout of the patched RTL, so no cone is copied.
     - equivalence and RTL checks of ``saury_qkd_eco1``
   * - E4
     - The pipeline Murphi model has a two-entry queue and a budget of two blocks, so it never reaches three waiting blocks. A patch that widens the queue but leaves the loops over two entries leaks a bank slot and loses an ``ABANDONED`` at a host reset with three blocks queued.
     - moderate (limits)
     - The pipeline model runs at the patched depth with four blocks, and the two-entry queue is kept as a case that must fail.
     - ``make model`` (``pipeline_tag_wait``, ``pipeline_tag_wait_two_entries``, ``pipeline_short_abandon_loop``, run model-7), and ``tag_hold_reset`` (run bench-4)
   * - E5
     - The frozen placement check compares only the start cells, so an exception for the added flops' clock connections under placement matches nothing and fails.
     - minor (budgets)
     - The ECO is now a new layout of the patched RTL, so its ``[frozen]`` table keeps pins, pin order and outline only, and placement and clock tree are not compared.
     - the frozen check of ``saury_qkd_eco1``
   * - E6
     - The bus valid gated combinationally with the asynchronous ``host_core_rst_n`` makes every bus consumer a crossing destination, registers kept through a host reset included. With a ``LENGTH`` payload on the bus and the reset asserting in the setup window, ``slot_m_rx`` and ``m_store`` in ``toeplitz`` settle apart, the block is hashed to a wrong ``m`` and the ``LENGTH`` sent again is dropped as unexpected. The verify key of ``CONFIG`` can take a mix of bits.
     - serious (limits)
     - The bus valid that the units see, the decoder's ``cmd_valid``, now follows the taken word by one cycle and is the only flop that samples ``host_core_rst_n`` for the bus. The bus registers hold their word through the extra cycle. The decoder keeps one word in two cycles, and it holds while a unit's drop of the previous word is on the bus. The margins of ``PERM_SELECT`` and ``TABLE_COMMIT`` grow by one cycle.
     - the frozen reset probe passing every run on the patched RTL, with the ``bus`` run forcing the decoder's ``cmd_valid`` and ``own_valid`` each on its own (run bench-4); ``perm_timing``
   * - E7
     - With ``core_clk`` stopped during a host reset that ends before the clock restarts, ``host_stream_rst`` never asserts and the FIFOs' core sides are cleared without a stream reset. No ``REPLAY`` is sent, the decoder stays in mid-packet, and the header fault comes back.
     - serious (limits)
     - The interface note requires ``core_clk`` to run for at least three cycles while any reset pin is low, and otherwise a core reset. The claim about a stopped clock is removed. No RTL change.
     - none, the requirement is on the host
   * - E8
     - A detector reset's ``ABANDONED`` is lost when a host reset follows. The sifter is idle once the marker is in the mask queue, the host reset clears that queue and the output FIFO, and recon never held the block, so the block gets ``STARTED`` and no outcome.
     - moderate (limits)
     - The sifter keeps a flag from the marker until the next accepted ``START`` and, at a host reset, loads ``ABANDONED`` (cause 2) for the block even when idle. A duplicate is harmless, because the host ignores an ``ABANDONED`` for a block it does not hold open.
     - ``det_reset_host_reset`` (run bench-4)
   * - E9
     - Release 1.6 also loses a block when a pop at depth 2 meets ``block_done``. Only entry 0 is written, the count stays 2, entry 1 keeps the block that moved to entry 0, and the new block and its bank slot are lost, even across a host reset.
     - moderate (ordinary)
     - A case of fault 1, fixed by the pop rule of the ECO, which moves every entry down and writes the new block to entry ``queue_count - 1``.
     - the probe run ``queue_pop_done`` with its cover points at depths 1 and 2 (run bench-4). No Murphi case reaches it, and the sign-off bench has no time left for it
   * - E10
     - ``key_rd_ptr`` is decoded from Gray code through an XOR chain of synchronizer bits that clear on their own, so it can capture any 6-bit value, not only the three named.
     - minor (limits)
     - The crossing row says any value, and the probe forces each bit on its own.
     - the probe runs ``pointer`` and ``pointer_bits`` (run bench-4)
   * - E11
     - The note's missing-event case named a ``STARTED`` taken in the last core cycle before the reset, but a ``STARTED`` or a sifter ``DROPPED`` that waits in the sifter's event register behind a held output is overwritten any number of cycles later.
     - minor (interface)
     - The case now reads: not yet entered in the event queue when the reset reaches the sifter.
     - none, wording
   * - E12
     - The ECO budget could not fail as written, because its figures were to be entered after the run.
     - moderate (budgets)
     - The ECO is now a new layout of the patched RTL, which keeps release 1.6's pins, pin order and outline, so no budget of added, removed or moved cells applies. Every target of the release and the project's own checks (scan flush, clock budgets, layout checks) are judged on the ECO build.
     - the frozen check of ``saury_qkd_eco1``, scan flush, clock budgets and layout checks on the ECO build
   * - E13
     - "``START`` lies past every block opened before it, modulo 256" has no exact meaning.
     - minor (interface)
     - The note gives it as ``(S - b) mod 256`` from 1 to 127 for every block ``b`` that may still be reported.
     - none, wording
