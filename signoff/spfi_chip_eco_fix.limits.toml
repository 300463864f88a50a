# SpFi chip after the functional ECO that repairs the host-in skid count and the link restart handshake, the specification's limits, equal to those of spfi_chip
kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 synthesized cells at eight VCs, doubled as a ceiling
cells = 62000

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[timing]
# one core period, the fastest clock on any crossing
max_delay_ns = 8.333

# Functional clocks, setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "hin_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "hout_refclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "hout_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift and capture at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Host input, 3.0 ns setup and 1.5 ns hold about hin_clk at the pins
[[timing.port]]
name = "hin_data*"
modes = ["func"]
input_ns = [1.5, 7.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = "hin_valid"
modes = ["func"]
input_ns = [1.5, 7.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = "hin_clk"
modes = ["func"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hin_ready"
modes = ["func"]
load_ff = 10000

# Host output, 3.0 ns setup and 1.0 ns hold about the forwarded hout_clk, 10 pF
[[timing.port]]
name = "hout_data*"
modes = ["func"]
output_ns = [-1.0, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "hout_valid"
modes = ["func"]
output_ns = [-1.0, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "hout_clk"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "hout_refclk"
modes = ["func"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hout_ready"
modes = ["func"]
driver = "sg13g2_buf_8"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

[decks]
density = true

# Sustained payload, 1.5 Gbps each way, one word per 2.56 core cycles
[[goal]]
figure = "bench_core_cycles_per_100_words"
max = 256

# Last symbol of a frame at the PHY receive pins to the first ACK symbol at its transmit pins
[[goal]]
figure = "bench_ack_latency_core_cycles"
max = 30

# Outline fixed at RTL freeze from 52% utilization: 4360 x 2132 um
[[goal]]
figure = "die_area_um2"
max = 9295520
