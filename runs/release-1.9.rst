Release 1.9: switchover phase and power back within their rows
==============================================================

Release 1.8's layouts left three figures worse than their rows of the
open list had stood with since release 1.6: release 1.1 and 1.5's worst
steady clk_hi phase at the mux output, the grade's logic power and the
derivative's power in all but the SRAMs. Release 1.9 keeps release 1.8's
RTL. Release 1.1's duty-cycle ECO resizes the clk_hi pin's two other
loads, the grade and the derivative are placed at 80% density, and the
derivative's repairs and closure were changed
(``runs/pd-power-phase.rst``). The open-items check now fails a row whose
figure is worse than the one it stands with, and it fails all three on
release 1.8's evidence.

Release 1.5's power row of the specification now names release 1.1's
figure of the same release, 50.2 mW, which is the figure that the port
duty check applies.

Sign-off
--------

Each product was built and judged in a clone of its own, with the lock
beside it, one whole sign-off run at a time: release 1.0, 1.1 and 1.5 at
commit fcc9af7, the grade at 869510a and the derivative at b44825f, each
with ``make signoff-product SIGNOFF_FLAGS=--record`` (release 1.5 with
``make ECO=gated signoff-gated``) and release 1.1's run copied into the
grade's and the derivative's clones for their frozen and port duty
checks. A further clone of commit 8aa05f8 rebuilt release 1.0, 1.1, 1.5
and the grade from synthesis at 4 threads, and their DEFs
(``6_final.def``, ``duty_final.def``, ``gated_final.def``,
``close_final.def``) equal the judged ones byte for byte. The commits
after 8aa05f8 change the derivative's closure setting, comments, fault
targets and records only.

Release 1.1
~~~~~~~~~~~

::

    figures: bench_samples_per_kcycle=1000 synth_cells=33725 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.7394e+05 wire_length_um=2.3591e+06 power_mw=129.97 period_ns=11.111 setup_slack_ns=1.2865 hold_slack_ns=0.13223 timed_endpoints=47843 exceptions=27 excepted_endpoints=4686 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record
    PASS duty: the functional legs' rise and fall delays to the mux output agree within 5.0 ps at every corner
    switchover_phase: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5554.9 ps, 0.6 ps short; ff_n40C_1v95 mux output low 5554.5 ps, 1.0 ps short
    open-items: 1 open: switchover_phase
    make signoff: release 1.1 OPEN, every check passed but the items on tb/pending

Setup +1.287 ns at ss in func_hi (+2.571 in func_lo), hold +0.132 ns at
ff, clk_core insertion 3.103 ns (func_hi) and 3.130 ns (func_lo) at ss,
skew 0.359 ns (0.139 ff), 129.97 mW at tt, IR drop 0.226%, 33,725 cells
synthesized and 43,019 placed. Mux rise-fall clk_hi +0.6 ps at ss and
-1.0 ps at ff, clk_lo +2.2 and +0.9 ps. All but the SRAMs draw 50.20 mW.

Release 1.5
~~~~~~~~~~~

::

    figures: bench_samples_per_kcycle=1000 synth_cells=33932 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.7453e+05 wire_length_um=2.3719e+06 power_mw=98.6 period_ns=11.111 setup_slack_ns=1.272 hold_slack_ns=0.13156 timed_endpoints=47892 exceptions=27 excepted_endpoints=4720 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_gated: 31 passed; not applicable: levels, faults, record
    port-duty-check: PASS other power: all but the SRAMs 50.1794 mW, -0.04 % from release 1.1's 50.1978 mW (at most 51.2018 mW, +2 %)
    gate_slack: func_hi ss_100C_1v60 gate enables setup +1.270 ns, u_averager.u_sram_q2.u_read_gate.u_cell/GATE
    clock_insertion_gated: met, the clk_core insertion meets 3.35 ns (3.135 ns, func_lo at ss_100C_1v60)
    open-items: 1 open: switchover_phase
    make signoff: release 1.5 OPEN, every check passed but the items on tb/pending

Setup +1.272 ns, hold +0.132 ns at ff, clk_core insertion 3.108 ns
(func_hi) and 3.135 ns (func_lo), skew 0.364 ns, 98.6 mW at tt (SRAMs
8.42 mW, the rest 50.18 mW), IR drop 0.156%. The switchover and the mux
rise-fall figures are release 1.1's.

The 100 MHz grade
~~~~~~~~~~~~~~~~~

