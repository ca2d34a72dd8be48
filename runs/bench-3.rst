bench-3: resets, replay and reset-domain crossings
==================================================

This record covers the verification work between release 1.5 and release
1.6. The RTL, constraints and flow are unchanged. The testbench, the
Murphi message model, the specification and CI changed, and three checks
were added: a query of the reset-domain crossings in the synthesized
netlist, a probing testbench that forces the crossing registers at each
reset, and formal proofs of the surviving mutants. The figures below come
from runs on commits ``8df516f`` to ``4cb4c73`` and from run closure-13
(``make signoff`` of ``4cb4c73``).

New bench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Run
     - What it checks
     - Result on the RTL
   * - ``pipeline_three_stale_events``, ``host_reset_block_end`` (changed)
     - Each round now restarts with ``START`` 16 past the segment's first
       number (0, 16, ... 128), past every block that the bases sent can
       have opened, instead of waiting 10 us and reusing ``START 0``. The
       host closes every open block at the reset. A closed block may take
       one outcome (``ABANDONED``, ``VERIFY_FAILED`` or ``DISCARDED``) and is
       never opened again, any other event for it fails, and the last
       segment runs to completion.
     - pass
   * - ``host_reset_queue_full``
     - The host reads its output slowly from block 0's pass-2
       ``SYNDROME`` on, so that block 0's ``TAG`` waits while blocks 1 to
       3 are sifted, fills the host interface's event queue with four
       ``DROPPED`` reports and reads exactly enough words for the ``TAG`` to
       enter the output FIFO last. ``RECON_DONE`` of block 0 then waits in
       recon's own queue, and the host reset lands at the end of block 3
       in three rounds (0, 0.5 and 1 core cycle). Every event number, the
       ``REPLAY``, the events sent again and every block's outcome are
       checked.
     - pass; recon's queue full in all three rounds (probe)
   * - ``host_reset_crossings``
     - Eight rounds, each after a core reset, assert ``rst_host_n`` a swept
       number of core cycles after a mark at the pins: a one-word packet
       taken, a burst at the key port, a ``PARITY`` header, the first word
       after a held output, and the ``HASH_DONE`` of a 256-byte key with 20
       bytes still in the key FIFO. The restart uses ``START 8``. Exactly-once
       delivery of events, every block's outcome and every byte of a kept key
       are checked.
     - pass
   * - ``det_reset_crossings``
     - Four rounds assert ``rst_det_n`` in the first block of a segment
       while entries flow into the sifter, and check the ``ABANDONED``
       event and the count of mask words.
     - pass
   * - ``tag_wait``
     - The host reads slowly, so block 1's ``TAG`` waits while blocks 2 and
       3 are sifted and block 4 completes into the slot that block 1 left.
     - fails: recon's two-entry queue of sifted blocks overflows
   * - ``det_reset_started_order``
     - The model's counterexample: the host holds its output after a core
       reset until ``REPLAY`` and three ``DROPPED`` fill it, the chip takes
       ``START 32``, and ``rst_det_n`` strikes while ``STARTED 32`` waits in
       the event queue. The host must not read the block's ``ABANDONED``
       ahead of its ``STARTED``.
     - fails: the arbiter sends the ``ABANDONED`` first

The bench keeps twelve sign-off entries. ``high_error`` and ``seed_change``
now share one, so that the two failing runs sit in an entry of their own
(``tag_wait,det_reset_started_order``). Both phases run, since the bench
resets its stop time at each phase.

The two failures are design faults of the frozen RTL::

    ERROR at 310685.6 ns: PARITY pass 1 of block 4 before the SYNDROME pass 2 of block 3
    ERROR at 316946.1 ns: ABANDONED (cause 1) of block 32 read as event 5, ahead of its STARTED (event 6), so the host holds the abandoned block open

