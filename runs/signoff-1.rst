First whole sign-off run
========================

The first whole run of the sign-off command was made on the routed layout
of commit fc62d8e (``build/flow/stages/6_final.def`` and its GDS), with
the configuration of that commit. It took about 25 minutes on ten cores,
most of it the DRC deck. Its verdict was SIGNOFF FAIL, with 27 checks
passed and two failed::

    PASS  slack        87 of 87 items passed, 234 s
    PASS  clocks       24 of 24 items passed, 414 s
    PASS  ir           2 of 2 items passed, 447 s
    PASS  lvs          10 of 10 items passed, 885 s
    PASS  drc          3 of 3 items passed, 1473 s
    FAIL  crossings    2 of 4 items passed, 84 s
            fail unlisted/func_hi: 647 crossings with no [[crossing]] entry
    FAIL  rtl          5 of 6 items passed, 600 s
            fail registers: 7 of 6036 registers' next states differ from the RTL:
            u_rate_control.core_ready, u_rate_control.rate_ack, u_rate_control.select, ...

Crossings
---------

The configuration listed no crossing yet. Every crossing of the design was
then given its scheme: the resets, the rate request into the rate
controller, the leg enables, the FIFO's Gray pointers and its last-word
toggle as synchronizers, the FIFO words as qualified by the synchronized
write pointer, and two entries taken on their reason alone. The sample
stream is synchronous to the selected leg at its pin. The mux legs'
select synchronizers take rate_sel during core reset and the controller's
select after it, through a mux that the check reads as a join of two
domains that can glitch. The two inputs agree when that mux switches, and
a leg acts only on eight equal samples in a row, so the entry gives that
reason. A run of the crossing check alone then passed, 13 of 13 items.

Figures
-------

==================================== ===========================
figure                               value
==================================== ===========================
setup slack, func_hi, ss             0.633 ns
setup slack, func_lo and scan_shift  3.030 ns
hold slack, every mode, ff           0.134 ns
clk_core mean arrival, func_hi, ss   3.126 ns
clock skew                           0.267 ns
clock slew at tt                     134 ps
power, workload, tt                  127.4 mW (79.8 mW SRAMs)
IR drop                              0.04% (0.64 mV)
router violations, DRC markers       0, 0
placed cells, utilization            42,727, 48.7%
synthesized cells                    34,062
lines, branches covered              98.8%, 96.4%
mutants caught, all and control      96.7%, 90.0%
==================================== ===========================

The project's own checks (``make own-checks``) passed on the same layout
with the run's parasitics. The largest clk_core insertion with the late
derate was 3.388 ns in func_hi at ss, and the skew 0.279 ns.
