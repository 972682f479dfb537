Release 1.1: the duty-cycle ECO, SIGNOFF PASS with one item open
================================================================

Release 1.1 is the duty-cycle ECO of release 1.0's routed layout
(``runs/pd-eco-duty.rst``). It was judged in a clean clone of commit
a55916c, in two runs on the same build. Later commits add documents and
the ECO configuration's rows of ``runs/signoff.csv``, which the first run
recorded.

Release 1.1 is the 90 MHz product. It is not signed off against one
target. The switchover requirement asks that no high or low phase at the
mux output be shorter than half a clk_hi period (5.5555 ns), and the
steady clk_hi high phase there is 5.5538 ns at ss and 5.5540 ns at ff,
1.7 ps and 1.5 ps short. The ECO cut that miss from 48.0 ps and 14.0 ps.
It stays open on ``signoff/pending`` (row switchover_phase) after three
recorded attempts, because the kit's cell sizes move the mux's rise-fall
difference in steps of 2 to 7 ps (``runs/pd-eco-duty.rst``). Every other
target is met.

The ECO (``make duty``, ``eco/duty.tcl``) starts from release 1.0's
routed database, the one that ``make final`` builds and that was first
built at commit c8b970c. It adds an inverter pair ahead of
``u_clock_mux.u_func_gate`` and routes it, and the sign-off command's
frozen check holds the logic, pins, pin order, outline, placement and
clock tree of release 1.0 with only those cells excepted. The hand-off
views now come from the ECO's layout, and their SPEF is the extraction
that the sign-off run timed.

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

Targets and results
-------------------

Every figure comes from ``make signoff`` of release-1.1 on a clean clone
of commit a55916c (above), on the duty-cycle ECO of release 1.0's layout,
unless the run column names another run or commit. A name after the
comma is the check of the sign-off command or the project's own make
target that gave the figure. Slacks are the worst in ns.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - target
     - specification
     - measured
     - run
   * - clk_core at 90 MHz, func_hi
     - 11.111 ns, 3% uncertainty
     - setup slack +1.070 ns at ss
     - release-1.1
   * - clk_core at 60 MHz, func_lo
     - 16.667 ns
     - setup slack +2.690 ns at ss
     - release-1.1
   * - scan_shift
     - 40 ns
     - setup slack +2.690 ns at ss
     - release-1.1
   * - hold, every mode
     - 50 ps uncertainty
     - +0.132 ns at ff, +0.529 at ss
     - release-1.1
   * - sample inputs, func_hi
     - max 5.0, min 1.5 ns at the pin
     - setup +4.263 ss, +5.517 ff; hold +0.543 ss, +1.010 ff
     - release-1.1, port-budgets
   * - sample inputs, func_lo
     - max 7.5, min 1.5 ns at the pin
     - setup +7.138 ss, +8.404 ff; hold +0.556 ss, +1.011 ff
     - release-1.1, port-budgets
   * - sample input hold buffering
     - none
     - 2 to 7 cells from pin to register, at most 2.39 ns at ss, 0.84 ns at ff
     - release-1.1, port-budgets
   * - readout, rd_ready
     - in 9 ns, min 1.0 ns
     - setup +4.939 ss, +8.557 ff; hold +2.286 ss, +1.434 ff
     - release-1.1, port-budgets
   * - readout, outputs
     - out 10 ns, min 1.0 ns
     - setup +6.285 ss, +8.314 ff; hold +1.969 ss, +1.292 ff
     - release-1.1, port-budgets
   * - pass-through, pt_in
     - in 8 ns, two stages
     - setup +8.657 ss, +10.464 ff; hold +0.577 ss, +0.153 ff; two stages on every bit
     - release-1.1, port-budgets and passthrough
   * - pass-through, pt_out
     - out 9 ns
     - setup +7.642 ss, +9.489 ff; hold +0.826 ss, +0.235 ff
     - release-1.1, port-budgets
   * - insertion delay, clk_core
     - 3.5 ns, mux included
     - 3.135 func_hi, 3.121 func_lo, 2.703 scan_shift (ss, late derate); plan 3.2
     - release-1.1, clock-report
   * - insertion delay, others
     - 3.5 ns
     - 2.052 clk_sys, 0.448 and 0.430 mux legs
     - release-1.1, clock-report
   * - insertion, second placement
     - repeat within 0.1 ns
     - 2.844 against 2.787 routed, channel cap 30% against 25% (flow extraction)
     - pd-clock-repeat (c8b970c)
   * - skew
     - 0.6 ns per domain
     - 0.473 clk_core, 0.154 clk_sys, 0.279 mux legs
     - release-1.1, clock-report
   * - throughput
     - one sample per clock
     - 1000 samples per 1000 cycles
     - release-1.1, bench
   * - size
     - about 35,000 cells
     - 34,062 synthesized at TAPS = 6, 42,213 placed with buffers and taps
     - release-1.1
   * - outline
     - 46% start, 1.4:1, frozen
     - 45.98%, 2,831.76 x 2,023.68 um core; die 5,833,595 um2
     - release-1.1, goals
   * - pins
     - samples and clocks west, readout east, pass-through south to north
     - as specified, 337 signal pins in doc/pin_order.txt
     - release-1.1, rebuilt and floorplan check
   * - layers
     - signals met1 to met4, power met4 and met5
     - as specified
     - release-1.1
   * - static IR drop
     - 3% per rail, 5 mW per SRAM
     - 0.227% (4.09 mV) VPWR, 0.223% (4.02 mV) VGND, fed at the met5 strap ends
     - release-1.1, ir
   * - power, workload at tt
     - none
     - 128.4 mW, 79.8 mW of it SRAMs
     - release-1.1, power
   * - DRC, LVS
     - clean
     - 0 markers, clean
     - release-1.1
   * - switchover, phases
     - no phase under half a clk_hi period, 5.5555 ns, at the mux output
     - shortest 5.5538 ns at ss and 5.5540 ns at ff (clk_hi high), 1.7 and 1.5 ps short, open; no switch adds a shorter phase (release 1.0: 5.5075 and 5.5415 ns)
     - release-1.1, switchover-timed
   * - switchover, first frame
     - equal to the model after each switch
     - equal on the RTL and the ECO's netlist
     - release-1.1, switchover-bench
   * - mux duty-cycle distortion (the ECO's own target)
     - at most 5 ps rise-fall on clk_hi and clk_lo at the mux output
     - clk_hi +1.7 ss, +1.5 ff; clk_lo -4.3 ss, +2.2 ff; scan_clk +23.8 ss (not judged)
     - release-1.1, duty-stages
   * - hand-off views
     - GDS, netlist, LEF, constraints of three modes, pin order
     - SDC per mode with the project's slack in all six mode and corner pairs, SPEF equal to sign-off's, slack equal to sign-off's figures, six Liberty views with the LEF's pins, pin order equal to the committed table
     - release-1.1, handoff
