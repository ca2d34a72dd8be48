release-1.4: release run of commit 8974722
==========================================

Release 1.4 is the build of run closure-11 (closure-11.rst), one ``make
signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` of commit ``b494d8b`` in a
fresh clone with an empty build. A second build of ``b494d8b`` from empty
matched it byte for byte through the final database and GDS. Commit
``8974722`` adds to ``b494d8b`` the figures that closure-11 recorded and
removes the pending rows of closure-10, under which nothing failed in
closure-11. Later commits add run records, the README, the checklist record,
the own-check pending row ``clock_slew`` and a longer reason on the
``tool:`` row. No flow stage reads them, and no sign-off item but the
pending list's own reason text.

The release run is ``signoff run signoff/saury_qkd.toml -j 11 --release
--out build/signoff/release`` of ``8974722``, in a fresh clone beside the
locked copy, on closure-11's build.

The chip is not signed off. The release run reads::

    SIGNOFF FAIL saury_qkd (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Its one failed item is the routing check's top-layer item, the ``tool:``
row of the pending list, which counts as failed in a release run. The
lock was compared and passed, and the record check passed on all 23
figures, against those that closure-11 recorded from the same build. The
project's own checks, run by closure-11's make run, passed but for the
clock slew check, which reads 0.276 ns at the slow corner and 0.221 ns at
typical against 0.220 ns at one leaf driver's input (closure-11.rst).

Release run
-----------

::

    signoff 1.6d: saury_qkd (block, ihp-sg13g2); logs in build/signoff/release
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  bench        17 of 17 items passed, 63 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 84 s
    PASS  slack        39 of 39 items passed, 88 s
    PASS  corners      12 of 12 items passed, 88 s
    PASS  crossings    9 of 9 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  grid         11 of 11 items passed, 111 s
    PASS  exceptions   3 of 3 items passed, 141 s
    PASS  clocks       13 of 13 items passed, 141 s
    PASS  constrained  19 of 19 items passed, 141 s
    PASS  sdc          22 of 22 items passed, 141 s
    FAIL  routing      5 of 6 items passed, 511 s
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, det_basis[0] on TopMetal2 at 105.000 1064.000 um, det_basis[1] on TopMetal2 at 105.000 1162.000 um, det_basis[2] on TopMetal2 at 105.000 1358.000 um, det_basis[3] on TopMetal2 at 105.000 1456.000 um and 61 more [open: tool: the check counts each signal pad's pad pin, which the kit's I/O LEF draws from Metal2 to TopMetal2, as a signal net above Metal5, so 66 nets reach TopMetal2 at their bond pads and no padded chip in this kit can pass it; no routed wire lies above Metal5 (runs signoff-2, eco-2, closure-3 and again closure-4), and signoff 1.6d read the same 66 nets on closure-8's build; the project's layout check signal_layers stands in: no signal or clock wire or via above Metal5, and on TopMetal1 and TopMetal2 only pad and bond-pad pins and ports on a bond pad]
    PASS  macros       19 of 19 items passed, 551 s
    PASS  power        5 of 5 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 643 s
    PASS  gatesim      24 of 24 items passed, 649 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 811 s
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  lvs          26 of 26 items passed, 1508 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_hash_cycles=2886 bench_hash_columns=96 bench_hash_output_bits=2048 bench_recon_cycles=1846 bench_full_load_start_ns=2.1553e+05 bench_full_load_end_ns=3.0547e+05 synth_cells=40224 die_area_um2=6.4212e+06 core_area_um2=3.292e+06 cell_area_um2=8.7652e+05 wire_length_um=3.4224e+06 power_mw=60.784 period_ns=8.695 setup_slack_ns=0.67214 hold_slack_ns=0.01645 timed_endpoints=37965 exceptions=16 excepted_endpoints=7850 max_delays_ns=58.695 hash_cycles_at_128_columns=2164.5 reconciliation_lag_cycles=-1040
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
     - release 1.3 (closure-9): insertion, skew, levels
     - release 1.4 (closure-11): insertion, skew, levels
   * - ``core_clk``, slow
     - 2.003 to 4.861 ns, 2.859 ns, 15 to 27
     - 1.097 to 2.482 ns, 1.385 ns, 6 to 16
   * - ``core_clk``, fast
     - 0.832 to 2.014 ns, 1.183 ns, 15 to 27
     - 0.481 to 1.096 ns, 0.615 ns, 6 to 16
   * - ``host_clk``, slow
     - 1.317 to 2.814 ns, 1.498 ns, 8 to 18
     - 1.193 to 2.060 ns, 0.867 ns, 6 to 10
   * - ``host_clk``, fast
     - 0.548 to 1.167 ns, 0.619 ns, 8 to 18
     - 0.504 to 0.872 ns, 0.368 ns, 6 to 10
   * - ``det_clk``, slow
     - 0.896 to 1.671 ns, 0.775 ns, 5 to 8
     - 0.864 to 1.538 ns, 0.674 ns, 5 to 9
   * - ``det_clk``, fast
     - 0.373 to 0.702 ns, 0.329 ns, 5 to 8
     - 0.371 to 0.660 ns, 0.289 ns, 5 to 9
   * - ``scan_clk`` (shift), slow
     - 1.315 to 4.861 ns, 3.546 ns, 8 to 27
     - 1.097 to 2.494 ns, 1.397 ns, 6 to 16
   * - ``scan_clk`` (shift), fast
     - 0.544 to 2.014 ns, 1.471 ns, 8 to 27
     - 0.481 to 1.096 ns, 0.615 ns, 6 to 16

.. list-table:: Clock budgets (own clock report, slow corner)
   :header-rows: 1

   * - Budget
     - release 1.3 (closure-9)
     - release 1.4 (closure-11)
   * - ``core_clk`` register skew, at most 0.5 ns
     - 2.644 ns
     - 0.386 ns
   * - ``core_clk`` insertion, at most 2.5 ns
     - 4.861 ns
     - 2.482 ns
   * - ``host_clk`` skew, at most 0.5 ns
     - 0.832 ns
     - 0.310 ns
   * - ``det_clk`` skew, at most 0.5 ns
     - 0.534 ns
     - 0.066 ns
   * - shift, farthest register from the mean, at most 1.5 ns
     - 1.632 ns
     - 0.491 ns
   * - ``core_clk`` repeaters driving one buffer only
     - 101 of 1,897
     - 12 of 1,632 (and 461 delay cells)

.. list-table:: Cell area by class (cells / um2)
   :header-rows: 1

   * - Class
     - release 1.3 (closure-9)
     - release 1.4 (closure-11)
   * - logic gates of synthesis
     - 31,113 / 299,616
     - 31,090 / 299,329
   * - scan flops
     - 6,646 / 422,790
     - 6,646 / 422,781
   * - clock gates
     - 207 / 6,385
     - 207 / 6,385
   * - placement repair buffers
     - 7,327 / 61,387
     - 7,332 / 61,156
   * - clock-tree buffers
     - 2,071 / 36,796
     - 1,782 / 35,363
   * - clock-tree delay cells
     - none
     - 493 / 3,587
   * - ties
     - 1,465 / 10,632
     - 1,465 / 10,632
   * - SRAM pin buffers
     - 808 / 7,185
     - 808 / 7,185
   * - hold cells
     - 1,568 / 25,605
     - 627 / 10,239
   * - spares
     - 896 / 14,864
     - 896 / 14,864
   * - antenna diodes
     - 905 / 4,926
     - 901 / 4,904
   * - setup repair cells
     - 29 / 272
     - 11 / 100
   * - total
     - 53,035 / 890,457
     - 52,258 / 876,524
   * - utilization (limit 56%)
     - 55.64%
     - 55.22%

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - release 1.3 (closure-9)
     - release 1.4 (closure-11)
   * - setup, func slow
     - +0.505 ns
     - +0.672 ns
   * - setup, shift slow
     - +13.48 ns
     - +14.83 ns
   * - hold, worst
     - +0.011 ns (fast, both modes)
     - +0.016 ns (fast, both modes)
   * - port skew, worst (limit 1.5 ns in shift)
     - 1.632 ns, open
     - 0.496 ns
   * - clock skew, clock latency (sign-off's figures)
     - 2.749 ns, 3.004 ns
     - 0.694 ns, 2.177 ns
   * - power at the workload, typical
     - 61.61 mW
     - 60.78 mW
   * - clock group of that power (sum of its instances)
     - 11.17 mW (the release 1.3 record gave 11.15 mW)
     - 10.56 mW (sign-off's clock figure 10.54 mW)
   * - static IR drop, VDD
     - 3.90 mV (0.325%)
     - 3.44 mV (0.287%)
   * - current density, worst share (own check)
     - 0.30 (Metal1)
     - 0.32 (Metal1)
   * - wire length
     - 3.455 m
     - 3.422 m
   * - cell area
     - 890,457 um2
     - 876,524 um2
   * - DRC, LVS, router, antenna
     - clean
     - clean
   * - own clock slew, slow corner (limit 0.220 ns)
     - 0.190 ns
     - 0.276 ns at one pin, open
   * - open items
     - routing (``tool:``), port skew in shift
     - routing (``tool:``), own clock slew

The clock trees are now 6 to 16 levels deep instead of 15 to 27, the core
clock's insertion is about half of release 1.3's at both corners, and port
skew in shift mode, the open item of release 1.3, is met at 0.496 ns.
Setup gained 0.167 ns, the hold cells fell from 1,568 to 627, and the
cells by 13,933 um2. Power at the workload is 0.83 mW lower, 0.61 mW of it
in the clock group. The own clock slew check, met in release 1.3, misses
at one leaf driver's input, which the tree stage placed 290 um from its
driver, and stays in the pending list. The worst setup paths and what
limits each are in closure-11.rst.
