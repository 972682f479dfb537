Switchover results
==================

The switchover simulation was run by ``make own-checks`` on the RTL of
commit 4550999 and on the final netlist of its routed layout, with the
kit's cell models without delays and phases measured to 1 ps. It passes
when no high or low phase of clk_core is shorter than half a clk_hi
period (5.556 ns), no cycle has both mux legs on, every switch completes,
and the first frame after each switch equals the reference model.

=========================== ========= ========= ========== ==============
run                         phases    shortest  longest    result
                                      phase     stop
=========================== ========= ========= ========== ==============
mux and controller, RTL     17,279    5.556 ns  141.7 ns   PASS
mux and controller, netlist 17,085    5.556 ns  138.8 ns   PASS
switch case, RTL            5,424     5.555 ns             PASS, readouts
                                                           equal to model
switch case, netlist        5,424     5.555 ns             PASS, readouts
                                                           equal to model
=========================== ========= ========= ========== ==============

The mux-and-controller runs switch from clk_hi to clk_lo and back, abandon
a request before its switch starts, reverse rate_sel during a switch and
assert core reset during a switch, in six rounds with random phases of the
two clocks. The switch case of the testbench makes three switches each way
in the middle of a run and compares every readout word with the model. Its
shortest phase of 5.555 ns is clk_hi's own half period on the bench's 1 ps
grid. Both runs failed, as they must, with the interlock and the settle
count forced off in the netlist (72 and 58 errors).

The duty-cycle distortion of the mux was read from timing on the routed
layout at the output of ``u_clock_mux.u_core_merge``:

=========== ========== ====================== ======================
leg         corner     rise / fall, late (ns) high phase changed by
=========== ========== ====================== ======================
clk_hi      ss         0.657 / 0.606          -0.051 ns
clk_hi      ff         0.234 / 0.211          -0.023 ns
clk_lo      ss         0.633 / 0.585          -0.048 ns
clk_lo      ff         0.232 / 0.203          -0.029 ns
scan_clk    ss         0.387 / 0.356          -0.031 ns
scan_clk    ff         0.143 / 0.126          -0.017 ns
=========== ========== ====================== ======================

The clk_hi high phase at the mux output is therefore 5.505 ns at ss in the
worst case, 0.9% of the period below half. The zero-delay simulation does
not show this distortion, which is why it is read from timing.

Timed switchover
----------------

The switchover was run once more on the final netlist with the routed
delays, at ss_100C_1v60 and ff_n40C_1v95, by ``make switchover-timed``.
The layout is that of commit c8b970c, and the bench is that of commit
232900b, which added it. ``make signoff`` from a clean clone of commit
b442337 (release-1.0) repeated both corners with the same phases. The router wrote
one SDF per corner from the final DEF, that corner's Liberty and
sign-off's SPEF, with only the clocks, the driving cells and the loads
set, so that both legs keep their arcs. scripts/cut_netlist.py cut 222
instances out of the final netlist: the mux, the rate controller, the core
reset synchronizer, the logic that feeds them, the output buffers of
rate_ack and core_ready, and the 11 cells from the clk_hi pin to the clock
pin of ``u_averager.w2_sum_i[21]$_DFF_P_`` (sdfxtp_1), the clk_core flop
with the latest clock arrival at ss. The clock gate in front of that leaf
was held enabled. The team simulator ran the cut with the kit's cell
models and their specify blocks, on the SDF's max values at ss and its min
values at ff. Every cell, path, wire and timing check of the cut's SDF was
applied at both corners::

  timed_sim: SDF max values, 221 of 221 cells, 379 of 379 paths, 446 of 446 wires, 555 of 555 checks applied, 26 path values empty, 0 negative delays clamped
  timed_sim: SDF min values, 221 of 221 cells, 379 of 379 paths, 446 of 446 wires, 555 of 555 checks applied, 26 path values empty, 0 negative delays clamped

