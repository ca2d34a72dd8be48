Saury-QKD integration notes
===========================

Saury-QKD is one flat chip, ``saury_qkd``, in IHP SG13G2: a 2,534 um square
die with a ring of 84 pads around a 1,814.4 um square core. The core runs
from a 1.2 V supply and the pad ring from a 3.3 V I/O supply. These notes
give what a board or package designer and a test engineer need: the pads,
port timing, clocks and resets, test mode, power and the hand-off views.
Port behaviour and packets are in the interface note, and the algorithms
in the specification.

Every figure below comes from run ``eco1-2``, the layout of ECO 1's patched
RTL (commit ``0315063``), which keeps release 1.6's die, pads and pinout.

Pads
----

Every signal port has a pad of its own: ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs. The detector port is on the west side,
the host input on the north side, the host output on the south side, and
the key port on the east side. ``det_clk`` and ``rst_det_n`` sit with the
detector port, and ``core_clk``, ``host_clk``, ``rst_core_n``,
``rst_host_n`` and ``test_mode`` with the key port. Each pad sits on a
70 um bond pad (``bondpad_70x70``) whose centre is given below, in um from
the die's lower-left corner.

Supplies come in as five core pairs (``VDD``, ``VSS``) and four I/O pairs
(``IOVDD``, ``IOVSS``), with the two pads of a pair next to each other.
Every pad cell, signal pads included, joins both rings through its own
``vdd``, ``vss``, ``iovdd`` and ``iovss`` pins.

.. table:: Supply pairs by side

   ======  ==========  =========
   Side    Core pairs  I/O pairs
   ======  ==========  =========
   west    1           1
   north   1           1
   south   1           1
   east    2           1
   ======  ==========  =========

.. table:: West side, south to north

   ======================  ===================  =================  =========  ======  ======
   Pad                     Cell                 Signal             Direction  x (um)  y (um)
   ======================  ===================  =================  =========  ======  ======
   u_iovss_west            sg13g2_IOPadIOVss    IOVSS              ground     105     378
   u_iovdd_west            sg13g2_IOPadIOVdd    IOVDD              power      105     476
   u_pad_det_valid         sg13g2_IOPadIn       det_valid          input      105     574
   u_pad_det_click_0       sg13g2_IOPadIn       det_click[0]       input      105     672
   u_pad_det_click_1       sg13g2_IOPadIn       det_click[1]       input      105     770
   u_pad_det_click_2       sg13g2_IOPadIn       det_click[2]       input      105     868
   u_pad_det_click_3       sg13g2_IOPadIn       det_click[3]       input      105     966
   u_pad_det_basis_0       sg13g2_IOPadIn       det_basis[0]       input      105     1064
   u_pad_det_basis_1       sg13g2_IOPadIn       det_basis[1]       input      105     1162
   u_pad_det_clk           sg13g2_IOPadIn       det_clk            input      105     1260
   u_pad_det_basis_2       sg13g2_IOPadIn       det_basis[2]       input      105     1358
   u_pad_det_basis_3       sg13g2_IOPadIn       det_basis[3]       input      105     1456
   u_pad_det_bit_0         sg13g2_IOPadIn       det_bit[0]         input      105     1554
   u_pad_det_bit_1         sg13g2_IOPadIn       det_bit[1]         input      105     1652
   u_pad_det_bit_2         sg13g2_IOPadIn       det_bit[2]         input      105     1750
   u_pad_det_bit_3         sg13g2_IOPadIn       det_bit[3]         input      105     1848
   u_pad_rst_det_n         sg13g2_IOPadIn       rst_det_n          input      105     1946
   u_vdd_west              sg13g2_IOPadVdd      VDD                power      105     2044
   u_vss_west              sg13g2_IOPadVss      VSS                ground     105     2142
   ======================  ===================  =================  =========  ======  ======

