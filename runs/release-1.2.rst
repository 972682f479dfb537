Release 1.2: the 100 MHz grade, SIGNOFF PASS with two items open
================================================================

Release 1.2 adds the 100 MHz grade (``runs/pd-grade-100.rst``) beside
release 1.1. Both were judged in a clean clone of commit 675781a, in
``make signoff`` with ``--record`` and then in the grade's sign-off run
with the release bars, on the same build. Later commits mend one fault
target of the hand-off (239fd9d), add the grade's rows of
``runs/signoff.csv``, which the first run recorded, and add documents.

Release 1.2 is commit 675781a, with the hand-off fault target of commit
239fd9d. The grade serves front ends that sample at 100 MS/s. It is the
same RTL built by the same scripts with ``make GRADE=100`` at a clk_hi
period of 10.000 ns (``constraints/grade_100``), on release 1.1's outline
and pins, and it is a drop-in for release 1.1, which stays the 90 MHz
product. The grade's limits are in ``signoff/mousebird_pca_100.limits.toml``,
its sign-off configuration is ``signoff/mousebird_pca_100.toml``, and the
specification gives its budgets (Mousebird-PCA specification, section
100 MHz speed grade). The grade is signed off by the sign-off command,
and is not signed off against the two open items below.

The grade starts from release 1.1's floorplan, macro placement, power
grid and clock trunk, and carries release 1.1's duty-cycle inverter pair,
inserted at the floorplan. A closure stage (``make GRADE=100 close``,
``flow/close.tcl``) takes sign-off's extraction of the routed layout,
repairs slew on it and balances the clk_core branches on it, which took
the skew from 0.384 to 0.198 ns. The path classes, both closure attempts
and a before-and-after table are in ``runs/pd-grade-100.rst``.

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

What is open
------------

* 100 MHz grade: the switchover phase (row switchover_phase_100). The
  steady clk_hi high phase at the mux output is 4.9987 ns at ss and
  4.9957 ns at ff, 1.3 and 4.3 ps under half the grade's period
  (5.000 ns). The grade is not signed off against that target.
* 100 MHz grade: the mux duty-cycle stage table (row duty_cycle_100).
  clk_lo's rise-fall difference at the mux output is +7.1 ps at ff, over
  the 5 ps that the table holds the functional legs to. The grade's mux
  placement loads u_core_merge more than release 1.1's, and no other pair
  was tried for the grade.
* 100 MHz grade: the latest clk_core leaf (``u_readout.header_q[42]``)
  sees a clk_hi high phase of 4.839 ns at ss, shortened by 161 ps in the
  clock tree's inverting stages. It is reported and not judged, since the
  requirement names the mux output and the flops' pulse-width checks pass.
* Release 1.1: the switchover phase (row switchover_phase), as
  ``runs/release-1.1.rst`` gives it.
* Both: every figure that rests on the SRAMs' timing or power is an
  estimate, because the SRAMs have a typical Liberty view only.
* Both: the listed weaknesses of the verification stay as
  ``doc/verification.rst`` gives them, among them the FIFO mutant, which
  the sign-off command counts as a survivor within its bars and a proof of
  the project's own settles.

Targets and results
-------------------

