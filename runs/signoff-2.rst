Second whole sign-off run: SIGNOFF PASS
=======================================

The second whole run of the sign-off command was made after the RTL
freeze, on the layout that ``make final`` rebuilt from synthesis at commit
4550999 in 4 minutes 23 seconds, with the crossings listed in the
configuration. Its verdict was SIGNOFF PASS, with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable (no frozen
start, no committed view, no hardened block, no planted fault, and the
figures written to ``runs/signoff.csv`` for the first time)::

    PASS  crossings    13 of 13 items passed, 94 s
    PASS  slack        87 of 87 items passed, 224 s
    PASS  clocks       24 of 24 items passed, 370 s
    PASS  ir           2 of 2 items passed, 416 s
    PASS  rtl          7 of 7 items passed, 691 s
    PASS  lvs          10 of 10 items passed, 830 s
    PASS  drc          3 of 3 items passed, ...
    SIGNOFF PASS mousebird_pca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Register check
--------------

In the first run the register check paired the two stages of the rate
request synchronizer in the rate controller with each other, and so
reported seven registers of the controller as different from the RTL,
although the equivalence of the final and the synthesized netlist was
proved. The RTL reader flattens an ascending unpacked array with its
first element in the top bit, so the RTL's ``stage_q[0]`` became the last
stage. The other synchronizers have a reset and passed as recoded state;
this one has none, because it must run while the core reset
synchronizer releases. A separate proof of the rate controller against
its netlist from a zero start (ABC's pdr on a miter) held, and failed as
it must with one assignment changed. ``pca_sync`` now numbers its stages
downward, which leaves the synthesized netlist of the controller
unchanged, and the register check passes: 18,759 compare points, 1,722 of
them in the datapaths resting on 20,000 random cycles.

Figures
-------

The figures equal those of the first run, because the layout is the
same: setup slack 0.633 ns in func_hi at ss, 3.030 ns in func_lo and
scan_shift, hold slack 0.134 ns at ff, power 127.4 mW, IR drop 0.04%,
no router violation and no DRC marker.

The project's own checks (``make own-checks``) passed on this layout with
the run's parasitics:

========================= ============================================
check                     result
========================= ============================================
clock-report, ss          clk_core 3.388 ns func_hi, 3.364 ns func_lo,
                          skew 0.279 ns; clk_sys 1.917 ns, skew
                          0.123 ns; mux legs 0.501 and 0.481 ns
clock-report, ff          clk_core 1.282 ns, skew 0.133 ns
duty-cycle distortion     high phase 0.051 ns shorter at ss (clk_hi
                          leg), 0.023 ns at ff
passthrough               two clk_sys stages on all 72 bits
scan-shift                16 chains, 15 of 386 or 387 flops on
                          clk_core, one of 232 on clk_sys
fourstate                 no unknown control output after reset
switchover                no phase under 5.556 ns on RTL and netlist;
                          the switch case equal to the model on the
                          netlist
fault targets             each failed as it must
========================= ============================================

Clean checkout
--------------

``make signoff`` was then run in a fresh clone of commit 8ae52a6 with an
empty build folder. It rebuilt the layout from the RTL, ran the whole
sign-off and the project's own checks in 29 minutes 39 seconds on ten
cores, and gave the same figures::

    PASS  drc          3 of 3 items passed, 1270 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mousebird_pca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, and every fault target failed as it must.

After the twelfth bench run (resetsweep) was added, ``make signoff`` was
run again in a fresh clone of commit 2ae3224. It gave SIGNOFF PASS with
30 checks passed, the bench with 18 of 18 items and the gate simulation
with 24 of 24, and every own check passed, in 30 minutes 9 seconds.
