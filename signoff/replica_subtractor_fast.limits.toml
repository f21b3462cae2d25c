# Frequency-domain bulk replica subtractor, 1,228.8 MHz speed grade: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Targets hold at the slow corner; each SRAM macro draws 3 mW
[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 3.0, fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0, fakeregfile_32x46 = 3.0, fakeram_256x128 = 3.0, fakeram_256x64 = 3.0 }

# Core clock 1,228.8 MHz (40 x 30.72 MHz) and configuration clock in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

# Every clock shifts at 200 MHz in the scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Received samples: the channelizer is adjacent
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.405]

# Replica segments and descriptors: the remodulator is across the die
[[timing.port]]
name = ["rep_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.405]

# Cleaned samples
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.405]

# Register port, on the configuration clock
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports and any other port in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.405]

# Tester budgets in the scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one block of 128 new samples every 4,608 core cycles, at full table occupancy, held in cycles as in the standard block
[[goal]]
figure = "bench_block_interval_cycles"
max = 4608

# Full-load power at SS: release 2.0's 54.0 mW of cells and SRAM views at the same energy per cycle,
# 54.0 x 1,228.8 / 1,105.92 = 60.0 mW, plus 3 mW for each of the ten SRAMs
[[goal]]
figure = "power_mw"
max = 90.0

# Outline of the standard block: die 184.248 x 132.840 um around a 179.928 x 128.520 um core (1.4:1, 54% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 24475.0
max = 24476.0
