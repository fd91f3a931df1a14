# Polar engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000                      # twice the planned 21,000 cells at LIST_SIZE = 4

[limits]
ir_drop_pct = 0.5                  # engine share of the 3% static drop per rail

[timing]

# Core clock, 983.04 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.8

# Outline at RTL freeze: cells, taps and macros of the engine at 53% utilization of its core
[[goal]]
figure = "die_area_um2"
max = 16800
