release-1.0: release run of commit 483f80c
==========================================

Release 1.0 is commit ``483f80c``, built by run closure-3 in a fresh clone
of that commit (closure-3.rst). ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8`` built the GDS and ran sign-off, the project's own checks
and the views, and ``signoff run signoff/saury_qkd.toml -j 6 --release
--out build/signoff/release`` ran beside its sign-off step on the same
build. Nothing was committed to the clone while they ran.

The build did not start empty at ``483f80c``. Its stages from synthesis to
routing were built by the first attempt of closure-3 at commit
``bc94d4b``, and the two commits after it change only ``flow/eco.tcl``,
which no earlier stage reads. The flow hashes each stage's input files by
content, so it rebuilt the ECO stage and everything after it, and reused
the rest.

The chip is not signed off. Both runs fail on the same items: setup, shift
port skew, slew and capacitance, and the routing check's top-layer item,
which is a ``tool:`` row. The release run also fails the pending row for
fanout, which nothing fails under any more, and its record check, because
the figures moved from those of closure-2 that ``runs/signoff.csv`` held
before this run's ``--record``.

Release run
-----------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  bench        17 of 17 items passed, 84 s
    PASS  crossings    9 of 9 items passed, 126 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  placement    3 of 3 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  parasitics   3 of 3 items passed, 254 s
    FAIL  electrical   7 of 20 items passed, 255 s
            fail pending/fanout/*: nothing fails under the pending row saury_qkd:electrical:fanout/*: remove the row
            fail slew/func/slow_1p08V_125C: 64 pins over; worst u_core/u_index_tables/place18982/A 5.487 ns (at most 2.507), u_core/u_index_tables/place18986/A 5.138 ns (at most 2.507) 
            fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 803.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$_
            fail slew/func/typ_1p20V_25C: 13 pins over; worst u_core/u_index_tables/g_table[0].u_ram/u_macro/A_DIN[15] 2.333 ns (at most 0.476), u_core/u_index_tables/place18982/A 3.443 ns (at most 2.507)
            fail capacitance/func/typ_1p20V_25C: 18 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 718.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$_DF
            fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_core/u_index_tables/g_table[0].u_ram/u_macro/A_DIN[15] 1.902 ns (at most 0.38), u_core/u_index_tables/g_table[0].u_ram/u_macro/A_ADDR[1] 0.
            fail capacitance/func/fast_1p32V_m40C: 15 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 633.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$_
            fail slew/shift/slow_1p08V_125C: 64 pins over; worst u_core/u_index_tables/place18982/A 5.487 ns (at most 2.507), u_core/u_index_tables/place18986/A 5.138 ns (at most 2.507) 
            fail capacitance/shift/slow_1p08V_125C: 24 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 803.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$
            fail slew/shift/typ_1p20V_25C: 13 pins over; worst u_core/u_index_tables/g_table[0].u_ram/u_macro/A_DIN[15] 2.333 ns (at most 0.476), u_core/u_index_tables/place18982/A 3.443 ns (at most 2.507
            fail capacitance/shift/typ_1p20V_25C: 18 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 718.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$_D
            fail slew/shift/fast_1p32V_m40C: 3 pins over; worst u_core/u_index_tables/g_table[0].u_ram/u_macro/A_DIN[15] 1.902 ns (at most 0.38), u_core/u_index_tables/g_table[0].u_ram/u_macro/A_ADDR[1] 0
    PASS  corners      12 of 12 items passed, 257 s
    FAIL  slack        38 of 39 items passed, 257 s
            fail setup/func/slow_1p08V_125C: -0.50868 ns (at least 0), u_core/u_index_tables/u_control_a/cmd_index_q[0]$_DFF_P_/Q to u_core/u_index_tables/u_control_a/wr_word[3]$_DFFE_PP_/D; 2 of 13957 en
    PASS  grid         11 of 11 items passed, 279 s
    FAIL  clocks       12 of 13 items passed, 690 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.6109 ns (at most 1.5), u_core/u_clock_reset/u_host_rst/stage1$_DFF_PN0_/CLK at 4.413, mean 2.802; 2 of 6646 port registers over 
    PASS  exceptions   3 of 3 items passed, 690 s
    PASS  constrained  19 of 19 items passed, 691 s
    PASS  sdc          22 of 22 items passed, 692 s
    PASS  power        5 of 5 items passed, 820 s
    FAIL  routing      5 of 6 items passed, 1393 s
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, det_basis[0] on TopMetal2 at 105.000 1064.000 um, det_basis[1] on TopMetal2 at 105.000 1162.000 um, det_bas
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  macros       19 of 19 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 1795 s
    PASS  gatesim      24 of 24 items passed, 1839 s
    PASS  mutants      2 of 2 items passed, 1985 s
    PASS  lvs          26 of 26 items passed, 2050 s
    PASS  rtl          7 of 7 items passed, 2154 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       18 of 23 items passed, 0 s
            fail cell_area_um2: 9.7791e+05, recorded as 9.4962e+05 (within 1.9e+04)
            fail excepted_endpoints: 7854, recorded as 7784 (within 0.02)
            fail power_mw: 66.647, recorded as 64.824 (within 1.3)
            fail setup_slack_ns: -0.50868, recorded as -0.87824 (within 0.174)
            fail wire_length_um: 4.806e+06, recorded as 3.6598e+06 (within 7.32e+04)
    SIGNOFF FAIL saury_qkd (not signed off): 24 passed; failed: routing, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The lock comparison has nothing to compare from the clone's folder and
reads N/A there. CI compares it on every landing.

make signoff
------------

::

    === signoff run
    N/A   lock         (no locked copy beside the clone, so nothing was compared; CI compares the lock)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  bench        17 of 17 items passed, 81 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    9 of 9 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  parasitics   3 of 3 items passed, 161 s
    FAIL  electrical   7 of 20 items passed, 162 s
            fail pending/fanout/*: nothing fails under the pending row saury_qkd:electrical:fanout/*: remove the row
            fail slew/func/slow_1p08V_125C: 64 pins over; worst u_core/u_index_tables/place18982/A 5.487 ns (at most 2.507), u_core/u_index_tables/place18986/A 5.138 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 803.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$_
            fail slew/func/typ_1p20V_25C: 13 pins over; worst u_core/u_index_tables/g_table[0].u_ram/u_macro/A_DIN[15] 2.333 ns (at most 0.476), u_core/u_index_tables/place18982/A 3.443 ns (at most 2.507)
            fail capacitance/func/typ_1p20V_25C: 18 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 718.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$_DF
            fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_core/u_index_tables/g_table[0].u_ram/u_macro/A_DIN[15] 1.902 ns (at most 0.38), u_core/u_index_tables/g_table[0].u_ram/u_macro/A_ADDR[1] 0.
            fail capacitance/func/fast_1p32V_m40C: 15 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 633.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$_
            fail slew/shift/slow_1p08V_125C: 64 pins over; worst u_core/u_index_tables/place18982/A 5.487 ns (at most 2.507), u_core/u_index_tables/place18986/A 5.138 ns (at most 2.507)
            fail capacitance/shift/slow_1p08V_125C: 24 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 803.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$
            fail slew/shift/typ_1p20V_25C: 13 pins over; worst u_core/u_index_tables/g_table[0].u_ram/u_macro/A_DIN[15] 2.333 ns (at most 0.476), u_core/u_index_tables/place18982/A 3.443 ns (at most 2.507
            fail capacitance/shift/typ_1p20V_25C: 18 pins over; worst u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 718.5 fF (at most 300), u_core/u_index_tables/g_table[0].u_ram/rdata[10]$_D
            fail slew/shift/fast_1p32V_m40C: 3 pins over; worst u_core/u_index_tables/g_table[0].u_ram/u_macro/A_DIN[15] 1.902 ns (at most 0.38), u_core/u_index_tables/g_table[0].u_ram/u_macro/A_ADDR[1] 0
    OPEN  slack        38 of 39 items passed, 163 s
            fail setup/func/slow_1p08V_125C: -0.50868 ns (at least 0), u_core/u_index_tables/u_control_a/cmd_index_q[0]$_DFF_P_/Q to u_core/u_index_tables/u_control_a/wr_word[3]$_DFFE_PP_/D; 2 of 13957 en
    PASS  corners      12 of 12 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  grid         11 of 11 items passed, 215 s
    OPEN  clocks       12 of 13 items passed, 266 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.6109 ns (at most 1.5), u_core/u_clock_reset/u_host_rst/stage1$_DFF_PN0_/CLK at 4.413, mean 2.802; 2 of 6646 port registers over
    PASS  constrained  19 of 19 items passed, 266 s
    PASS  sdc          22 of 22 items passed, 266 s
    PASS  exceptions   3 of 3 items passed, 266 s
    PASS  power        5 of 5 items passed, 806 s
    OPEN  routing      5 of 6 items passed, 872 s
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, det_basis[0] on TopMetal2 at 105.000 1064.000 um, det_basis[1] on TopMetal2 at 105.000 1162.000 um, det_bas
    PASS  macros       19 of 19 items passed, 1205 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  gatesim      24 of 24 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 1736 s
    PASS  rtl          7 of 7 items passed, 1929 s
    PASS  lvs          26 of 26 items passed, 2244 s
    PASS  drc          3 of 3 items passed, 3947 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL saury_qkd (not signed off): 24 passed; failed: electrical; open: routing, slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
    === scan_flush
    PASS chains: 6646 flops listed in 16 chains, 6646 scan flops in the netlist, 0 listed flops not scan flops of the netlist, 0 repeated, 0 in no chain
    PASS chain 0: 439 flops, the pattern leaves after 439 cycles
    PASS chain 1: 440 flops, the pattern leaves after 440 cycles
    PASS chain 2: 260 flops, the pattern leaves after 260 cycles
    PASS chain 3: 439 flops, the pattern leaves after 439 cycles
    PASS chain 4: 440 flops, the pattern leaves after 440 cycles
    PASS chain 5: 439 flops, the pattern leaves after 439 cycles
    PASS chain 6: 440 flops, the pattern leaves after 440 cycles
    PASS chain 7: 440 flops, the pattern leaves after 440 cycles
    PASS chain 8: 439 flops, the pattern leaves after 439 cycles
    PASS chain 9: 440 flops, the pattern leaves after 440 cycles
    PASS chain 10: 439 flops, the pattern leaves after 439 cycles
    PASS chain 11: 440 flops, the pattern leaves after 440 cycles
    PASS chain 12: 232 flops, the pattern leaves after 232 cycles
    PASS chain 13: 439 flops, the pattern leaves after 439 cycles
    PASS chain 14: 440 flops, the pattern leaves after 440 cycles
    PASS chain 15: 440 flops, the pattern leaves after 440 cycles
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
    === layout_checks
    PASS spares: 64 clusters, farthest cell 148.7 um away (place18262), 0 cells beyond 200 um
    PASS decap: 316566 um2 of decap in 1372949 um2 free (core 3292047 - macros 941184 - cells 977914), 23.1%, at least 20%
    PASS empty_sites: 615 rows, 0 empty sites
    PASS utilization: cells 977914 um2 and macros 941184 um2 over a core of 1814.4 x 1814.4 um, 58.3%
    PASS topmetal2: 3225 TopMetal2 rectangles, 0 pairs closer than 5 um along more than 50 um
    PASS signal_layers: 57583 signal and clock nets, 0 wires or vias above Metal5, 0 pins of other cells and 0 ports outside a pad on TopMetal1 or TopMetal2
    MISS clock slew func slow: 0.228 ns at worst over 11324 clock pins (u_core/u_index_tables/clksplit23468/A), limit 0.220 ns
    PASS clock slew func typ: 0.165 ns at worst over 11324 clock pins (u_core/u_index_tables/clksplit23468/A), limit 0.220 ns
    PASS clock slew func fast: 0.135 ns at worst over 11324 clock pins (u_core/u_index_tables/clksplit23374/A), limit 0.220 ns
    MISS clock slew shift slow: 0.228 ns at worst over 11310 clock pins (u_core/u_index_tables/clksplit23468/A), limit 0.220 ns
    PASS clock slew shift typ: 0.165 ns at worst over 11310 clock pins (u_core/u_index_tables/clksplit23468/A), limit 0.220 ns
    PASS clock slew shift fast: 0.135 ns at worst over 11310 clock pins (u_core/u_index_tables/clksplit23374/A), limit 0.220 ns
    === current_density
    PASS Metal1: 0.41 of the limit at worst, 0.107 mA through 0.26 um on VDD at (2156.66, 1021.34), limit 1 mA per um
    PASS Via1: 0.02 of the limit at worst, 0.0864 mA through 10 cuts on VDD at (834.93, 1043.28), limit 0.4 mA per cut
    PASS Metal2: 0.02 of the limit at worst, 0.0111 mA through 0.29 um on VDD at (2194.18, 1043.28), limit 2 mA per um
    PASS Via2: 0.02 of the limit at worst, 0.0864 mA through 10 cuts on VDD at (835.2, 1043.28), limit 0.4 mA per cut
    PASS Metal3: 0.07 of the limit at worst, 2.49 mA through 18 um on VDD at (309, 1946), limit 2 mA per um
    PASS Via3: 0.02 of the limit at worst, 0.0864 mA through 10 cuts on VDD at (835.2, 1043.28), limit 0.4 mA per cut
    PASS Metal4: 0.07 of the limit at worst, 2.19 mA through 15.8 um on VDD at (287.9, 1946), limit 2 mA per um
    PASS Via4: 0.02 of the limit at worst, 0.0864 mA through 10 cuts on VDD at (835.2, 1043.28), limit 0.4 mA per cut
    PASS Metal5: 0.07 of the limit at worst, 2.49 mA through 18 um on VDD at (289, 1946), limit 2 mA per um
    PASS TopVia1: 0.03 of the limit at worst, 0.166 mA through 4 cuts on VDD at (381.6, 1858.76), limit 1.4 mA per cut
    PASS TopMetal1: 0.03 of the limit at worst, 8.98 mA through 18 um on VSS at (2225, 1437), limit 15 mA per um
    PASS TopVia2: 0.02 of the limit at worst, 2.09 mA through 10 cuts on VDD at (335.5, 1893.72), limit 10 mA per cut
    PASS TopMetal2: 0.03 of the limit at worst, 2.13 mA through 5 um on VDD at (2115.5, 1214.3), limit 16 mA per um
    PASS geometry: 1045813 of 1045813 rows matched to supply shapes or under 1 uA
    === check_floorplan
    MISS utilization is 58.3%, outside 56% +- 2 points
    === own checks FAILED, logs in build/own_checks
    === views

The own checks miss the clock slew at the slow corner and the
utilization (closure-3.rst), and every view was built and read back.