The 26 empty values are the rising edge of the reset arcs (RESET_B to Q),
which the SDF leaves empty because a reset only pulls Q low. The cut
dropped 18 wires whose drivers lie outside it (the scan data inputs, the
leaf's D and its clock gate's enable, which the bench drives) and 2 wires
from the output buffers to the rate_ack and core_ready ports. Six data
cells of the rate controller and the mux logic (xor2, mux2) carry two
IOPATH rows for one pair of pins, one for each sense of the arc, and the
simulator takes the later row. None of them is on a clock path. In the ss
SPEF the only nets of the cut without extracted parasitics are the two
tie-cell nets.

Each run compared the delay from the clock pins with the SDF. They agree
to 0.1 ps, which shows that the delays act:

=========== ======================== =============== =============== ===============
corner      path                     simulated       SDF sum         timer, early
                                     rise / fall ps  rise / fall ps  rise / fall ps
=========== ======================== =============== =============== ===============
ss, max     clk_hi pin to mux output 584.2 / 536.2   584.2 / 536.2   579.2 / 525.4
ss, max     clk_lo pin to mux output 568.4 / 527.3   568.4 / 527.3   560.5 / 514.5
ss, max     clk_hi pin to leaf       2744.5 / 2734.4 2744.5 / 2734.4 2734.7 / 2723.2
ss, max     clk_lo pin to leaf       2728.7 / 2725.5 2728.7 / 2725.5 2716.0 / 2712.3
ff, min     clk_hi pin to mux output 197.9 / 183.9   197.9 / 183.9   198.0 / 184.0
ff, min     clk_lo pin to mux output 195.8 / 180.9   195.8 / 180.9   195.9 / 180.9
ff, min     clk_hi pin to leaf       990.4 / 1013.8  990.4 / 1013.8  990.5 / 1013.7
ff, min     clk_lo pin to leaf       988.3 / 1010.8  988.3 / 1010.8  988.4 / 1010.6
=========== ======================== =============== =============== ===============

The timer's early arrival, printed by scripts/write_sdf.tcl without
derates, equals the sum of the SDF's min values to 0.2 ps. At ss the run
takes the max values, which come from the later slews and are 5 to 13 ps
longer.

Steady phases
~~~~~~~~~~~~~

The bench clocks are ideal, so every steady phase of one kind had the
same length to 0.1 ps, and the shortest equals the longest:

=========== ====== ========== ============ ===========
corner      leg    point      high (ps)    low (ps)
=========== ====== ========== ============ ===========
ss          clk_hi mux output 5507.5       5603.5
ss          clk_hi leaf       5545.4       5565.6
ss          clk_lo mux output 8292.4       8374.6
ss          clk_lo leaf       8330.3       8336.7
ff          clk_hi mux output 5541.5       5569.5
ff          clk_hi leaf       5578.9       5532.1
ff          clk_lo mux output 8318.6       8348.4
ff          clk_lo leaf       8356.0       8311.0
=========== ====== ========== ============ ===========

Switches
~~~~~~~~

The run with seed 1 made eight switches at each corner. The offset is the
time from a clk_hi rise to the next clk_lo rise at the pins when rate_sel
changed, and the stop is the longest low phase at the mux output in the
switch. The shortest phases of every switch equal the steady phases of the
faster leg, so no switch adds a shorter phase:

====== ====== ========= ======== ============ ============ ============ ============
corner switch offset    stop     mux high     mux low      leaf high    leaf low
              (ps)      (ns)     (ps)         (ps)         (ps)         (ps)
====== ====== ========= ======== ============ ============ ============ ============
ss     1 to   9774.0    126.5    5507.5       5603.5       5545.4       5565.6
       clk_lo
ss     2 to   4320.0    65.1     5507.5       5603.5       5545.4       5565.6
       clk_hi
ss     3 to   9132.9    137.0    5507.5       5603.5       5545.4       5565.6
       clk_lo
ss     4 to   3683.9    65.8     5507.5       5603.5       5545.4       5565.6
       clk_hi
ss     5 to   8550.2    136.4    5507.5       5603.5       5545.4       5565.6
       clk_lo
ss     6 to   8745.2    71.8     5507.5       5603.5       5545.4       5565.6
       clk_hi
ss     7 to   8865.2    136.7    5507.5       5603.5       5545.4       5565.6
       clk_lo
