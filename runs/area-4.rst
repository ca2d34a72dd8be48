area-4: domain clock buffers kept and SRAM clock pin diodes, on closure-8's placement
=====================================================================================

Trial t5 took closure-8's placement database through the tree, route, ECO
and final stages, in a build folder of its own at seven threads, with two
changes for closure-8's sign-off misses (closure-8.rst):

* Tree stage. The clock buffers on the way to the detector and host
  domains' clock muxes, and every clock buffer behind those muxes, keep
  their sizes when the buffers near the sinks are resized. In shift mode
  those domains take the core clock through their mux behind a leaf of the
  core tree, and the port skew limit holds them to the core's port
  registers.
* Route stage. Every SRAM clock pin gets a diode at the pin, as the hash
  buffer's ``A_CLK`` net had kept a Metal3 ratio of 262 against 200 through
  the ECO's four repair rounds.

::

    [INFO FLW-0229] 1538 of 1741 clock buffers within 3 levels of the sinks resized, 60182 um2 to 25815 um2, 204 kept on the domain clocks.
    [INFO FLW-0301] 495 diodes at tied SRAM pins and SRAM clock pins (12).
    before func slow setup: WNS 0.265 ns, TNS 0.00 ns
    antenna violations after the ECO: 0 nets, 0 of them rerouted (21 before 2 repair rounds)
    after func slow setup: WNS 0.530 ns, TNS 0.00 ns
    after func fast hold: WNS 0.072 ns, TNS 0.00 ns
    after shift slow hold: WNS -0.126 ns, TNS -0.13 ns
    area final: standard cells 891224 um2 in 53088 cells, utilization 55.66%

Sign-off ran on t5's final database for the antenna, clocks and slack
checks alone (``--only``, so no sign-off), with the two closure-8 rows
taken out of the pending list in t5's clone::

    PASS  antenna      1 of 1 items passed, 42 s
    FAIL  slack        38 of 39 items passed, 69 s
            fail hold/shift/slow_1p08V_125C: -0.12551 ns (at least 0), host_in_data[0] to u_core/u_index_tables/g_table[2].u_ram/rdata[0]$_DFF_P_/SCD; 1 of 20810 endpoints miss, by 0.1255 ns in all
    FAIL  clocks       12 of 13 items passed, 130 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.6047 ns (at most 1.5), u_core/u_host_if/u_out_fifo/u_wr_gray_sync/sync_out[3]$_DFF_PN0_/CLK at 4.477, mean 2.872; 18 of 6646 port registers over

.. list-table:: t5 against closure-8
   :header-rows: 1

   * - Figure
     - closure-8
     - t5
   * - antenna nets
     - 1
     - 0
   * - port skew, shift slow
     - 1.775 ns
     - 1.605 ns (limit 1.5)
   * - hold, shift slow
     - +0.005 ns
     - -0.126 ns
   * - setup, func slow
     - +0.373 ns
     - +0.530 ns
   * - clock-tree buffers
     - 33,236 um2
     - 36,914 um2
   * - cell area, utilization
     - 888,443 um2, 55.58%
     - 891,224 um2, 55.66%

The diodes at the SRAM clock pins cleared the antenna miss. Keeping the
domain clocks' buffers took 0.17 ns off the port skew but left the host
output FIFO's synchronizer 1.605 ns after the mean, 0.24 ns later than in
closure-7, so the smaller core-tree leaves and gated trees around the host
domain still cost skew there. The new hold miss is on the first flop of a
scan chain in index table 2's capture strip, fed from the ``host_in_data[0]``
pad through two hold cells and the chain's input gate. The ECO repaired it
to +0.103 ns on the estimate and it read -0.126 ns routed and extracted,
an error that closure-8 had also shown on another host input path (+0.047
estimated, -0.009 routed in trial t2). The array-slot miss of closure-8
is in t5 as well, since its buffer comes from the tree stage.

Both changes are kept in the flow, and the port skew, the shift-mode hold
on the scan inputs and the array slot stay open. No full sign-off has run
on them.
