kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 31,000 cells, because synthesis settings alone move the count by half.
# The column count, not this setting, brings the design near the estimate.
cells = 62000

# Static drop of 2% at 1.25 times full-load power is 1.6% at full-load power.
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, with TopMetal1 and TopMetal2 for power.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# A filled chip with its seal ring.
[decks]
density = true

# CLOCKS
# Setup uncertainty is 3% of each period, and hold uncertainty 50 ps.

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["det_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Scan shift at 20 MHz on the core clock pad.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

# PORTS
# Detector: SDR, valid 4.5 ns at most and 1.0 ns at least after the forwarded clock.

[[timing.port]]
name = ["det_valid", "det_click", "det_basis", "det_bit"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# Host and key ports, system-synchronous on host_clk: inputs valid 10 ns after the edge with 2 ns hold.

[[timing.port]]
name = ["host_in_valid", "host_in_data", "host_out_ready", "key_ready"]
modes = ["func"]
input_ns = [2.0, 10.0]
against = "pin"

# Outputs valid within 12 ns clock-to-out into 10 pF, so 8 ns of the 20 ns period are outside.

[[timing.port]]
name = ["host_in_ready", "host_out_valid", "host_out_data", "key_valid", "key_data"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000.0
against = "pin"

# GOALS
# Hash cycles per block scale inversely with the column count. The bound is 2,200 cycles at 128 columns.

[[goal]]
figure = "hash_cycles_at_128_columns"
value = "bench_hash_cycles * bench_hash_columns / 128"
max = 2200

# The bound holds for the longest output, 2,048 bits.

[[goal]]
figure = "bench_hash_output_bits"
min = 2048

# Reconciliation keeps pace with the hash, apart from the time spent waiting for peer syndromes.

[[goal]]
figure = "reconciliation_lag_cycles"
value = "bench_recon_cycles - bench_hash_cycles"
max = 0

# OUTLINE
# Frozen at RTL freeze: a 2,534 um square die around a 1,814.4 um square core, which the routed cells and the SRAMs fill to 56%.

[[goal]]
figure = "die_area_um2"
max = 6421156
