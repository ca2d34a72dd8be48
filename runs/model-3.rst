model-3: Murphi models of the reconciliation exchange
=====================================================

``make model`` ran the two Murphi models (``model/murphi/exchange.m`` and
``pipeline.m``) with Rumur 2025.02.02 on two threads, at commit ``0e60eca``
with the peer-TAG fix in the RTL. The models were written after RTL freeze.
Cases, cuts and the full table are in the specification, section "Model
check of the reconciliation exchange".

::

    exchange_tag_at_push           error  error   185801   8  ok Assertion failed: ... peer TAG taken before the chip sent its own
    exchange_tag_after_send        pass   error    75255   8  known miss, fault: rst_host_n clears the HASH_DONE, VERIFY_FAILED, DISCARDED and STARTED events queued in host_if (deadlock)
    pipeline_three_stale_events    pass   error   160656  17  known miss, fault: a block sifted into a host reset is reconciled after it when the abandon events cannot all be queued during the reset
    model: 9 of 12 cases met their expectation, 3 failed (3 known misses on RTL faults, 0 unexpected)

An earlier run of the same models against the frozen RTL found three
faults. The first, a peer ``TAG`` taken before the chip's own had been
sent, was fixed in ``toeplitz`` and ``recon`` (commit ``59276c7``, bench run
``exchange``). Its old behaviour stays as the case ``exchange_tag_at_push``,
which must fail. The other two stand: a host reset loses outcome events
queued for the host (bench run ``exchange_tag_after_send`` fails, and
blocks coverage and mutants), and a block can be reconciled after a host
reset when abandon events back up (no bench run reaches it yet). Both are
in signoff/pending. The deliberate faults ``exchange_no_pass_check`` and
``pipeline_no_in_use`` fail on their own invariants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - After the TAG fix
   * - cases meeting their expectation
     - 8 of 11
     - 9 of 12
   * - RTL faults standing
     - 3
     - 2
