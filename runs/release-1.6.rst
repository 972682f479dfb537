Release 1.6: SRAM port gates designed into the grade and the derivative
=======================================================================

Release 1.6 rebuilds the 100 MHz grade and the compact derivative from
the patched RTL of release 1.5 with the 16 SRAM port gates designed into
their layouts (``runs/pd-gate-derivatives.rst``). Release 1.1 and release
1.5 do not change. All four products were judged in a clean clone of
commit 1ec3eb8, in one whole ``make signoff`` with ``--record``, and the
grade and the derivative then in their sign-off runs with the release
bars, on the same build. Later commits add the rows of
``runs/signoff.csv`` that the first run recorded, and documents: the
specification, which sign-off's design step reads, gained its section on
release 1.6 after the release commit (``signoff run ... --only lock,design``
on the final working tree passes for the grade, the derivative and
release 1.1: 14 of 14 design items each).

While release 1.5's part of the run went on, the grade's and the
derivative's layouts were built in the same clone by ``make GRADE=100
close`` and ``make GRADE=compact close``, the same targets that ``make
signoff`` calls, so that its later steps found them up to date; the
closed DEFs are equal, byte for byte, to the builds of
``runs/pd-gate-derivatives.rst``.

``make signoff``
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` took 159
minutes. It rebuilt release 1.0's routed database and release 1.1's
duty-cycle ECO, whose DEFs were equal, byte for byte, to this machine's
first build of them in this release's work, made with release 1.5's
scripts, and gave release 1.1's verdicts again::

    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record
    open-items: 1 open: switchover_phase
    make signoff: release 1.1 OPEN, every check passed but the items on signoff/pending

Release 1.5's ECO DEF was equal, byte for byte, to the local rebuild of
its commit, and its checks now include the power by group before and
after the ECO (R8-2)::

    SIGNOFF PASS mousebird_pca_gated: 31 passed; not applicable: levels, faults, record
    port-duty-check: PASS halving: the SRAMs' Liberty power 8.4282 mW against at most 19.8876 mW, half of release 1.1's 39.7752 mW
    port-duty-check: PASS prediction: the SRAMs' Liberty power 8.4282 mW is +0.00 % from the 8.4280 mW that the port duty predicts (at most 10 %)
    gate_slack: func_hi ss_100C_1v60 gate enables setup +1.380 ns, u_averager.u_sram_q3.u_read_gate.u_cell/GATE
    logic 48.596790 mW, report.json power_mw less macro_power_mw 48.596791 mW, difference -0.00000 % (at most 0.5 %)
    make signoff: release 1.5 OPEN, every check passed but the items on signoff/pending

The grade::

    figures: bench_samples_per_kcycle=1000 synth_cells=34331 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.6416e+05 wire_length_um=2.4527e+06 power_mw=107.28 period_ns=10 setup_slack_ns=0.43097 hold_slack_ns=0.17922 timed_endpoints=46374 exceptions=27 excepted_endpoints=4696 max_delays_ns=66.667
    SIGNOFF PASS mousebird_pca_100: 31 passed; not applicable: levels, faults, record
    handoff-lef: PASS, size 2852 BY 2045.44 and 339 pins with 633 shapes equal to the reference
    power-groups: PASS
    port-duty-check: PASS halving: the SRAMs' Liberty power 9.1628 mW against at most 22.1000 mW, half of release 1.4's grade 44.2 mW
    port-duty-check: PASS prediction: the SRAMs' Liberty power 9.1628 mW is +0.00 % from the 9.1625 mW that the port duty predicts (at most 10 %)
    port-duty-check: PASS other power: all but the SRAMs 53.6360 mW, -0.09 % from release 1.4's grade 53.682 mW (at most 54.7556 mW, +2 %)
    gate_slack: func_hi ss_100C_1v60 gate enables setup +0.512 ns, u_averager.u_sram_q0.u_read_gate.u_cell/GATE
    gate_slack: func_hi ff_n40C_1v95 gate enables hold  +0.551 ns, u_averager.u_sram_i0.u_read_gate.u_cell/GATE
    scan: 6030 of 6030 scan flops on 16 chains
    PASS scan shift
    open-items: 5 open: switchover_phase_100, duty_cycle_100, logic_power_100, clock_skew_100, clock_insertion_100
    make signoff: the 100 MHz grade OPEN, every check passed but the items on signoff/pending

The derivative failed sign-off's electrical check::

    figures: bench_samples_per_kcycle=1000 synth_cells=35547 die_area_um2=4.1991e+06 core_area_um2=4.1134e+06 cell_area_um2=4.7914e+05 wire_length_um=2.5518e+06 power_mw=99.64 period_ns=11.111 setup_slack_ns=1.0309 hold_slack_ns=0.18029 timed_endpoints=46416 exceptions=27 excepted_endpoints=4696 max_delays_ns=67.778
    FAIL  electrical   22 of 28 items passed, 122 s
            fail slew/func_hi/ss_100C_1v60: 16 pins over; worst clk_core_tap_channel_7/A 1.12 ns (at most 0.75), clk_core_tap_channel_4/A 1.118 ns (at most 0.75)
            fail slew/func_hi/tt_025C_1v80: 1 pins over; worst clk_core_tap_channel_7/A 0.7502 ns (at most 0.75)
    SIGNOFF FAIL mousebird_pca_compact (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record
    port-duty-check: OPEN other power: all but the SRAMs 51.2151 mW, +2.64 % from release 1.4's derivative 49.9 mW (at most 50.8980 mW, +2 %), and other_power_compact is on the pending list
    gate_slack: func_hi ss_100C_1v60 gate enables setup +1.032 ns, u_averager.u_sram_i0.u_write_gate.u_cell/GATE
    open-items: 4 open: switchover_phase_compact, duty_cycle_compact, clock_insertion_compact, other_power_compact
    make signoff: the compact derivative FAILED

The same slew limit fails in func_lo and scan_shift. Every own check of
the derivative passed or ended OPEN on its listed rows, and every fault
target of every product failed as it must. The cause of the slew miss
is in ``runs/pd-gate-derivatives.rst`` (section Release run); it was not
mended in this release, because a change of the derivative's tree would
need its layout rebuilt and a whole ``make signoff`` again.

Ungated builds
--------------

At the release commit ``make GRADE=100 UNGATED=1 close`` and ``make
GRADE=compact UNGATED=1 close``, in a clean clone of their own, gave
closed DEFs equal, byte for byte, to those of a clean clone of release
1.5's commit bcff26d, which builds release 1.4's grade and derivative
(release 1.5's record shows them equal to release 1.4's)::

    39fbc93fb605810dff7d69667522f0687517df87d736f534f563bb9bca66b14d  flow_100_ungated/stages/close_final.def
    dd4801a65422090e812dbca3a49eb61f1cecb74d4ef3bfa3a86ac7b9f7af69a0  flow_compact_ungated/stages/close_final.def

No sign-off run was made of them.

Release runs
------------

``signoff run signoff/mousebird_pca_100.toml --release`` on the same
build, with its own output folder, took 30 minutes. The record compared
all 16 figures with the rows that the first run wrote::

    PASS  drc          3 of 3 items passed, 1772 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mousebird_pca_100: 32 passed; not applicable: levels, faults

Its report gives release: true. The derivative's release run was not
made: its sign-off fails the electrical check, which the release bars
cannot pass either.

CI
--

``.ci/run`` on a clean clone of 457f894 with an empty HOME, niced beside
``make signoff``: 20 passed, 0 failed, in 643 s. The later commits change
records and documents only.

