Release 1.5: SRAM port clock gating ECO of release 1.1
======================================================

Release 1.5 is the ECO of release 1.1's routed layout that gates the
clock of each SRAM port (``runs/pd-eco-gate.rst``). Release 1.1, the
grade and the compact derivative do not change. All four were judged in
a clean clone of commit 529ccc3, in one whole ``make signoff`` with
``--record``, and then in the ECO's sign-off run with the release bars,
on the same build. Later commits add the rows of ``runs/signoff.csv``
that the first run recorded, and documents.

``make signoff``
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` rebuilt release
1.0's routed database and release 1.1's duty-cycle ECO, whose DEFs were
equal, byte for byte, to those of release 1.4's clean build, and gave
release 1.1's verdicts again::

    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record
    open-items: 1 open: switchover_phase
    make signoff: release 1.1 OPEN, every check passed but the items on signoff/pending

It then synthesized the patched RTL, extracted release 1.1's layout for
the ECO, ran the ECO and the whole sign-off run of
``signoff/mousebird_pca_gated.toml``. The ECO's DEF was equal, byte for
byte, to that of ECO e in ``runs/pd-eco-gate.rst``::

    eco: 61 cells added, 12 removed, 0 moved, 369685 filler cells replaced
    handoff-lef: PASS, size 2852 BY 2045.44 and 339 pins with 633 shapes equal to the reference
    PASS  electrical   28 of 28 items passed, 235 s
    PASS  power        6 of 6 items passed, 306 s
    PASS  frozen       5 of 5 items passed, 333 s
    PASS  clocks       24 of 24 items passed, 371 s
    PASS  lvs          10 of 10 items passed, 970 s
    PASS  drc          3 of 3 items passed, 1501 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_kcycle=1000 synth_cells=35547 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.6787e+05 wire_length_um=2.4276e+06 power_mw=96.998 period_ns=11.111 setup_slack_ns=1.0696 hold_slack_ns=0.11931 timed_endpoints=46358 exceptions=27 excepted_endpoints=4694 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_gated: 31 passed; not applicable: levels, faults, record
    port-duty-check: PASS halving: the SRAMs' Liberty power 8.4282 mW against at most 19.8876 mW, half of release 1.1's 39.7752 mW
    port-duty-check: PASS prediction: the SRAMs' Liberty power 8.4282 mW is +0.00 % from the 8.4280 mW that the port duty predicts (at most 10 %)
    port-duty-check: PASS other power: all but the SRAMs 48.5697 mW, -0.06 % from release 1.1's 48.5968 mW (at most 49.5687 mW, +2 %)
    gate_slack: func_hi ss_100C_1v60 gate enables setup +1.380 ns, u_averager.u_sram_q3.u_read_gate.u_cell/GATE
    gate_slack: func_hi ff_n40C_1v95 gate enables hold  +0.436 ns, u_averager.u_sram_i2.u_read_gate.u_cell/GATE
    scan: 6030 of 6030 scan flops on 16 chains
    PASS scan shift
    gated-port-clocks-fault: the monitor fails every run on the patch without the extra edge, as it must
    gated-port-clocks-netlist-fault: the monitor fails on the netlist's gates without the extra edge, as it must
    switchover_phase: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5553.8 ps, 1.7 ps short; ff_n40C_1v95 mux output high 5554.0 ps, 1.5 ps short
    clock_skew_gated: met, the clk_core skew meets 0.5 ns (0.470 ns, scan_shift at ss_100C_1v60)
    clock_insertion_gated: met, the clk_core insertion meets 3.35 ns (3.132 ns, func_hi at ss_100C_1v60)
    open-items: 1 open: switchover_phase
    make signoff: release 1.5 OPEN, every check passed but the items on signoff/pending

The port clock monitor passed all 15 runs of both benches on the patched
RTL and on the ECO's netlist, and every own check's fault target failed
as it must.

It then built the grade and the compact derivative as release 1.4 did,
each from synthesis to its closed layout, and signed them off. The
grade's closed DEF was equal, byte for byte, to release 1.4's::

    figures: bench_samples_per_kcycle=1000 synth_cells=36582 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.669e+05 wire_length_um=2.4789e+06 power_mw=142.32 period_ns=10 setup_slack_ns=0.5069 hold_slack_ns=0.13668 timed_endpoints=46334 exceptions=27 excepted_endpoints=4662 max_delays_ns=66.667
    SIGNOFF PASS mousebird_pca_100: 31 passed; not applicable: levels, faults, record
    clock_skew_100: open, clk_core skew over 0.25 ns in func_hi 0.253 ns at ss_100C_1v60, func_lo 0.253 ns at ss_100C_1v60, scan_shift 0.253 ns at ss_100C_1v60
    clock_insertion_100: met, the clk_core insertion meets 3.2 ns (3.177 ns, func_lo at ss_100C_1v60)
    open-items: 4 open: switchover_phase_100, duty_cycle_100, logic_power_100, clock_skew_100
    make signoff: the 100 MHz grade OPEN, every check passed but the items on signoff/pending

The derivative's closed DEF was equal, byte for byte, to release 1.4's::

    figures: bench_samples_per_kcycle=1000 synth_cells=34062 die_area_um2=4.1991e+06 core_area_um2=4.1134e+06 cell_area_um2=4.6507e+05 wire_length_um=2.4903e+06 power_mw=129.71 period_ns=11.111 setup_slack_ns=0.76093 hold_slack_ns=0.1371 timed_endpoints=46361 exceptions=27 excepted_endpoints=4662 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_compact: 31 passed; not applicable: levels, faults, record
    clock_skew_compact: met, the clk_core skew meets 0.3 ns (0.261 ns, scan_shift at ss_100C_1v60)
    open-items: 3 open: switchover_phase_compact, duty_cycle_compact, clock_insertion_compact
    make signoff: the compact derivative OPEN, every check passed but the items on signoff/pending

The whole ``make signoff`` took 161 minutes. Every own check of each
product passed or ended OPEN on its listed rows, and every fault target
failed as it must.

Release run
-----------

``signoff run signoff/mousebird_pca_gated.toml --release`` on the same
build, with its own output folder, took 21 minutes. The record compared
all 16 figures with the rows that the first run wrote::

    PASS  drc          3 of 3 items passed, 1275 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mousebird_pca_gated: 32 passed; not applicable: levels, faults

The report gives release: true.

CI
--

``.ci/run`` on a fresh clone of commit f5e97d7 with an empty HOME ended
``19 passed, 0 failed`` in 484 s; the clock gating ECO's steps
(gated-cases-check and gated-bench) took 11 s of it.
