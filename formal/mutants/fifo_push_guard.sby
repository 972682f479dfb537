# '!write_clear' stuck at 1 in the FIFO's push enable

[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 3
bmc: mode bmc
bmc: depth 24
multiclock on
timeout 900

[engines]
smtbmc z3

[script]
read_verilog -lib cells.v
read_slang --top readout_path --top readout_path_mutant gold/pca_sync.sv gold/pca_clock_gate.sv gold/pca_readout.sv gold/pca_async_fifo.sv gold/readout_path.sv mutant/pca_async_fifo.sv mutant/readout_path.sv
read_verilog cells.v
read_verilog -formal readout_path_miter.sv
hierarchy -top readout_path_miter
proc
flatten
memory_map
script readout_path_probes.ys
setundef -zero -init
prep -top readout_path_miter

[files]
gold
mutant
cells.v
readout_path_miter.sv
readout_path_probes.ys
