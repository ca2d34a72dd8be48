Saury-QKD
=========

Saury-QKD is the post-processing chip of a QKD receiver terminal, built in
IHP SG13G2 at 115 MHz. It sifts the detector's four slots a cycle against
the peer's bases, reconciles each 4,096-bit block with the peer in two
Winnow passes (parities and Hamming syndromes, exchanged through the host),
checks the result with a 32-bit verification tag, and compresses it with a
Toeplitz hash into a final key of up to 2,048 bits that leaves only on the
key port. The chip has eleven SRAMs and 84 pads and is signed off as one flat
level.

Release 1.6 (`saury_qkd`) carries four design faults. ECO 1 fixes them and
three more that were found in its first RTL patch, and the patched RTL is
laid out again by the release flow, from synthesis to GDS, inside release
1.6's die, pads and floorplan. That layout is the level `saury_qkd_eco1`,
run eco1-2. Its sign-off reads `SIGNOFF OPEN saury_qkd_eco1 (not signed
off): 29 passed; open: routing`: every item passes but the routing check's
top-layer item, which is a fault of the check (a `tool:` row). Of the
project's own checks, the clock report finds the core clock's insertion
delay over its budget, and every other one passes. The chip is not signed
off.

![placed design](runs/eco1-2/place.png)

The placed design of run eco1-2: macros outlined in white, the array's
slot between hash buffer and seed RAM dashed, fences and capture strips in
magenta, cells coloured by unit. The filled GDS is in runs/eco1-2/final.png.

| Colour | Cells | Colour | Cells |
|---|---|---|---|
| red | crosspoint array (fenced) | cyan | `host_if` |
| orange | SRAM capture strips | blue | `index_tables` |
| yellow | top level (clock, spare and repair cells) | violet | `key_banks` |
| light green | `clock_reset` | pink | `key_if` |
| dark green | `det_if` | brown | `recon` |
| teal | `hash_buffer` | grey | `seed_ram` |
| peach | `sifter` | olive | `toeplitz` outside the array |

| Target | Release 1.6 (run closure-13) | ECO 1 (run eco1-2) |
|---|---|---|
| setup at 8.695 ns, slow corner, extracted | met, +0.661 ns | met, +0.712 ns (shift mode +12.909 ns) |
| hold at slow and fast corners, both modes | met, +0.016 ns at worst (fast) | met, +0.076 ns at worst (fast, both modes) |
| hash cycles per block at 128 columns, at most 2,200 | 2,164.5 (2,886 at 96 columns) | 2,164.5 (2,886 at 96 columns) |
| hash output bits, at least 2,048 | 2,048 | 2,048 |
| reconciliation no slower than the hash | 1,846 against 2,886 cycles | 1,844 against 2,886 cycles (and 2,116 at 128 columns) |
| planned size 37,912 logic cells at 96 columns (first estimate 31,000) | 37,911 after synthesis | 40,037 after synthesis, the clear gates of test entry included |
| utilization at most 56% of the frozen square core | met, 55.22% (876,558 um2 of cells); core 1,814.4 um, die 2,534 um | met, 55.88% (898,511 um2 of cells); the same core and die |
| static IR drop at most 1.6% at the workload's power | 0.29% (3.44 mV) at 60.8 mW | met, 0.295% (3.54 mV) at 61.6 mW |
| current density within the LEF's DC limits at 1.25 times | worst 0.32 of the limit (Metal1), own check | met, worst 0.29 of the limit (Metal1), own check |
| DRC and LVS clean without waiver | both clean | met, both clean (863 rules; 176,261 instances) |
| no antenna violation | none | met, none |
| decap at least a fifth of the free area, filler in every other site | 21.8%, no empty site, own check | met, 21.6%, no empty site, own check |
| no cell over 200 um from a spare cluster | 161.0 um at most, own check | met, 158.3 um at most, own check |
| clock-pin slew, 150 ps at typical (sign-off); 0.22 ns at every corner (own check) | both met; own check 0.179 ns slow, 0.139 ns typical, 0.112 ns fast | both met; sign-off 133.8 ps; own check 0.215 ns slow, 0.167 ns typical, 0.140 ns fast |
| clock budgets: core skew 0.5 ns, insertion 2.5 ns, host and detector skew 0.5 ns (own check, slow) | met: 0.382, 2.479, 0.310 and 0.066 ns | missed: core insertion 3.085 ns over 2.5 ns; skew 0.453, host 0.219 and detector 0.067 ns met |
| port skew at port registers | met in both modes (shift 0.496 ns) | met in both modes (func 0.132 ns at the host port, shift 0.950 ns against 1.5 ns) |
| slew, capacitance and fanout | met | met at every corner in both modes |
| signal routing on Metal2 to Metal5 | met by the own check; sign-off's item is a `tool:` row | met by the own check (53,860 nets); sign-off's item the same `tool:` row |
| bench on RTL and netlists | 21 of 23 runs pass; `tag_wait` and `det_reset_started_order` fail on design faults | all 12 entries (30 runs) pass on the RTL, and on the synthesized and final netlists from four start states each |
| coverage and mutants | not judged while those two runs fail | 98.9% lines, 98.1% branches; 27 of 30 and 19 of 20 mutants caught, one more proved equivalent |
| no key bit on a host pad in scan | key FIFO entries hold key bytes 224 to 255 after a key is read (own check) | no run of four key bytes in any register, scan outputs low over test entry (own check) |
| reset-domain crossings | 219 found in the netlist, all in the specification's table; the probe passes 9 of 11 runs, 2 fail on design faults | 225 found in the netlist, all in the table after ECO 1; the probe passes 18 of 18 runs, all 76 cover points reached |
| model check of the reconciliation exchange | 26 of 27 cases (run model-6), 1 known miss on a design fault | 34 of 34 cases (run model-7), the release 1.6 queue and marker order kept as failing cases |

