bench-2: host-reset events and the abandon window
=================================================

``signoff run signoff/saury_qkd.toml --only lock,design,bench,coverage``
and ``--only lock,design,bench,mutants`` ran on the RTL and testbench of
commit ``b7d1f70``, in scratch output folders. The bench, coverage and
mutants had been blocked since run closure-1 by the failing run
``exchange_tag_after_send``.

Cause
-----

The model check (run model-3) found that ``rst_host_n`` cleared the host
interface's event queue and the host output FIFO. A block that had passed
its tag comparison and been hashed could then end without ``HASH_DONE``,
and the host waited for it forever. The bench run of the same name showed
it on the RTL::

    ERROR at 244000.0 ns: block 0 did not finish

A first fix sent the last four events again after the reset and let the
host drop repeats by block and code. A second reading of that fix against
the requirements and the specification found three faults in it, the worst
being that a replayed ``DROPPED`` of a ``SEED_CHANGE`` or ``TABLE_WRITE``
cannot be told from a new one (review row C8). We replaced it before it
landed.

Fix
---

* Events of the event queue are numbered from the core reset. The queue
  keeps its entries through a host reset and the last four sent ones. When
  the reset ends the chip sends ``REPLAY`` with the number of the first
  event it sends again, so the host drops exactly the events it already
  has.
* The queue's pop is registered before it moves the read pointer, because
  the output FIFO's ready follows the asynchronous host reset.
* A block that the sifter completes while recon queues its ``ABANDONED``
  events is abandoned with them (model fault 3).
* The testbench's host follows the new rule. New runs ``host_reset_replay``
  (events unread in the output FIFO at the reset arrive once, in order, with
  the repeats dropped) and ``host_reset_block_end`` (the reset swept over a
  block's end).

The same bench on the RTL before the fix fails every run with a host reset,
for example::

    ERROR at 266425.6 ns: event 1 for block 4 ahead of REPLAY after the host reset

Result
------

::

    PASS  bench        17 of 17 items passed, 33 s
    lines     98.847 % (at least 90), 1801 of 1822 covered
    branches  97.592 % (at least 90), 770 of 789 covered
    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - bench-2
   * - bench runs passing
     - 16 of 17
     - 12 of 12 entries (18 runs)
   * - coverage, lines and branches
     - not measured
     - 98.8% and 97.6%
   * - mutants caught, full and control draws
     - not drawn
     - 26 of 30 and 19 of 20

Not reached
-----------

The precondition of model fault 3, a block completed while recon's own
event queue is full, was not reached on the bench. ``host_reset_block_end``
completes a block in the abandon cycle, but recon's queue held at most one
event there, because the decoder stops taking words at three queued events.
The fix rests on the model case and a directed run outside the repository.
``host_reset_block_end`` and ``pipeline_three_stale_events`` restart at
``START 0`` each round, which the new numbering rule for a ``START`` after a
host reset no longer allows. They wait 10 us after each reset instead, so
that every old event has arrived. The four surviving mutants of the full
draw and one of the control draw have no killing run. The specification
gives the reasoning for each (section "Mutants that no bench run kills").
Gate-level runs (gatesim) were not run here.