.. table:: North side, west to east

   ======================  ===================  =================  =========  ======  ======
   Pad                     Cell                 Signal             Direction  x (um)  y (um)
   ======================  ===================  =================  =========  ======  ======
   u_iovdd_north           sg13g2_IOPadIOVdd    IOVDD              power      365     2429
   u_iovss_north           sg13g2_IOPadIOVss    IOVSS              ground     450     2429
   u_pad_host_in_valid     sg13g2_IOPadIn       host_in_valid      input      535     2429
   u_pad_host_in_ready     sg13g2_IOPadOut16mA  host_in_ready      output     620     2429
   u_pad_host_in_data_0    sg13g2_IOPadIn       host_in_data[0]    input      705     2429
   u_pad_host_in_data_1    sg13g2_IOPadIn       host_in_data[1]    input      790     2429
   u_pad_host_in_data_2    sg13g2_IOPadIn       host_in_data[2]    input      875     2429
   u_pad_host_in_data_3    sg13g2_IOPadIn       host_in_data[3]    input      960     2429
   u_pad_host_in_data_4    sg13g2_IOPadIn       host_in_data[4]    input      1045    2429
   u_pad_host_in_data_5    sg13g2_IOPadIn       host_in_data[5]    input      1130    2429
   u_pad_host_in_data_6    sg13g2_IOPadIn       host_in_data[6]    input      1215    2429
   u_pad_host_in_data_7    sg13g2_IOPadIn       host_in_data[7]    input      1300    2429
   u_vdd_north             sg13g2_IOPadVdd      VDD                power      1385    2429
   u_vss_north             sg13g2_IOPadVss      VSS                ground     1470    2429
   u_pad_host_in_data_8    sg13g2_IOPadIn       host_in_data[8]    input      1555    2429
   u_pad_host_in_data_9    sg13g2_IOPadIn       host_in_data[9]    input      1640    2429
   u_pad_host_in_data_10   sg13g2_IOPadIn       host_in_data[10]   input      1725    2429
   u_pad_host_in_data_11   sg13g2_IOPadIn       host_in_data[11]   input      1810    2429
   u_pad_host_in_data_12   sg13g2_IOPadIn       host_in_data[12]   input      1895    2429
   u_pad_host_in_data_13   sg13g2_IOPadIn       host_in_data[13]   input      1980    2429
   u_pad_host_in_data_14   sg13g2_IOPadIn       host_in_data[14]   input      2065    2429
   u_pad_host_in_data_15   sg13g2_IOPadIn       host_in_data[15]   input      2150    2429
   ======================  ===================  =================  =========  ======  ======

.. table:: South side, west to east

   ======================  ===================  =================  =========  ======  ======
   Pad                     Cell                 Signal             Direction  x (um)  y (um)
   ======================  ===================  =================  =========  ======  ======
   u_iovdd_south           sg13g2_IOPadIOVdd    IOVDD              power      365     105
   u_iovss_south           sg13g2_IOPadIOVss    IOVSS              ground     450     105
   u_pad_host_out_valid    sg13g2_IOPadOut16mA  host_out_valid     output     535     105
   u_pad_host_out_ready    sg13g2_IOPadIn       host_out_ready     input      620     105
   u_pad_host_out_data_0   sg13g2_IOPadOut16mA  host_out_data[0]   output     705     105
   u_pad_host_out_data_1   sg13g2_IOPadOut16mA  host_out_data[1]   output     790     105
   u_pad_host_out_data_2   sg13g2_IOPadOut16mA  host_out_data[2]   output     875     105
   u_pad_host_out_data_3   sg13g2_IOPadOut16mA  host_out_data[3]   output     960     105
   u_pad_host_out_data_4   sg13g2_IOPadOut16mA  host_out_data[4]   output     1045    105
   u_pad_host_out_data_5   sg13g2_IOPadOut16mA  host_out_data[5]   output     1130    105
   u_pad_host_out_data_6   sg13g2_IOPadOut16mA  host_out_data[6]   output     1215    105
   u_pad_host_out_data_7   sg13g2_IOPadOut16mA  host_out_data[7]   output     1300    105
   u_vdd_south             sg13g2_IOPadVdd      VDD                power      1385    105
   u_vss_south             sg13g2_IOPadVss      VSS                ground     1470    105
   u_pad_host_out_data_8   sg13g2_IOPadOut16mA  host_out_data[8]   output     1555    105
   u_pad_host_out_data_9   sg13g2_IOPadOut16mA  host_out_data[9]   output     1640    105
   u_pad_host_out_data_10  sg13g2_IOPadOut16mA  host_out_data[10]  output     1725    105
   u_pad_host_out_data_11  sg13g2_IOPadOut16mA  host_out_data[11]  output     1810    105
   u_pad_host_out_data_12  sg13g2_IOPadOut16mA  host_out_data[12]  output     1895    105
   u_pad_host_out_data_13  sg13g2_IOPadOut16mA  host_out_data[13]  output     1980    105
   u_pad_host_out_data_14  sg13g2_IOPadOut16mA  host_out_data[14]  output     2065    105
   u_pad_host_out_data_15  sg13g2_IOPadOut16mA  host_out_data[15]  output     2150    105
   ======================  ===================  =================  =========  ======  ======

