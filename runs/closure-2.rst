closure-2: one make signoff of commit 8948152 from an empty build
==================================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran once in a fresh
clone of commit ``8948152`` with an empty build folder, and the checkout
stayed at that commit. It holds the host-reset fixes in the RTL (bench-2,
model-5) and the flow changes for the SRAM read-data loads, hold cells and
stray clock sinks. It built every stage from synthesis to the filled GDS in
141 minutes, ran ``signoff run`` with ``--record``, the project's own checks
and ``make views``. It was meant as the run for release 1.0, but it missed
setup, so no release was made.

Attempts that stopped
---------------------

Two earlier attempts stopped in the flow, each on a fault of the newest
flow changes that the trial (on the RTL before the host-reset fixes) had
not met. The stages before the stop gave the same reports in every
attempt.

* Commit ``417d519`` stopped in the tree stage::

      [INFO FLW-0141] 863 hold cells moved beside their sinks, 150 of them joined the sink's group.
      [ERROR DPL-0017] cannot place instance u_core/u_index_tables/g_table\[2\].u_ram/sram_out22831.

  Hold cells moved beside a capture flop had joined its strip and left no
  row for a read-data buffer. They now join only exclusive fences.
* Commit ``6ef12b5`` stopped in the route stage::

      [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_7_gates_L_LO_1

  A spare cluster's tie net broke the antenna rule, and the repair may
  not add a diode to a dont_touch net. The flag is now lifted for each
  antenna repair.

Result
------

::

    SIGNOFF FAIL saury_qkd (not signed off): 24 passed; failed: slack, clocks, electrical;
    open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

    fail setup/func/slow_1p08V_125C: -0.87824 ns (at least 0), u_core/u_index_tables/cmd_drop_q$_DFF_P_/Q
      to u_core/u_index_tables/g_table[3].u_ram/ren_q$_DFF_PN0_/D; 11 of 13696 endpoints miss, by 2.78 ns in all
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.9814 ns (at most 1.5),
      u_core/u_index_tables/cmd_head_q$_DFF_P_/CLK at 4.796, mean 2.815; 8 of 6516 port registers over
    fail slew/func/slow_1p08V_125C: 14 pins over; worst u_core/u_hash_buffer/u_sram/B_ADDR[4] 1.209 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/u_index_tables/g_table[3].u_ram/hold23360/X
      328 fF (at most 300), u_core/u_hash_buffer/u_sram/B_DOUT[17] 83.33 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_core/u_recon/entry_clk/X 16 (at most 8)

Bench, coverage, mutants and the gate-level runs pass, and so do DRC, LVS,
antenna, IR, equivalence, crossings and every own check. The bench, the
gate-level runs and coverage pass for the first time since closure-1, where
the host-reset fault blocked them. ``make views`` passed.

Setup and the shift port skew
-----------------------------

Both misses come from the index tables' command register. Its gated clock
arrives 5.04 ns after the edge, against 2.75 ns at the table flops that
capture from it::

       5.04    5.04   clock network delay (propagated)
       0.00    5.04 ^ u_core/u_index_tables/cmd_drop_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      ...
       2.75   11.44   clock network delay (propagated)
      -0.50   10.80   library setup time
              -0.88   slack (VIOLATED)

The placer spread the register's 45 flops and its gate between the host
decoder in the north-east and the tables in the west column. The tree
under the gate then took twelve buffer levels and 2.2 ns after it, and the
late clock also called for delay cells in front of it (five on the path
into cmd_head_q). In closure-1 the same register was already the latest sink of
the tree (4.14 ns) and had 0.1 ns to spare. The ECO stage read -0.650 ns
before its repair and estimated +0.042 ns, but routed and extracted it
ended at -0.878 ns, since it cannot shorten the tree.

A trial of a fix ran alongside (scratch build, the same RTL, six threads):
the flops and the gate are moved to the midpoint of the four index tables
after global placement, before legalization. The tree stage then read
+0.030 ns of setup and +0.017 ns of hold at the slow and fast corners
(closure-2 at the same stage: -0.125 and -0.053 ns), the command register
was no longer the latest sink, and global-route repair reached +0.001 ns.
Extracted after detailed routing, though, setup read -1.392 ns on 189
endpoints, again into table 3's ``ren_q``::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.392 |      -10.7 |      -25.4 |    189 | u_core/u_index_tables/g_table\[3\].u_ram/ren_q$_DFF_PN0_/D

From the midpoint each table pair is about 600 um away, and the routed
wires to the far pair cost more than the global-route estimate allowed,
as they did in closure-2 (+0.028 ns after global-route repair, -0.650 ns
extracted). Gathering the register therefore trades the late clock for
long data routes and is not the fix. One register per table pair, each
beside its pair with a gate of its own, keeps both the gated tree and the
routes to the tables short, and leaves only the decoder's flop-to-flop
segment across the die. That is an RTL change with its own review, and it
was not started in this session.

Slew, capacitance and fanout
----------------------------

* The 14 slew misses are the hash buffer's port B address pins. Hold
  buffers (sg13g2_buf_2) sit between the pin buffer and the pin, and the
  legalizer put them on the macro's south side, 270 um away, because its
  pin edge faces the array's exclusive fence and the move of hold cells to
  their sink leaves out a macro load.
* The capacitance misses are one delay cell of table 3 (328 fF) and the
  hash buffer's B_DOUT[17] (83.3 fF), which has no capture strip.
* The fanout misses are new. The root buffers of recon's gated clocks
  ``entry_clk`` and ``pending_clk`` drive 16 loads. Removing a repeater
  that the stray-sink move emptied hands its loads to the driver above it,
  which is the likely cause. It was not read further.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - closure-1 (``ee7c67d``)
     - closure-2 (``8948152``)
     - Cause and fix
   * - setup, func slow
     - +0.096 ns
     - -0.878 ns, 11 endpoints
     - command register clocked 2.3 ns late; trial fix above
   * - hold, every mode and corner
     - +0.027 ns
     - +0.030 ns
     -
   * - port skew, shift
     - 1.575 ns (host input FIFO synchronizer)
     - 1.981 ns (command register)
     - the synchronizer's stray leaf is fixed; the command register is new
   * - capacitance
     - 48 pins, worst 413.4 fF
     - 2 pins, worst 328 fF
     - read-data buffers in the capture strips
   * - slew
     - 9 pins (index-table read data and address)
     - 14 pins (hash buffer port B address)
     - hold buffers at the hash buffer pushed past the macro
   * - fanout
     - met
     - 2 clock root buffers at 16
     - new, see above
   * - clock slew, own check at slow
     - 0.191 ns
     - 0.199 ns
     -
   * - bench, coverage, mutants, gatesim
     - open, run ``exchange_tag_after_send`` failed
     - pass; 98.8% lines, 97.6% branches, 26 of 30 and 19 of 20 mutants
     - numbered events and ``REPLAY`` after a host reset
   * - utilization (own check, 56% with 2 points of room)
     - 57.0% (935,508 um2 of cells)
     - 57.4% (949,621 um2)
     - the host event ring (about 450 cells) and the read-data buffers; not recovered
   * - DRC, LVS, antenna, IR
     - clean, 0.32%
     - clean, 0.32% (3.79 mV)
     -

Power 64.8 mW at the sustained run's window, 37,360 logic cells (39,648
after synthesis with buffers), wire length 3.66 m. The figures written with
``--record`` are in ``runs/signoff.csv``.

Files
-----

``closure-2/paths.txt`` holds the worst setup and hold path of each mode
and corner from sign-off's timing reports, ``closure-2/report.txt`` the
sign-off and own-check lines, ``closure-2/place.png`` the placed design and
``closure-2/final.png`` the filled GDS.
