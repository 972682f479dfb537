Switchover results
==================

The switchover simulation was run by ``make own-checks`` on the RTL of
commit 4550999 and on the final netlist of its routed layout, with the
kit's cell models without delays and phases measured to 1 ps. It passes
when no high or low phase of clk_core is shorter than half a clk_hi
period (5.556 ns), no cycle has both mux legs on, every switch completes,
and the first frame after each switch equals the reference model.

=========================== ========= ========= ========== ==============
run                         phases    shortest  longest    result
                                      phase     stop
=========================== ========= ========= ========== ==============
mux and controller, RTL     17,279    5.556 ns  141.7 ns   PASS
mux and controller, netlist 17,085    5.556 ns  138.8 ns   PASS
switch case, RTL            5,424     5.555 ns             PASS, readouts
                                                           equal to model
switch case, netlist        5,424     5.555 ns             PASS, readouts
                                                           equal to model
=========================== ========= ========= ========== ==============

The mux-and-controller runs switch from clk_hi to clk_lo and back, abandon
a request before its switch starts, reverse rate_sel during a switch and
assert core reset during a switch, in six rounds with random phases of the
two clocks. The switch case of the testbench makes three switches each way
in the middle of a run and compares every readout word with the model. Its
shortest phase of 5.555 ns is clk_hi's own half period on the bench's 1 ps
grid. Both runs failed, as they must, with the interlock and the settle
count forced off in the netlist (72 and 58 errors).

The duty-cycle distortion of the mux was read from timing on the routed
layout at the output of ``u_clock_mux.u_core_merge``:

=========== ========== ====================== ======================
leg         corner     rise / fall, late (ns) high phase changed by
=========== ========== ====================== ======================
clk_hi      ss         0.657 / 0.606          -0.051 ns
clk_hi      ff         0.234 / 0.211          -0.023 ns
clk_lo      ss         0.633 / 0.585          -0.048 ns
clk_lo      ff         0.232 / 0.203          -0.029 ns
scan_clk    ss         0.387 / 0.356          -0.031 ns
scan_clk    ff         0.143 / 0.126          -0.017 ns
=========== ========== ====================== ======================

The clk_hi high phase at the mux output is therefore 5.505 ns at ss in the
worst case, 0.9% of the period below half. The zero-delay simulation does
not show this distortion, which is why it is read from timing.
