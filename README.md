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

![placed design](runs/closure-7/place.png)

The placed design of run closure-7: macros outlined in white, the array's
slot between hash buffer and seed RAM dashed, fences and capture strips in
magenta, cells coloured by unit. The filled GDS is in runs/closure-7/final.png.

Release 1.2 is commit afed601. It is not signed off: sign-off's routing
check counts the kit's signal bond pads on TopMetal2 as signal metal above
Metal5, a fault of the check that the project's own check stands in for.

| Target | Measured (run closure-7, release 1.2) |
|---|---|
| setup at 8.695 ns, slow corner, extracted | met, +0.132 ns |
| hold at slow and fast corners, both modes | met, +0.033 ns at worst |
| hash cycles per block at 128 columns, at most 2,200 | 2,164.5 (2,886 at 96 columns) |
| hash output bits, at least 2,048 | 2,048 |
| reconciliation no slower than the hash | 1,846 against 2,886 cycles |
| about 31,000 cells | 37,911 logic cells at 96 columns (122%) |
| utilization 56% of a square core | 58.0% after routing, within the own check's 2 points; core 1,814.4 um, die 2,534 um |
| static IR drop at most 1.6% at the workload's power | 0.31% (3.66 mV) at 65.2 mW |
| current density within the LEF's DC limits at 1.25 times | worst 0.37 of the limit (Metal1), own check |
| DRC and LVS clean without waiver | both clean |
| no antenna violation | none |
| decap at least a fifth of the free area, filler in every other site | 22.7%, no empty site, own check |
| no cell over 200 um from a spare cluster | 157.5 um at most, own check |
| clock-pin slew, 150 ps at typical; 0.22 ns at slow (own check) | met; met, 0.165 ns |
| port skew at port registers | met in both modes (shift 1.365 ns against 1.5 ns) |
| slew, capacitance and fanout | met |
| signal routing on Metal2 to Metal5 | met by the own check; sign-off's item is a `tool:` row |
| bench, gate-level runs, coverage, mutants | all 12 bench entries (18 runs) pass on RTL and netlists; 98.8% lines, 97.6% branches; 27 of 30 and 20 of 20 mutants caught |
| model check of the reconciliation exchange | 20 of 20 cases (run model-5, outside CI) |

All figures come from run closure-7 (runs/closure-7.rst, and
runs/signoff.csv from its `--record`), one `make signoff` of commit
01c2a6c in a fresh clone with an empty build, except the model check. A
second build of the same commit in another clone wrote the same databases
byte for byte, and a GDS that differs only in its dates. Commit afed601
adds the recorded figures and changes no input of the flow.
runs/index.rst holds the table of runs.

Status
------

The RTL was frozen at commit 926165d with the outline of run route-2: die
2,534 x 2,534 um (6,421,156 um2), core 1,814.4 x 1,814.4 um (3,292,047 um2).
Four changes followed, each with a reason from a report or a failing run:
a register stage on the command bus at the index tables' entry (setup miss
of run eco-2), the acceptance of the peer's TAG only after the chip's own,
events that survive a host reset, numbered and sent again after it (the
last two found by the model check), and one copy of the index tables'
command register and control per table pair (the late gated clock of run
closure-2). All are in the specification, the interface note and the
review table.

Release 1.2 is made from run closure-7. Every sign-off check passes but
the routing check's top-layer item, which stays open as a `tool:` row, so
the chip is not signed off. The make run reads `SIGNOFF OPEN saury_qkd
(not signed off): 27 passed; open: routing`, and every own check passes.
The `--release` run of afed601, on the second build of 01c2a6c, reads
`SIGNOFF FAIL saury_qkd (not signed off): 28 passed; failed: routing`,
in which an open item fails, and its record check passed on all 23
figures recorded from the other build (runs/release-1.2.rst).

Two builds of release 1.1's commit had given setup slack of +0.370 ns
(closure-4) and +0.157 ns (closure-5), since the flow did not repeat.
OpenROAD's `optimize_mirroring` ordered nets of equal length by their
addresses, and the tree stage removed emptied clock repeaters in the
order of their object handles, which decided the database slots of later
buffers (closure-5.rst, closure-6.rst). The flow now breaks both ties by
name.

Closed:

* Specification, interface note, review table, integration notes and the
  checklist record (doc/).
* Bit-exact reference model (model/) and its cases (tests/cases/), and
  Murphi models of the reconciliation exchange and pipeline (`make model`,
  written after RTL freeze).
* Full RTL of every unit at full size (rtl/), with the testbench (tb/). The
  bench, the gate-level runs, coverage and mutants pass.
* Constraints for `func` and `shift`, and the flow from synthesis through
  scan, clock trees, routing and a post-route ECO stage to a GDS with seal
  ring and fill. Setup and hold in both modes at every corner, port budgets
  and skew, slew, capacitance and fanout, antennas, DRC, LVS, equivalence,
  the RTL comparison, crossings, power and IR drop pass in sign-off, and
  every own check passes: scan flush through all 16 chains, the four-state
  check, spares, decap, empty sites, utilization, TopMetal2 spacing, signal
  layers, clock slew, current density and the floorplan targets.
* Hand-off views (`make views`): GDS, LEF, Liberty and SPEF for the slow
  and fast corners, netlists, SDC by mode and the pad pinout, each read back.

Open:

* The routing check's top-layer item is a `tool:` row in signoff/pending:
  it counts the 66 signal bond pads, which the kit's pads draw on
  TopMetal2, as signal metal above Metal5. The project's `signal_layers`
  check stands in and passes (no signal or clock wire or via above Metal5).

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
* Utilization (58.0%, 57.95% before rounding) sits at the edge of the own
  check's 2 points of room.
* The flow was shown to repeat for two builds on one machine at eight
  threads. Another thread count or tool version can take another course.
* The ECO's longest legalization move is 225.9 um, a new fanout buffer,
  which the ECO's undo of long moves does not cover (it undoes resizes
  only). No check fails on it in closure-7.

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
