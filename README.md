Saury-QKD
=========

Saury-QKD is the post-processing chip of a QKD receiver terminal, built in
IHP SG13G2 at 115 MHz. It sifts the detector's four slots a cycle against
the peer's bases, reconciles each 4,096-bit block with the peer in two
Winnow passes (parities and Hamming syndromes, exchanged through the host),
checks the result with a 32-bit verification tag, and compresses it with a
Toeplitz hash into a final key of up to 2,048 bits that leaves only on the
key port. The chip has eleven SRAMs and 84 pads and is signed off as one flat
level. Release 1.6 (`saury_qkd`) carries four design faults, and ECO 1
fixes them on its layout as the level `saury_qkd_eco1`. Neither is signed
off yet.

![placed design](runs/closure-13/place.png)

The placed design of run closure-13: macros outlined in white, the array's
slot between hash buffer and seed RAM dashed, fences and capture strips in
magenta, cells coloured by unit. The filled GDS is in runs/closure-13/final.png.

| Colour | Cells | Colour | Cells |
|---|---|---|---|
| red | crosspoint array (fenced) | cyan | `host_if` |
| orange | SRAM capture strips | blue | `index_tables` |
| yellow | top level (clock, spare and repair cells) | violet | `key_banks` |
| light green | `clock_reset` | pink | `key_if` |
| dark green | `det_if` | brown | `recon` |
| teal | `hash_buffer` | grey | `seed_ram` |
| peach | `sifter` | olive | `toeplitz` outside the array |

Release 1.6 is the build of run closure-13. Its release run reads
`SIGNOFF FAIL saury_qkd (not signed off): 25 passed; failed: bench,
coverage, mutants, gatesim, routing` (runs/release-1.6.rst). Besides the
routing check's `tool:` row, four design faults of its frozen RTL are open
there: recon's queue of sifted blocks overflows behind a held `TAG`, a
detector reset's `ABANDONED` can pass the `STARTED` of its block, and two
host-reset crossings (the key read pointer and the packet decoder).

ECO 1 fixes the four faults without touching the frozen design. Its RTL
and test patches, scripts and make rules are in eco/eco1, the
specification's section "ECO 1" gives the fixes and their review, and
`signoff/saury_qkd_eco1.toml` judges the result with the same limits and a
`[frozen]` table from release 1.6's database. On the patched RTL every
bench entry, the reset probe, the crossing query and the Murphi models pass
(run bench-4). The layout side has run once as a development run (eco1-1,
runs/eco1-1.rst) on a copy of closure-13's database. Release 1.7, one
`make signoff` from an empty build with the ECO, has not been made.

