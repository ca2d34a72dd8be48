eco1-2: ECO 1's patched RTL laid out by the release flow, and its sign-off
==========================================================================

The first ECO layout (eco1-1) copied the changed cones into release 1.6's
database and left 24 registers with wrong copied logic, a -1.122 ns
endpoint and eight antenna nets whose repair crashed. The patched RTL also
carried three faults that were found afterwards (a ``REPLAY`` count over two
host resets, the last key's close after a core clock stop, key bits in the
scan chains). The RTL patch of commit ``7e73028`` fixes those three, and
this run lays the patched RTL out from synthesis to GDS with the release's
own flow and settings, in ``build/eco1/flow`` (``make eco1``, eight
threads).

The layout was first built at commit ``7b5ec62`` in a development build
folder. It was then built again from an empty build folder at commit
``0315063``: ``make gds`` (release 1.6) and ``make eco1`` side by side, each
at eight threads, and then ``make signoff SIGNOFF_ARGS=--record``, which
found every flow stage up to date and ran the sign-off, the own checks and
the views. The second build gave the same figures at every stage as the
first, and release 1.6's final database has the release's sha256
(``898d7008...625af``). The ECO's final database is ``ce67ec0c...28ccb68``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Release 1.6 (closure-13)
     - ECO 1 (eco1-2)
   * - synthesis
     - logic cells, flops
     - 37,911, 6,646
     - 40,037, 6,668
   * - placement
     - utilization
     -
     - 53.29%
   * - placement
     - setup and hold estimate
     -
     - -0.067 ns slow, -0.202 ns fast (repaired later)
   * - global route
     - overflow
     - 0
     - 0
   * - route
     - router DRC, antenna nets
     - 0, 0
     - 0, 0
   * - timing ECO stage
     - setup slow, hold fast (flow's extraction)
     - +0.661 ns, +0.016 ns
     - +0.712 ns, +0.076 ns
   * - timing ECO stage
     - clock pin slew at worst
     - 0.179 ns
     - 0.215 ns (hash buffer ``A_CLK``)
   * - final
     - standard cells, utilization
     - 876,558 um2, 55.22%
     - 898,511 um2 in 54,933 cells, 55.88%
   * - GDS
     - density of every layer
     - ok
     - ok (Metal3 54.3% the highest)

The 2,126 more logic cells are mostly the clear gates of the 1,194 flops
without a reset that can hold key bits. They take utilization to 55.88%
against the limit of 56%, so the ECO leaves 0.12 points. The floorplan,
pads and macros are release 1.6's (die 2,534 um, core 1,814.4 um), and the
placement keeps the units where release 1.6 has them (``place.png``).

The timing ECO stage read::

    after func slow setup: WNS 0.712 ns, TNS 0.00 ns
    after func fast hold: WNS 0.076 ns, TNS 0.00 ns
    after shift slow hold: WNS 0.243 ns, TNS 0.00 ns
    antenna violations after the ECO: 0 nets, 0 of them rerouted (17 before 1 repair rounds)
    router DRC violations: 0
    area eco: standard cells 898511 um2 in 54933 cells, utilization 55.88%

Its clock slew repair added one repeater, the first in any build, for a
far load of a ``core_clk`` branch, and 225 hold buffers::

    [INFO FLW-0412] Clock repeater at (1650.0, 1909.1) um for 1 loads of clkbuf_4_11__f_core_clk_core.
    [INFO RSZ-0032] Inserted 225 hold buffers.
    [INFO FLW-0410] 0 new cells moved over 50.0 um, 0 placed again at their loads, 0 buffers taken out.

Scan
----

The two test entry flops are kept out of the chains. The first scan flush
on the final netlist failed every chain, because their scan enable depends
on ``test_ready`` and the and-or multiplexer of the Liberty cell models
gave X in Icarus for ever. The check's models now use a conditional
operator, which gives the value of equal inputs as the cell does, and the
chain count accepts the two flops by name (commit ``a9e6cd4``). Then::

    PASS chains: 6666 flops listed in 16 chains, 6668 scan flops in the netlist, ... 2 test entry flops kept out
    scan_flush: 16 chains flush in build/eco1/flow/final.v

The key scan reads block 0's key at the key port, raises ``test_mode``,
the resets and scan enable together and shifts every chain out::

    PASS key: block 0, 256 bytes read at the key port by 239.5 us, the bench took 256 and counts 0 errors
    PASS entry: host_out_data low before each of the 2 entry edges
    PASS key bits: no run of 4 key bytes in 400 registers

On release 1.6's final netlist the same check, with no entry edges, fails::

    MISS key bits: u_core/u_key_if/u_fifo/g_entry[*].value[*] (256 bits, index order, key bit 0 first) holds key bytes 224 to 255 (32 bytes) from its bit 0

Sign-off
--------

``signoff run signoff/saury_qkd_eco1.toml -j 8 --record`` (inside ``make
signoff``) took 51 minutes and read::

    PASS  frozen       3 of 3 items passed
    PASS  bench        17 of 17 items passed
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, ...
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN saury_qkd_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The one open item is the routing check's ``tool:`` row. A run of the same
check alone on release 1.6's rebuilt database (``--only routing``) read
the same 66 nets. The full output is in ``eco1-2/report.txt`` and the
worst path of each mode, corner and check in ``eco1-2/paths.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 (closure-13)
     - ECO 1 (eco1-2)
   * - setup, func slow
     - +0.661 ns
     - +0.712 ns (``ring_rd[2]`` in recon's gather to key bank 3's clock gate)
   * - hold, worst
     - +0.016 ns (fast)
     - +0.076 ns (fast, both modes)
   * - setup, shift slow
     - +14.82 ns
     - +12.909 ns
   * - power at full load, typical
     - 60.8 mW
     - 61.6 mW (18.97 mW in the pads)
   * - static drop, ``VDD`` and ``VSS``
     - 3.44 and 2.92 mV
     - 3.54 and 3.01 mV
   * - clock pin slew (sign-off, typical)
     -
     - 133.8 ps against 150 ps
   * - LVS
     - clean, 173,598 instances
     - clean, 176,261 instances, 54,536 nets, 70 ports
   * - DRC
     - clean on 863 rules
     - clean on 863 rules
   * - bench, gate-level runs
     - 21 of 23 runs; the entry of two design faults fails
     - 12 entries (30 runs) on the RTL, 24 of 24 gate-level items
   * - coverage, mutants
     - not judged
     - 98.9% lines, 98.1% branches; 27 of 30 and 19 of 20 (1 equivalent)
   * - ``rtl`` check
     - 6,683 of 6,707 registers proved
     - 6,707 of 6,731 registers proved, 24 on 64 random runs

The ``[frozen]`` table found no change of pins, pin order or outline. Its
counts of cells added (16,428), removed (13,790) and moved (37,290) are
figures only, since the layout is new.

Own checks and views
--------------------

Every own check of ``make own-checks-eco1`` passed but one. The scan flush
and the key scan read as in the scan section above. The four-state run,
the layout check (spares 158.3 um, decap 21.6%, no empty site, TopMetal2
spacing, no signal above Metal5, clock slew 0.215 ns), current density
(0.29 of the limit at worst, Metal1), the floorplan check (55.88%), the
crossing query (225 crossings to 1,107 registers, all in the table), the
reset probe (18 runs, 76 cover points) and the column runs (96 and 128
columns) passed. The clock report failed::

    clock core_clk slow: 6370 sinks, insertion 1.353 to 3.085 ns, skew 1.733 ns, levels 7 to 18
    CLOCK BUDGETS FAIL: core_clk insertion 3.085 ns over 2.50 ns

Release 1.6 read 2.479 ns with levels 6 to 16. The skew over the registers
is 0.453 ns (budget 0.50), so the whole tree is later, not spread. The tree
stage on the patched netlist built two more levels, and on the path to
the array's output register its latency balancing put five delay buffers
in a row after ``clkbuf_2_2_0_core_clk_core`` and one after
``clkbuf_3_5_0_core_clk_core``. The stage's estimate had read 2.921 ns,
which the tree and route stages print but do not judge. The balancing pads every branch up to
the latest branch that gets no chain. A one-off OpenROAD query that walks the
final tree with sign-off's slow extraction (not kept in the tree) finds three registers with no delay cell above
them, all behind the host decoder's ``u_word_gate`` (``cmd_data`` and
``cmd_drop`` at 2.64 ns), whose own tree of 29 registers is four to seven
levels deep. The gate's registers lie in two groups about 800 um apart
(``cmd_index`` near (1100, 1550) um, ``cmd_data`` near (1900, 1600) um),
and ``cmd_data[1]`` and ``cmd_data[9]`` of the east group hang off the west
group's buffer through two split buffers at y = 1209.6 um, 350 um below
both. The two groups sit on either side of the array's exclusive fence
(x 1185.1 to 1870.1 um, y 1523.3 to 1893.8 um), and the split buffers
below the hash buffer macro (y 1260.0 to 1479.8 um), so the branch goes
round both. That detour sets the target. The miss stands in ``signoff/pending``. Mending it needs a new layout, which has not been
run, and the cause of the deeper tree was not traced to a setting.

``make views-eco1`` read back 84 pads, 66 ports, 896 spare cells in 64
clusters, and 55,028 netlist cells and 876,971 fill cells in the GDS with
the seal ring on the outline.

Not run
-------

* A gate-level run with delays. The hold margin at typical and fast is
  sign-off's static figure alone.
* A release run of ``saury_qkd_eco1`` (``--release``).