In ``tag_wait``, ``recon.sv`` queues sifted blocks in ``queue_slot[2]``,
while the key-bank slots let three sifted blocks wait behind a block whose
``TAG`` cannot leave. The third entry overwrites the first. A private
three-entry copy of the queue, not committed, made both ``tag_wait`` and
``host_reset_queue_full`` pass. In ``det_reset_started_order``, the
``ABANDONED`` of a detector reset rides with the mask words, which the
output arbiter takes ahead of queued events. Both stay failing in the
sign-off bench, with rows in the pending list, until a functional ECO. While
their entry fails, the sign-off coverage and mutant checks judge nothing,
because both need every run to pass.

Reset-domain crossings
----------------------

``make reset-crossings`` reads the synthesized netlist with ``test_mode``
at 0, takes each flop's reset back through buffers and test muxes, and
walks from each reset's registers, and from each reset net that enters data
logic, to flop D pins, clock-gate enables and macro inputs, stopping at
synchronizers. Its summary on closure-13's netlist::

    92 synchronizer flops
    reset-crossings: PASS, 219 crossings to 1031 registers, all in the table

Of the 219 crossings, 188 run from ``core_rst_n`` into registers without a
reset and fall under one row of the table. The other 31, of the host and
detector sides, fall under its eight other rows. ``bench-3/reset_crossings.txt``
holds the query's output on closure-13's netlist with the 188 left out. A copy of the specification with the ``key_wr_ptr`` row
taken out failed with ``u_toeplitz.last_key_end [NOT LISTED]``.

``make reset-bench`` runs the bench under ``tb/saury_qkd_reset_tb.sv``,
which in the first core cycle of each host or detector reset forces the
destination inputs of one crossing to their value from before or after the
assertion and counts what was in flight. On closure-13 (own checks):

.. list-table::
   :header-rows: 1

   * - Run
     - Crossing forced
     - Result
   * - ``exchange_tag_after_send,host_reset_crossings``, 8 rounds
     - none, counts only
     - pass
   * - ``det_reset,det_reset_crossings``, 4 rounds
     - none, counts only
     - pass
   * - ``host_reset_crossings``, 64 rounds
     - host output FIFO write (arbiter against event queue, mask queue, recon)
     - pass
   * - ``host_reset_crossings``, 64 rounds
     - key FIFO write (``key_byte_ready`` against ``key_wr_ptr``)
     - pass
   * - ``host_reset_crossings``, 64 rounds
     - ``key_rd_ptr`` copy (held, last pointer, 0)
     - fails: ``block 8 had 236 key bytes out and was not abandoned``
   * - ``host_reset_crossings``, 120 rounds
     - input FIFO read (``in_valid`` against ``in_data``)
     - fails: ``unexpected DROPPED: type 0, block 0, reason 1``
   * - ``det_reset_crossings``, 64 rounds
     - detector FIFO read (``entry_valid`` against ``entry_data``)
     - pass
   * - ``host_reset``, ``host_reset_replay``, ``host_reset_block_end``, ``host_reset_queue_full``
     - every crossing at once, the next combination at each reset
     - pass

Every one of the 39 cover points was reached. Some counts::

    reset-bench: cover host output FIFO write: 54
    reset-bench: cover key FIFO write: 13
    reset-bench: cover event queue pop: 17
    reset-bench: cover mask queue pop: 10
    reset-bench: cover recon packet word: 10
    reset-bench: cover input word taken: 27
    reset-bench: cover detector entry taken: 61
    reset-bench: cover recon event queue full: 3
    reset-bench: all 39 cover points hit

Each combination of before and after for the flops of one crossing was
reached at least once, most of them once or twice. The two sign-off
entries, forcing nothing, meet two host output FIFO writes (one with the
event pop), one key FIFO write and one input word in their eight host
rounds, and an entry taken by the sifter in three of their four detector
rounds.

Both failures are faults of the frozen RTL, described in the
specification, section "Reset-domain crossings". A failing probe run stops
about 3 us after its first error, so the rounds after it did not run.

Mutant survivors
----------------

