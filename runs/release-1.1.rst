release-1.1: release run of commit c26991f
==========================================

Release 1.1 is commit ``c26991f``, on the build of run closure-4
(closure-4.rst). That build was made by ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a fresh clone: its stages up to
routing from commit ``3519731`` in an empty build folder, and the ECO stage
and everything after it from commit ``7a05400``. Its sign-off failed only
on four pending rows under which nothing failed any more. Commit
``c26991f`` removes those rows and the own-check rows that passed, and
records the run's figures in ``runs/signoff.csv``. It changes no input of
any flow stage.

In the same clone, moved to ``c26991f``, ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran again: every stage's inputs were
unchanged, so it ran sign-off, the own checks and the views on the
closure-4 build. ``signoff run signoff/saury_qkd.toml -j 6 --release --out
build/signoff/release`` ran beside it. Nothing was committed to the clone
while they ran.

The build did not start empty at ``c26991f``. Between ``3519731`` and
``c26991f`` only ``flow/eco.tcl``, ``signoff/pending`` and
``runs/signoff.csv`` changed, the flow hashes each stage's input files by
content, and at eight threads it repeats exactly (closure-4.rst), so the
stages kept are the ones an empty build of ``c26991f`` would make. That was
not shown by a run of its own.

The chip is not signed off. The second sign-off reads::

    SIGNOFF OPEN saury_qkd (not signed off): 27 passed; open: routing;
      not applicable: lock, frozen, rebuilt, levels, faults, record

and the release run, in which an open item counts as failed::

    SIGNOFF FAIL saury_qkd (not signed off): 28 passed; failed: routing;
      not applicable: lock, frozen, rebuilt, levels, faults

The one item is the routing check's top-layer item, a ``tool:`` row: the
check counts the 66 signal bond pads, which the kit's I/O LEF draws on
TopMetal2, as signal metal above Metal5. The project's ``signal_layers``
check stands in and passes. The release run's record check passed on all
23 figures against those that closure-4's first sign-off recorded.