The release 1.6 figures come from run closure-13 (runs/closure-13.rst),
one `make signoff` of commit 4cb4c73 from an empty build, and
runs/release-1.6.rst holds its release run. The ECO 1 figures come from run
eco1-2 (runs/eco1-2.rst, with report excerpts and the worst paths in
runs/eco1-2/): `make gds` and `make eco1` from an empty build at commit
0315063, then `make signoff SIGNOFF_ARGS=--record` on that build, whose
figures are in runs/signoff.csv. The model cases are from run model-7
(runs/bench-4.rst). runs/index.rst holds the table of runs.

Closed and open
---------------

Closed: the specification, interface note, integration notes, review
table and checklist record (doc/, with ECO 1's figures); the reference
model and cases; the full RTL with ECO 1's RTL and test patches; the
constraints by mode; the flow from synthesis to a GDS with seal ring and
fill; the hand-off views (`make views-eco1`); and, on ECO 1's layout,
every sign-off item but one and every own check but the clock budgets:
timing in both modes at every corner, DRC, LVS, antennas, IR drop and
current density, the bench on the RTL and both netlists, coverage and
mutants, equivalence, scan flush and the key scan, the reset crossings and
the probe.

Open, each in signoff/pending with its figure and cause:

* The routing check's top-layer item is a `tool:` row at both levels. It
  counts the 66 signal bond pads, which the kit's pads draw on TopMetal2,
  as signal metal above Metal5, and read the same 66 nets again on both
  databases in run eco1-2. The project's `signal_layers` check stands in
  and passes on both builds.
* The own clock report finds the `core_clk` insertion at 3.085 ns on
  ECO 1's layout, over the specification's 2.5 ns budget (release 1.6:
  2.479 ns). The tree stage built two more buffer levels on the patched
  netlist, with chains of delay buffers high in the tree from its latency
  balancing, and it reports the budget without judging it. Sign-off's setup
  and hold include the larger variation term and pass. It needs a new
  layout.
* Release 1.6's level keeps its rows for the four design faults (bench,
  gate-level runs, coverage, mutants and the reset probe) as its record.
  ECO 1 fixes them.

The first ECO layout (run eco1-1) copied the changed logic into release
1.6's routed database. It is not used. Its scripts and patches stay in
eco/eco1 outside the build and CI, and run from the Makefile of commit
a230f57.

Known weaknesses, which no check fails on:

