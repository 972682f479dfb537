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
