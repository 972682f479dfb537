include = "signoff/mousebird_pca.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mousebird_pca.v"
def = "build/flow/stages/6_final.def"
gds = "build/flow/results/sky130hd/mousebird_pca/base/6_final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# the functional budgets, kept in shift, where the tester drives the ports
[[timing.port]]
name = ["smp_*"]
modes = ["scan_shift"]
input_ns = [1.5, 5.0]

[[timing.port]]
name = ["rd_*"]
modes = ["scan_shift"]
input_ns = [1.0, 9.0]
output_ns = [1.0, 10.0]

[[timing.port]]
name = ["pt_*"]
modes = ["scan_shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan ports, 30% of the fastest clock that times them (clk_core in func_hi)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

# scan chains are stitched after placement
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# SRAM address and mask pins, whose 40 ps limit no cell meets
[[timing.macro_pin]]
name = ["u_averager.u_sram_*.u_macro/addr0*", "u_averager.u_sram_*.u_macro/addr1*", "u_averager.u_sram_*.u_macro/wmask0*"]
reason = "the SRAM's typical view limits the transition on its address and mask pins to 0.04 ns, which no cell of the kit meets; these pins are held to the constraints' 0.75 ns instead"
