closure-7: make signoff of commit 01c2a6c from an empty build, built twice
========================================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran once in a fresh
clone of commit ``01c2a6c`` with an empty build folder, from synthesis to
the views. Nothing was committed to the clone while it ran. Beside it,
``make gds FLOW_THREADS=8`` built the same commit from an empty build in a
second clone, whose path is one character longer, and every stage's
database of the two was compared with ``cmp`` as it was written.
``01c2a6c`` holds the two fixes for repeatability of closure-5 and
closure-6: the flow's own mirroring pass with ties broken by net name,
and the tree stage's removal of emptied repeaters in name order.

Repeatability
-------------

Every database of the two builds is byte for byte the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - closure-7 against the second build
   * - synthesis, floorplan, global placement, scan, placement
     - same (and the same as closure-4, 5 and 6)
   * - tree stage
     - same
   * - global route, detailed route
     - same
   * - ECO
     - same, and its report lines are the same
   * - final database, GDS
     - same. The GDS files differ only in the dates of their 529 library
       and structure header records, and are the same record for record
       otherwise

Closure-5 and closure-6 had differed from the tree stage on. The stage
logs of the two builds differ only in run times.

Results
-------

The route stage left no net over the antenna ratio, and the ECO stage
read::

    cells added: 42 (1 at macro pins), resized or moved: 116
    longest legalization move: 225.9 um (fanout25184), 6 cells over 50 um
    antenna violations after the ECO: 0 nets, 0 of them rerouted (5 before 1 repair rounds)
    after func slow setup: WNS 0.132 ns, TNS 0.00 ns
    after func fast hold: WNS 0.033 ns, TNS 0.00 ns
    after slew violations: 89 pins, capacitance violations: 0 pins
    run time: 20.2 min

The slew count is against the ECO's own limit of 1.0 ns.

Sign-off read::

    OPEN  routing      5 of 6 items passed
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, ...
    PASS  drc          3 of 3 items passed, 3702 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN saury_qkd (not signed off): 27 passed; open: routing;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    === own checks passed, logs in build/own_checks

Every sign-off check passes but the routing check's top-layer item, a
``tool:`` row, and every own check passes. ``make`` exited 0. Commit
``afed601`` records the run's figures in ``runs/signoff.csv``, and the
release run of that commit is release-1.2.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-4
     - closure-5
     - closure-7
   * - setup, func slow
     - +0.370 ns
     - +0.157 ns
     - +0.132 ns
   * - hold, every mode and corner
     - +0.031 ns
     - +0.030 ns
     - +0.033 ns
   * - port skew, shift (limit 1.5 ns)
     - 1.363 ns
     - 1.348 ns
     - 1.365 ns
   * - slew, capacitance, fanout
     - met
     - met
     - met
   * - antennas, DRC (full deck), LVS
     - none, clean, clean
     - none, clean, clean
     - none, clean, clean
   * - cell area, utilization (own check)
     - 967,144 um2, 58.0%
     - 966,977 um2, 58.0%
     - 966,703 um2, 58.0% (57.95%)
   * - clock slew, own check at slow
     - 0.166 ns
     - 0.166 ns
     - 0.165 ns
   * - decap share, spares
     - 22.6%, 157.5 um
     - 22.7%, 157.5 um
     - 22.7%, 157.5 um
   * - wire length
     - 3.507 m
     - 3.505 m
     - 3.504 m
   * - power, IR drop (VDD)
     - 65.2 mW, 0.31%
     - 65.2 mW, 0.30%
     - 65.2 mW, 0.31% (3.66 mV)
   * - current density, worst of the limit
     - 0.37 (Metal1)
     - 0.37 (Metal1)
     - 0.37 (Metal1)

Setup slack is lower than in the two earlier builds, which took other
courses through the ECO from the same placement. It is the figure that
this commit repeats. The bench, coverage (98.8% of lines, 97.6% of
branches), mutants (27 of 30 and 20 of 20), gate-level runs, equivalence,
crossings and the RTL comparison are as before.

What was not checked: repeatability was shown for two builds on this
machine at eight threads. A build at another thread count, or with other
tool versions, can take another course.

Files
-----

``closure-7/paths.txt`` holds the worst setup and hold path of each mode
and corner from sign-off's timing reports, ``closure-7/report.txt`` the
sign-off, own-check and view lines, ``closure-7/place.png`` the placed
design and ``closure-7/final.png`` the filled GDS of the second build,
whose GDS is that of closure-7 but for its dates.
