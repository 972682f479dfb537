Duty-cycle ECO on the clock mux
===============================

Release 1.0 missed one target. The switchover requirement allows no high
or low phase at the mux output shorter than half a clk_hi period
(5.5555 ns), and in the steady state the mux shortened the high phase of
an ideal 50% clk_hi to 5.5075 ns at ss_100C_1v60 and 5.5415 ns at
ff_n40C_1v95. The fix was made as an ECO on release 1.0's routed database
(``make duty``, ``eco/duty.tcl``), so that ``make final`` still rebuilds
release 1.0 exactly. The ECO has its own sign-off configuration
(``signoff/mousebird_pca_duty.toml``) and is recorded in
``runs/release-1.1.rst``.

Stage table
-----------

``make duty-stages`` gives the rise and fall delay of every stage from
each clock pin to ``u_clock_mux.u_core_merge/Y`` and on to the timed leaf
(``u_averager.w2_sum_i[21]``), from the timer with one corner loaded and
from the SDF that the timed switchover simulates (max values at ss, min
values at ff). The "rise edge" column is the delay that a rising edge at
the pin sees in that stage, whatever the stage's output does. The SDF sums
equal the simulated delays to 0.1 ps. Release 1.0, clk_hi leg, SDF values
in ps:

================================ ====== ============ ============ =========
stage                            output ss rise/fall  ss r-f       ff r-f
================================ ====== ============ ============ =========
pin driver (buf_4) and wire      rise   94.0 / 73.0  +21.0        +9.0
u_hi_gate (nand2_2, A)           fall   120.7 / 106.2 +14.5       -11.3
u_leg_merge (nand2_2, A)         rise   100.7 / 101.3 -0.6        +11.9
u_func_gate (nand2_2, A)         fall   117.4 / 115.0 +2.4        -13.2
u_core_merge (nand2_4, A)        rise   150.7 / 140.0 +10.7       +17.6
pin to mux output                       584.2 / 536.2 +48.0       +14.0
================================ ====== ============ ============ =========

The clk_lo leg gives +41.1 ps at ss and +14.9 ps at ff (its pin driver
+18.4 ps, u_lo_gate +10.0 ps at ss), and the scan_clk leg +23.8 ps and
+6.8 ps (u_core_merge on pin B, +17.6 ps at ss).

Three things carry the asymmetry:

* The pin driver. The constraints drive every input from a buf_4, which
  charges the clk_hi net (24.7 fF: 15.7 fF of wire and three pins) more
  slowly than it discharges it. Its rising slew is 126 ps against 84 ps
  falling, and its delay 21 ps longer at ss. A chip clock driver with
  another strength moves this share.
* u_hi_gate at ss. Its output falls through two NMOS in series on the
  pin's rising edge, from the slow rising input that the driver gives,
  and rises through one PMOS on the falling edge. At ff and -40 C the
  NMOS are relatively stronger, and the stage turns by -11.3 ps, as do
  u_leg_merge and u_func_gate with the opposite output sense. A NAND
  stage's sign therefore changes with the corner.
* u_core_merge, whose single PMOS charges 23 fF of trunk roots on the
  rising edge, is slow to rise at both corners (+10.7 and +17.6 ps).

Pin choice hardly matters. In a timer estimate on the release layout,
moving the clock to the B input of u_leg_merge or u_core_merge changed the
rise-fall difference by -0.9 to +5.2 ps and made the path slower. Resizing
a single NAND stage changed it by up to 25 ps, but in opposite directions
at ss and ff, because the stages' own asymmetry changes sign with the
corner. An inverter pair, by contrast, is skewed the same way at both
corners: an inverter falls faster than it rises, and the second inverter
of a pair sees a slow rising input on the pin's falling edge.

Attempts
--------

Each attempt ran ``make duty`` on release 1.0's database, the sign-off
command's extraction (``signoff run ... --only parasitics,frozen``), the
SDF of each corner and the stage table. Choices were ranked beforehand by
a timer estimate on the routed database with sign-off's parasitics, in
which cells were swapped and each arc's delay read from the delay
calculator. That estimate came within 1 ps of the measured figures for
attempts 2 and 3. High and low phases of a 50% clock at the mux output,
from the SDF (ns):

========= ============================================= ================= ================= ============ ===========
attempt   change                                        clk_hi ss         clk_hi ff         clk_lo r-f   added delay
                                                        high / low        high / low        ss / ff (ps) ss / ff (ps)
========= ============================================= ================= ================= ============ ===========
release   none                                          5.5075 / 5.6035   5.5415 / 5.5695   +41.1 / +14.9 0 / 0
1         inv_4 and clkinv_2 ahead of u_func_gate/A     5.5529 / 5.5581   5.5543 / 5.5567   -3.8 / +2.0  126.8 / 48.3
2         inv_6 and clkinv_4 ahead of u_func_gate/A     5.5538 / 5.5572   5.5540 / 5.5570   -4.3 / +2.2  155.0 / 58.2
3         inv_2 and clkinv_2 there, u_hi_gate and       5.5571 / 5.5539   5.5560 / 5.5550   -21.1 / +3.2 155.2 / 50.4
          u_leg_merge as nand2_1
========= ============================================= ================= ================= ============ ===========

