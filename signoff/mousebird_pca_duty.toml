include = "signoff/mousebird_pca.limits.toml"
design = "design.json"

# The duty-cycle ECO of release 1.0's routed layout: an inverter pair on
# the clock mux's functional clock, placed and routed with every other cell
# and wire of the release kept

[files]
synth = "build/flow/synth/mousebird_pca.v"
def = "build/flow/stages/duty_final.def"
gds = "build/flow/results/sky130hd/mousebird_pca/duty/6_final.gds"

[frozen]
start = "build/flow/stages/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_clock_mux.u_duty_first", "u_clock_mux.u_duty_second", "u_clock_mux.u_func_gate", "_58928_", "clk_hi_leg_buffer"]
reason = "the ECO adds the inverter pair u_duty_first and u_duty_second ahead of u_func_gate/A on the mux's functional clock, so that u_func_gate is now driven by u_duty_second, and resizes in place the two other loads of the clk_hi pin, the enable flop's clock inverter _58928_ and clk_hi_leg_buffer, to match the rise and fall delays from the clock pins to the mux output"

# the pin order, a deliverable, as make handoff reads it from the layout
[[rebuilt]]
committed = "doc/pin_order.txt"
built = "build/handoff/pin_order.txt"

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

# Crossings between clock domains and from asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_mux.u_hi_reset_sync.chain_q", "u_clock_mux.u_lo_reset_sync.chain_q", "u_core_reset_sync.chain_q"]
reason = "core reset pin, asserted asynchronously and released through a synchronizer on clk_core and on each mux leg's falling edge"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
to = ["u_sys_reset_sync.chain_q"]
reason = "clk_sys reset pin, asserted asynchronously and released through a synchronizer on clk_sys"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.chain_q"]
to = ["u_async_fifo.u_writer_sync.stage_q"]
reason = "the synchronized core reset reaches clk_sys only through the FIFO's two-flop reset watcher, which clears the read side on assertion and on release; it clears the write pointer at once, and the read side's three-flop copy of that pointer shows the cleared value a stage after the watcher has cleared the read side"

[[crossing]]
scheme = "reset"
from = ["u_sys_reset_sync.chain_q"]
to = ["u_async_fifo.u_reader_sync.stage_q"]
reason = "the synchronized sys reset reaches clk_core only through the FIFO's two-flop reset watcher, which clears the write side on assertion and on release; it clears the read pointer at once, and the write side's three-flop copy of that pointer shows the cleared value a stage after the watcher has cleared the write side"

[[crossing]]
scheme = "other"
from = ["rate_sel", "u_rate_control.select", "u_core_reset_sync.chain_q"]
to = ["u_clock_mux.u_hi_select_sync.stage_q", "u_clock_mux.u_lo_select_sync.stage_q"]
reason = "each mux leg takes the rate_sel pin while clk_core is in reset and the controller's select after it, through a mux on the synchronized core reset and then a two-flop synchronizer; the select is loaded from the synchronized rate_sel during reset and rate_sel is held from reset until core_ready, so both inputs agree when the mux switches, and a leg acts only on eight equal samples in a row"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_rate_control.u_rate_sync.stage_q"]
reason = "rate request pin, through a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.hi_enable", "u_clock_mux.lo_enable"]
reason = "each leg's enable is seen by the other leg and by the rate controller through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.read_pointer_gray", "u_async_fifo.write_pointer_gray"]
to = ["u_async_fifo.u_read_pointer_sync.stage_q", "u_async_fifo.u_write_pointer_sync.stage_q"]
stages = 3
reason = "FIFO pointers through three-flop synchronizers, Gray-coded while they count; a reset of the pointer's own domain clears it to zero at once, which can change several bits at one edge, but the receiving side's two-flop reset watcher sees that reset a stage earlier and holds its side clear for the whole reset (400 ns at least), in which the copy flushes to zero, so no copy taken from a half-cleared pointer is used"

[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.last_toggle"]
to = ["u_async_fifo.u_last_sync.stage_q"]
stages = 3
reason = "the last-word toggle through a three-flop synchronizer, one stage more than the sys reset's watcher, so a toggle cleared by a sys reset never reads as a taken word"

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.storage"]
to = ["u_async_fifo.rd_data", "u_async_fifo.rd_last"]
reason = "FIFO words, read on clk_sys only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["smp_data", "smp_valid"]
modes = ["func_hi", "func_lo"]
reason = "the sample stream is launched by the front end from the clock that the selected leg takes at its pin, and clk_core is that clock through the mux, so the path is synchronous and timed by the port budget against the pin"