.. table:: East side, south to north

   ======================  ===================  =================  =========  ======  ======
   Pad                     Cell                 Signal             Direction  x (um)  y (um)
   ======================  ===================  =================  =========  ======  ======
   u_iovss_east            sg13g2_IOPadIOVss    IOVSS              ground     2429    369
   u_iovdd_east            sg13g2_IOPadIOVdd    IOVDD              power      2429    458
   u_pad_test_mode         sg13g2_IOPadIn       test_mode          input      2429    547
   u_pad_rst_host_n        sg13g2_IOPadIn       rst_host_n         input      2429    636
   u_pad_host_clk          sg13g2_IOPadIn       host_clk           input      2429    725
   u_pad_key_valid         sg13g2_IOPadOut16mA  key_valid          output     2429    814
   u_pad_key_ready         sg13g2_IOPadIn       key_ready          input      2429    903
   u_vdd_east0             sg13g2_IOPadVdd      VDD                power      2429    992
   u_vss_east0             sg13g2_IOPadVss      VSS                ground     2429    1081
   u_pad_rst_core_n        sg13g2_IOPadIn       rst_core_n         input      2429    1170
   u_pad_core_clk          sg13g2_IOPadIn       core_clk           input      2429    1259
   u_vdd_east1             sg13g2_IOPadVdd      VDD                power      2429    1348
   u_vss_east1             sg13g2_IOPadVss      VSS                ground     2429    1437
   u_pad_key_data_0        sg13g2_IOPadOut16mA  key_data[0]        output     2429    1526
   u_pad_key_data_1        sg13g2_IOPadOut16mA  key_data[1]        output     2429    1615
   u_pad_key_data_2        sg13g2_IOPadOut16mA  key_data[2]        output     2429    1704
   u_pad_key_data_3        sg13g2_IOPadOut16mA  key_data[3]        output     2429    1793
   u_pad_key_data_4        sg13g2_IOPadOut16mA  key_data[4]        output     2429    1882
   u_pad_key_data_5        sg13g2_IOPadOut16mA  key_data[5]        output     2429    1971
   u_pad_key_data_6        sg13g2_IOPadOut16mA  key_data[6]        output     2429    2060
   u_pad_key_data_7        sg13g2_IOPadOut16mA  key_data[7]        output     2429    2149
   ======================  ===================  =================  =========  ======  ======

``scripts/pinout_check.py`` compares these tables with the final database
and fails on any row whose pad, cell, net, direction, side, order or bond
pad centre differs, on any pad missing from them, on a pad supply pin that
is not on its ring, and on a wrong count of supply pairs. ``make views`` runs it, and it can be run alone:

.. code-block:: sh

   openroad -python -exit -no_init scripts/pinout_check.py \
     --odb build/flow/final.odb --doc doc/integration.rst

