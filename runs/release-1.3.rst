Release 1.3: power and clock-tree recovery on the 100 MHz grade
================================================================

Release 1.3 rebuilds the 100 MHz grade with a clock trunk that feeds its
clock gates and channel taps from lighter stops, a higher hold margin and
a new duty-cycle pair (``runs/pd-power-100.rst``). Release 1.1, the
90 MHz product, does not change. Both were judged in a clean clone of
commit d37654d, in one whole ``make signoff`` with ``--record`` and then
in the grade's sign-off run with the release bars, on the same build.
Later commits add the grade's rows of ``runs/signoff.csv``, which the
first run recorded, the reasons of the open rows with the new figures,
the cell-class script's fanout limit (not run by ``make signoff``) and
documents.

``make signoff``
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` took 85 minutes.
It rebuilt release 1.0's routed database and release 1.1's duty-cycle
ECO, whose DEFs were equal, byte for byte, to those of release 1.2's
clean build, and gave release 1.1's verdicts again::

    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record
    handoff-fault: func_hi constraints stating every offset 1 ps too large
    handoff-check: FAIL func_hi ss_100C_1v60: clk_core is stated -1.1 ps off its mean, but its reference pin lies -0.1 ps off it, more than 0.1 ps apart
    handoff-fault: each changed copy fails, as it must
    switchover_phase: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5553.8 ps, 1.7 ps short; ff_n40C_1v95 mux output high 5554.0 ps, 1.5 ps short
    open-items: 1 open: switchover_phase
    make signoff: release 1.1 OPEN, every check passed but the items on signoff/pending

It then built the grade from synthesis to the routed GDS, ran the
closure stage on sign-off's extraction and the whole sign-off run of
``signoff/mousebird_pca_100.toml``. The closed layout's DEF was equal,
byte for byte, to that of attempt 3's run c in the record. The sign-off
run's closing lines::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 238 s
    PASS  slack        87 of 87 items passed, 241 s
    PASS  frozen       3 of 3 items passed, 298 s
    PASS  power        6 of 6 items passed, 307 s
    PASS  clocks       24 of 24 items passed, 389 s
    PASS  lvs          10 of 10 items passed, 973 s
    PASS  drc          3 of 3 items passed, 1567 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_kcycle=1000 synth_cells=36582 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.6835e+05 wire_length_um=2.4654e+06 power_mw=142.15 period_ns=10 setup_slack_ns=0.72743 hold_slack_ns=0.15074 timed_endpoints=46334 exceptions=27 excepted_endpoints=4662 max_delays_ns=66.667
    SIGNOFF PASS mousebird_pca_100: 31 passed; not applicable: levels, faults, record

The hand-off and every own check of the grade passed or ended OPEN on
their listed rows, and every fault target failed as it must::

    handoff-fault: func_hi constraints stating every offset 1 ps too large
    handoff-check: FAIL func_hi ss_100C_1v60: clk_core is stated +1.3 ps off its mean, but its reference pin lies +0.3 ps off it, more than 0.1 ps apart
    handoff-fault: each changed copy fails, as it must
    power-groups: PASS
    power-groups-fault: a cut table, an unparsed line, a stray instance and a wrong total each fail, as they must
    power-open-fault: each fails, as it must
    switchover_phase_100: open, half a clk_hi period (5000.0 ps) missed at the mux output: ss_100C_1v60 mux output high 4989.0 ps, 11.0 ps short; ff_n40C_1v95 mux output high 4998.2 ps, 1.8 ps short
    duty_cycle_100: open, clk_hi at ss_100C_1v60 +11.0 ps at the mux output, limit 5.0 ps (within it: clk_hi +1.8 ps at ff_n40C_1v95, clk_lo -0.6 ps at ss_100C_1v60, clk_lo +2.5 ps at ff_n40C_1v95)
    logic_power_100: open, logic power at tt 53.499 mW, over 48.4 mW by 5.099 mW
    open-items: 3 open: switchover_phase_100, duty_cycle_100, logic_power_100
    make signoff: the 100 MHz grade OPEN, every check passed but the items on signoff/pending

The reasons of the grade's rows on ``signoff/pending`` were brought to
these figures after the run. The open-items check reads the rows' keys
and the evidence, not the reasons.

CI (``.ci/run`` on a clean clone with an empty HOME) passed 13 of 13
steps in 511 seconds at commit d1a00ab, whose changes after d37654d are
the cell-class script alone, and again at commit 62e2e0e, after the
records, in 8 minutes.

Release run
-----------

``signoff run signoff/mousebird_pca_100.toml --release`` on the same
build, with its own output folder so that the hand-off kept the first
run's parasitics, took 29 minutes. Its report marks release: true::

    PASS  lvs          10 of 10 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 1719 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mousebird_pca_100: 32 passed; not applicable: levels, faults

The command reads only its own pending rows, so the project rows
switchover_phase_100, duty_cycle_100 and logic_power_100 do not enter its
verdict. No release run of release 1.1's configuration was made; its run
at a55916c stands (``runs/release-1.1.rst``).

What is open
------------

* The grade's logic power at tt is 53.5 mW against 48.4 mW
  (logic_power_100). 22.9 mW of it is the registers' clock pins, which no
  layout change reaches.
* The grade's duty-cycle pair leaves clk_hi's rise-fall difference at the
  mux output at +11.0 ps at ss (duty_cycle_100), and the steady clk_hi
  high phase there 11.0 ps (ss) and 1.8 ps (ff) under 5.000 ns
  (switchover_phase_100).
* Release 1.1's switchover phase (switchover_phase) is unchanged.
