release-1.2: release run of commit afed601
==========================================

Release 1.2 is commit ``afed601``. It holds the flow of commit
``01c2a6c`` and the figures that run closure-7 recorded from it
(closure-7.rst). Closure-7 was one ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8`` of ``01c2a6c`` in a fresh clone with
an empty build. A second build of ``01c2a6c``, by ``make gds
FLOW_THREADS=8`` in another fresh clone with an empty build, wrote the same
database at every stage and the same GDS but for its dates.

The release run is ``signoff run signoff/saury_qkd.toml -j 12 --release
--out build/signoff/release`` of ``afed601`` on that second build, after
its clone was moved from ``01c2a6c`` to ``afed601``.
``afed601`` changes only files under ``runs/``, which no flow stage reads,
so its build is the one that an empty build of ``afed601`` makes. The
record check therefore compares figures taken from one build with those
of another, made in another clone. Nothing was committed to either clone
while the runs went on.

The chip is not signed off. The release run reads::

    SIGNOFF FAIL saury_qkd (not signed off): 28 passed; failed: routing;
      not applicable: lock, frozen, rebuilt, levels, faults

Its one failed item is the routing check's top-layer item, a ``tool:``
row, which counts as failed in a release run: the check counts the 66
signal bond pads, which the kit's I/O LEF draws on TopMetal2, as signal
metal above Metal5. The project's ``signal_layers`` check stands in and
passed in closure-7. The record check passed on all 23 figures, against
the figures that closure-7 recorded from the other build. The make run of
closure-7 read ``SIGNOFF OPEN saury_qkd (not signed off): 27 passed; open:
routing``, with every own check passing (closure-7/report.txt).

Release run
-----------

::

    signoff 1.6d: saury_qkd (block, ihp-sg13g2); logs in build/signoff/release
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no locked copy beside the clone, so nothing was compared; CI compares the lock)
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    3 of 3 items passed, 59 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  bench        17 of 17 items passed, 81 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  grid         11 of 11 items passed, 158 s
    PASS  parasitics   3 of 3 items passed, 168 s
    PASS  electrical   19 of 19 items passed, 168 s
    PASS  slack        39 of 39 items passed, 178 s
    PASS  crossings    9 of 9 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  corners      12 of 12 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  macros       19 of 19 items passed, 239 s
    PASS  exceptions   3 of 3 items passed, 276 s
    PASS  constrained  19 of 19 items passed, 280 s
    PASS  clocks       13 of 13 items passed, 282 s
    PASS  sdc          22 of 22 items passed, 284 s
    FAIL  routing      5 of 6 items passed, 838 s
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, det_basis[0] on TopMetal2 at 105.000 1064.000 um, det_basis[1] on TopMetal2 at 105.000 1162.000 um, det_basis[2] on TopMetal2 at 105.000 1358.000 um, det_basis[3] on TopMetal2 at 105.000 1456.000 um and 61 more [open: tool: the check counts each signal pad's pad pin, which the kit's I/O LEF draws from Metal2 to TopMetal2, as a signal net above Metal5, so 66 nets reach TopMetal2 at their bond pads and no padded chip in this kit can pass it; no routed wire lies above Metal5 (runs signoff-2, eco-2, closure-3 and again closure-4); the project's layout check signal_layers stands in: no signal or clock wire or via above Metal5, and on TopMetal1 and TopMetal2 only pad and bond-pad pins and ports on a bond pad]
    PASS  power        5 of 5 items passed, 902 s
    PASS  gatesim      24 of 24 items passed, 943 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1074 s
    PASS  rtl          7 of 7 items passed, 1265 s
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  lvs          26 of 26 items passed, 2119 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_hash_cycles=2886 bench_hash_columns=96 bench_hash_output_bits=2048 bench_recon_cycles=1846 bench_full_load_start_ns=2.1553e+05 bench_full_load_end_ns=3.0547e+05 synth_cells=40224 die_area_um2=6.4212e+06 core_area_um2=3.292e+06 cell_area_um2=9.667e+05 wire_length_um=3.5041e+06 power_mw=65.219 period_ns=8.695 setup_slack_ns=0.13204 hold_slack_ns=0.033098 timed_endpoints=37975 exceptions=16 excepted_endpoints=7870 max_delays_ns=58.695 hash_cycles_at_128_columns=2164.5 reconciliation_lag_cycles=-1040
    SIGNOFF FAIL saury_qkd (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