Clocks
------

The three functional clocks come from their own pads and are mutually
asynchronous. Data cross between them only through Gray-pointer FIFOs and
two-flop synchronizers, so the board needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Period
     - Setup uncertainty
     - Clocks
   * - ``core_clk``
     - ``core_clk`` (east)
     - 8.695 ns (115 MHz)
     - 0.261 ns
     - the core and every SRAM
   * - ``det_clk``
     - ``det_clk`` (west)
     - 10 ns
     - 0.30 ns
     - detector capture and the FIFO write side
   * - ``host_clk``
     - ``host_clk`` (east)
     - 20 ns
     - 0.60 ns
     - host and key port ends of the FIFOs
   * - ``scan_clk``
     - ``core_clk`` (east), test mode only
     - 50 ns (20 MHz)
     - 1.50 ns
     - every flop

Hold uncertainty is 50 ps for every clock, and both modes are timed with 5%
on-chip variation on cells and nets. Setup is signed off at the slow corner
(1.08 V, 125 C) and hold at every corner.

Port timing and loads
---------------------

Every budget is at the pad, against the rising edge of the clock at its pad.
Both constraint files (``constraints/func.sdc`` and
``constraints/shift.sdc``) put a 1 ns transition on every input and 10 pF
on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``det_valid``, ``det_click``, ``det_basis``, ``det_bit``
     - ``det_clk``
     - single data rate, valid from 1.0 ns to 4.5 ns after the edge
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``, ``key_ready``
     - ``host_clk``
     - valid 10 ns after the edge, held 2 ns
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``, ``key_valid``, ``key_data``
     - ``host_clk``
     - valid within 12 ns clock-to-out into 10 pF, held 0 ns
   * - every data input, test mode
     - ``scan_clk``
     - valid 10 ns after the edge, held 2 ns
   * - ``host_out_data``, test mode
     - ``scan_clk``
     - valid within 25 ns into 10 pF
   * - ``rst_core_n``, ``rst_det_n``, ``rst_host_n``
     - none
     - asynchronous, at least 200 ns low

The 10 pF board load lies above the output pad's own Liberty limit, though
inside its delay tables, so sign-off times the output pads on the tables
and does not judge their pad-side slew. In run eco1-2 the outputs keep
3.118 ns of setup margin and 6.092 ns of hold margin at the slow corner.

Resets and start-up
-------------------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in every domain that it clears. Every reset pin must be held
low for at least 200 ns, which covers three cycles of the slowest clock and
the crossing into the other two domains. What each reset clears is in the
interface note, section "Starting and resets".

With ECO 1, ``core_clk`` must also run for at least three cycles while any
reset pin is low. A detector or host reset that starts and ends while
``core_clk`` is stopped never reaches the core's stream reset, and the chip
then needs a core reset. The ECO also moves the command bus one core cycle
later, so ``PERM_SELECT`` and ``TABLE_COMMIT`` need four cycles ahead of
pass 2 instead of three (interface note, "Where requests meet").

The testbench brings the chip up in this order, which we recommend:

#. Hold ``test_mode`` and ``det_valid`` low, start the three clocks, and
   hold ``rst_core_n``, ``rst_det_n`` and ``rst_host_n`` low for at least
   200 ns.
#. Release the resets and wait for ``host_in_ready``. It rises at most 8
   ``host_clk`` cycles after the later of the host and core resets ends.
#. Write the verification key (``CONFIG`` to addresses 0 and 1).
#. Load the seed with ``SEED_WRITE`` and send ``SEED_RELEASE``. After a core
   reset the hash is stopped for a seed load.
#. Load permutation A (``TABLE_WRITE`` 0, then ``TABLE_COMMIT`` 0) and
   permutation B (``TABLE_WRITE`` 1, then ``TABLE_COMMIT`` 1).
#. Send ``START`` with the first block number, and hold ``det_valid`` low
   until the host has seen event ``STARTED``. The first ``det_valid`` cycle
   after it carries slots 0 to 3.