Attempt 1 put the pair on the mux's functional clock (the net from
u_leg_merge to u_func_gate), so that it serves both legs and leaves the
scan_clk path alone. It removed most of the difference: +2.6 ps at ss and
+1.2 ps at ff remained. The first inverter contributes -20.0 ps at ss and
the second -20.5 ps.

Attempt 2 took the sizes that the estimate on attempt 1's routed database
ranked best for clk_hi at both corners. It left +1.7 ps at ss and +1.5 ps
at ff, the smallest residual at both corners of any inverter pair, at
28 ps more insertion at ss.

Attempt 3 searched the sizes of u_hi_gate, u_leg_merge and u_core_merge
together with the pair (360 choices) on attempt 2's routed database. The
best, with u_hi_gate and u_leg_merge at nand2_1 and a smaller pair,
left -1.6 ps at ss and -0.5 ps at ff on clk_hi, which now runs long
high and short low. It is hardly better on clk_hi, and the smaller
u_leg_merge on its B input put clk_lo at -21.1 ps at ss.

Attempt 2 is the ECO. The library's drive strengths move the pair's
asymmetry in steps of 2 to 7 ps, so no choice of sizes makes rise and
fall equal at both corners, and the requirement as written (every phase
at least 5.5555 ns, hence rise equal to fall) stays missed by 1.7 ps at
ss and 1.5 ps at ff. signoff/pending keeps the row switchover_phase with
these figures. The ECO's own target, a rise-fall difference of at most
5 ps at the mux output on both functional legs at both corners, is met
(``make duty-stages``).

The ECO
-------

``eco/duty.tcl`` finds the net that drives u_func_gate/A and its driver by
query, clears the 14 filler cells in the rows between u_leg_merge and
u_func_gate, adds u_clock_mux.u_duty_first (inv_6) and
u_clock_mux.u_duty_second (clkinv_4) to the clock mux's fence group, and
legalizes them with every other cell locked. It then destroys the wires of
the three nets whose pins changed, routes them incrementally (no
violation, no antenna violation), places filler cells in the gaps again
and redoes the metal fill. The mux cells keep their dont_touch. The frozen
check of the sign-off command allows exactly the pair and u_func_gate
(whose clock input is now driven by the pair) to differ.

Before and after
----------------

The figures of release 1.0 are those of ``runs/release-1.0.rst``; those
after the ECO come from ``make signoff`` on a clean clone
(``runs/release-1.1.rst``).

Slacks and port budgets are the worst in ns. Sign-off figures come from
the report of each run, insertion and skew from ``make clock-report``
(late derate), port budgets from ``make port-budgets``.

=========================================== ======================= =======================
figure                                      release 1.0             duty-cycle ECO
=========================================== ======================= =======================
setup func_hi ss / ff                       +1.0705 / +4.2939       +1.0705 / +4.2799
setup func_lo and scan_shift ss / ff        +2.6898 / +4.5215       +2.6898 / +4.5215
hold, every mode, ss / ff                   +0.5288 / +0.1319       +0.5288 / +0.1319
clk_core insertion func_hi ss / ff          2.971 / 1.118           3.135 / 1.179
clk_core insertion func_lo ss / ff          2.959 / 1.120           3.121 / 1.178
clk_core insertion scan_shift ss / ff       2.703 / 1.028           2.703 / 1.028
clk_core skew ss / ff                       0.473 / 0.156           0.473 / 0.156
clk_sys insertion and skew ss               2.052, 0.154            2.052, 0.154
mux legs' insertion and skew ss             0.448 / 0.430, 0.279    0.448 / 0.430, 0.279
smp, func_hi setup ss / ff                  +4.115 / +5.462         +4.263 / +5.517
smp, func_hi hold ss / ff                   +0.707 / +1.071         +0.543 / +1.010
smp, func_lo setup ss / ff                  +6.991 / +8.351         +7.138 / +8.404
smp, func_lo hold ss / ff                   +0.719 / +1.069         +0.556 / +1.011
rd, pt ports (every figure)                 as release 1.0          unchanged
cells placed                                42,211                  42,213
power at tt                                 128.36 mW               128.37 mW
static IR drop                              0.227%                  0.227%
DRC, LVS, antennas                          0, clean, 0             0, clean, 0
clk_hi at the mux, ss high / low            5.5075 / 5.6035         5.5538 / 5.5572
clk_hi at the mux, ff high / low            5.5415 / 5.5695         5.5540 / 5.5570
clk_hi at the leaf, ss high / low           5.5454 / 5.5656         5.5917 / 5.5193
clk_hi at the leaf, ff high / low           5.5789 / 5.5321         5.5914 / 5.5196
=========================================== ======================= =======================

Every figure holds its target. clk_core now reaches its registers 155 ps
later at ss and 57 ps later at ff in func_hi and func_lo, which moves the
sample inputs' slack from hold to setup, and stays within the 3.2 ns that
the plan gives the insertion delay. The func_hi setup slack at ff falls by
14 ps on a path through the later clock, and the worst paths elsewhere are
those of release 1.0. The tree after the mux is unchanged, and its own
distortion now makes the leaf's clk_hi low phase 36 ps short of half a
period at both corners, against 10 ps high at ss before. The requirement
is stated at the mux output, and the flops need far less
(doc/integration.rst).
