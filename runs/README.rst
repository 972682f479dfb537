Runs
====

The table lists every run of the flow that decided something. Figures come
from the run named in the first column, at the slow corner (ss_100C_1v60,
maximum RC) unless the column says otherwise. Records of the runs that
decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func_hi (ns)
     - TNS func_hi (ns)
     - WNS func_lo (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-taps4
     - 52fe485
     - synthesis
     - -0.42 (estimate)
     -
     -
     -
     -
     -
     - 27,968
     - 2,577,353
   * - synth-taps6
     - 7e3329a
     - synthesis
     - -0.38 (estimate)
     -
     -
     -
     -
     -
     - 34,070
     - 2,634,679
   * - pd-tree-trial
     - 269e957
     - clock tree, no repair
     - -0.118
     - -0.118
     - 3.068
     - -1.785
     -
     -
     -
     -
   * - pd-clock-tree
     - fc62d8e
     - clock tree and repair
     - 0.733
     - 0.000
     - 2.848
     - 0.150
     -
     -
     -
     -
   * - pd-route run 1
     - fc62d8e
     - global route
     - 0.331
     - 0.000
     - 2.848
     - 0.150
     - 9,762
     -
     -
     -
   * - pd-route run 6
     - fc62d8e
     - global route
     - 0.859
     - 0.000
     - 3.027
     - 0.150
     - 1
     -
     -
     -
   * - pd-route final
     - fc62d8e
     - GDS (extracted)
     - 0.624
     - 0.000
     - 3.013
     - 0.146 (ff)
     - 1
     - 0
     - 42,727
     - 2,731,765
   * - pd-eco
     - fc62d8e
     - ECO, GDS (extracted)
     - 0.617
     - 0.000
     - 3.014
     - 0.172 (ff)
     - 0
     - 0
     -
     -
   * - signoff-1
     - fc62d8e
     - sign-off (FAIL: crossings, rtl)
     - 0.633
     - 0.000
     - 3.030
     - 0.134 (ff)
     - 1
     - 0
     - 42,727
     - 2,731,765
   * - signoff-2
     - 4550999
     - sign-off (PASS)
     - 0.633
     - 0.000
     - 3.030
     - 0.134 (ff)
     - 1
     - 0
     - 42,727
     - 2,731,765
   * - pd-clock-trunk
     - 8b713a3
     - clock tree and repair
     - 0.546
     - 0.000
     - 2.725
     - 0.151 (ff)
     -
     -
     -
     -
   * - signoff-3
     - 12e444b
     - sign-off, stopped (FAIL: electrical)
     - 1.000
     - 0.000
     - 2.700
     - 0.147 (ff)
     -
     -
     -
     -
   * - pd-clock-repeat
     - c8b970c
     - clock tree and repair, channel cap 30%
     - 0.687
     - 0.000
     - 2.663
     - 0.124 (ff)
     -
     -
     -
     -
   * - signoff-4
     - c8b970c
     - sign-off (PASS)
     - 1.070
     - 0.000
     - 2.690
     - 0.132 (ff)
     - 3
     - 0
     - 42,211
     - 2,743,587
   * - release-1.0
     - b442337
     - clean clone, sign-off and release bars (PASS)
     - 1.070
     - 0.000
     - 2.690
     - 0.132 (ff)
     - 3
     - 0
     - 42,211
     - 2,743,587
   * - release-1.1
     - a55916c
     - duty-cycle ECO, clean clone, sign-off PASS, switchover_phase open
     - 1.070
     - 0.000
     - 2.690
     - 0.132 (ff)
     - 3 (release 1.0's global route)
     - 0
     - 42,213
     - 2,743,605
   * - grade-100-plain
     - 0a1eb6b
     - 100 MHz grade, routed, no closure (sign-off parasitics, slack, clocks)
     - 0.792
     - 0.000
     - 2.464
     - 0.118 (ff)
     -
     -
     -
     -
   * - grade-100-attempt1
     - 6c6be41
     - closure stage on sign-off's extraction, whole sign-off FAIL on electrical
     - 0.554
     - 0.000
     - 2.464
     - 0.113 (ff)
     -
     - 0
     - 44,808
     - 2,745,846
   * - grade-100-attempt2
     - b3a5e21
     - closure stage with slew repair (sign-off parasitics, slack, electrical)
     - 0.561
     - 0.000
     - 2.464
     - 0.113 (ff)
     -
     -
     -
     -
   * - release-1.2
     - 675781a
     - 100 MHz grade, clean clone, sign-off PASS, switchover_phase_100 and duty_cycle_100 open
     - 0.561
     - 0.000
     - 2.464
     - 0.113 (ff)
     -
     - 0
     - 44,811
     - 2,745,856
   * - power-100-attempt1
     - ee3bd4d with changes
     - grade: tree at its cause and power recovery, closure stage (router extraction)
     - 0.009
     - 0.000
     - 2.433
     - 0.081 (ff)
     -
     -
     -
     -
   * - power-100-attempt3a
     - ee3bd4d with changes
     - grade: tree at its cause, hold margin, duty pair (sign-off parasitics, slack, clocks, power, electrical)
     - 0.591
     - 0.000
     - 2.513
     - 0.132 (ff)
     -
     -
     -
     -
   * - power-100-attempt3b
     - ee3bd4d with changes
     - attempt 3a with the closure stage guard on trunk nets
     - 0.577
     - 0.000
     - 2.513
     - 0.132 (ff)
     -
     -
     -
     -
   * - power-100-attempt3c
     - ee3bd4d with changes
     - attempt 3b with the channel taps on two stops
     - 0.727
     - 0.000
     - 2.513
     - 0.151 (ff)
     -
     -
     -
     -
   * - release-1.3
     - d37654d
     - 100 MHz grade, clean clone, sign-off PASS, switchover_phase_100, duty_cycle_100 and logic_power_100 open
     - 0.727
     - 0.000
     - 2.513
     - 0.151 (ff)
     -
     - 0
     - 45,212
     - 2,744,662
   * - compact-a1
     - 9df5cc0 with changes
     - compact derivative, plan outline (4.158 mm²), global route
     - 0.883
     - 0.000
     - 2.660
     - 0.200 (ff)
     - 91
     - -
     - -
     - -
   * - compact-a2
     - 9df5cc0 with changes
     - margins capped at 30%, global route
     - 1.007
     - 0.000
     - 2.650
     - 0.200 (ff)
     - 55
     - -
     - -
     - -
   * - compact-a3 (c3, c5)
     - a32858e (c5)
     - east strip 84 um, readout pins at 6.8 um (4.199 mm²), routed and closed, sign-off parasitics
     - 0.761
     - 0.000
     - 2.605
     - 0.137 (ff)
     - 2
     - 0
     - 43,890
     - 2,741,383
   * - compact-c4
     - a32858e with changes
     - closure without changes at SRAM clock pins (dropped)
     - 0.761
     - 0.000
     - 2.605
     - 0.137 (ff)
     - -
     - -
     - -
     - -
   * - grade-14b (g14e)
     - a32858e
     - grade on release 1.2's duty pair, closure with hold repair, sign-off parasitics
     - 0.507
     - 0.000
     - 2.459
     - 0.137 (ff)
     - -
     - -
     - -
     - -
   * - grade-14a
     - 9df5cc0 with changes
     - grade on release 1.2's duty pair, closure without hold repair
     - 0.507
     - 0.000
     - 2.459
     - 0.098 (ff)
     - -
     - -
     - -
     - -
   * - release-1.4
     - 1e3f500
     - clean clone, make signoff: release 1.1, grade and derivative OPEN; figures of the derivative (the grade: 0.507, TNS 0, 2.459, 0.137 ff, 45,454 cells)
     - 0.761
     - 0.000
     - 2.605
     - 0.137 (ff)
     - 2
     - 0
     - 43,890
     - 2,741,383
   * - gated-b
     - 4148430
     - clock gating ECO, sign-off FAIL on electrical (scan_en branches)
     - 1.070
     - 0.000
     - 2.690
     - 0.119 (ff)
     - -
     - 0
     - 42,243
     - -
   * - gated-e
     - 1bb5095
     - clock gating ECO, sign-off PASS
     - 1.070
     - 0.000
     - 2.690
     - 0.119 (ff)
     - -
     - 0
     - 42,262
     - 2,744,179
   * - release-1.5
     - 529ccc3
     - clean clone, make signoff: release 1.1, the ECO, grade and derivative OPEN; figures of the ECO
     - 1.070
     - 0.000
     - 2.690
     - 0.119 (ff)
     - -
     - 0
     - 42,262
     - 2,744,179
   * - grade-16-1
     - bbc04ae
     - gated grade, closure as release 1.4, sign-off run
     - 0.193
     - 0.000
     - 2.075
     - 0.142 (ff)
     - 2 tracks, free
     - 0
     - 34,339
     -
   * - grade-16-2
     - 3554cc1
     - gated grade, closure bounded both ways, sign-off run
     - 0.430
     - 0.000
     -
     - 0.184 (ff)
     - 2 tracks, free
     - 0
     - 34,339
     -
   * - grade-16-3
     - af1331c
     - gated grade, closure bound on added delay, sign-off parasitics, slack and power
     - 0.431
     - 0.000
     - 2.075
     - 0.179 (ff)
     - 2 tracks, free
     - -
     - 34,339
     -
   * - compact-16-0
     - f217a24
     - gated derivative on a wrong netlist (34,159 cells), sign-off run, dropped
     - 0.766
     - 0.000
     - 2.580
     - 0.140 (ff)
     - 2 tracks, free
     - 0
     - 34,151
     -
   * - compact-16-band
     - af1331c
     - gated derivative, readout band, sign-off parasitics, slack and power
     - 1.031
     - 0.000
     - 2.824
     - 0.180 (ff)
     - 9 tracks, free
     - -
     - 35,555
     -
   * - release-1.6
     - 1ec3eb8
     - clean clone, make signoff: release 1.1, the ECO and the grade OPEN, the derivative FAILED (electrical); figures of the grade
     - 0.431
     - 0.000
     - 2.075
     - 0.179 (ff)
     - 2 tracks, free
     - 0
     - 43,656
     -
   * - mend-1-grade
     - e700d2f
     - grade from the mended RTL, closure as release 1.6, sign-off parasitics, slack, electrical, clocks
     - 0.138
     - 0.000
     - -
     - 0.172 (ff)
     - -
     - -
     - 34,891
     - -
   * - mend-1-gated
     - e700d2f
     - release 1.5's ECO on the first rebuild of release 1.1, same checks with frozen; electrical failed
     - 0.197
     - 0.000
     - -
     - 0.136 (ff)
     - -
     - -
     - 33,538
     - -
   * - mend-2-grade
     - c01e343
     - grade, closure bound by the setup floor (the derivative's closure as mend-1, +0.604)
     - 0.405
     - 0.000
     - -
     - 0.187 (ff)
     - -
     - -
     - 34,891
     - -
   * - mend-4
     - c01e343 in part
     - release 1.0 with the SRAM clock latency; release 1.1 and 1.5 failed electrical
     - 0.575
     - 0.000
     - -
     - 0.124 (ff)
     - -
     - -
     - 33,538
     - -
   * - mend-5
     - c01e343
     - release 1.0 with a slew margin, a scan_en buffer per gate; release 1.5
     - 0.744
     - 0.000
     - -
     - 0.121 (ff)
     - -
     - -
     - 33,538
     - -
   * - release-1.7
     - 1c64e50, 7990558
     - clone, make signoff: release 1.1, the grade and the derivative OPEN after the row updates, release 1.5 rebuilt (mend-6); figures of release 1.5
     - 0.744
     - 0.000
     - 2.671
     - 0.121 (ff)
     - -
     - 0
     - 42,765
     - -
   * - queue-1.0
     - 2bb62c9
     - release 1.0 and 1.1 with split gate feeds, two east gate stops, leg buffers at the mux gates and a setup margin of 0.95; release 1.5's feed rule; figures of release 1.1
     - 1.287
     - 0.000
     - 2.542
     - 0.132 (ff)
     - -
     - 0
     - 43,019
     - -
   * - queue-compact
     - e153961
     - derivative with buffer port stops, 150 um gate span, two east stops, the closure's pairs, setup margin 0.55, pair inv_2 and clkinv_2
     - 0.808
     - 0.000
     - 2.569
     - 0.159 (ff)
     - -
     - 0
     - 44,543
     - -
   * - queue-grade
     - 9fbc063
     - grade with the closure on both ends of each path, driver resizes and six passes, mux fence 40 um
     - 0.424
     - 0.000
     - 1.892
     - 0.181 (ff)
     - -
     - 0
     - 44,306
     - -
   * - release-1.8
     - 2bb62c9, fc30b43
     - clones, make signoff-product of each product: release 1.1, release 1.5, the grade and the derivative OPEN; figures of release 1.5
     - 1.272
     - 0.000
     - 2.542
     - 0.132 (ff)
     - -
     - 0
     - 43,088
     - -

   * - legload
     - 96c0b8a
     - release 1.1's duty-cycle ECO with the clk_hi pin's other loads resized, partial sign-off
     - 1.287
     - 0.000
     - 2.571
     - 0.132 (ff)
     - -
     - -
     - -
     - -
   * - grade-density
     - 869510a
     - grade at 80% density, clkinv_4 channel and east taps, closure removals bounded by the feeding net, partial sign-off
     - 0.542
     - 0.000
     - 2.058
     - 0.184 (ff)
     - -
     - 0
     - -
     - -
   * - compact-repair
     - 69bd2a0
     - derivative with repairs behind the tree at 0.3 ns, port gate enables at 0.55 ns, power weighed, partial sign-off
     - 0.564
     - 0.000
     - 2.580
     - 0.180 (ff)
     - -
     - -
     - -
     - -
   * - compact-density
     - abb12ea
     - derivative at 80% density, 40 um mux fence, clkinv_4 taps, closure aimed at 3.04 ns, partial sign-off
     - 0.539
     - 0.000
     - 2.552
     - 0.132 (ff)
     - 45 gcell edges, free tracks
     - 0
     - -
     - -
   * - release-1.9
     - fcc9af7, 869510a, b44825f
     - clones, make signoff-product of each product: release 1.1, release 1.5, the grade and the derivative OPEN; figures of release 1.5
     - 1.272
     - 0.000
     - 2.571
     - 0.132 (ff)
     - -
     - 0
     - 43,088
     - -
   * - make-signoff
     - 8c6da37
     - clean clone, whole make signoff: release 1.1, 1.5 and the grade OPEN (each SIGNOFF PASS), derivative not ended; figures of the grade
     - 0.542
     - 0.000
     - 2.058
     - 0.184 (ff)
     - -
     - 0
     - -
     - -

Run make-signoff is recorded in runs/make-signoff.rst, with the rebuilds
of the grade and the derivative at 98ad11c, alone and as ``make signoff``
built them there.

Release 1.9's layout runs are recorded in runs/pd-power-phase.rst; each
row there was judged on sign-off's parasitics, slack, clock, power and
electrical checks in a clone of its own.

Release 1.8's layout runs are recorded in runs/pd-readout-queue.rst;
each row there is one product judged on sign-off's parasitics, slack,
electrical and clock checks in a clone of its own, and the judged DEFs
equal those of release 1.8's sign-off runs byte for byte.

Release 1.7's layout runs are recorded in runs/pd-port-mend.rst; the
rows give one product each, on sign-off's parasitics, slack, electrical
and clock checks, and runs mend-3 (the duty-cycle ECO stopped in
legalization) and mend-6 (release 1.5's inverted feeds, the insertion
that ``make signoff`` judged) are described there.

Release 1.6's runs of the gated grade and derivative are recorded in
runs/pd-gate-derivatives.rst; their WNS columns are sign-off's on its
parasitics, and the derivative's floorplan trials (no region, a region
over the east strip, the FIFO's read side in it) were judged at placement
and on the trial tree and are not rows of their own.

The clock gating ECO's runs are recorded in runs/pd-eco-gate.rst. Its
runs a, c and d were judged on the router's extraction alone and reached
no sign-off run; each ECO routes only its changed nets, so the overflow
column does not apply.

The compact derivative's rows are recorded in runs/pd-compact.rst; the
overflow column gives the tracks over the adjusted capacity at the flow's
global route. grade-14a and grade-14b rebuild the grade for release 1.4
(runs/pd-compact.rst, section Grade).

The grade's WNS columns are at 10.000 ns (runs/pd-grade-100.rst), and its
attempts are recorded there and in runs/pd-power-100.rst, whose attempt
runs were made on commit ee3bd4d with the changes that it describes in
the working tree. Its area is the cell and macro area that
the sign-off run reports.

The duty-cycle ECO's three attempts (runs/pd-eco-duty.rst) were judged on
the mux's phases with the sign-off command's parasitics and frozen checks
alone, and reached no whole sign-off run of their own.

RTL freeze
----------

The RTL was frozen at commit 4550999, after the first whole sign-off run.
From then on an RTL change needs a reason from a report, a review or a
failing test. The outline is fixed at that commit's core of
2,831.76 x 2,023.68 um in ``flow/floorplan.tcl``.

Release history
---------------

Releases 1.0 to 1.7 were judged in a clean clone of their commit by
``make signoff``, and releases 1.8 and 1.9 by each product's make in a
clone of its own. Each release's record beside this file
(``runs/release-1.0.rst`` to ``runs/release-1.9.rst``) gives the runs,
the checks and the figures, and ``runs/make-signoff.rst`` the settings
that ``make signoff`` passed from one product's make to another's.
Figures are in ns at ss unless marked ff, insertion is under the late
derate, the mux rise-fall difference is in ps, and an interface gives
setup / hold slack (``make port-budgets``).

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit b442337. Its RTL, constraints and flow are those of
commit c8b970c, whose layout signoff-4 signed off, and it adds the
hand-off views, the timed switchover and the committed pin order. Run
release-1.0 rebuilt every level from synthesis and gave SIGNOFF PASS with
signoff-4's figures to the last digit (setup +1.070 in func_hi, hold
+0.132 ff, clk_core insertion 2.971 and skew 0.473, 128.4 mW at tt), then
passed the release bars. Its steady clk_hi high phase at the mux output
was 5.5075 ns at ss and 5.5415 ns at ff, under half a clk_hi period
(5.5555 ns). ``make final`` still builds its routed database, on which
release 1.1's ECO starts.

Release 1.1
~~~~~~~~~~~

Release 1.1 is release 1.0's routed layout with a duty-cycle ECO on the
clock mux (``make duty``, ``runs/pd-eco-duty.rst``), an inverter pair of
inv_6 and clkinv_4 ahead of ``u_clock_mux.u_func_gate``. The ECO cut the
switchover miss from 48.0 ps and 14.0 ps to 1.7 ps and 1.5 ps. The
remaining miss stays open as switchover_phase, because the kit's cell
sizes move the mux's rise-fall difference in steps of 2 to 7 ps. Run
release-1.1 on commit a55916c gave SIGNOFF PASS and passed the release
bars. Release 1.1 was the 90 MHz product until release 1.5, and every
later ``make signoff`` rebuilt it with an equal DEF. Its figures, from run
release-1.1:

=================== ============================ =================================
target              specification                release 1.1, run release-1.1
=================== ============================ =================================
setup, func_hi      11.111 ns                    +1.070
setup, func_lo      16.667 ns                    +2.690
setup, scan_shift   40 ns                        +2.690
hold, every mode    50 ps uncertainty            +0.529, +0.132 ff
sample in, func_hi  max 5.0, min 1.5 ns          +4.263 / +0.543, ff hold +1.010
sample in, func_lo  max 7.5, min 1.5 ns          +7.138 / +0.556, ff hold +1.011
rd_ready            in 9, min 1.0 ns             +4.939 / +2.286
readout outputs     out 10, min 1.0 ns           +6.285 / +1.969
pt_in               in 8 ns, two stages          +8.657 / +0.577, ff hold +0.153
pt_out              out 9 ns                     +7.642 / +0.826
insertion, clk_core 3.5 ns (plan 3.2)            3.135 func_hi, 3.121 func_lo
skew, clk_core      0.6 ns                       0.473, 0.156 ff
skew, clk_sys       0.6 ns                       0.154
throughput          a sample per clock           1000 per 1000 cycles
size                about 35,000 cells           34,062 synthesized, 42,213 placed
die                 frozen                       2,852.00 x 2,045.44 um, 5.834 mm²
pins                edge and order of            337 signal pins
                    doc/pin_order.txt
static IR drop      3% per rail                  0.227%
power at tt         reported                     128.4 mW
wire length         reported                     2.416 m
DRC, LVS            clean                        0 markers, clean
switchover phases   half a clk_hi period         5.5538, 5.5540 ff, open
first frame         equal to the model           equal, RTL and netlist
mux rise-fall       5 ps, both legs              clk_hi +1.7, +1.5 ff; clk_lo -4.3,
                                                 +2.2 ff
hand-off views      GDS, netlists, LEF, SDC,     every check passes
                    pin order
=================== ============================ =================================

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the 100 MHz grade for front ends that sample at 100 MS/s
(``runs/pd-grade-100.rst``). It is the same RTL built with ``make
GRADE=100`` at a clk_hi period of 10.000 ns, on release 1.1's outline and
pins, so it is a drop-in for release 1.1. Its own closure stage (``make
GRADE=100 close``) balances the clk_core branches on sign-off's
extraction, which took the skew from 0.384 to 0.198 ns (runs
grade-100-plain, grade-100-attempt1, whose whole sign-off run failed on
electrical, and grade-100-attempt2). Run release-1.2 on commit 675781a
gave SIGNOFF PASS with setup +0.561, hold +0.113 ff and 142.4 mW at tt,
and left switchover_phase_100 and duty_cycle_100 open. Commit 239fd9d
mended a hand-off fault target that had passed on the grade's layout.

Release 1.3
~~~~~~~~~~~

Release 1.3 rebuilds the grade to recover power and clock-tree margin
(``runs/pd-power-100.rst``): a trunk that feeds its clock gates and
channel taps from lighter stops, a higher hold margin and a new duty-cycle
pair, inv_4 and clkinv_4 (runs power-100-attempt1 and power-100-attempt3a
to power-100-attempt3c). Run release-1.3 on commit d37654d gave SIGNOFF
PASS with setup +0.727 and hold +0.151 ff. Its logic power at tt, 53.5 mW
against 48.4 mW, opened logic_power_100, and 22.9 mW of it is the
registers' clock pins. The new pair left clk_hi's rise-fall difference at
the mux output at +11.0 ps at ss.

Release 1.4
~~~~~~~~~~~

Release 1.4, commit 1e3f500, adds the compact derivative and rebuilds the
grade on release 1.2's duty-cycle pair. The derivative's outline was
derived from the frozen netlist and release 1.1's SRAM field. Of three
floorplans judged at global route, the first two overflowed (under the
west column, then beside the readout pins), and the third, with the
margins' density capped, an 84 um east strip and the readout pins at twice
the pitch, routed with no violation on a 4.199 mm² die (runs compact-a1,
compact-a2 and compact-a3). It meets the derivative's setup, hold and skew
floors, and misses its 3.2 ns insertion plan by 0.16 ns and the 5 ps duty
limit on clk_hi at ss. The grade goes back to release 1.2's pair, which
beat release 1.3's on the routed layouts, and its closure stage now
repairs hold on sign-off's parasitics (runs grade-14a and grade-14b). Its
skew of 0.253 ns opened clock_skew_100. Run release-1.4 gave SIGNOFF PASS
for both, and run release-1.5 rebuilt both with equal DEFs and gave their
figures again. The records are ``runs/pd-compact.rst``,
``runs/register-hold-100.rst`` and ``runs/release-1.4.rst``. Run
release-1.4 also gave:

=================== ==================== =============================== ===============================
figure              specification        100 MHz grade                   compact derivative
=================== ==================== =============================== ===============================
sample in, func_hi  max 5.0, min 1.5 ns  +0.922 / +0.730, ff hold +1.056 +2.025 / +0.742, ff hold +1.069
sample in, func_lo  max 7.5, min 1.5 ns  +4.902 / +0.711, ff hold +1.046 +4.895 / +0.764, ff hold +1.071
rd_ready            in 9, min 1.0 ns     +3.640 / +3.254                 +5.417 / +1.428
readout outputs     out 10, min 1.0 ns   +5.954 / +2.605                 +7.433 / +1.770
pt_in               in 8 ns, two stages  +9.657 / +0.746, ff hold +0.236 +9.484 / +0.778, ff hold +0.235
pt_out              out 9 ns             +7.261 / +1.655                 +7.153 / +1.501
wire length         reported             2.479 m                         2.490 m
DRC                 clean                0 markers                       0 markers
=================== ==================== =============================== ===============================

Release 1.5
~~~~~~~~~~~

Release 1.5, commit 529ccc3, is the 90 MHz product: release 1.1's routed
layout with an ECO that gates the clock of each SRAM port (``make gated``,
from the patch ``eco/gate.patch`` to a copy of the RTL), a drop-in for
release 1.1. It stops each port's clock in the cycles that do not access
it. A gate stays open for the edge after the port's last access, so that
the macro latches csb high before its clock stops (DR-16 in
``doc/design_review.rst``), and the enables are built from registers that
already exist, so the ECO adds no flop. The 16 gates stand within 20 um of
their pins, because a cell placed at the macro's origin, as release 1.3's
closure placed it, lands 0.11 to 0.18 ns later on the routed wire than on
the estimate (R7-2 in the same review). Fed from earlier points of their
branches, the gated pins keep release 1.1's insertion delay and skew. The
block draws 97.0 mW at tt instead of 128.4 mW, and the SRAMs' Liberty
power of 8.43 mW equals the prediction from the port-enable duty counted
on the RTL. Run gated-b failed sign-off's electrical check on the gates'
scan_en branches, and run gated-e, which takes each gate's scan_en from
the nearest scan register's leaf, passed. Run release-1.5 gave SIGNOFF
PASS, with switchover_phase still open, and passed the release bars. The
records are ``runs/pd-eco-gate.rst`` and ``runs/release-1.5.rst``. Run
release-1.5 also gave:

=================== ==================== ===============================
figure              specification        release 1.5
=================== ==================== ===============================
sample in, func_hi  max 5.0, min 1.5 ns  +4.264 / +0.543, ff hold +1.010
sample in, func_lo  max 7.5, min 1.5 ns  +7.138 / +0.556, ff hold +1.011
rd_ready            in 9, min 1.0 ns     +4.934 / +2.294
readout outputs     out 10, min 1.0 ns   +6.288 / +1.966
pt_in               in 8 ns, two stages  +8.654 / +0.578, ff hold +0.153
pt_out              out 9 ns             +7.642 / +0.822
wire length         reported             2.428 m
DRC                 clean                0 markers
=================== ==================== ===============================

Release 1.7
~~~~~~~~~~~

Release 1.7 mends two defects at the ports in ``rtl/``: a run start
request carried by the frame start that begins a run was lost, and a core
reset could put a word of a finished readout on the readout port, because
the FIFO's pointer copies and the reset watchers were unordered
synchronizers of two flops (the copies now take three). Tests that fail
without the mend came first: the generated case backpressure and ``make
fifo-reset``. All four products were laid out again. The derivative's
port taps hang on trunk stops of their own, which mended release 1.6's
electrical failure; the closure stage keeps the setup slack of the paths
that a branch launches above the product's floor; release 1.0's flow
gives the SRAM clock pins an early latency before the tree and keeps a
slew margin; release 1.5's ECO repairs with a margin, buffers every
gate's scan_en and may feed a gate from an inverted point. ``make
signoff`` gave SIGNOFF PASS for every product; release 1.5's first ECO
failed its own clock report (insertion 3.577 ns against 3.5 ns) and was
built and judged again, and the grade's rows that its layout now meets
came off the list. The records are ``runs/pd-port-mend.rst`` and
``runs/release-1.7.rst``.

Release 1.8
~~~~~~~~~~~

Release 1.8 gives ``pca_readout`` a queue of two words in front of the
readout FIFO, so that its reads run two words ahead of the room that
clk_core sees. Since release 1.7's three-flop read pointer copy, the host
had seen a clk_sys cycle without a word now and then at clk_lo with
rd_ready held high. The test came first (``make readout-pace``). All four
products were laid out again, and the layouts take back the figures that
release 1.7's had made worse than release 1.6's: release 1.0's trunk
feeds its gates as the grade's does and ends 0.23 ns earlier, release
1.5's gates are fed inside the registers' range (insertion 3.101 ns), the
clock legs' buffers stand at the mux gates, the grade's closure judges
both ends of each path (skew 0.303 ns), and the derivative's port stops
are buffers (insertion 3.185 ns, rise-fall within 5 ps). Release 1.8 was
not judged by one ``make signoff`` in a clean clone: each product ran
``make signoff-product`` in a clone of its own, and a further clone of
the final scripts rebuilt every layout with DEFs equal to the judged
ones. The records are ``runs/pd-readout-queue.rst`` and
``runs/release-1.8.rst``.

Release 1.9
~~~~~~~~~~~

Release 1.9 takes back three figures that release 1.8's layouts had made
worse than the ones their open rows stood with. Release 1.1's duty-cycle
ECO resizes the clk_hi pin's two other loads, which lifts the clk_hi
leg's rise-fall difference at the mux output alone, so that the worst
steady clk_hi phase is 0.6 ps (ss) and 1.0 ps (ff) short of half a period
in release 1.1 and 1.5. The grade and the derivative place their cells
at 80% density, which cuts the switching of their wires: the grade's
logic power fell from 54.19 to 52.46 mW and the derivative's power in
all but the SRAMs from 52.51 to 50.31 mW. The open-items check now
fails a row whose figure is worse than the one it stands with. Each
product ran ``make signoff-product`` in a clone of its own, and a clone
of the final scripts rebuilt release 1.0, 1.1, 1.5 and the grade with
equal DEFs. The records are ``runs/pd-power-phase.rst`` and
``runs/release-1.9.rst``.

``make signoff`` started the grade's and the derivative's makes from
release 1.1's, which passed them release 1.1's slew margin, so that from
a clean checkout they built other layouts than the judged ones, and the
grade's failed sign-off's slew limit at its port taps. Each product now
sets every variable that it exports, and ``make product-env`` compares
each product's settings alone and started from another product's make.
Under ``make signoff`` the fixed flow builds the same layouts byte for
byte as each product's make alone, which give the recorded figures, and
its whole run gave release 1.1, release 1.5 and the grade OPEN, each
with SIGNOFF PASS; the derivative's part had not ended when the record
(``runs/make-signoff.rst``) was written.
