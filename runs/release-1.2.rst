Release 1.2: the 100 MHz grade, SIGNOFF PASS with two items open
================================================================

Release 1.2 adds the 100 MHz grade (``runs/pd-grade-100.rst``) beside
release 1.1. Both were judged in a clean clone of commit 675781a, in
``make signoff`` with ``--record`` and then in the grade's sign-off run
with the release bars, on the same build. Later commits mend one fault
target of the hand-off (239fd9d), add the grade's rows of
``runs/signoff.csv``, which the first run recorded, and add documents.

``make signoff``
----------------

``make signoff`` took 89 minutes on ten cores. It rebuilt release 1.0's
routed database and release 1.1's duty-cycle ECO, whose DEFs were equal,
byte for byte, to those of the builds behind their releases. Release
1.1's whole sign-off run and own checks gave the verdicts of release 1.1
again::

    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record
    switchover_phase: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5553.8 ps, 1.7 ps short; ff_n40C_1v95 mux output high 5554.0 ps, 1.5 ps short
    open-items: 1 open: switchover_phase
    make signoff: release 1.1 OPEN, every check passed but the items on signoff/pending

It then built the grade from synthesis at 10 ns to the routed GDS, ran
the closure stage on sign-off's extraction, wrote the grade's hand-off
layout views and ran the whole sign-off run of
``signoff/mousebird_pca_100.toml``. The closed layout's DEF was equal,
byte for byte, to that of attempt 2 in the closure record. The sign-off
run's closing lines::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 198 s
    PASS  slack        87 of 87 items passed, 201 s
    PASS  frozen       3 of 3 items passed, 319 s
    PASS  clocks       24 of 24 items passed, 371 s
    PASS  lvs          10 of 10 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1696 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_kcycle=1000 synth_cells=36582 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.6955e+05 wire_length_um=2.4728e+06 power_mw=142.38 period_ns=10 setup_slack_ns=0.5612 hold_slack_ns=0.1133 timed_endpoints=46310 exceptions=27 excepted_endpoints=4662 max_delays_ns=66.667
    SIGNOFF PASS mousebird_pca_100: 31 passed; not applicable: levels, faults, record

The frozen check held release 1.1's pins, pin order and outline. The
hand-off and every own check of the grade then passed or ended OPEN on
their listed rows, and every fault target failed as it must but one. The
hand-off fault target planted constraints that state every reference
pin's offset as zero, and that copy passed the check, because on the
closed layout the hand-off's hold slack came within 0.3 ps of the
project's, inside the 0.5 ps that the check always allows. The run ended::

    make[3]: *** [flow/handoff.mk:193: handoff-fault] Error 1
    make signoff: the 100 MHz grade FAILED

Commit 239fd9d plants that case only where the hand-off slack differs
from the project's by more than 0.5 ps. ``make GRADE=100 handoff-fault``
and ``make GRADE=100 open-items`` at that commit on the same build::

    handoff-fault: no copy with understated offsets, because this layout's hand-off slack equals the project's within 0.5 ps
    handoff-fault: each changed copy fails, as it must
    switchover_phase_100: open, half a clk_hi period (5000.0 ps) missed at the mux output: ss_100C_1v60 mux output high 4998.7 ps, 1.3 ps short; ff_n40C_1v95 mux output high 4995.7 ps, 4.3 ps short
    duty_cycle_100: open, clk_lo at ff_n40C_1v95 +7.1 ps at the mux output, limit 5.0 ps (within it: clk_hi +1.3 ps at ss_100C_1v60, clk_hi +4.3 ps at ff_n40C_1v95, clk_lo +3.6 ps at ss_100C_1v60)
    open-items: 2 open: switchover_phase_100, duty_cycle_100

``make signoff`` as a whole was not run again at 239fd9d. The grade's
verdict is therefore the one these lines give, OPEN on its two rows.

=================== ============================================= ===============================
check, GRADE=100    result                                        fault target
=================== ============================================= ===============================
handoff             SPEF copied from the sign-off run, slack      every changed copy fails, the
                    equal to sign-off's in all twelve mode,       understated offsets left out
                    corner and side pairs and within 0.3 ps of    on this layout (above)
                    the project's, six views read cleanly, LEF
                    equal to release 1.1's, pin order equal
clock-report        PASS in every mode at ss and ff               fails on slew and insertion
port-budgets        figures in the README                         (reports only)
passthrough         PASS                                          fails with one stage on bit 5
scan-shift          PASS, 16 chains                               fails on a miswired chain and
                                                                  on a wrong length
fourstate           PASS at 10.000 ns                             fails without the core reset
switchover          PASS on the RTL, limit 5000 ps                fails without the interlock
switchover-bench    PASS, RTL and netlist                         (the bench's own failures)
switchover-netlist  PASS                                          fails without the interlock
switchover-timed    OPEN at ss and ff, switchover_phase_100       fails without the interlock,
                                                                  without the row and on a
                                                                  stale row
duty-stages         OPEN, clk_lo +7.1 ps at ff, duty_cycle_100    fails on a tight limit, a cut
                                                                  table, a stale row and without
                                                                  the row
open-items          2 open, each on its evidence                  fails on a made-up row, passing
                                                                  logs, unparsed lines and no
                                                                  table
=================== ============================================= ===============================

Release run
-----------

``signoff run signoff/mousebird_pca_100.toml --release`` on the same
build, with its own output folder so that the hand-off kept the first
run's parasitics, took 29 minutes. Its report marks release: true::

    PASS  lvs          10 of 10 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1710 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mousebird_pca_100: 32 passed; not applicable: levels, faults

The command reads only its own pending rows, so the project rows
switchover_phase_100 and duty_cycle_100 do not enter its verdict. No
release run of release 1.1's configuration was made for release 1.2;
its run at a55916c stands (``runs/release-1.1.rst``).

