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

![placed design](runs/closure-2/place.png)

The placed design of run closure-2: macros outlined in white, the array's
slot between hash buffer and seed RAM dashed, fences and capture strips in
magenta, cells coloured by unit. The filled GDS is in runs/closure-2/final.png.

| Target | Measured (run closure-2) |
|---|---|
| setup at 8.695 ns, slow corner, extracted | missed, -0.878 ns on 11 endpoints (closure-1: +0.096 ns) |
| hold at slow and fast corners, both modes | met, +0.030 ns at worst |
| hash cycles per block at 128 columns, at most 2,200 | 2,164.5 (2,886 at 96 columns) |
| hash output bits, at least 2,048 | 2,048 |
| reconciliation no slower than the hash | 1,846 against 2,886 cycles |
| about 31,000 cells | 37,360 logic cells at 96 columns (121%) |
| utilization 56% of a square core | 57.4% after routing, core 1,814.4 um, die 2,534 um |
| static IR drop at most 1.6% at the workload's power | 0.32% (3.79 mV) at 64.8 mW |
| current density within the LEF's DC limits at 1.25 times | worst 0.36 of the limit (Metal1), own check |
| DRC and LVS clean without waiver | both clean |
| no antenna violation | none |
| decap at least a fifth of the free area, filler in every other site | 23.0%, no empty site, own check |
| no cell over 200 um from a spare cluster | 145.4 um at most, own check |
| clock-pin slew, 150 ps at typical; 0.22 ns at slow (own check) | met; 0.199 ns |
| port skew at port registers | func met; shift 1.981 ns against 1.5 ns |
| slew, capacitance and fanout | 14 slew, 2 capacitance and 2 fanout pins over |
| bench, gate-level runs, coverage, mutants | all 12 bench entries (18 runs) pass on RTL and netlists; 98.8% lines, 97.6% branches; 26 of 30 and 19 of 20 mutants caught |
| model check of the reconciliation exchange | 20 of 20 cases (run model-5, outside CI) |

All figures come from run closure-2, one `make signoff` of commit 8948152
from an empty build (runs/closure-2.rst, and runs/signoff.csv from its
`--record`), except the model check. Later commits change only the
records, the documents and the pending list. runs/index.rst holds the
table of runs.

Status
------

The RTL was frozen at commit 926165d with the outline of run route-2: die
2,534 x 2,534 um (6,421,156 um2), core 1,814.4 x 1,814.4 um (3,292,047 um2).
Three changes followed, each with a reason from a report or a failing run:
a register stage on the command bus at the index tables' entry (setup miss
of run eco-2), the acceptance of the peer's TAG only after the chip's own,
and events that survive a host reset, numbered and sent again after it,
with a block completed during the reset's handling abandoned too (the last
two found by the model check). All are in the specification, the interface
note and the review table.

The design is not signed off, and release 1.0 has not been made, since
closure has not landed.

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
  ring and fill. Hold in both modes at every corner, clock slew, antennas,
  DRC, LVS, equivalence, the RTL comparison, crossings, power, IR drop,
  current density, decap, filler, spares, utilization, the array slot,
  signal layers, scan flush through all 16 chains and the four-state check
  pass.
* Hand-off views (`make views`): GDS, LEF, Liberty and SPEF for the slow
  and fast corners, netlists, SDC by mode and the pad pinout, each read back.

Open (signoff/pending lists each with its figure and cause):

* Setup at the slow corner, -0.878 ns, and shift port skew, 1.981 ns
  against 1.5 ns. Both come from the index tables' command register, whose
  gated clock arrives 2.3 ns after the flops that capture from it, because
  its flops were placed between the host decoder and the tables. A trial
  that gathered them midway between the table pairs read +0.001 ns after
  global-route repair but -1.392 ns once routed and extracted. The next
  attempt is one register per table pair in the RTL.
* 14 address pins of the hash buffer over their slew limit (1.209 ns), where
  hold buffers landed on the far side of the macro, 2 pins over their
  capacitance limit and 2 clock root buffers with a fanout of 16.
* Utilization is 57.4% against 56% (the own check allows 2 points); the
  host event ring and the read-data buffers added area that was not
  recovered.
* The routing check's top-layer item is a `tool:` row: it counts the 66
  signal bond pads, which the kit's pads draw on TopMetal2, as signal metal
  above Metal5. The project's `signal_layers` check stands in and passes.

Known weaknesses, which no check fails on:

* A block completed while recon's own event queue is full during a host
  reset is covered by the model check, not by a bench run: the bench
  reaches the abandon cycle with the queue nearly empty.
* Two bench runs restart at `START 0` after a host reset, where the
  interface note now asks for a number past every old block. They wait
  10 us instead.
* Four mutants of the full draw and one of the control draw survive. The
  specification gives the reasoning for each, which is not proved.
* The Murphi model treats events after a host reset as delivered exactly
  once. That rests on reading the RTL's replay, not on a check.
* No reset-domain crossing check was run. The host output FIFO's ready
  falls with the asynchronous host reset and reaches core flops in the
  output arbiter, the mask queue and recon's packet register. The stream
  reset clears or abandons their state two core cycles later, and the
  event queue takes the pop into a flop first.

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
