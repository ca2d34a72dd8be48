closure-3: one make signoff of commit bc94d4b from an empty build
==================================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran once in a fresh
clone of commit ``bc94d4b`` with an empty build folder, and the checkout
stayed at that commit. ``signoff run signoff/saury_qkd.toml --release`` ran
beside its sign-off step on the same build, with an output folder of its
own. This is the run of release 1.0 (release-1.0.rst).

Changes since closure-2
-----------------------

* RTL (``654376e``, review row C9): each index-table pair has its own copy
  of the command register and table control (``index_table_control``). A
  first version kept both copies in one module, and synthesis merged their
  ungated flops, so the copies became modules of their own. The bench adds
  out-of-range writes to permutation B, which kill the one new mutant
  survivor.
* Flow (``bc94d4b``): the flops, gates and ties of each copy are gathered
  at the median place of the copy's logic after global placement. The hash
  buffer's and the seed RAM's capture flops join the array's group at their
  pins. Clock drivers over a fanout of eight get their loads halved. A hold
  cell in front of an SRAM pin goes to the pin, in its buffer's group.

Trials before the run
---------------------

The flow changes were first run on a scratch build at six threads, and two
ways of gathering the command register were rejected there.

* Gathering the copy's flops and gates at the centre of its table pair put
  them in the channel between the two tables. The channel's rows went from
  46% to 78% full, and its flops' nets to the logic east of the tables and
  to the decoder all left through the channel's mouth. The global route of
  the tree stage ran for 30 minutes in its overflow iterations and was
  stopped::

      #2  grt::FastRouteCore::mazeRouteMSMD(...)
      #3  grt::FastRouteCore::run()

* Gathering every cell of the copy (675 and 678 cells) at the median place
  of its logic displaced 344,119 um of cells in all and read -3.701 ns of
  setup at placement (reset recovery into the gather unit), against
  +0.416 ns with only the flops, gates and ties gathered.