* ECO 1 leaves 0.12 points of utilization under the 56% limit, and the
  slowest clock pin (the hash buffer's `A_CLK`) at 0.215 ns against the
  own check's 0.220 ns.
* The test entry clears the flops that can hold key bits, but not the
  SRAM contents, which the chains do not reach. `scan_key` looks for runs
  of four or more consecutive key bytes in one register, so a shorter
  fragment would pass it. The scan flush sees that each chain's length and
  pattern come through, not the order of flops inside a chain.
* Leaving test mode and the glitch filter's response to a short `test_mode`
  pulse are not simulated.
* The sign-off bench's twelve entries take 45 s of simulation,
  over the 40 s that the sign-off command advises, which slows the
  gate-level runs and mutants but fails no item.
* Mutant 101 (`test_ready` stuck at 0 in the detector reset's test-mode gate) of the control draw survives every sign-off bench run;
  only the probe run `test_entry` kills it.
* The mutant proofs rest on assumptions read from the consumers' RTL, and
  the step that joins the two index table proofs was read, not proved. ECO
  1 changes `hash_buffer` and `qkd_reset_sync`, and the proof of the hash
  buffer's survivor was not run again; it holds on the argument that the
  test inputs the patch adds are 0 in functional use.
* The bench cannot see recon's event queue, so nothing in the sign-off
  bench fails if `host_reset_queue_full` stops filling it. The probe's
  cover point does, and reaching it rests on sub-cycle reset offsets.
* The probe forces unit input ports rather than each flop for the
  crossing rows that ECO 1 leaves as they are, so the flops inside one
  unit take the same side there. For the changed rows it forces single
  registers, but whole registers rather than single bits of `cmd_data`,
  and its `bus` run meets a word in `word_valid` at only 2 of 120 resets.
* ECO 1's queue pop that meets a completed block is reached only by the
  probe run `queue_pop_done`, on delays calibrated from probe runs. No
  Murphi case reaches it.
* The crossing query leaves out test mode and output ports, knows
  synchronizers by module name, and accepts the core reset into registers
  without reset by one row, on an argument that is not checked.
* The sign-off crossing runs meet only a few of the transfer cycles that
  the probe's 64 rounds reach.
* The Murphi replay is checked at one block and one host reset, with
  event numbers modulo 5, and eleven older cases were cut to one block to
  stay within five minutes.
* `number_wrap` wraps block and event numbers across a host reset, but
  not a seed change or a permutation selection.
* The new bench runs of ECO 1 (`host_reset_double_replay`,
  `key_read_clock_stop`, `test_entry`) each try one timing of the reset or
  clock stop. The probe run `key_end_crossings` varies the close of a key
  over 16 rounds.
* 160 columns are not offered: reconciliation is then 111 cycles slower
  than the hash in every block (run columns-1).
* The clock tree's latency balancing estimates its chains' delays at the
  slow corner. At the fast corner a delay cell and a buffer scale
  differently, and closure-10's one hold miss was a scan link between
  flops 0.22 ns apart in clock arrival there.
* The tree stage judges clock slew on the kit's wire model, whose Metal5
  capacitance is about half of the extracted one, so a branch routed
  round a macro is first seen at the timing ECO stage, whose repair added
  one clock repeater in run eco1-2. The same stages report the clock
  budgets on their estimates without judging them, so the insertion miss
  of run eco1-2 was first judged at sign-off.
* Serial chains of placement repair buffers remain under the fanout limit
  of eight (2,278 links, 18,716 um2 in closure-13).
* The flow was shown to repeat for builds on one machine at eight threads
  (closure-11 to closure-13, and eco1-2, built twice through the GDS). Another thread count or
  tool version can take another course.
* A second round of the timing ECO stage on the extracted routes stopped
  in the legalization in trial e6, for a cause that was not found, so the
  stage runs once.

Use
---

The machine must have the `signoff` command (the project's sign-off), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout and Python 3 with numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, lock, design, bench, coverage and mutants of both levels, the flow through global placement with its checks, the reset-domain crossing query, and the early sign-off of both levels (ECO 1's on its synthesized netlist) |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make gds` | clock trees, routing, the timing ECO stage, final database and netlist, GDS with seal ring and fill: release 1.6's layout |
| `make eco1` | ECO 1: patched copies in build/eco1, laid out by the same flow from synthesis to GDS in build/eco1/flow |
| `make views` | the hand-off views of release 1.6 in build/flow/views (`make views-eco1` those of the ECO) |
| `make signoff` | release 1.6's layout (the `[frozen]` table's start), then ECO 1's, then `signoff run` of `saury_qkd_eco1`, the own checks on the ECO's files (scan flush and key scan, the reset crossing query and probe, the column runs among them) and its views (`SIGNOFF_ARGS=--record` keeps the figures) |
| `make signoff-base` | the same for release 1.6's level alone, as its record |
| `make function-eco1` | lock, design, bench, coverage and mutants of `saury_qkd_eco1` on the patched copies (in CI) |
| `make columns` | the sustained run at 96 and 128 columns against the hash bound and the hash's pace, on the design file in `PROBE_DESIGN` (else design.json); the ECO's own checks run it on the patched copies |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | the Murphi models of the reconciliation exchange and pipeline, outside CI (needs Debian's `rumur`) |
| `make formal` | the proofs of the surviving mutants, outside CI (needs SymbiYosys with the slang front end, Yices and ABC) |
| `make reset-crossings` | the reset-domain crossings of the synthesized netlist against the specification's table (in CI and in `make signoff`) |
| `make reset-bench` | the bench's reset runs under the probe that forces the crossing registers at each host and detector reset, on release 1.6's RTL (about 3 minutes) |
| `make reset-bench-eco1` | the probe on ECO 1's copies with its own runs, in `make signoff` (about 15 minutes) |
| `make scan-key` | a key read through the key port of a final netlist, then every scan chain shifted out and searched for that key's bytes (in `make signoff`; `SCAN_KEY_ENTRY=0` for release 1.6's netlist, which has no test entry) |

Only a `SIGNOFF PASS` from `signoff run signoff/saury_qkd_eco1.toml`, with
the own checks passing, will sign the chip off.