Release run
-----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked copy beside the clone, so nothing was compared; CI compares the lock)
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  crossings    9 of 9 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  electrical   19 of 19 items passed, 167 s
    PASS  slack        39 of 39 items passed, 169 s
    PASS  corners      12 of 12 items passed, 170 s
    PASS  bench        17 of 17 items passed, 174 s
    PASS  exceptions   3 of 3 items passed, 269 s
    PASS  clocks       13 of 13 items passed, 269 s
    PASS  constrained  19 of 19 items passed, 269 s
    PASS  sdc          22 of 22 items passed, 270 s
    PASS  grid         11 of 11 items passed, 580 s
    PASS  coverage     3 of 3 items passed, 702 s
    FAIL  routing      5 of 6 items passed, 835 s
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, det_basis[0] on TopMetal2 at 105.000 1064.000 um, det_basis[1] on TopMetal2 at 105.000 1162.000 um, det_basis[2] on TopMetal2 at 105.000 1358.000 u
    PASS  power        5 of 5 items passed, 890 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  macros       19 of 19 items passed, 1649 s
    PASS  gatesim      24 of 24 items passed, 1663 s
    PASS  mutants      2 of 2 items passed, 1862 s
    PASS  rtl          7 of 7 items passed, 1993 s
    PASS  lvs          26 of 26 items passed, 2051 s
    PASS  drc          3 of 3 items passed, 2219 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_hash_cycles=2886 bench_hash_columns=96 bench_hash_output_bits=2048 bench_recon_cycles=1846 bench_full_load_start_ns=2.1553e+05 bench_full_load_end_ns=3.0547e+05 synth_cells=40224 die_area_um2=6.4212e+06 core_area_um2=3.292e+0
    SIGNOFF FAIL saury_qkd (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

The lock comparison has nothing to compare from the clone's folder and
reads N/A there. CI compares it on every landing.

make signoff
------------

::

    === signoff run
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked copy beside the clone, so nothing was compared; CI compares the lock)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  crossings    9 of 9 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  bench        17 of 17 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  electrical   19 of 19 items passed, 164 s
    PASS  slack        39 of 39 items passed, 182 s
    PASS  corners      12 of 12 items passed, 182 s
    PASS  grid         11 of 11 items passed, 214 s
    PASS  exceptions   3 of 3 items passed, 313 s
    PASS  clocks       13 of 13 items passed, 317 s
    PASS  constrained  19 of 19 items passed, 318 s
    PASS  sdc          22 of 22 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 463 s
    OPEN  routing      5 of 6 items passed, 599 s
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, det_basis[0] on TopMetal2 at 105.000 1064.000 um, det_basis[1] on TopMetal2 at 105.000 1162.000 um, det_basis[2] on TopMetal2 at 105.000 1358.000 u
    PASS  macros       19 of 19 items passed, 774 s
    PASS  power        5 of 5 items passed, 779 s
    PASS  ir           2 of 2 items passed, 1126 s
    PASS  gatesim      24 of 24 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1828 s
    PASS  rtl          7 of 7 items passed, 1985 s
    PASS  lvs          26 of 26 items passed, 2050 s
    PASS  drc          3 of 3 items passed, 3944 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_hash_cycles=2886 bench_hash_columns=96 bench_hash_output_bits=2048 bench_recon_cycles=1846 bench_full_load_start_ns=2.1553e+05 bench_full_load_end_ns=3.0547e+05 synth_cells=40224 die_area_um2=6.4212e+06 core_area_um2=3.292e+0
    SIGNOFF OPEN saury_qkd (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    === scan_flush
    PASS chains: 6646 flops listed in 16 chains, 6646 scan flops in the netlist, 0 listed flops not scan flops of the netlist, 0 repeated, 0 in no chain
    PASS chain 0: 439 flops, the pattern leaves after 439 cycles
    PASS chain 1: 260 flops, the pattern leaves after 260 cycles
    PASS chain 2: 440 flops, the pattern leaves after 440 cycles
    PASS chain 3: 439 flops, the pattern leaves after 439 cycles
    PASS chain 4: 440 flops, the pattern leaves after 440 cycles
    PASS chain 5: 439 flops, the pattern leaves after 439 cycles
    PASS chain 6: 440 flops, the pattern leaves after 440 cycles
    PASS chain 7: 440 flops, the pattern leaves after 440 cycles
    PASS chain 8: 439 flops, the pattern leaves after 439 cycles
    PASS chain 9: 440 flops, the pattern leaves after 440 cycles
    PASS chain 10: 439 flops, the pattern leaves after 439 cycles
    PASS chain 11: 440 flops, the pattern leaves after 440 cycles
    PASS chain 12: 439 flops, the pattern leaves after 439 cycles
    PASS chain 13: 232 flops, the pattern leaves after 232 cycles
    PASS chain 14: 440 flops, the pattern leaves after 440 cycles
    PASS chain 15: 440 flops, the pattern leaves after 440 cycles
    scan_flush: 16 chains flush in build/flow/final.v
    === xcheck
    PASS rtl host_in_ready: never X or Z from 373.900 to 5000.000 ns
    PASS rtl host_out_valid: never X or Z from 373.900 to 5000.000 ns
    PASS rtl host_out_data: never X or Z from 373.900 to 5000.000 ns
    PASS rtl key_valid: never X or Z from 373.900 to 5000.000 ns
    PASS rtl key_data: never X or Z from 373.900 to 5000.000 ns
    PASS netlist host_in_ready: never X or Z from 373.900 to 5000.000 ns
    PASS netlist host_out_valid: never X or Z from 373.900 to 5000.000 ns
    PASS netlist host_out_data: never X or Z from 373.900 to 5000.000 ns
    PASS netlist key_valid: never X or Z from 373.900 to 5000.000 ns
    PASS netlist key_data: never X or Z from 373.900 to 5000.000 ns
    xcheck: every output is driven to 0 or 1, in the RTL and in build/flow/final.v
    === layout_checks
    PASS spares: 64 clusters, farthest cell 157.5 um away (wire21619), 0 cells beyond 200 um
    PASS decap: 312926 um2 of decap in 1383719 um2 free (core 3292047 - macros 941184 - cells 967144), 22.6%, at least 20%
    PASS empty_sites: 615 rows, 0 empty sites
    PASS utilization: cells 967144 um2 and macros 941184 um2 over a core of 1814.4 x 1814.4 um, 58.0%
    PASS topmetal2: 3225 TopMetal2 rectangles, 0 pairs closer than 5 um along more than 50 um
    PASS signal_layers: 57004 signal and clock nets, 0 wires or vias above Metal5, 0 pins of other cells and 0 ports outside a pad on TopMetal1 or TopMetal2
    PASS clock slew func slow: 0.166 ns at worst over 11202 clock pins (clkbuf_0_u_core/u_index_tables/g_table[0].u_ram/cap_clk/A), limit 0.220 ns
    PASS clock slew func typ: 0.114 ns at worst over 11202 clock pins (u_core/u_key_banks/g_bank[2].u_ram/u_macro/A_CLK), limit 0.220 ns
    PASS clock slew func fast: 0.092 ns at worst over 11202 clock pins (u_core/u_key_banks/g_bank[2].u_ram/u_macro/A_CLK), limit 0.220 ns
    PASS clock slew shift slow: 0.166 ns at worst over 11188 clock pins (clkbuf_0_u_core/u_index_tables/g_table[0].u_ram/cap_clk/A), limit 0.220 ns
    PASS clock slew shift typ: 0.114 ns at worst over 11188 clock pins (u_core/u_key_banks/g_bank[2].u_ram/u_macro/A_CLK), limit 0.220 ns
    PASS clock slew shift fast: 0.092 ns at worst over 11188 clock pins (u_core/u_key_banks/g_bank[2].u_ram/u_macro/A_CLK), limit 0.220 ns
    layout_checks: build/flow/final.odb passes
    === current_density
    PASS Metal1: 0.37 of the limit at worst, 0.0967 mA through 0.26 um on VDD at (2150.81, 1050.84), limit 1 mA per um
    PASS Via1: 0.02 of the limit at worst, 0.0816 mA through 10 cuts on VSS at (1583.19, 1213.38), limit 0.4 mA per cut
    PASS Metal2: 0.02 of the limit at worst, 0.0123 mA through 0.29 um on VDD at (2194.18, 1058.4), limit 2 mA per um
    PASS Via2: 0.02 of the limit at worst, 0.0816 mA through 10 cuts on VSS at (1583.2, 1213.38), limit 0.4 mA per cut
    PASS Metal3: 0.07 of the limit at worst, 2.44 mA through 18 um on VDD at (309, 1946), limit 2 mA per um
    PASS Via3: 0.02 of the limit at worst, 0.0816 mA through 10 cuts on VSS at (1583.2, 1213.38), limit 0.4 mA per cut
    PASS Metal4: 0.07 of the limit at worst, 2.14 mA through 15.8 um on VDD at (287.9, 1946), limit 2 mA per um
    PASS Via4: 0.02 of the limit at worst, 0.0816 mA through 10 cuts on VSS at (1583.2, 1213.38), limit 0.4 mA per cut
    PASS Metal5: 0.07 of the limit at worst, 2.44 mA through 18 um on VDD at (289, 1946), limit 2 mA per um
    PASS TopVia1: 0.03 of the limit at worst, 0.162 mA through 4 cuts on VDD at (381.6, 1858.76), limit 1.4 mA per cut
    PASS TopMetal1: 0.03 of the limit at worst, 8.75 mA through 18 um on VSS at (2225, 1437), limit 15 mA per um
    PASS TopVia2: 0.02 of the limit at worst, 2.03 mA through 10 cuts on VDD at (335.5, 1893.72), limit 10 mA per cut
    PASS TopMetal2: 0.03 of the limit at worst, 2.12 mA through 5 um on VDD at (2115.5, 1214.3), limit 16 mA per um
    PASS geometry: 1032678 of 1032678 rows matched to supply shapes or under 1 uA
    current_density: every layer within its DC limit at 1.25 times the workload's current
    === check_floorplan
    cells 967144 um2, macros 941184 um2, core 3292047 um2, utilization 58.0%
    cells of the array outside the slot, on nets that leave it: 1
    check_floorplan: build/flow/final.odb meets the floorplan targets
    === own checks passed, logs in build/own_checks
    === views
    build/flow/views_layout.log:pinout: 84 pads
    build/flow/views_check.log:views read back: 66 ports
    build/flow/views_netlist.log:netlist read back: 70 ports, 896 spare cells in 64 clusters, shift timed
    build/flow/views_gds.log:gds read back: 59924 netlist cells of 60 kinds placed, 877688 metal fill cells, seal ring on the outline
    build/flow/views_pinout.log:pinout_check: 84 pads of build/flow/final.odb match doc/integration.rst

Rebuild from an empty build
---------------------------

Run closure-5 (closure-5.rst) made ``c26991f`` again with ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a fresh clone with an empty
build, and ran ``signoff run signoff/saury_qkd.toml -j 6 --release`` beside
its sign-off step. The make run read ``SIGNOFF OPEN saury_qkd (not signed
off): 27 passed; open: routing`` with every own check passing. The
release run failed on the routing check's ``tool:`` row and on the record
check, since setup slack came out at +0.157 ns against the +0.370 ns
recorded above::

    FAIL  record       21 of 23 items passed, 0 s
            fail excepted_endpoints: 7870, recorded as 7874 (within 0.02)
            fail setup_slack_ns: 0.15663, recorded as 0.36969 (within 0.174)
    SIGNOFF FAIL saury_qkd (not signed off): 27 passed; failed: routing, record;
      not applicable: lock, frozen, rebuilt, levels, faults

The two builds differ from the tree stage's mirroring on, whose order of
equal nets followed heap addresses (closure-5.rst). Release 1.2
(release-1.2.rst) is built by a flow that repeats.