With only flops, gates and ties gathered, the placement's global route had
no overflow (closure-2's placement: none either), and the tree stage read
the figures below. The pair-B copy's gated clock takes 0.47 ns after its
gate, against 2.3 ns for the single register of closure-2.

.. list-table::
   :header-rows: 1

   * - Tree stage (placement parasitics)
     - closure-2
     - closure-3
   * - setup, func slow
     - -0.125 ns
     - +0.001 ns
   * - hold, func fast
     - -0.053 ns
     - +0.007 ns
   * - worst setup from a command register flop
     - -0.125 ns (``cmd_drop_q``, clock at 5.04 ns)
     - +1.226 ns (``u_control_a`` drop into the event queue)
   * - clock pin slew, placement estimate
     - 0.188 ns
     - 0.185 ns

Gathering the flops away from the logic that they feed costs wire: the
half-perimeter wire length of the nets that the two copies drive is
535,747 um at placement, against 231,110 um for the single copy of
closure-2, and the global route's total wire length went from 4.74 m to
5.95 m.

Attempts that stopped
---------------------

The first attempt, of commit ``bc94d4b`` from an empty build, stopped in
the ECO stage::

    [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
    [ERROR DPL-0017] cannot place instance u_core/u_index_tables/g_table\[2\].u_ram/rdata\[0\]$_DFF_P_.

Setup repair had sized up a capture flop at the west end of table 2's
strip, and the ECO locks every cell that it did not change, so the grown
flop found no gap between its locked neighbours. Removing the strips' decap
before the legalization (commit ``b50d7a2``) freed 360 cells' worth of rows
but no gap beside the flop, and stopped the same way. Commit ``483f80c``
leaves the strips' cells free, so that they move along the strip, and
keeps the decap.

Both attempts ran in the same build, and the later ones reused its stages
up to the route stage, whose inputs (hashed by content) the ECO commits do
not change. The ECO stage and everything after it were built again from
commit ``483f80c``.

Setup
-----

The command register's gated clock is fixed: in the routed design the
copies' flops are clocked about 3.0 ns after the edge, against 5.04 ns for
the single register of closure-2. The ECO read -0.981 ns extracted before
its repair and -0.509 ns after it. Sign-off reads the same path::

    fail setup/func/slow_1p08V_125C: -0.50868 ns (at least 0),
      u_core/u_index_tables/u_control_a/cmd_index_q[0]$_DFF_P_/Q to
      u_core/u_index_tables/u_control_a/wr_word[3]$_DFFE_PP_/D; 2 of 13957 endpoints miss

Both ends lie in pair A's copy. The place stage gathers every flop of the
copy, the write-assembly flops ``wr_word`` too, at the median place of its
logic, while the entry decode between them stays where the placer put it.
The path therefore runs out to the decode and back, 3.6 ns of it in eight
wire repeaters (``closure-3/paths.txt``). Only the flops on the command
register's gated clock need gathering, and the next attempt gathers those
alone and leaves the state and write-assembly flops with their logic.

Slew and capacitance
--------------------

The hash buffer's ``B_ADDR`` pins, the table 3 hold cell and ``B_DOUT[17]``
of closure-2 are within their limits, and the fanout misses are gone (the
tree stage's fanout split added two buffers). New misses appeared in the
index tables' channels instead::

    fail slew/func/slow_1p08V_125C: 64 pins over; worst u_core/u_index_tables/place18982/A 5.487 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 24 pins over; worst
      u_core/u_index_tables/g_table[0].u_ram/rdata[14]$_DFF_P_/Q 803.5 fF (at most 300)

At the route stage ``place18982`` (sg13g2_buf_2) stood 15 um from its
driver, table 0's capture flop ``rdata[14]``. The ECO sized it up to
sg13g2_buf_4, found no room for the larger cell in the channel, and
legalized it 291 um away, past table 1 (the ECO report's longest move was
327.2 um, a pin buffer of table 3). The ECO checks the moved cells' nets
on placement estimates only, so these long routes first showed in
sign-off. An ECO move that leaves a cell far from its nets needs to be
refused or undone in the ECO stage itself, which was not done in this
session.

Result
------

::

    SIGNOFF FAIL saury_qkd (not signed off): 24 passed; failed: electrical; open: routing, slack, clocks;
    not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Class
     - closure-2 (``8948152``)
     - closure-3 (``483f80c``)
     - Cause and fix
   * - setup, func slow
     - -0.878 ns, 11 endpoints
     - -0.509 ns, 2 endpoints
     - late gated clock fixed; flops gathered away from their decode, see above
   * - hold, every mode and corner
     - +0.030 ns
     - +0.030 ns
     -
   * - port skew, shift
     - 1.981 ns (command register)
     - 1.611 ns (host reset synchronizer, ``u_host_rst/stage1``)
     - command register fixed; the synchronizer's leaf not read
   * - slew
     - 14 pins (hash buffer port B address)
     - 64 pins, worst 5.487 ns (index-table channels)
     - hash buffer fixed by hold cells at its pins; ECO moves, see above
   * - capacitance
     - 2 pins, worst 328 fF
     - 24 pins, worst 803.5 fF
     - as slew
   * - fanout
     - 2 clock root buffers at 16
     - met
     - fanout split in the tree stage
   * - utilization (own check)
     - 57.4% (949,621 um2 of cells)
     - 58.3% (977,914 um2)
     - the second control copy, repair on its longer nets and the ECO's cells; missed, not recovered
   * - clock slew, own check at slow
     - 0.199 ns
     - 0.228 ns (limit 0.22 ns), at ``u_index_tables/clksplit23468``
     - not read
   * - bench, coverage, mutants, gatesim
     - pass; 26 of 30 and 19 of 20 mutants
     - pass; 27 of 30 and 20 of 20 mutants
     -
   * - DRC, LVS, antenna, IR
     - clean, 0.32% (3.79 mV)
     - clean, 0.34% (4.13 mV)
     -

The failed electrical item is the pending row for fanout, under which
nothing fails any more. The slew and capacitance misses were open under the
closure-2 rows. The rows in ``signoff/pending`` now carry closure-3's
figures, and the fanout row is gone. Of the project's own checks, scan
flush, the four-state check, spares, decap, empty sites, TopMetal2 spacing,
signal layers, current density and the array slot pass, and two miss::

    MISS clock slew func slow: 0.228 ns at worst over 11324 clock pins (u_core/u_index_tables/clksplit23468/A), limit 0.220 ns
    MISS utilization is 58.3%, outside 56% +- 2 points

Power 66.6 mW at the sustained run's window (closure-2: 64.8 mW), 40,224
cells after synthesis with buffers, wire length 4.81 m (closure-2: 3.66 m).
The figures written with ``--record`` are in ``runs/signoff.csv``.

Files
-----

``closure-3/paths.txt`` holds the worst setup and hold path of each mode
and corner from sign-off's timing reports, ``closure-3/report.txt`` the
sign-off and own-check lines, ``closure-3/place.png`` the placed design and
``closure-3/final.png`` the filled GDS.
