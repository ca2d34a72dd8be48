release-1.6: release run of commit a012890
==========================================

Release 1.6 is the build of run closure-13 (closure-13.rst), one ``make
signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` of commit ``4cb4c73`` in a
fresh clone with an empty build. Its databases and GDS equal closure-12's,
since the RTL, constraints and flow are those of release 1.5. Commit
``a012890`` adds the bench-3 record and the checklist record, and a run
name in one pending row. No flow stage reads them.

The release run is ``signoff run signoff/saury_qkd.toml -j 8 --release
--out build/signoff/release`` of ``a012890``, in a fresh clone, on
closure-13's build, on cores 8 to 14. It took 36 minutes and read::

    SIGNOFF FAIL saury_qkd (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, routing; not applicable: frozen, rebuilt, levels, faults

A release run counts pending rows as failed. The five failed items are
those of the pending list: the routing check's ``tool:`` row (the same 66
bond-pad nets), and the bench entry ``tag_wait,det_reset_started_order``
with the gate-level runs, coverage and mutant draw that it holds, all on
design faults of the frozen RTL (bench-3.rst). The lock was compared and
passed (2 of 2), and the record check passed on all 23 figures against
closure-13's, which equal closure-12's. Every layout item passed, DRC,
LVS, antennas, timing in both modes at every corner, IR drop and power.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - layout, timing, power, IR, DRC and LVS
     - closure-12
     - unchanged, byte for byte
   * - release run
     - 29 passed; failed: routing
     - 25 passed; failed: bench, coverage, mutants, gatesim, routing
   * - bench
     - 18 runs, all pass
     - 23 runs, 21 pass, 2 fail on design faults
   * - coverage and mutants
     - 98.8% and 97.6%; 27 of 30 and 20 of 20
     - not judged while the failing entry stands
   * - surviving mutants
     - 3, reasoned only
     - 2 proved, 1 neither killed nor proved
   * - reset-domain crossings
     - not analysed
     - 219, all in the table; probe 9 of 11 runs pass
   * - Murphi cases
     - 20 of 20, replay assumed
     - 26 of 27, replay checked
   * - CI
     - 7.7 min, 5 of 5 steps
     - 7.3 min, 6 of 6 steps, bench, coverage and mutants open

The own checks of closure-13 all passed but the reset probe, whose two
failures are design faults and stand in the pending list.
