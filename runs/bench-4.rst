bench-4 and model-7: ECO 1 on the RTL, the reset probe and the models
=====================================================================

These runs judge the ECO's RTL and test patches (``eco/eco1/rtl.patch``
and ``eco/eco1/test.patch``, commits ``5c0866f`` and ``ca049df``) on the
copies that ``make eco1-sources`` writes under ``build/eco1``, before any
layout. The frozen bench, probe and model cases are unchanged, and each new
run was first seen failing on the frozen RTL with the fault it targets.

Sign-off bench, coverage and mutants
------------------------------------

``signoff run signoff/saury_qkd_eco1.toml --only design,bench,coverage,mutants -j 1``
on one core read::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    coverage 98.9% of lines, 98.0% of branches
    mutants 27 of 30 (full draw), 20 of 20 (control draw)

The twelve entries now hold 27 runs in 37.4 s of simulation, against 38.6 s
for the first test patch and the bench's 40 s. The survivors are release
1.6's three (index table read register, reset synchronizer stage, hash
buffer port A enable), with the reasons in the specification. The new runs
kill two mutants that the release's runs left alone (the marker count
stuck free, and one in the sifter).

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL
     - Patched RTL
   * - ``tag_wait`` (release 1.6)
     - ``PARITY`` pass 1 of block 4 before the ``SYNDROME`` pass 2 of block 3
     - pass
   * - ``det_reset_started_order`` (release 1.6)
     - ``ABANDONED`` (cause 1) of block 32 read as event 5, ahead of its ``STARTED`` (event 6)
     - pass
   * - ``tag_hold``
     - ``PARITY`` pass 1 of block 4 before the ``SYNDROME`` pass 2 of block 3
     - pass, three blocks queued behind the held ``TAG``
   * - ``tag_hold_reset``
     - event 1 for block 4, closed at a host reset, after its outcome 1
     - pass, blocks 1 to 4 abandoned with cause 2
   * - ``number_wrap``
     - pass (no fault targets it)
     - pass, ``REPLAY`` from event 254, blocks 255, 0 and 1 abandoned
   * - ``det_reset_host_reset``
     - block 4, open at the detector reset, has no ``ABANDONED`` after the host reset
     - pass

Reset probe
-----------

``make reset-bench-eco1`` built the probe on the patched copies and ran
release 1.6's eleven runs and six of the ECO's::

    reset-bench: PASS, 17 runs
    reset-bench: all 73 cover points hit

``host_reset_crossings:pointer`` and ``host_reset_crossings:input`` failed
on release 1.6 and pass now. The run ``decoder:240`` forces each of 16
decoder and own-event flops to its side on its own and read ``unexpected
DROPPED: type 0, block 0, reason 1`` on the frozen RTL. ``bus:120`` forces
the decoder's ``cmd_valid`` and ``own_valid``, the two flops that now take
``host_core_rst_n``, and ``pointer_bits`` mixes the bits of
``key_rd_ptr`` (release 1.6: ``block 8 had 236 key bytes out and was not
abandoned``). ``queue_pop_done`` reaches a queue pop that meets a completed
block at depth 2 in 4 of 32 rounds and at depth 1 in 3. On the frozen RTL
the first such round fails with ``second PARITY pass 1 of block 3``, block 4
being lost.

Weak points: the bus run meets a word in ``word_valid`` at only 2 of 120
assertions and a drop in ``own_pending`` at 12, the decoder run forces each
flop 2 or 3 times, the E9 state is reached only under the probe because the
bench has no time left for it, and the probe forces whole registers rather
than single bits of ``cmd_data``.

Models (model-7)
----------------

``make model`` on two threads read ``model: 34 of 34 cases met their
expectation (2 on a frozen RTL fault), 0 failed, 200 s in all``. The
pipeline model runs recon's queue at three entries with four blocks and a
``TAG`` that the host can hold, and ``pipeline_tag_wait_two_entries``
(release 1.6's queue) fails on the overflow. The message model holds the
marker behind the events queued before it, and
``exchange_replay_marker_first`` (release 1.6's order) fails with the
``ABANDONED`` ahead of its ``STARTED``. The cases, their states and what the
models leave out are in the specification.

Crossing query
--------------

``scripts/reset_crossings.py`` on a synthesis of the patched RTL by the
frozen settings (one thread, outside the make flow) read ``reset-crossings:
PASS, 225 crossings to 1104 registers, all in the table`` against the
specification's table after ECO 1, and the same script on release 1.6's
netlist still reads 219 crossings to 1,031 registers against the release's
table.
