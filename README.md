Saury-QKD
=========

Saury-QKD is the post-processing chip of a QKD receiver terminal, built in
IHP SG13G2 at 115 MHz. It sifts the detector's four slots a cycle against
the peer's bases, reconciles each 4,096-bit block with the peer in two
Winnow passes (parities and Hamming syndromes, exchanged through the host),
checks the result with a 32-bit verification tag, and compresses it with a
Toeplitz hash into a final key of up to 2,048 bits that leaves only on the
key port. The chip has eleven SRAMs and 84 pads and is signed off as one flat
level, `saury_qkd`. It is not signed off yet.

![placed design](runs/closure-12/place.png)

The placed design of run closure-12: macros outlined in white, the array's
slot between hash buffer and seed RAM dashed, fences and capture strips in
magenta, cells coloured by unit. The filled GDS is in runs/closure-12/final.png.

| Colour | Cells | Colour | Cells |
|---|---|---|---|
| red | crosspoint array (fenced) | cyan | `host_if` |
| orange | SRAM capture strips | blue | `index_tables` |
| yellow | top level (clock, spare and repair cells) | violet | `key_banks` |
| light green | `clock_reset` | pink | `key_if` |
| dark green | `det_if` | brown | `recon` |
| teal | `hash_buffer` | grey | `seed_ram` |
| peach | `sifter` | olive | `toeplitz` outside the array |

Release 1.5 is the build of run closure-12. It is not signed off: its
release run reads `SIGNOFF FAIL saury_qkd (not signed off): 29 passed;
failed: routing`, where the one failed item is the routing check's
top-layer item, a `tool:` row (runs/release-1.5.rst).
Every other sign-off item and every own check passes, the clock slew
check that release 1.4 missed included.

| Target | Release 1.5 (run closure-12) | Release 1.4 (run closure-11) |
|---|---|---|
| setup at 8.695 ns, slow corner, extracted | met, +0.661 ns | met, +0.672 ns |
| hold at slow and fast corners, both modes | met, +0.016 ns at worst (fast) | met, +0.016 ns at worst (fast) |
| hash cycles per block at 128 columns, at most 2,200 | 2,164.5 (2,886 at 96 columns) | the same |
| hash output bits, at least 2,048 | 2,048 | 2,048 |
| reconciliation no slower than the hash | 1,846 against 2,886 cycles | the same |
| planned size 37,912 logic cells at 96 columns (first estimate 31,000) | 37,911 after synthesis | the same |
| utilization at most 56% of the frozen square core | met, 55.22% (876,558 um2 of cells); core 1,814.4 um, die 2,534 um | met, 55.22% (876,524 um2) |
| static IR drop at most 1.6% at the workload's power | 0.29% (3.44 mV) at 60.8 mW | the same |
| current density within the LEF's DC limits at 1.25 times | worst 0.32 of the limit (Metal1), own check | the same |
| DRC and LVS clean without waiver | both clean | both clean |
| no antenna violation | none | none |
| decap at least a fifth of the free area, filler in every other site | 21.8%, no empty site, own check | the same |
| no cell over 200 um from a spare cluster | 161.0 um at most, own check | the same |
| clock-pin slew, 150 ps at typical (sign-off); 0.22 ns at every corner (own check) | both met; own check 0.179 ns slow, 0.139 ns typical, 0.112 ns fast | sign-off met; own check missed, 0.276 ns slow and 0.221 ns typical at one pin |
| clock budgets: core skew 0.5 ns, insertion 2.5 ns, host and detector skew 0.5 ns (own check, slow) | met: 0.382, 2.479, 0.310 and 0.066 ns | met: 0.386, 2.482, 0.310 and 0.066 ns |
| port skew at port registers | met in both modes (shift 0.496 ns) | the same |
| slew, capacitance and fanout | met | met |
| signal routing on Metal2 to Metal5 | met by the own check; sign-off's item is a `tool:` row | the same |
| bench, gate-level runs, coverage, mutants | all 12 bench entries (18 runs) pass on RTL and netlists; 98.8% lines, 97.6% branches; 27 of 30 and 20 of 20 mutants caught | the same |
| model check of the reconciliation exchange | not run again | not run again (20 of 20 cases in run model-5, outside CI) |

