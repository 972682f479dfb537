# Mousebird-PCA constraints of the 100 MHz grade

# clk_hi, and clk_core in func_hi, at 10.000 ns with 3% (0.300 ns) of
# setup uncertainty. Every other clock, budget and exception is the 90 MHz
# product's, in the common file one folder up, which this file reads.
set clk_hi_period 10.0
set clk_hi_uncertainty 0.300

source [file join [file dirname [file normalize [info script]]] .. common.sdc]
