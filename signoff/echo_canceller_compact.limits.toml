kind = "block"
kit = "ihp-sg13g2"
cells = 210000

# IR DROP
# The 3% static budget counts from the chip's bumps, so the chip's and the
# block's drops add. The block takes 1% and leaves 2% to the chip.
[limits]
ir_drop_pct = 1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
# The 160 MHz grade of echo_canceller: core clock 6.25 ns and the AXI4-Lite
# clock divided by two from the same source (12.5 ns).
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# PORT BUDGETS
[[timing.port]]
name = ["tx_*", "rx_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tx_latency_cycles"
max = 32

[[goal]]
figure = "bench_rx_latency_cycles"
max = 4

# OUTLINE
# Standard cells with scan flops and the seven SRAMs at 62% of a 5:1 core,
# with echo_canceller's margins: about 2.72 mm2 of die from about 1.18 mm2 of
# cells and 0.486 mm2 of SRAMs.
[[goal]]
figure = "die_area_um2"
max = 2800000

# DECKS
# Release 4.1: the kit's whole DRC deck, its extra rules included, on every
# full sign-off run. Release runs of a block this size leave them out.
[decks]
extra_rules = true
