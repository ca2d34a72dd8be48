release-1.5: release run of commit b7d0615
==========================================

Release 1.5 is the build of run closure-12 (closure-12.rst), one ``make
signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` of commit ``2db1ab6`` in a
fresh clone with an empty build. A second build of ``2db1ab6`` from empty
matched it byte for byte through the final database and GDS. Commit
``b7d0615`` adds the figures that closure-12 recorded, takes the own-check
row ``clock_slew`` out of the pending list and names closure-12 in the
``tool:`` row's reason. Between ``2db1ab6`` and ``b7d0615`` only runs/ and
signoff/pending change. No flow stage reads them, and no sign-off item
but the pending list.

The release run is ``signoff run signoff/saury_qkd.toml -j 8 --release
--out build/signoff/release`` of ``b7d0615``, in a fresh clone, on
closure-12's build, on cores 0 to 7.

The chip is not signed off. The release run reads::

    SIGNOFF FAIL saury_qkd (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Its one failed item is the routing check's top-layer item, the ``tool:``
row of the pending list, which counts as failed in a release run. The
lock was compared and passed, and the record check passed on all 23
figures, against those that closure-12 recorded from the same build. The
project's own checks, run by closure-12's make run, all passed, the clock
slew check at 0.179 ns against 0.220 ns included.

Release run
-----------

The tool's notes are left out::

    signoff 1.6d: saury_qkd (block, ihp-sg13g2); logs in build/signoff/release
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  placement    3 of 3 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  bench        17 of 17 items passed, 78 s
    PASS  crossings    9 of 9 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  electrical   19 of 19 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  corners      12 of 12 items passed, 135 s
    PASS  slack        39 of 39 items passed, 135 s
    PASS  exceptions   3 of 3 items passed, 201 s
    PASS  clocks       13 of 13 items passed, 209 s
    PASS  constrained  19 of 19 items passed, 209 s
    PASS  sdc          22 of 22 items passed, 209 s
    PASS  grid         11 of 11 items passed, 213 s
    FAIL  routing      5 of 6 items passed, 433 s
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, det_basis[0] on TopMetal2 at 105.000 1064.000 um, det_basis[1] on TopMetal2 at 105.000 1162.000 um, det_basis[2] on TopMetal2 at 105.000 1358.000 um, det_basis[3] on TopMetal2 at 105.000 1456.000 um and 61 more [open: tool: the check counts each signal pad's pad pin, which the kit's I/O LEF draws from Metal2 to TopMetal2, as a signal net above Metal5, so 66 nets reach TopMetal2 at their bond pads and no padded chip in this kit can pass it; no routed wire lies above Metal5 (runs signoff-2, eco-2, closure-3 and again closure-4), and signoff 1.6d read the same 66 nets on closure-8's build and again on closure-11's and closure-12's; the project's layout check signal_layers stands in: no signal or clock wire or via above Metal5, and on TopMetal1 and TopMetal2 only pad and bond-pad pins and ports on a bond pad]
    PASS  power        5 of 5 items passed, 573 s
    PASS  macros       19 of 19 items passed, 803 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  gatesim      24 of 24 items passed, 986 s
    PASS  mutants      2 of 2 items passed, 1009 s
    PASS  rtl          7 of 7 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  lvs          26 of 26 items passed, 1489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_hash_cycles=2886 bench_hash_columns=96 bench_hash_output_bits=2048 bench_recon_cycles=1846 bench_full_load_start_ns=2.1553e+05 bench_full_load_end_ns=3.0547e+05 synth_cells=40224 die_area_um2=6.4212e+06 core_area_um2=3.292e+06 cell_area_um2=8.7656e+05 wire_length_um=3.4222e+06 power_mw=60.785 period_ns=8.695 setup_slack_ns=0.66102 hold_slack_ns=0.016189 timed_endpoints=37965 exceptions=16 excepted_endpoints=7850 max_delays_ns=58.695 hash_cycles_at_128_columns=2164.5 reconciliation_lag_cycles=-1040
    SIGNOFF FAIL saury_qkd (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Before and after
----------------

The clock figures are the own clock report's on each build's final
database and sign-off's parasitics, ``func`` mode, rise edge at every
sink (registers, SRAM clock pins and clock gates), so the skew column is
the full spread of insertion and not the budget's register skew.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock, corner
     - release 1.4 (closure-11): insertion, skew, levels
     - release 1.5 (closure-12): insertion, skew, levels
   * - ``core_clk``, slow
     - 1.097 to 2.482 ns, 1.385 ns, 6 to 16
     - 1.097 to 2.479 ns, 1.381 ns, 6 to 16
   * - ``core_clk``, fast
     - 0.481 to 1.096 ns, 0.615 ns, 6 to 16
     - 0.481 to 1.055 ns, 0.574 ns, 6 to 16
   * - ``host_clk``, slow
     - 1.193 to 2.060 ns, 0.867 ns, 6 to 10
     - the same
   * - ``host_clk``, fast
     - 0.504 to 0.872 ns, 0.368 ns, 6 to 10
     - the same
   * - ``det_clk``, slow
     - 0.864 to 1.538 ns, 0.674 ns, 5 to 9
     - the same
   * - ``det_clk``, fast
     - 0.371 to 0.660 ns, 0.289 ns, 5 to 9
     - the same
   * - ``scan_clk`` (shift), slow
     - 1.097 to 2.494 ns, 1.397 ns, 6 to 16
     - the same
   * - ``scan_clk`` (shift), fast
     - 0.481 to 1.096 ns, 0.615 ns, 6 to 16
     - the same

.. list-table:: Clock budgets and clock slew (own checks, slow corner)
   :header-rows: 1

   * - Budget
     - release 1.4 (closure-11)
     - release 1.5 (closure-12)
   * - ``core_clk`` register skew, at most 0.5 ns
     - 0.386 ns
     - 0.382 ns
   * - ``core_clk`` insertion, at most 2.5 ns
     - 2.482 ns
     - 2.479 ns
   * - ``host_clk`` skew, at most 0.5 ns
     - 0.310 ns
     - 0.310 ns
   * - ``det_clk`` skew, at most 0.5 ns
     - 0.066 ns
     - 0.066 ns
   * - shift, farthest register from the mean, at most 1.5 ns
     - 0.491 ns
     - 0.491 ns
   * - ``core_clk`` repeaters driving one buffer only
     - 12 of 1,632 (and 461 delay cells)
     - the same
   * - clock pin slew, both modes, at most 0.220 ns
     - 0.276 ns (``clkbuf_leaf_298``), missed
     - 0.179 ns (hash buffer ``A_CLK``)

.. list-table:: Cell area by class (cells / um2)
   :header-rows: 1

   * - Class
     - release 1.4 (closure-11)
     - release 1.5 (closure-12)
   * - logic gates of synthesis
     - 31,090 / 299,329
     - the same
   * - scan flops
     - 6,646 / 422,781
     - the same
   * - clock gates
     - 207 / 6,385
     - the same
   * - placement repair buffers
     - 7,332 / 61,156
     - the same
   * - clock-tree buffers
     - 1,782 / 35,363
     - 1,782 / 35,392
   * - clock-tree delay cells
     - 493 / 3,587
     - the same
   * - ties
     - 1,465 / 10,632
     - the same
   * - SRAM pin buffers
     - 808 / 7,185
     - the same
   * - hold cells
     - 627 / 10,239
     - the same
   * - spares
     - 896 / 14,864
     - the same
   * - antenna diodes
     - 901 / 4,904
     - 902 / 4,910
   * - setup repair cells
     - 11 / 100
     - the same
   * - total
     - 52,258 / 876,524
     - 52,259 / 876,558
   * - utilization (limit 56%)
     - 55.22%
     - 55.22%

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - release 1.4 (closure-11)
     - release 1.5 (closure-12)
   * - setup, func slow
     - +0.672 ns
     - +0.661 ns
   * - setup, shift slow
     - +14.83 ns
     - +14.82 ns
   * - hold, worst
     - +0.016 ns (fast, both modes)
     - +0.016 ns (fast, both modes)
   * - port skew, worst (limit 1.5 ns in shift)
     - 0.496 ns
     - 0.496 ns
   * - clock skew, clock latency (sign-off's figures)
     - 0.694 ns, 2.177 ns
     - 0.694 ns, 2.177 ns
   * - power at the workload, typical
     - 60.78 mW
     - 60.79 mW
   * - clock group of that power (sum of its instances)
     - 10.56 mW (sign-off's clock figure 10.54 mW)
     - 10.56 mW (sign-off's clock figure 10.54 mW)
   * - static IR drop, VDD
     - 3.44 mV (0.287%)
     - 3.44 mV (0.287%)
   * - current density, worst share (own check)
     - 0.32 (Metal1)
     - 0.32 (Metal1)
   * - wire length
     - 3.422 m
     - 3.422 m
   * - cell area
     - 876,524 um2
     - 876,558 um2
   * - DRC, LVS, router, antenna
     - clean
     - clean
   * - open items
     - routing (``tool:``), own clock slew
     - routing (``tool:``)

The two builds share every stage up to the routed database. The ECO of
release 1.5 moved the two far clock leaf drivers south of index table 1
to the middle of their routes and sized them to buf_8 (clock-2.rst), which
meets the own clock slew check with 0.041 ns in hand at the slow corner
and takes the core clock's fast-corner spread from 0.615 to 0.574 ns. Setup
lost 0.011 ns on the same worst path, whose flops these leaves do not
clock. Its cause was not traced. The cells grew by 34 um2. Every other figure is
within rounding of release 1.4's.
