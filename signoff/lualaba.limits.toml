# Lualaba-TRK: the specification's limits for the flat chip

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 31,000 cells, as a ceiling; the size check allows 1.5
# times this figure
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

[decks]
density = true

# Clocks, by mode; setup uncertainty is 3% of each period, hold 50 ps

[timing]
max_delay_ns = 8.474

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 8.474
uncertainty_ns = [0.05, 0.2543]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "fe_clk"
modes          = ["func"]
period_ns      = 30.547
uncertainty_ns = [0.05, 0.9165]

[[timing.clock]]
name           = "spi_sck"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Ports, by interface; the first entry that names a port binds

[[timing.port]]
name     = ["fe_i*", "fe_q*"]
modes    = ["func"]
input_ns = [2.0, 19.9]
against  = "pin"

[[timing.port]]
name       = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
against    = "pin"

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
against    = "pin"

# Outside shift the scan outputs carry nothing; their budget stays that of
# the shift period
[[timing.port]]
name      = "scan_out*"
modes     = ["func", "bist"]
output_ns = [0.0, 16.0]
against   = "pin"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000.0

# Throughput, epoch loop latency and BIST length, from the testbench

[[goal]]
figure = "bench_busy_pct"
max    = 75.0

[[goal]]
figure = "bench_max_epoch_latency_cycles"
max    = 20

[[goal]]
figure = "bench_max_bist_cycles"
max    = 12000

# Outline fixed at RTL freeze: a square core at 53% starting utilization,
# 2,937.12 x 2,937.12 um of die

[[goal]]
figure = "die_area_um2"
max    = 8626674