The release 1.5 figures come from run closure-12 (runs/closure-12.rst and
runs/signoff.csv from its `--record`), one `make signoff` of commit
2db1ab6 in a fresh clone with an empty build. A second build of the same
commit matched it byte for byte through the GDS and passed its own
sign-off run. runs/release-1.5.rst holds the release run and the
comparison with release 1.4, and runs/index.rst the table of runs.

Closed and open
---------------

Closed: the specification, interface note, integration notes, review
table and checklist record (doc/, with release 1.5's figures); the
reference model and cases; the full RTL and testbench, whose bench,
gate-level runs, coverage and mutants pass; the constraints by mode; the
flow from synthesis to a GDS with seal ring and fill; the hand-off views
(`make views`); the clock distribution and its budgets; and every
sign-off and own check of release 1.5 but the one below.

Open, in signoff/pending with its reason: the routing check's top-layer
item is a `tool:` row. It counts the 66 signal bond pads, which the kit's
pads draw on TopMetal2, as signal metal above Metal5. signoff 1.6d read
the same 66 nets again in closure-12. The project's `signal_layers` check
stands in and passes.

Known weaknesses, which no check fails on:

* A block completed while recon's own event queue is full during a host
  reset is covered by the model check, not by a bench run: the bench
  reaches the abandon cycle with the queue nearly empty.
* Two bench runs restart at `START 0` after a host reset, where the
  interface note now asks for a number past every old block. They wait
  10 us instead.
* Three mutants of the full draw survive. The specification gives the
  reasoning for each, which is not proved.
* The Murphi model treats events after a host reset as delivered exactly
  once. That rests on reading the RTL's replay, not on a check. It also
  holds one copy of the index tables' control, as the two copies take the
  same inputs.
* No reset-domain crossing check was run. The host output FIFO's ready
  falls with the asynchronous host reset and reaches core flops in the
  output arbiter, the mask queue and recon's packet register. The stream
  reset clears or abandons their state two core cycles later, and the
  event queue takes the pop into a flop first.
* The clock tree's latency balancing estimates its chains' delays at the
  slow corner. At the fast corner a delay cell and a buffer scale
  differently, and closure-10's one hold miss was a scan link between
  flops 0.22 ns apart in clock arrival there.
* Core insertion is 2.479 ns against its 2.5 ns budget, 21 ps in hand.
* The tree stage judges clock slew on the kit's wire model, whose Metal5
  capacitance is about half of the extracted one, so a branch routed
  round a macro is first seen at the ECO. The ECO's fix for a far load
  that is not a clock buffer, a repeater, has not run in any build.
* The ECO's hold margin of 0.12 ns costs hold cells: 627 in closure-12,
  where trial t20 left 236 at 0.08 ns on the same routes.
* The worst setup paths (+0.661 ns) all start at one host decoder flop
  and cross about 1.2 mm to recon's event queue, 2.3 to 2.8 ns of them in
  repair buffers.
* Serial chains of placement repair buffers (2,278 links, 18,716 um2 in
  closure-12) remain under the fanout limit of eight.
* The flow was shown to repeat for builds on one machine at eight threads,
  in closure-12 and closure-11 through the final database and GDS. Another
  thread count or tool version can take another course.
* In the ECO, 19 new cells landed over 50 um from their place in
  closure-12's legalization. Each was placed again at its loads, still
  landed too far, and was taken out, its loads going back on its input
  net. Which repairs they were was not read.
* A second ECO round on the extracted routes stopped in the legalization
  in trial e6, for a cause that was not found, so the ECO runs once.

Use
---

The machine must have the `signoff` command (the project's sign-off), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout and Python 3 with numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, lock, design, bench, coverage and mutants, the flow through global placement with its checks, and the early sign-off |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make gds` | clock trees, routing, the ECO stage, final database and netlist, GDS with seal ring and fill |
| `make views` | the hand-off views in build/flow/views |
| `make signoff` | everything through GDS, then `signoff run`, the project's own checks and the views (`SIGNOFF_ARGS=--record` keeps the figures) |
| `make columns` | the sustained run at 96, 128 and 160 columns against the hash bound |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | the Murphi models of the reconciliation exchange, outside CI (needs Debian's `rumur`) |

Only a `SIGNOFF PASS` from `signoff run signoff/saury_qkd.toml` is signed
off.
