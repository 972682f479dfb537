Release 1.4: the compact derivative, and the grade on release 1.2's duty pair
=============================================================================

Release 1.4 adds the compact derivative, the 90 MHz netlist on a die of
4.199 mm² (``runs/pd-compact.rst``), and rebuilds the 100 MHz grade on
release 1.2's duty-cycle pair with a closure stage that repairs hold on
sign-off's parasitics. Release 1.1 does not change. All three were judged
in a clean clone of commit 1e3f500, in one whole ``make signoff`` with
``--record``, and then in the derivative's sign-off run with the release
bars, on the same build. Later commits add the rows of
``runs/signoff.csv`` that the first run recorded, and documents.

A first whole ``make signoff`` on commit 5d00b07 ended with release 1.1
OPEN, the grade's sign-off run PASS and the grade FAILED: power by group
found two repair buffers that the closure's new hold repair had swapped
for delay cells (load_slew11663 and rebuffer1361, dlygate4sd1_1) and that
no rule classified. Commit 1e3f500 counts such cells among the hold cells,
and the run was stopped during the derivative's part and started again,
whole, from a new clean clone.

``make signoff``
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` took 110
minutes. It rebuilt release 1.0's routed database and release 1.1's
duty-cycle ECO, whose DEFs were equal, byte for byte, to those of release
1.3's clean build, and gave release 1.1's verdicts again::

    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record
    switchover_phase: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5553.8 ps, 1.7 ps short; ff_n40C_1v95 mux output high 5554.0 ps, 1.5 ps short
    open-items: 1 open: switchover_phase
    make signoff: release 1.1 OPEN, every check passed but the items on signoff/pending

It then built the grade from synthesis to the routed GDS on release 1.2's
pair, ran the closure stage and the whole sign-off run of
``signoff/mousebird_pca_100.toml``. The closed layout's DEF was equal,
byte for byte, to that of run grade-14b in ``runs/pd-compact.rst``::

    PASS  frozen       3 of 3 items passed, 273 s
    PASS  power        6 of 6 items passed, 276 s
    PASS  clocks       24 of 24 items passed, 306 s
    PASS  lvs          10 of 10 items passed, 857 s
    PASS  drc          3 of 3 items passed, 1356 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_kcycle=1000 synth_cells=36582 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.669e+05 wire_length_um=2.4789e+06 power_mw=142.32 period_ns=10 setup_slack_ns=0.5069 hold_slack_ns=0.13668 timed_endpoints=46334 exceptions=27 excepted_endpoints=4662 max_delays_ns=66.667
    SIGNOFF PASS mousebird_pca_100: 31 passed; not applicable: levels, faults, record
    handoff-lef: PASS, size 2852 BY 2045.44 and 339 pins with 633 shapes equal to the reference
    switchover_phase_100: open, half a clk_hi period (5000.0 ps) missed at the mux output: ss_100C_1v60 mux output high 4996.6 ps, 3.4 ps short; ff_n40C_1v95 mux output high 4995.8 ps, 4.2 ps short
    duty_cycle_100: open, clk_lo at ss_100C_1v60 +5.5 ps, clk_lo at ff_n40C_1v95 +7.6 ps at the mux output, limit 5.0 ps (within it: clk_hi +3.4 ps at ss_100C_1v60, clk_hi +4.2 ps at ff_n40C_1v95)
    logic_power_100: open, logic power at tt 53.682 mW, over 48.4 mW by 5.282 mW
    clock_skew_100: open, clk_core skew over 0.25 ns in func_hi 0.253 ns at ss_100C_1v60, func_lo 0.253 ns at ss_100C_1v60, scan_shift 0.253 ns at ss_100C_1v60
    open-items: 4 open: switchover_phase_100, duty_cycle_100, logic_power_100, clock_skew_100
    make signoff: the 100 MHz grade OPEN, every check passed but the items on signoff/pending

Last it built the derivative from the 90 MHz netlist to the routed GDS on
its own outline, ran the closure stage and the whole sign-off run of
``signoff/mousebird_pca_compact.toml``. The closed layout's DEF was equal,
byte for byte, to that of build c5 in ``runs/pd-compact.rst``::

    PASS  clocks       24 of 24 items passed, 206 s
    PASS  frozen       2 of 2 items passed, 211 s
    PASS  power        6 of 6 items passed, 266 s
    PASS  ir           2 of 2 items passed, 315 s
    PASS  lvs          10 of 10 items passed, 542 s
    PASS  drc          3 of 3 items passed, 909 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_kcycle=1000 synth_cells=34062 die_area_um2=4.1991e+06 core_area_um2=4.1134e+06 cell_area_um2=4.6507e+05 wire_length_um=2.4903e+06 power_mw=129.71 period_ns=11.111 setup_slack_ns=0.76093 hold_slack_ns=0.1371 timed_endpoints=46361 exceptions=27 excepted_endpoints=4662 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_compact: 31 passed; not applicable: levels, faults, record
    handoff-lef: PASS, 337 signal pins on the reference's edges in the reference's order; size 2080.58 BY 2018.24, reference 2852 BY 2045.44
    handoff-lef-fault: the check fails with clk_hi and clk_lo swapped, as it must
    switchover_phase_compact: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5548.3 ps, 7.2 ps short; ff_n40C_1v95 mux output high 5554.2 ps, 1.3 ps short
    duty_cycle_compact: open, clk_hi at ss_100C_1v60 +7.2 ps at the mux output, limit 5.0 ps (within it: clk_hi +1.3 ps at ff_n40C_1v95, clk_lo -4.0 ps at ss_100C_1v60, clk_lo +3.4 ps at ff_n40C_1v95)
    clock_insertion_compact: open, clk_core insertion over 3.2 ns in func_hi 3.358 ns at ss_100C_1v60, func_lo 3.337 ns at ss_100C_1v60
    open-items: 3 open: switchover_phase_compact, duty_cycle_compact, clock_insertion_compact
    make signoff: the compact derivative OPEN, every check passed but the items on signoff/pending

Every own check of each product passed or ended OPEN on its listed rows,
and every fault target failed as it must, among them the new ones: the
derivative's hand-off with clk_hi and clk_lo swapped, and the clock rows
of the open items on a clock report that meets its targets and on none,
for the grade and the derivative.

The derivative's frozen check (ports and pin order against release 1.1's
final layout) passed, although the derivative has 292 supply pins against
release 1.1's 296: the shorter edges hold 73 met5 straps of each net instead of 74.

Release run
-----------

``signoff run signoff/mousebird_pca_compact.toml --release --out
build/signoff/release_compact -j 8`` on the same build took 17 minutes,
started once the derivative's whole run had written its rows::

    PASS  lvs          10 of 10 items passed, 619 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_samples_per_kcycle=1000 synth_cells=34062 die_area_um2=4.1991e+06 core_area_um2=4.1134e+06 cell_area_um2=4.6507e+05 wire_length_um=2.4903e+06 power_mw=129.71 period_ns=11.111 setup_slack_ns=0.76093 hold_slack_ns=0.1371 ...
    SIGNOFF PASS mousebird_pca_compact: 32 passed; not applicable: levels, faults

Its report marks release: true. The command reads only its own pending
rows, so the project rows of the derivative do not enter its verdict. No
release run of the grade's or release 1.1's configuration was made for
release 1.4.

CI
--

``.ci/run`` on a fresh clone of 1e3f500 with an empty HOME: 17 passed,
0 failed, in 702 s (started beside the sign-off run, at a lower
priority); on 5d00b07, 17 passed in 578 s; on c57f75a, the commit of
these records, 17 passed in 497 s.
