# Matera-DCC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned 47,000 cells; ceiling at twice that
cells = 94000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken as 3 mW
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# crossings between core_clk and fab_clk, and asynchronous inputs
[timing]
max_delay_ns = 1.25

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS, FUNCTIONAL MODE
# core miss and shootdown ports, mesh stops across the die
[[timing.port]]
name = ["miss_*", "sd_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# memory data, commands and credits, adjacent stop
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# page-table request port
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite and the interrupt, on fab_clk
[[timing.port]]
name = ["ahb_*", "fab_irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports while the design is functional
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks and resets
[[timing.port]]
name = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY
# one 4 KB page per 128 core cycles, fills and writebacks combined
[[goal]]
figure = "bench_page_cycles"
max = 128

# the walker accepts a miss every cycle: 1,025 hit responses in 1,024 cycles, over 512 pages
[[goal]]
figure = "bench_hit_cycles"
max = 1024

# request to response on a PTE-cache hit to a cached page
[[goal]]
figure = "bench_hit_latency"
max = 8

# OUTLINE
# fixed at RTL freeze: a 147.96 x 207.36 um die, 1.4:1, from the measured netlist at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30681