::

    figures: bench_samples_per_kcycle=1000 synth_cells=35244 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.7315e+05 wire_length_um=2.2126e+06 power_mw=106.1 period_ns=10 setup_slack_ns=0.54235 hold_slack_ns=0.18378 timed_endpoints=47868 exceptions=27 excepted_endpoints=4720 max_delays_ns=66.667
    SIGNOFF PASS mousebird_pca_100: 31 passed; not applicable: levels, faults, record
    port-duty-check: PASS other power: all but the SRAMs 52.4643 mW, -2.27 % from release 1.4's grade 53.682 mW (at most 54.7556 mW, +2 %)
    switchover_phase_100: open, half a clk_hi period (5000.0 ps) missed at the mux output: ss_100C_1v60 mux output low 4995.9 ps, 4.1 ps short; ff_n40C_1v95 mux output high 4999.8 ps, 0.2 ps short
    logic_power_100: open, logic power at tt 52.464 mW, over 48.4 mW by 4.064 mW
    clock_skew_100: open, clk_core skew over 0.25 ns in func_hi 0.289 ns at ss_100C_1v60, func_lo 0.289 ns at ss_100C_1v60, scan_shift 0.289 ns at ss_100C_1v60
    clock_insertion_100: open, clk_core insertion over 3.2 ns in func_lo 3.222 ns at ss_100C_1v60
    open-items: 4 open: switchover_phase_100, logic_power_100, clock_skew_100, clock_insertion_100
    make signoff: the 100 MHz grade OPEN, every check passed but the items on tb/pending

Setup +0.542 ns at ss in func_hi (floor +0.3), hold +0.184 ns at ff,
clk_core insertion 3.181 ns (func_hi) and 3.222 ns (func_lo) at ss, skew
0.289 ns in every mode (0.154 ff), 106.1 mW at tt (SRAMs 9.16 mW, logic
52.46 mW), IR drop 0.184%, 35,244 cells synthesized and 43,270 placed,
2.21 m of wire. Mux rise-fall clk_hi -4.1 ps at ss and +0.2 ps at ff,
clk_lo +2.1 and +4.0 ps. The switchover's worst phase, 4.1 ps short at
ss, is worse than release 1.8's 0.9 ps and within the 8.9 ps that its
row stands with.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

::

    figures: bench_samples_per_kcycle=1000 synth_cells=33932 die_area_um2=4.1991e+06 core_area_um2=4.1134e+06 cell_area_um2=4.7214e+05 wire_length_um=2.1897e+06 power_mw=98.729 period_ns=11.111 setup_slack_ns=0.53892 hold_slack_ns=0.1319 timed_endpoints=47999 exceptions=27 excepted_endpoints=4718 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_compact: 31 passed; not applicable: levels, faults, record
    PASS duty: the functional legs' rise and fall delays to the mux output agree within 5.0 ps at every corner
    port-duty-check: PASS other power: all but the SRAMs 50.3101 mW, +0.82 % from release 1.4's derivative 49.9 mW (at most 50.8980 mW, +2 %)
    gated-slack: PASS gate enables, setup at least 0.5 ns in func_hi at ss_100C_1v60, hold at least 0.1 ns at ff_n40C_1v95
    switchover_phase_compact: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5554.9 ps, 0.6 ps short; ff_n40C_1v95 mux output high 5555.4 ps, 0.1 ps short
    clock_insertion_compact: open, clk_core insertion over 3.2 ns in func_hi 3.204 ns at ss_100C_1v60, func_lo 3.209 ns at ss_100C_1v60
    clock_skew_compact: met, the clk_core skew meets 0.3 ns (0.243 ns, scan_shift at ss_100C_1v60)
    open-items: 2 open: switchover_phase_compact, clock_insertion_compact
    make signoff: the compact derivative OPEN, every check passed but the items on tb/pending

The derivative was built from floorplan to closure in its clone at
commit cf7eb49 with the closure of b44825f, whose only change from
cf7eb49 keeps a resized cell's dont-touch mark. Two earlier whole
sign-off runs of the release's derivative failed: the first, with the
enable flop's clock inverter as an inv_2, gave SIGNOFF PASS but failed
the stage table (clk_hi +6.7 ps at ss) and two fault targets, and the
second stopped in the closure on the mux gate's dont-touch mark
(``runs/pd-power-phase.rst``).

Setup +0.539 ns at ss in func_hi (floor +0.5), hold +0.132 ns at ff,
clk_core insertion 3.204 ns (func_hi) and 3.209 ns (func_lo), skew 0.243
ns (0.129 ff), clk_sys skew 0.120 ns, 98.7 mW at tt (SRAMs 8.42 mW, the
rest 50.31 mW, +0.82% over release 1.4's 49.9 mW, so the row
other_power_compact came off the list), IR drop 0.113%, 33,932 cells
synthesized and 43,246 placed, 2.19 m of wire. Mux rise-fall clk_hi +0.6
ps at ss and +0.1 ps at ff, clk_lo -2.9 and -1.6 ps.

CI
--

``.ci/run`` in a clean clone with an empty HOME: 24 passed, 0 failed, at
cf7eb49 in 660 s and at e15a946 in 494 s; the commits after it change
records only.

Not run
-------

* One ``make signoff`` of the whole release in a clean clone. Each
  product ran ``make signoff-product`` in a clone of its own, and a
  clone of 8aa05f8 rebuilt every layout but the derivative's with equal
  DEFs.
* The release bars (``signoff run ... --release``) of any product.
* The integration notes' tables from earlier runs were not measured
  again.