#. Keep ``BASIS`` words ahead of the detector, at least 320 slots at full
   detector rate and fewer than 512.

Test mode and scan
------------------

``test_mode`` is static and must be tied low in functional use. With it
high, ``core_clk`` clocks every flop, the clock multiplexers of the detector
and host domains select the ``core_clk`` pad, and the reset synchronizers
are bypassed, so the reset pins act directly and must be held still around
every shift edge. The tester holds ``det_clk`` and ``host_clk`` low. Scan
uses the host pads:

.. list-table::
   :header-rows: 1

   * - Pad
     - Use in test mode
   * - ``host_in_valid``
     - scan enable
   * - ``host_in_data[15:0]``
     - scan inputs of chains 0 to 15
   * - ``host_out_data[15:0]``
     - scan outputs of chains 0 to 15
   * - ``host_in_ready``, ``host_out_valid``, ``key_valid``, ``key_data``
     - held low

No key bit may reach a host pad through the chains, so the chip clears
every flop that can hold one when ``test_mode`` rises, before the first
shift. Two flops on ``core_clk`` in the clock and reset unit (``test_seen``
and ``test_ready``) mark the first two ``core_clk`` edges after the rise.
Until the second edge:

- every reset output is held asserted, which clears every flop with a reset
  in all three domains,
- the flops without a reset that can hold key bits load 0 on both edges
  (their clock gates are enabled for it),
- scan enable and the scan outputs on ``host_out_data`` stay low.

The tester must therefore give at least two ``core_clk`` edges with
``test_mode`` high before it raises ``host_in_valid``. The two entry flops
are kept out of the chains and hold their value during shift. The flops
cleared at entry without a reset are these (96 hash columns):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
   * - detector port
     - detector FIFO storage, captured detector bits
     - 212
   * - sifter
     - match and line registers
     - 72
   * - key banks
     - address, write data and read registers of the four banks
     - 160
   * - reconciliation
     - line accumulator, pending line, sweep stage, verification tag
     - 188
   * - hash buffer
     - address, write data and read registers
     - 82
   * - hash
     - input word, accumulators, output register
     - 224
   * - key port
     - key FIFO storage
     - 256

The read registers of the key banks and the hash buffer capture 0 while
``test_mode`` is high and for two ``core_clk`` edges after it falls, so a
capture cycle cannot bring key bits out of the SRAM macros, even with a
short low pulse on ``test_mode``. The macros themselves are not cleared.

The 16 chains hold 6,666 flops, each chain within one functional domain:
14 chains of 441 flops on ``core_clk``, chain 1 of 260 on ``det_clk`` and
chain 12 of 232 on ``host_clk``. The two test entry flops ``test_seen`` and
``test_ready`` are in no chain. The project's scan flush check passes a
pattern through all 16 chains of the final netlist, and its key scan finds
no run of four bytes of a key just read in any register (run eco1-2).

Power
-----

Core ``VDD`` and ``VSS`` feed a ring on TopMetal1 and TopMetal2, straps on
TopMetal1 (vertical) and TopMetal2 (horizontal), Metal1 rails, and a Metal5
grid over each SRAM joined to TopMetal1. ``IOVDD`` and ``IOVSS`` feed the pad
ring only.

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Slow and fast corners
     - Pads
   * - ``VDD``, ``VSS``
     - 1.2 V
     - 1.08 V and 1.32 V
     - five pairs
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 3.0 V and 3.6 V
     - four pairs

Full load is the sustained run of the testbench (``test=workload``) from
215,526 to 305,466 ns, in which sifting, reconciliation and the hash are all
busy. Sign-off's power check puts the chip at 61.6 mW there, at the typical
corner, of which 18.97 mW is in the pads (run eco1-2). The IR analysis
leaves the pads' own current out and feeds the remaining 42.7 mW to the grid
from the supply pads' pins on TopMetal2.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2% per rail at 1.25 times full-load power, which
sign-off applies as 1.6% at full-load power.

