model-5: Murphi models after the host-reset fixes
=================================================

``make model`` ran the two Murphi models with Rumur 2025.02.02 on two
threads (``MODEL_BUILD`` in a scratch folder), with the RTL of commit
``b7d1f70``, where a host reset keeps every queued event and abandons a
block completed while recon queues its ``ABANDONED`` events. Cases, cuts
and decisions are in the specification, section "Model check of the
reconciliation exchange".

::

    exchange_events_lost               error  error          366306       18  ok deadlock
    exchange_tag_after_send            pass   pass           396688       30  ok
    exchange_start_at_next             error  error              46       20  ok ... STARTED taken for the wrong START
    exchange_one_past_before_abandon   error  error            2319        9  ok ... mask words of a block that is not open
    pipeline_three_stale_events        pass   pass             4685        2  ok
    pipeline_queued_into_reset         error  error            1286        2  ok invariant "no block from before a host reset is reconciled after it" failed
    model: 20 of 20 cases met their expectation, 0 failed (0 known misses on RTL faults, 0 unexpected)

The exchange model now delivers every queued event exactly once across a
host reset. It abstracts ``REPLAY`` and the event numbers that way, because
the host's drop count is exact as long as the chip sends again every event
that the host may not have read. That rests on reading the RTL, not on a
check. The old faults stay as expected errors: ``exchange_events_lost``
(events cleared by the reset) and ``pipeline_queued_into_reset`` (a block
sifted into the reset reconciled after it). Four cases on the number of the
first ``START`` after a host reset show that reusing the old number fails,
and that one past the old ``START`` is enough only because the decoder holds
``START`` until the reset's ``ABANDONED`` events are queued. The interface
note now gives the stronger rule (past every block the chip can have
opened) and the late ``STARTED`` and outcomes of blocks closed at the reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - model-3
     - model-5
   * - cases meeting their expectation
     - 9 of 12
     - 20 of 20
   * - RTL faults standing
     - 2
     - 0
   * - longest case (s)
     - 163
     - 149

Not covered: a second host reset during a replay (each reset strikes at
most once), key-FIFO abandons after ``HASH_DONE``, and the case with two
blocks, early forwarding, table changes and a host reset together, which
ran past 30 million states in a trial and was cut.
