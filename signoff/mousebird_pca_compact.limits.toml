# Mousebird-PCA limits, compact derivative
kind = "block"
kit = "sky130hd"

# twice the planned 35,000 cells
cells = 70000

[limits]
ir_drop_pct = 3

# signals on met1 to met4, power on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR drop at 90 MHz with 5 mW for each SRAM
[power]
mode = "func_hi"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# sample clocks
[[timing.clock]]
name = ["clk_hi"]
modes = ["func_hi", "func_lo", "scan_shift"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = ["clk_lo"]
modes = ["func_hi", "func_lo", "scan_shift"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

# clock mux output
[[timing.clock]]
name = ["clk_core"]
modes = ["func_hi"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = ["clk_core"]
modes = ["func_lo"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# fabric clock, and the tester clock on its pin in scan shift
[[timing.clock]]
name = ["clk_sys"]
modes = ["func_hi", "func_lo"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_sys"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample stream, against the source clock at the pin
[[timing.port]]
name = ["smp_*"]
modes = ["func_hi"]
input_ns = [1.5, 5.0]
against = "pin"

[[timing.port]]
name = ["smp_*"]
modes = ["func_lo"]
input_ns = [1.5, 7.5]
against = "pin"

# readout to the host link
[[timing.port]]
name = ["rd_*"]
modes = ["func_hi", "func_lo"]
input_ns = [1.0, 9.0]
output_ns = [1.0, 10.0]

# pass-through bus, with no minimum delay given
[[timing.port]]
name = ["pt_*"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# one complex sample per clock
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# the smaller outline, 28% under release 1.1's die of 5.83 mm2
[[goal]]
figure = "die_area_um2"
max = 4200000