| Target | Release 1.6 (run closure-13) | ECO 1 (runs bench-4 and eco1-1) |
|---|---|---|
| setup at 8.695 ns, slow corner, extracted | met, +0.661 ns | missed, -1.122 ns on one endpoint (eco1-1, development run) |
| hold at slow and fast corners, both modes | met, +0.016 ns at worst (fast) | met, +0.016 ns (fast, eco1-1) |
| hash cycles per block at 128 columns, at most 2,200 | 2,164.5 (2,886 at 96 columns) | 2,164.5 on the patched RTL (bench-4) |
| hash output bits, at least 2,048 | 2,048 | 2,048 |
| reconciliation no slower than the hash | 1,846 against 2,886 cycles | 1,844 against 2,886 cycles |
| planned size 37,912 logic cells at 96 columns (first estimate 31,000) | 37,911 after synthesis | 37,964 after synthesis of the patched RTL |
| utilization at most 56% of the frozen square core | met, 55.22% (876,558 um2 of cells); core 1,814.4 um, die 2,534 um | not measured yet |
| static IR drop at most 1.6% at the workload's power | 0.29% (3.44 mV) at 60.8 mW | met (sign-off item, eco1-1) |
| current density within the LEF's DC limits at 1.25 times | worst 0.32 of the limit (Metal1), own check | not measured yet |
| DRC and LVS clean without waiver | both clean | not measured yet |
| no antenna violation | none | 8 nets, repair crashed (eco1-1) |
| decap at least a fifth of the free area, filler in every other site | 21.8%, no empty site, own check | not measured yet |
| no cell over 200 um from a spare cluster | 161.0 um at most, own check | not measured yet |
| clock-pin slew, 150 ps at typical (sign-off); 0.22 ns at every corner (own check) | both met; own check 0.179 ns slow, 0.139 ns typical, 0.112 ns fast | not measured yet |
| clock budgets: core skew 0.5 ns, insertion 2.5 ns, host and detector skew 0.5 ns (own check, slow) | met: 0.382, 2.479, 0.310 and 0.066 ns | not measured yet |
| port skew at port registers | met in both modes (shift 0.496 ns) | not measured yet |
| slew, capacitance and fanout | met | fanout missed on 4 pins (eco1-1) |
| signal routing on Metal2 to Metal5 | met by the own check; sign-off's item is a `tool:` row | sign-off's item the same `tool:` row (eco1-1); own check not run |
| bench on RTL and netlists | 21 of 23 runs pass; `tag_wait` and `det_reset_started_order` fail on design faults | all 12 entries (27 runs) pass on the RTL and the synthesized netlist; 2 entries fail on eco1-1's final netlist |
| coverage and mutants | not judged while those two runs fail; in a scratch copy without them 99.1% lines, 97.7% branches, 27 of 30 and 20 of 20 mutants caught | 98.9% lines, 98.0% branches; 27 of 30 and 20 of 20 |
| surviving mutants | 2 of 3 proved harmless (`make formal`), 1 neither killed nor proved | the same 3 in units that the patch leaves unchanged, so release 1.6's proofs stand |
| reset-domain crossings | 219 found in the netlist, all in the specification's table; the probe passes 9 of 11 runs, 2 fail on design faults | 225 found in the patched synthesis, all in the table after ECO 1; the probe passes 17 of 17 runs, 73 covers |
| model check of the reconciliation exchange | 26 of 27 cases (run model-6), replay checked, 1 known miss on a design fault | 34 of 34 cases (run model-7), the release 1.6 queue and marker order kept as failing cases |

The release 1.6 figures come from run closure-13 (runs/closure-13.rst and
runs/signoff.csv from its `--record`), one `make signoff` of commit
4cb4c73 in a fresh clone with an empty build, and from run bench-3
(runs/bench-3.rst) for the verification work. runs/release-1.6.rst holds
the release run. The ECO 1 figures come from run bench-4
(runs/bench-4.rst, commits 5c0866f to ca049df) for the RTL and from the
development run eco1-1 (runs/eco1-1.rst) for the layout. runs/index.rst
holds the table of runs.

Closed and open
---------------

Closed: the specification, interface note, integration notes, review
table and checklist record (doc/, with release 1.6's figures); the
reference model and cases; the full RTL; the constraints by mode; the flow
from synthesis to a GDS with seal ring and fill; the hand-off views
(`make views`); the clock distribution and its budgets; every layout
sign-off item and own layout check of release 1.6; and, for ECO 1, the
specification section with its review (rows E1 to E13), the RTL and test
patches with every bench entry, probe run, model case and the crossing
query passing on the patched RTL.

Open, each in signoff/pending with its figure and cause:

* The routing check's top-layer item is a `tool:` row at both levels. It
  counts the 66 signal bond pads, which the kit's pads draw on
  TopMetal2, as signal metal above Metal5. The project's `signal_layers`
  check stands in and passes.
* Release 1.6's level keeps its rows for the four design faults (bench,
  gate-level runs, coverage, mutants and the reset probe) as its record.
  They are fixed in ECO 1.
