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