ss     8 to   3449.2    66.0     5507.5       5603.5       5545.4       5565.6
       clk_hi
ff     1 to   9774.0    126.5    5541.5       5569.5       5578.9       5532.1
       clk_lo
ff     2 to   4320.0    65.1     5541.5       5569.5       5578.9       5532.1
       clk_hi
ff     3 to   9132.9    136.9    5541.5       5569.5       5578.9       5532.1
       clk_lo
ff     4 to   3683.9    65.7     5541.5       5569.5       5578.9       5532.1
       clk_hi
ff     5 to   8550.2    136.4    5541.5       5569.5       5578.9       5532.1
       clk_lo
ff     6 to   8745.2    60.7     5541.5       5569.5       5578.9       5532.1
       clk_hi
ff     7 to   3309.2    131.1    5541.5       5569.5       5578.9       5532.1
       clk_lo
ff     8 to   2565.8    66.9     5541.5       5569.5       5578.9       5532.1
       clk_hi
====== ====== ========= ======== ============ ============ ============ ============

A run passes when no switch adds a phase shorter than the shortest steady
phase of the same level of either leg, less 1 ps, at the mux output and at
the leaf, when the legs are never both on, when every switch completes
with rate_ack and core_ready and one tracker restart, and when the
measured delays equal the SDF. Both corners passed::

  PASS timed switchover ss_100C_1v60: 4 switches to clk_lo, 4 to clk_hi
  PASS timed switchover ff_n40C_1v95: 4 switches to clk_lo, 4 to clk_hi

The simulator reported no timing check violation in either run. Seeds 2
to 6 passed as well. With seeds 4 and 6 the simulator reported 11 and 2
violations at ss ($width at clk_core flops and at the leaf, $setup at two
synchronizers), all within the first 12 ns, while the leg enables, which
have no reset, were still unknown and the core reset had not reached them.
There were none after that. ``make switchover-timed-fault`` forced the interlock
and the settle counts away in the cut and ran at ss. It failed with 10
errors, as it must. Without the interlock the switches to clk_hi had no
stop at all, and phases of 1.29 to 1.59 ns reached the mux output::

  switch: 4 to clk_hi, clk_lo at +1509.1 ps, stop 8374.6 ps, mux high 5507.5 low 1291.3 ps, leaf high 5545.4 low 1253.4 ps
  FAIL timed switchover ss_100C_1v60: 10 errors

Duty-cycle distortion
~~~~~~~~~~~~~~~~~~~~~

The switch adds nothing, but the mux and the tree change the duty cycle
in the steady state, and some steady phases lie below half a clk_hi
period (5.556 ns). The clk_hi high phase at the mux output is 48.0 ps
shorter than at the pin at ss (5.508 ns) and 14.0 ps shorter at ff
(5.542 ns). The tree after the mux works the other way, so
at the leaf the clk_hi high phase is 10.1 ps shorter at ss and 23.4 ps
longer at ff, where the low phase drops to 5.532 ns. clk_lo loses 41.1 ps
and 14.9 ps of its high phase at the mux output, which leaves it far above
5.556 ns. The figure at ss agrees with the 51 ps that ``make clock-report``
gives on the same layout with its derates.

The front end's clocks must therefore give these pulses:

============== ======= ======================== ========================
requirement    corner  clk_hi high / low (ns)   clk_lo high / low (ns)
============== ======= ======================== ========================
leaf flop's    ss      at least 0.486 / 0.640   at least 0.479 / 0.646
minimum pulse  ff      at least 0.091 / 0.190   at least 0.092 / 0.190
width
half a clk_hi  ss      at least 5.604 / 5.508   at least 5.597 / 5.514
period at the  ff      at least 5.570 / 5.542   at least 5.570 / 5.541
mux output
============== ======= ======================== ========================