* ECO 1's layout has not been through a full `make signoff` from an empty
  build, nor a release run, so release 1.7 does not exist yet. Its
  development run eco1-1 placed the patch (884 cells, 481 removed) and
  routed it to no router violation, but the antenna repair crashes in
  OpenROAD on that database (a `tool:` row), and the run was finished by
  hand without it. Its sign-off fails on equivalence (24 registers behind
  the decoder's take whose copied logic is wrong), setup
  (-1.122 ns on one endpoint), the final netlist's gate-level runs, fanout,
  the 8 unrepaired antenna nets and
  one exception of the frozen table, each a row in signoff/pending. The
  ECO's goals on cells added, removed and rerouted are not set.

Known weaknesses, which no check fails on:

* The bench cannot see recon's event queue, so nothing in the sign-off
  bench fails if `host_reset_queue_full` stops filling it. The probe's
  cover point does, and reaching it rests on sub-cycle reset offsets.
* The probe forces unit input ports rather than each flop for the
  crossing rows that ECO 1 leaves as they are, so the flops inside one
  unit take the same side there. For the changed rows it forces single
  registers, but whole registers rather than single bits of `cmd_data`,
  and its `bus` run meets a word in `word_valid` at only 2 of 120 resets.
* ECO 1's queue pop that meets a completed block (review row E9) is
  reached only by the probe run `queue_pop_done`, on delays calibrated
  from probe runs. The sign-off bench has no time left for it (37.4 s of
  its 40 s), and no Murphi case reaches it.
* The crossing query leaves out test mode and output ports, knows
  synchronizers by module name, and accepts the core reset into registers
  without reset by one row, on an argument that is not checked.
* The sign-off crossing runs meet only a few of the transfer cycles that
  the probe's 64 rounds reach.
* The mutant proofs rest on assumptions read from the consumers' RTL, and
  the step that joins the two index table proofs was read, not proved.
* The Murphi replay is checked at one block and one host reset, with
  event numbers modulo 5, and eleven older cases were cut to one block to
  stay within five minutes.
* `number_wrap` wraps block and event numbers across a host reset, but
  not a seed change or a permutation selection.
* The ECO's cone copy proves an endpoint unchanged only where Yosys's
  `equiv_simple` can: 674 of 875 endpoints that differ in structure were
  left unproven and taken as changed in eco1-1, so the patch copies 815
  gates for 17 new flops and 131 changed registers.
* The clock tree's latency balancing estimates its chains' delays at the
  slow corner. At the fast corner a delay cell and a buffer scale
  differently, and closure-10's one hold miss was a scan link between
  flops 0.22 ns apart in clock arrival there.
* Core insertion is 2.479 ns against its 2.5 ns budget, 21 ps in hand.
* The tree stage judges clock slew on the kit's wire model, whose Metal5
  capacitance is about half of the extracted one, so a branch routed
  round a macro is first seen at the ECO. The ECO's fix for a far load
  that is not a clock buffer, a repeater, has not run in any build.
* The ECO's hold margin of 0.12 ns costs hold cells: 627 in closure-13,
  where trial t20 left 236 at 0.08 ns on the same routes.
* The worst setup paths (+0.661 ns) all start at one host decoder flop
  and cross about 1.2 mm to recon's event queue, 2.3 to 2.8 ns of them in
  repair buffers.
* Serial chains of placement repair buffers (2,278 links, 18,716 um2)
  remain under the fanout limit of eight.
* The flow was shown to repeat for builds on one machine at eight threads,
  in closure-13, closure-12 and closure-11 through the final database and
  GDS. Another thread count or tool version can take another course.
* In the ECO, 19 new cells landed over 50 um from their place in the
  legalization. Each was placed again at its loads, still landed too far,
  and was taken out, its loads going back on its input net. Which repairs
  they were was not read.
* A second ECO round on the extracted routes stopped in the legalization
  in trial e6, for a cause that was not found, so the ECO runs once.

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
| `make scan-key` | a key read through the key port of a final netlist, then every scan chain shifted out and searched for that key's bytes (in `make signoff`) |

Only a `SIGNOFF PASS` from `signoff run signoff/saury_qkd_eco1.toml`, with
the own checks passing, will sign the chip off.