``make formal`` runs eight SymbiYosys tasks and takes 44 s::

    hash_buffer_mutant             PASS    expected PASS     7 s  ok
    hash_buffer_bad                FAIL    expected FAIL     2 s  ok
    hash_buffer_free_reads         FAIL    expected FAIL     2 s  ok
    table_ram_mutant               PASS    expected PASS    20 s  ok
    table_ram_bad                  FAIL    expected FAIL     2 s  ok
    table_ram_collide              FAIL    expected FAIL     2 s  ok
    table_collision_prove          PASS    expected PASS     7 s  ok
    table_collision_bad            FAIL    expected FAIL     1 s  ok
    FORMAL PASS: 8 of 8 runs as expected

The index table read register that also loads on a write, and the hash
buffer's port A enable stuck at 1, are proved to leave every value that
another unit takes unchanged in the cycles in which it takes it, under the
assumptions that the specification lists (section "Proofs of the surviving
mutants"). The step that joins the two index table proofs, that a table's
data reach the gather only three cycles after that table's read, was read
from the RTL. The reset synchronizer mutant moves the core's release one
cycle earlier, which no port pins, so it is neither killed nor proved. No
bench check was added for the survivors.

Model
-----

Run model-6 is ``make model`` with the message model extended by event
numbers (modulo 5), the record of the last four events written and
``REPLAY``, so that exactly-once delivery across a host reset is checked.
The specification gives every case's states, rules and time. 26 of 27 cases
meet their expectation in 172 s on two threads, 110 s of it compiling at
``-O1`` (at ``-O2`` the run took 307 s, over the five-minute limit). Eleven
older cases were cut to one block to stay within the limit.

The new case ``exchange_replay_detector_reset`` fails: a detector reset's
``ABANDONED`` reaches the host ahead of the ``STARTED`` of its block. It is
kept as a known miss and became the bench run ``det_reset_started_order``,
which shows it on the RTL. Four stale events are the fewest that meet a full
queue at one block, and the replay is checked only at one block, with one
host reset.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (closure-12)
     - Release 1.6 (closure-13)
   * - sign-off bench
     - 12 entries, 18 runs, all pass
     - 12 entries, 23 runs, 21 pass; ``tag_wait`` and
       ``det_reset_started_order`` fail on design faults
   * - bench time on the RTL (sum of the entries)
     - about 15 s
     - about 28 s
   * - coverage, lines and branches
     - 98.8% and 97.6%
     - not measured in sign-off while the failing entry stands; 99.1% and
       97.7% with that entry taken out of a scratch copy
   * - mutants caught, full and control draws
     - 27 of 30, 20 of 20
     - not judged in sign-off; 27 of 30 and 20 of 20 in the same scratch
       copy, with the same three survivors
   * - survivors
     - 3, with reasons read from the RTL
     - 2 proved by ``make formal``, 1 neither killed nor proved
   * - reset-domain crossings
     - not analysed
     - 219 found, all in the specification's table; 2 faults shown by the probe
   * - Murphi cases
     - 20 of 20 (model-5), replay assumed
     - 26 of 27 (model-6), replay checked, 1 known miss
   * - CI
     - 7.7 min, 5 steps pass
     - 7.3 min at ``4cb4c73``, 6 of 6 steps pass, with bench, coverage and
       mutants open

Not checked
-----------

* The coverage and mutant figures of the scratch copy are not sign-off
  figures. They were measured on commit ``b2830e1`` with the entry of
  ``tag_wait`` removed from ``design.json``, before
  ``det_reset_started_order`` existed.
* The bench cannot see recon's queue, so nothing in the sign-off bench fails
  if ``host_reset_queue_full`` stops reaching it. The probe's cover point
  does, and hitting it depends on sub-cycle reset offsets.
* The probe forces unit input ports, not each flop, so flops inside one unit
  always take the same side. It samples the values from before 0.05 ns after
  each core edge.
* The query leaves out test mode and output ports, recognises synchronizers
  by module name, and accepts the core reset into registers without reset
  by one row whose argument is not checked.
* Block numbers never wrap in a bench run.
* CI no longer spends time on the mutant draw while it cannot judge. In the
  scratch copy the draw took 314 s at five threads, so CI is expected to
  stay near 12 minutes once the draw runs again. That is an estimate.
