Release 1.1: the duty-cycle ECO, SIGNOFF PASS with one item open
================================================================

Release 1.1 is the duty-cycle ECO of release 1.0's routed layout
(``runs/pd-eco-duty.rst``). It was judged in a clean clone of commit
a55916c, in two runs on the same build. Later commits add documents and
the ECO configuration's rows of ``runs/signoff.csv``, which the first run
recorded.

``make signoff``
----------------

``make signoff`` rebuilt release 1.0's routed database from synthesis to
the GDS, applied the ECO (``make duty``), wrote the hand-off's layout
views, ran the whole sign-off run of ``signoff/mousebird_pca_duty.toml``
with ``--record``, built the rest of the hand-off from that run's
parasitics and report, and ran every check of the project's own with its
fault target. It took 41 minutes on ten cores. The rebuilt release 1.0
DEF was equal, byte for byte, to that of the build behind release 1.0's
figures, and the ECO gave the figures of its attempt 2. The sign-off
run's closing lines::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        87 of 87 items passed, 266 s
    PASS  frozen       7 of 7 items passed, 354 s
    PASS  clocks       24 of 24 items passed, 417 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  rtl          7 of 7 items passed, 866 s
    PASS  lvs          10 of 10 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1647 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record

The frozen check compared the ECO's layout with release 1.0's DEF and
allowed exactly the three cells that its configuration lists
(``note: clock_tree: frozen.except allows 3 changes``). Every own check
passed, every fault target failed as it must, and the run ended on the
pending item::

    switchover_phase: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5553.8 ps, 1.7 ps short; ff_n40C_1v95 mux output high 5554.0 ps, 1.5 ps short
    open-items: 1 open: switchover_phase
    make signoff: OPEN, every check passed but the items on signoff/pending

=================== ========================================== ===============================
check               result                                     fault target
=================== ========================================== ===============================
handoff             SPEF copied from the sign-off run, slack   five changed copies fail
                    equal to sign-off's figures in all twelve
                    mode, corner and side pairs, six views
                    read cleanly, pins and pin order equal
clock-report        PASS in every mode at ss and ff            fails on slew and insertion
passthrough         PASS                                       fails with one stage on bit 5
scan-shift          PASS, 16 chains                            fails on a miswired chain and
                                                               on a wrong length
fourstate           PASS                                       fails without the core reset
switchover          PASS on the RTL                            fails without the interlock
switchover-bench    PASS, RTL and netlist, readouts equal to   (the bench's own failures)
                    the model
switchover-netlist  PASS, shortest phase 5.556 ns              fails without the interlock
switchover-timed    OPEN at ss and ff, 8 switches each, no     fails on 1.25 ns phases without
                    switch shorter than the steady state       the interlock; the OPEN
                                                               verdicts fail without the row
duty-stages         PASS, clk_hi +1.7 / +1.5 ps and clk_lo     fails at a 0.5 ps limit and
                    -4.3 / +2.2 ps at ss / ff                  without the mux output
open-items          1 open: switchover_phase                   fails on a made-up row and on
                                                               stale or missing evidence
=================== ========================================== ===============================

``make port-budgets`` on the same build gave the figures of
``runs/pd-eco-duty.rst``.

The release bars
----------------

``signoff run --release`` then ran on the same build and compared its
figures with the rows that the first run recorded.

It took about 29 minutes, and the report marks it ``release: true``. Its
closing lines::

    PASS  bench        18 of 18 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 17 s
    PASS  slack        87 of 87 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 210 s
    PASS  frozen       7 of 7 items passed, 290 s
    PASS  lvs          10 of 10 items passed, 927 s
    PASS  drc          3 of 3 items passed, 1502 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mousebird_pca_duty: 32 passed; not applicable: levels, faults

The sign-off command reads only its own rows of ``signoff/pending``, so
the release bars do not see the project's row switchover_phase. The
block is signed off by both runs against every target but that one.
The mutant check again passed within the release bars with the FIFO
push-guard survivor counted.

CI (``.ci/run``) on a fresh clone of commit a55916c with an empty HOME
gave 10 passed, 0 failed.