The leaf's minimum pulse width is the Liberty's min_pulse_width of
sdfxtp_1 at the leaf's clock slew, as the SDF holds it: 0.476 ns high and
0.650 ns low at ss, 0.115 ns and 0.167 ns at ff. At 10 ps of slew the
Liberty gives 0.374 and 0.507 ns at ss for sdfxtp_1, and 0.375 and 0.454 ns
for dfxtp_1. These are the leaf's own limits. The whole block's minimum
pulse widths, which the timing views of ``make handoff`` carry on each
clock pin, are longer (1.90 ns high and 1.36 ns low on clk_hi in func_hi
at ss, bound by the sinks with the largest limits, the SRAMs among them),
and the integration notes give them. Every clock that meets its period at
90 or 60 MHz gives far more. Half a clk_hi period at the mux output is another matter. At ss
alone, clk_hi must be high for at least 5.604 ns and low for 5.508 ns,
exactly its period, which is a duty cycle of 50.4%. Over both corners it
must be high for 5.604 ns and low for 5.542 ns, 11.145 ns in all, 34 ps
more than its period. No clk_hi waveform keeps 5.556 ns at the mux output
at both corners, and with a 50% clk_hi the shortest phase there is
5.508 ns at ss. This requirement is unmet by the mux's own distortion, not
by the switch, and is listed as open. clk_lo meets it at any duty cycle
between 33.6% and 66.8%.

Not simulated
~~~~~~~~~~~~~

The timed run covers only the cut and one leaf. The rest of the clock
tree is covered by timing (``make clock-report``), the sample path, the
SRAMs and the first frame after each switch by the zero-delay switch case
on the whole netlist. scan_clk stayed idle and test_mode low, so the test
path of the mux was not switched. The core was reset once, at the start,
and neither a reset during a switch nor a change of rate_sel at reset
release was run with delays. The bench clocks have no jitter and an exact
50% duty cycle, and the typical corner was not run. The cell models delay
inertially, so a pulse narrower than a cell's delay is swallowed there,
and a runt pulse between the logic levels cannot show. The timing checks
only report, and the simulator's summary counts negative setup and hold
pairs that its delayed copies of data and clock could not meet (7 at ss,
16 at ff), all on data and reset pins. The SDF holds no crosstalk.

After the duty-cycle ECO
------------------------

The switchover was run again on the ECO's netlist by ``make signoff`` on a
clean clone of commit a55916c (``runs/release-1.1.rst``). On the netlist
without delays, the mux-and-controller run gave 17,085 phases, the
shortest 5.556 ns high and low, and passed, and the testbench's switch
case gave 5,424 phases with the shortest on clk_hi's own half period
(5.555 ns on the bench's 1 ps grid), with every readout word after each
switch equal to the model. The interlock fault failed as before.

The timed run took its SDF from the ECO's layout and sign-off's
parasitics. Every entry of the cut's SDF was applied at both corners
(223 cells, 381 paths, 448 wires, 555 checks). Each of the eight switches
gave the steady phases as its shortest, at both corners, so only the
steady figures are shown (ps):

=========== ====== ============ ========================== ==========================
corner      leg    point        high / low                 shortest against 5555.5
=========== ====== ============ ========================== ==========================
ss_100C     clk_hi mux output   5553.8 / 5557.2            high 1.7 short
ss_100C     clk_hi leaf         5591.7 / 5519.3            low 36.2 short (not judged)
ss_100C     clk_lo mux output   8337.8 / 8329.2            met
ff_n40C     clk_hi mux output   5554.0 / 5557.0            high 1.5 short
ff_n40C     clk_hi leaf         5591.4 / 5519.6            low 35.9 short (not judged)
ff_n40C     clk_lo mux output   8331.3 / 8335.7            met
=========== ====== ============ ========================== ==========================

Both corners ended as the bench gives a residual miss::

  OPEN timed switchover ss_100C_1v60: mux output high 5553.8 ps under half a clk_hi period (5555.5 ps)
  OPEN timed switchover ff_n40C_1v95: mux output high 5554.0 ps under half a clk_hi period (5555.5 ps)
  switchover-timed: OPEN, switchover_phase is on the pending list

No switch adds a shorter phase than the steady state. The miss fell from
48.0 ps to 1.7 ps at ss and from 14.0 ps to 1.5 ps at ff, and stays on
signoff/pending as switchover_phase (``runs/pd-eco-duty.rst``). The
fault run without the interlock still failed, on a 1246.6 ps low phase at
the mux output.