Every figure comes from ``make signoff`` on a clean clone of commit
675781a (above), on the grade's closed layout, unless the run column
names another run. A name after the comma is the check of the sign-off
command or the project's own make target (with ``GRADE=100``) that gave
the figure. Slacks are the worst in ns. The last column gives release
1.1's figure for the same row, from ``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 14 20

   * - target
     - specification
     - measured
     - run
     - release 1.1
   * - clk_core at 100 MHz, func_hi
     - 10.000 ns, 0.300 ns uncertainty
     - setup slack +0.561 ns at ss, +3.760 at ff
     - release-1.2
     - +1.070 at 11.111 ns
   * - clk_core at 60 MHz, func_lo
     - 16.667 ns
     - setup slack +2.464 ns at ss
     - release-1.2
     - +2.690
   * - scan_shift
     - 40 ns
     - setup slack +0.987 ns at ss (clk_hi paths at 10 ns)
     - release-1.2
     - +2.690
   * - hold, every mode
     - 50 ps uncertainty
     - +0.113 ns at ff, +0.409 at ss
     - release-1.2
     - +0.132 ff, +0.529 ss
   * - sample inputs, func_hi
     - max 5.0, min 1.5 ns at the pin
     - setup +1.264 ss, +3.760 ff; hold +0.474 ss, +0.965 ff
     - release-1.2, port-budgets
     - setup +4.263 ss; hold +0.543 ss, +1.010 ff
   * - sample inputs, func_lo
     - max 7.5, min 1.5 ns at the pin
     - setup +5.239 ss, +7.731 ff; hold +0.459 ss, +0.956 ff
     - release-1.2, port-budgets
     - setup +7.138 ss; hold +0.556 ss, +1.011 ff
   * - sample input hold buffering
     - none
     - 3 to 6 cells from pin to register, at most 2.955 ns at ss, 1.050 ns at ff
     - release-1.2, port-budgets
     - 2 to 7 cells, 2.39 ns ss
   * - readout, rd_ready
     - in 9 ns, min 1.0 ns
     - setup +4.379 ss, +8.365 ff; hold +2.638 ss, +1.550 ff
     - release-1.2, port-budgets
     - +4.939 ss; hold +1.434 ff
   * - readout, outputs
     - out 10 ns, min 1.0 ns
     - setup +5.879 ss, +8.236 ff; hold +2.547 ss, +1.510 ff
     - release-1.2, port-budgets
     - +6.285 ss; hold +1.292 ff
   * - pass-through, pt_in
     - in 8 ns, two stages
     - setup +9.667 ss, +10.824 ff; hold +0.743 ss, +0.234 ff; two stages on every bit
     - release-1.2, port-budgets and passthrough
     - +8.657 ss; hold +0.153 ff
   * - pass-through, pt_out
     - out 9 ns
     - setup +7.139 ss, +9.309 ff; hold +1.646 ss, +0.539 ff
     - release-1.2, port-budgets
     - +7.642 ss; hold +0.235 ff
   * - insertion delay, clk_core
     - 3.5 ns, mux included
     - 3.436 func_hi, 3.450 func_lo, 2.992 scan_shift (ss, late derate); 1.292 func_hi at ff
     - release-1.2, clock-report
     - 3.135, 3.121, 2.703
   * - insertion delay, others
     - 3.5 ns
     - 1.744 clk_sys, 0.446 and 0.456 mux legs
     - release-1.2, clock-report
     - 2.052, 0.448, 0.430
   * - skew
     - 0.6 ns per domain
     - 0.198 clk_core (0.384 before the closure stage), 0.095 clk_sys, 0.282 mux legs at ss; 0.099 clk_core at ff
     - release-1.2, clock-report
     - 0.473, 0.154, 0.279
   * - throughput
     - one sample per clock, 100 MS/s
     - 1000 samples per 1000 cycles, bench at 10.000 ns
     - release-1.2, bench
     - same at 11.111 ns
   * - size
     - about 35,000 cells
     - 36,582 synthesized at 10 ns, 44,811 placed with buffers, taps and scan
     - release-1.2, size
     - 34,062 synthesized, 42,213 placed
   * - outline
     - release 1.1's
     - die 5,833,595 um2, 2,852.00 x 2,045.44 um
     - release-1.2, goals and frozen
     - same
   * - pins
     - release 1.1's size and pins
     - LEF equal to release 1.1's (339 pins, 633 shapes), pin order equal to doc/pin_order.txt
     - release-1.2, handoff and rebuilt
     - as specified
   * - layers
     - signals met1 to met4, power met4 and met5
     - as specified
     - release-1.2
     - same
   * - static IR drop
     - 3% per rail, 5.56 mW per SRAM
     - 0.251% (4.52 mV), fed at the met5 strap ends
     - release-1.2, ir
     - 0.227% at 5 mW
   * - power, workload at tt
     - none
     - 142.4 mW, 88.6 mW of it SRAMs
     - release-1.2, power
     - 128.4 mW
   * - DRC, LVS
     - clean
     - 0 markers, clean
     - release-1.2
     - clean
   * - switchover, phases
     - no phase under 5.000 ns at the mux output
     - clk_hi high 4.9987 ns at ss and 4.9957 ns at ff at the mux output, 1.3 and 4.3 ps short, open; at the latest leaf 4.839 and 4.950 ns (not judged)
     - release-1.2, switchover-timed
     - 1.7 and 1.5 ps under 5.5555 ns
   * - mux duty-cycle distortion
     - at most 5 ps rise-fall on clk_hi and clk_lo at the mux output
     - clk_hi +1.3 ss, +4.3 ff; clk_lo +3.6 ss, +7.1 ff, open; scan_clk +22.8 ss (not judged)
     - release-1.2, duty-stages
     - clk_hi +1.7 ss, +1.5 ff; clk_lo -4.3 ss, +2.2 ff
   * - hand-off views
     - GDS, netlist, LEF, constraints of three modes, pin order
     - views in build/handoff_100 from the closed layout, SPEF equal to sign-off's, slack equal to sign-off's figures in all twelve pairs and within 0.3 ps of the project's, six Liberty views, LEF and pin order equal to release 1.1's
     - release-1.2, handoff
     - all checks pass
