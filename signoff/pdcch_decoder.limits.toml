# PDCCH decoder top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5                  # top share of the 3% static drop per rail

[timing]
max_delay_ns = 1.0                 # asynchronous reset inputs into their synchronizers

# Core clock, 983.04 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.030]

# AXI4-Lite clock, core clock divided by 2
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# LLR fetch link, demodulator adjacent
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# DCI output, control processor across the modem
[[timing.port]]
name = "dci_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register port, of the delay's clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# Scan ports while in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock and core reset
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power]
corner = "SS"

# Throughput, from the workload run of the top-level testbench
[[goal]]
figure = "bench_decode_cycles"
max = 1800

[[goal]]
figure = "bench_slot_cycles"
max = 18500

# Outline at RTL freeze: two rows of four engine outlines, a 40 um spine, channels of at most 12 um
# between engines, and the north and south bands
[[goal]]
figure = "die_area_um2"
max = 183000