.. list-table:: Static drop (run eco1-2)
   :header-rows: 1

   * - Net
     - Full load
     - Worst place
     - 1.25 times, scaled
   * - ``VDD``
     - 3.54 mV (0.295%)
     - ``clkdelay24531`` at (1343.97, 1209.43)
     - 4.42 mV (0.37%)
   * - ``VSS``
     - 3.01 mV (0.251%)
     - ``ANTENNA_64`` at (1540.08, 1213.38)
     - 3.76 mV (0.31%)

The full-load figures are sign-off's ``ir`` check. No analysis was run at
1.25 times full load. The last column is the full-load drop scaled by 1.25,
which holds because the static analysis is a resistive network fed by fixed
cell currents, so the drop is linear in the load. ``IOVDD`` and ``IOVSS``
feed no logic cell or macro and are not analysed.

Current density
~~~~~~~~~~~~~~~

``scripts/current_density.py`` scales the branch currents of sign-off's IR
analysis by 1.25 and divides each by the width of the supply metal, or the
number of cuts, under it. The limits are the ``DCCURRENTDENSITY`` values of
the technology LEF. In run eco1-2 the check read that run's database and
the currents of its ``ir`` check, and each of the 988,354 branches was
matched to a supply shape or carries under 1 uA.

.. list-table:: Worst branch per layer at 1.25 times full load (run eco1-2)
   :header-rows: 1

   * - Layer
     - Share of the limit
     - Current
     - Limit
     - Place (um)
   * - Metal1
     - 0.29
     - 0.0748 mA in 0.26 um
     - 1 mA/um
     - ``VDD`` rail at (2132.83, 1511.33)
   * - Via1 to Via4
     - 0.02
     - 0.0819 mA in 10 cuts
     - 0.4 mA/cut
     - ``VSS`` via stack at (1505.82 to 1507.6, 1213.38)
   * - Metal2
     - 0.01
     - 0.00855 mA in 0.29 um
     - 2 mA/um
     - ``VDD`` at (333.245, 1935.36), west of the core
   * - Metal3
     - 0.06
     - 2.26 mA in 18 um
     - 2 mA/um
     - ``VDD`` at (309, 1946), west core ring
   * - Metal4
     - 0.06
     - 1.99 mA in 15.8 um
     - 2 mA/um
     - ``VDD`` at (287.9, 1946), west core ring
   * - Metal5
     - 0.06
     - 2.26 mA in 18 um
     - 2 mA/um
     - ``VDD`` at (289, 1946), west core ring
   * - TopVia1
     - 0.03
     - 0.153 mA in 4 cuts
     - 1.4 mA/cut
     - ``VDD`` at (381.6, 1858.76)
   * - TopMetal1
     - 0.03
     - 8.09 mA in 18 um
     - 15 mA/um
     - ``VSS`` ring at (2225, 1437), level with ``u_vss_east1``
   * - TopVia2
     - 0.02
     - 1.89 mA in 10 cuts
     - 10 mA/cut
     - ``VDD`` at (335.5, 1893.72), west core ring
   * - TopMetal2
     - 0.02
     - 1.97 mA in 5 um
     - 16 mA/um
     - ``VDD`` strap at (2115.5, 1214.3)

Hand-off views
--------------

``make views`` writes the views of the final database into
``build/flow/views`` and reads each of them back in a fresh tool session.
It needs the final database and GDS, so it runs ``make gds`` first when they
are out of date. ``FLOW_BUILD`` moves the build folder and
``FLOW_THREADS`` sets the threads. ``make views-eco1`` writes the same
views of ECO 1's final database into ``build/eco1/flow/views``, and ``make
signoff`` ends with it. These are the views to integrate.

