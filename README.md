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

![placed design](runs/closure-11/place.png)

The placed design of run closure-11: macros outlined in white, the array's
slot between hash buffer and seed RAM dashed, fences and capture strips in
magenta, cells coloured by unit. The filled GDS is in runs/closure-11/final.png.

| Colour | Cells | Colour | Cells |
|---|---|---|---|
| red | crosspoint array (fenced) | cyan | `host_if` |
| orange | SRAM capture strips | blue | `index_tables` |
| yellow | top level (clock, spare and repair cells) | violet | `key_banks` |
| light green | `clock_reset` | pink | `key_if` |
| dark green | `det_if` | brown | `recon` |
| teal | `hash_buffer` | grey | `seed_ram` |
| peach | `sifter` | olive | `toeplitz` outside the array |

Release 1.4 is the build of run closure-11. It is not signed off: its
release run reads `SIGNOFF FAIL saury_qkd (not signed off): 29 passed;
failed: routing`, where the one failed item is the routing check's
top-layer item, a `tool:` row (runs/release-1.4.rst), and the
project's own clock slew check misses at one clock pin (0.276 ns against
0.220 ns at the slow corner). Release 1.3's port skew miss in shift mode
is closed by the clock distribution that the tree stage now builds from
the floorplan (specification, section "Clock distribution").

| Target | Release 1.4 (run closure-11) | Release 1.3 (run closure-9) |
|---|---|---|
| setup at 8.695 ns, slow corner, extracted | met, +0.672 ns | met, +0.505 ns |
| hold at slow and fast corners, both modes | met, +0.016 ns at worst (fast) | met, +0.011 ns at worst (fast) |
| hash cycles per block at 128 columns, at most 2,200 | 2,164.5 (2,886 at 96 columns) | the same |
| hash output bits, at least 2,048 | 2,048 | 2,048 |
| reconciliation no slower than the hash | 1,846 against 2,886 cycles | the same |
| planned size 37,912 logic cells at 96 columns (first estimate 31,000) | 37,911 after synthesis | the same |
| utilization at most 56% of the frozen square core | met, 55.22% (876,524 um2 of cells); core 1,814.4 um, die 2,534 um | met, 55.64% (890,457 um2) |
| static IR drop at most 1.6% at the workload's power | 0.29% (3.44 mV) at 60.8 mW | 0.33% (3.90 mV) at 61.6 mW |
| current density within the LEF's DC limits at 1.25 times | worst 0.32 of the limit (Metal1), own check | worst 0.30 of the limit (Metal1) |
| DRC and LVS clean without waiver | both clean | both clean |
| no antenna violation | none | none |
| decap at least a fifth of the free area, filler in every other site | 21.8%, no empty site, own check | 22.7%, no empty site |
| no cell over 200 um from a spare cluster | 161.0 um at most, own check | 161.0 um at most |
| clock-pin slew, 150 ps at typical (sign-off); 0.22 ns at every corner (own check) | sign-off met; own check missed, 0.276 ns slow and 0.221 ns typical at one pin, 0.182 ns fast | met; met, 0.190 ns |
| clock budgets: core skew 0.5 ns, insertion 2.5 ns, host and detector skew 0.5 ns (own check, slow) | met: 0.386, 2.482, 0.310 and 0.066 ns | missed: 2.644, 4.861, 0.832 and 0.534 ns |
| port skew at port registers | met in both modes (shift 0.496 ns) | missed in shift, 1.632 ns against 1.5 ns |
| slew, capacitance and fanout | met | met |
| signal routing on Metal2 to Metal5 | met by the own check; sign-off's item is a `tool:` row | the same |
| bench, gate-level runs, coverage, mutants | all 12 bench entries (18 runs) pass on RTL and netlists; 98.8% lines, 97.6% branches; 27 of 30 and 20 of 20 mutants caught | the same |
| model check of the reconciliation exchange | not run again | 20 of 20 cases (run model-5, outside CI) |

The release 1.4 figures come from run closure-11 (runs/closure-11.rst and
runs/signoff.csv from its `--record`), one `make signoff` of commit
b494d8b in a fresh clone with an empty build, and a second build of the
same commit matched it byte for byte through the GDS. runs/release-1.4.rst
holds the release run and the comparison with release 1.3, and
runs/index.rst the table of runs.

Closed and open
---------------

Closed: the specification, interface note, review table and checklist
record (doc/, with release 1.4's figures); the
reference model and cases; the full RTL and testbench, whose bench,
gate-level runs, coverage and mutants pass; the constraints by mode; the
flow from synthesis to a GDS with seal ring and fill; the hand-off views
(`make views`); the clock distribution and its budgets; and every
sign-off and own check of release 1.4 but the two below.

Open, each in signoff/pending with its figure:

* The routing check's top-layer item is a `tool:` row: it counts the 66
  signal bond pads, which the kit's pads draw on TopMetal2, as signal metal
  above Metal5. signoff 1.6d read the same 66 nets again in closure-11.
  The project's `signal_layers` check stands in and passes.
* The own clock slew check misses at one pin, the input of a leaf driver
  that the tree stage placed 290 um from its driver (0.276 ns at the slow
  corner, 0.221 ns at typical, against 0.220 ns). It passed in closure-10,
  where that net was routed under the clock trunk rule that 376e1ff took
  out. A repeater on that branch or a nearer place for the leaf driver is
  the fix, and it is not made yet.
* The integration notes (doc/integration.rst) still give release 1.3's
  figures (run closure-9): static drop, current density per layer, output
  margins and the view read-back. Release 1.4's figures are in the
  checklist record, runs/closure-11.rst and runs/release-1.4.rst.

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
* Core insertion is 2.482 ns against its 2.5 ns budget, 18 ps in hand.
* The ECO's hold margin of 0.12 ns costs hold cells: 627 in closure-11,
  where trial t20 left 236 at 0.08 ns on the same routes.
* The worst setup paths (+0.672 ns) all start at one host decoder flop
  and cross about 1.2 mm to recon's event queue, 2.3 to 2.8 ns of them in
  repair buffers.
* Serial chains of placement repair buffers (2,278 links, 18,716 um2 in
  closure-11) remain under the fanout limit of eight.
* The flow was shown to repeat for builds on one machine at eight threads,
  in closure-11 through the final database and GDS, and in closure-10 and
  closure-8 through the routed database. Another thread count or tool
  version can take another course.
* The ECO's placing again of far-moved new cells at their loads was not
  exercised: no new cell moved over 50 um in closure-8, closure-9 or the
  trials. In closure-9 one capture-strip flop moved 54.2 um along its
  strip in the ECO's legalization.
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
