columns-1: reconciliation against the hash at 96, 128 and 160 columns
=====================================================================

The sustained workload (``+test=workload``, full detector rate, about 1%
errors, a host that answers at once, m = 2,048) was run on ECO 1's patched
copies at three column counts, with the RTL and test patches of commit
``a230f57`` as ``make eco1-sources`` applies them. ``make columns`` now
fails a column count at which ``recon_cycles`` exceeds ``hash_cycles``, as
the goal ``reconciliation_lag_cycles`` does at the built count, and it reads
the level's design file, so these runs build the patched RTL and bench.

At 160 columns reconciliation is slower than the hash in every block, so
160 is taken out of the offered range. We change no RTL for it.

Runs
----

``python3 scripts/hash_columns.py --design eco/eco1/design.json --columns
160 96 128 --out build/cols_eco`` (Verilator on two threads) read::

     columns  hash cycles  at 128 columns  bound  recon cycles  margin  bench
         160         1733          2166.2   2200          1844    -111  pass, reconciliation 111 cycles slower than the hash
          96         2886          2164.5   2200          1844    1042  pass
         128         2116          2116.0   2200          1844     272  pass
    hash_columns: 1 column counts missed

``make own-checks-eco1`` then ran ``make columns`` (96 and 128) on the
patched copies and read the same figures with ``hash_columns: every column
count passed``.

.. list-table::
   :header-rows: 1

   * - Columns
     - ``hash_cycles``
     - ``recon_cycles``
     - Margin (hash - recon)
     - Bench
   * - 96
     - 2,886
     - 1,844
     - +1,042
     - pass
   * - 128
     - 2,116
     - 1,844
     - +272
     - pass
   * - 160
     - 1,733
     - 1,844
     - -111
     - pass, check fails

``recon_cycles`` is the longest ``RECON_DONE`` detail of the run, and it
does not depend on the column count. At 160 columns the six blocks read::

    block  0: outcome 0, L2 2851, m 2048, hashed        recon 1837 , hash 1733  cycles, 256 key bytes
    block  1: outcome 0, L2 2832, m 2048, hashed        recon 1835 , hash 1733  cycles, 256 key bytes
    block  2: outcome 1, L2 2839, m 2048, verify failed recon 1834 , hash 0     cycles, 0 key bytes
    block  3: outcome 0, L2 2772, m 2048, hashed        recon 1837 , hash 1733  cycles, 256 key bytes
    block  4: outcome 1, L2 2803, m 2048, verify failed recon 1844 , hash 0     cycles, 0 key bytes
    block  5: outcome 0, L2 2837, m 2048, hashed        recon 1784 , hash 1733  cycles, 256 key bytes

The hashed blocks alone reach 1,837 cycles, still 104 over the hash.
Release 1.6's RTL and bench at 160 columns (``design.json``) read 1,785 to
1,846 cycles (``recon_cycles`` 1,846, margin -113), so the ECO changes the
figure by two cycles at most.

Not run
-------

* ``make columns`` on release 1.6's design file at 96 and 128 columns.
* The run with no errors at 160 columns.
* ``make own-checks-eco1`` had no ECO layout in its build, so the checks
  that read the final netlist, database and sign-off results could not run
  and failed. The four-state check stopped at the missing netlist after
  naming ``eco/eco1/design.json``, and its RTL half was run on its own
  (``scripts/xcheck.sh --design eco/eco1/design.json``): the elaboration
  holds ``marker_events_ahead``, which only the patched RTL has, and every
  output is driven to 0 or 1. The reset probe in that run was cut to
  ``det_reset`` and missed its cover points for that reason.