.. code-block:: sh

   make views FLOW_BUILD=build/flow FLOW_THREADS=8

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``saury_qkd.gds``
     - final GDS with seal ring and metal fill
   * - ``saury_qkd.lef``
     - abstract, every layer obstructed over the die, the bond pads as pins
   * - ``saury_qkd.v``
     - netlist without physical-only cells
   * - ``saury_qkd_pg.v``
     - the same netlist with supply ports and connections, for LVS
   * - ``saury_qkd_slow.lib``, ``saury_qkd_fast.lib``
     - timing models of the ``func`` mode at the slow and fast corners
   * - ``saury_qkd_slow.spef``, ``saury_qkd_fast.spef``
     - parasitics, the kit's nominal extraction with capacitance times 1.12 and 0.88
   * - ``func.sdc``, ``shift.sdc``
     - constraints of both modes, clocks propagated, with the netlist's names
   * - ``pinout.csv``
     - pad, cell, side, bond pad centre, net and use of every pad

The read-back runs in four sessions, and any failure stops the target:

* ``views_check.log``: the netlist is linked to the kit's cells with the
  slow SPEF and ``func.sdc`` on it, and the abstract, both timing models and
  the pinout must show the netlist's ports, with each pinout position on its
  abstract pin.
* ``views_netlist.log``: the supply netlist is linked with the fast SPEF and
  ``shift.sdc`` on it. Its ports must be the pinout's nets, it must hold
  every spare cell of the plain netlist, each cluster with gates, flops and
  multiplexers, every spare input must be driven by a tie cell, and shift
  must leave paths to time.
* ``views_gds.log``: ``scripts/views_check.py`` reads the GDS in KLayout. It
  must have ``saury_qkd`` as its only top cell, the abstract's outline, the
  seal ring on that outline, placed fill cells, and every cell of the supply
  netlist with shapes, placed as often as the netlist names it.
* ``views_pinout.log``: the pinout check of section "Pads".

On the views of run eco1-2 the read-back gave 66 ports (70 in the supply
netlist), 896 spare cells in 64 clusters (two flops, two multiplexers, six
gates and four tie cells each), and 55,028 netlist cells of 61 kinds and
876,971 metal fill cells placed in the GDS. When these checks were added,
each was seen to fail on a spoiled copy: a supply netlist with one
cluster's multiplexers renamed and one spare input cut from its tie cell, a
shift SDC without its clock, a GDS with the seal ring and one NAND gate
removed, and a pinout table with two signals of one row swapped.

Known limits
------------

Run eco1-2 is not signed off. Its sign-off reads ``SIGNOFF OPEN
saury_qkd_eco1 (not signed off): 29 passed; open: routing``. The open item
is the routing check's top-layer item. It counts the 66 signal bond pads
as signal metal on TopMetal2, because the kit's I/O LEF draws each signal
pad's pin from Metal2 up to TopMetal2. The project's ``signal_layers``
check stands in for it and found no wire or via above Metal5 on any of the
53,860 signal and clock nets.

Of the project's own checks, the clock report finds the ``core_clk``
insertion delay at 3.085 ns at the slow corner, over the specification's
2.5 ns budget. Timing closes with it, since sign-off's slack includes the
on-chip variation over the whole insertion. The other own checks pass.
Clock slew is 0.215 ns at worst against 0.220 ns, core utilization is
55.88% against 56%, and no cell of the array lies outside its slot. DRC
found the layout clean on the full deck of 863 rules with density.

The views have limits of their own:

* The timing models cover the ``func`` mode only.
* The kit's extraction rules hold one nominal corner, so the slow and fast
  SPEF differ only in their capacitance scale.
* The fast timing model uses the SRAMs' -55 C view, since the kit has none
  at -40 C.
* Both netlists leave out the physical-only cells: core fillers, decap,
  pad fillers, corners and the 84 bond pads. Sign-off's LVS compared all
  176,261 instances of the database, these included (run eco1-2), so an
  LVS run on ``saury_qkd_pg.v`` must ignore them.
* Sign-off's antenna check does not reach the inputs of
  ``sg13g2_IOPadOut16mA`` and ``bondpad_70x70``, whose LEF gives no gate
  area.
