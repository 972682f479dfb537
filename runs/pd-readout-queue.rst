Layouts of the readout queue's RTL (release 1.8)
================================================

Release 1.8 gives pca_readout a queue of two words in front of the
readout FIFO (commit 86cd905), so that reads run two words ahead of the
room that clk_core sees and the host's rd_ready sets the pace at clk_lo
again. Every product is built from that RTL, so all four were laid out
again, and the layouts had to bring back figures that release 1.7's
layouts had made worse than release 1.6's: release 1.5's clk_core
insertion, release 1.1's switchover phase, the grade's skew, and the
derivative's insertion, duty cycle and switchover phase. This record
gives the causes and the changes. The products were built in clones of
their own and judged on sign-off's parasitics with ``signoff run CONFIG
--only parasitics,slack,electrical,clocks,power`` (with ``frozen`` for
release 1.1 and 1.5) and the own checks (clock report, duty stages, timed
switchover, gate enable slack), each with its own ``--out``.

Release 1.0, 1.1 and 1.5
------------------------

Release 1.7's release 1.0 had one trunk hub for its channel gates and no
bound on a gate copy's span. One copy of the averager's pipeline gate took
27 loads over about 420 x 414 um, its branch needed a tree of three levels
and ended at 3.070 ns on the placement estimate, 0.23 ns after the latest
register tap, and the branch balance delayed every other branch to it.
Release 1.1 ended at 3.324 ns on sign-off's parasitics, and release 1.5's
gates, behind SRAM pins that the tree builder balances with the
registers, at 3.440 ns.

* A span bound alone (200 or 300 um) brought the target only to about
  2.96 ns, because the many small copies loaded the hub. With the grade's
  split gate feeds and the 300 um span, the old RTL's target was 2.868 ns.
* The readout's queue put 21 gate copies on the east strip's one stop
  (0.40 ns of slew at their CLK pins; target 3.109 ns). Two stops, one for
  each half (``CLOCK_EAST_GATE_STOPS``), gave 3.017 ns.
* ``SETUP_SLACK_MARGIN`` 0.95 for release 1.0 changed the repairs and the
  placement: target 2.945 ns, setup +1.287 and hold +0.132 ns on
  sign-off's parasitics, against +1.051 and +0.119 ns with 0.05, for
  0.5 mW more at tt (129.97 against 129.46 mW).
* Release 1.5's ECO now takes, for each gate, the feed whose estimate
  lands inside the registers' arrival range and nearest the pin's own
  arrival there, never the output of a balance delay cell, and reads an
  inverted feed's inverter as 0.30 ns. A first try fed three gates from
  one delay cell, which then had 0.95 ns of slew and made its tap's
  registers miss hold by 0.065 ns at ff.
* A designed margin, each SRAM pin on a tap of its own balanced 0.3 ns
  ahead of the target (``SRAM_CLOCK_LEAD``, not kept), failed both ways:
  on the register stops the sample taps could no longer all be balanced
  and setup after the tree fell from +1.008 to +0.702 ns; on stops of
  their own the extra load on the roots raised the target to 3.152 ns.

The duty-cycle miss of release 1.7 came from the clk_hi leg's buffer,
which sat at its registers' centre outside the mux fence: the clk_hi pin
net was 97 um against 77 um for clk_lo, and its rise-fall difference at
the mux output stood 9.8 ps above clk_lo's at ss, which a pair that serves
both legs cannot even out. ``CLOCK_LEG_AT_GATE`` puts each leg's buffer and
the pin's other loads beside the leg's mux gate, inside the fence (nets of
65 and 58 um). ``make -f Makefile -f scripts/duty_pairs.mk duty-pairs`` on
the new layout ranked inv_2 and inv_8 first of 121 pairs (within 3.8 ps on
both legs at both corners on its estimate), and a sweep of the pair with
the size of ``u_func_gate`` found nothing closer.

The compact derivative
----------------------

Release 1.7's derivative ended clk_core at 3.475 ns (func_hi) and 3.483 ns
(func_lo), against release 1.6's 3.205 and 3.227 ns. Its six port stops
were clkinv_16 cells on the two trunk roots, 0.038 pF each against 0.007
pF for a buffer, which made every register branch about 0.2 ns later. As
buffers the balance target fell from 3.385 to 3.202 ns on the old RTL.
A stop for four port taps then had 0.772 ns of slew at its taps, so each
half region's port taps take one stop for every two, in order of x (worst
0.723 ns against the 0.75 ns limit).

Single branches set the balance's target: a FIFO gate copy whose loads
lay in two groups 280 um apart got a tree of three stages, 0.12 ns after
any other branch, and the readout's gate copy grew with the queue. A gate
span of 150 um and the east gates on two stops took the target from 3.283
to 3.096 ns on the same placement. Resizing cells on the late branch at
the balance gave nothing, and moving the east column's inverters made it
worse.

A port gate's only delay cell could be a clkdlybuf4s50 of 0.93 ns, which
no single resize or removal brought within 0.25 ns of its aim, so the
SRAM pin stayed at 3.478 ns. The closure may now shrink or remove a late
branch's cell and add a smaller one, once per branch, and an early end
counts half as much as a late one (``CLOSE_PAIRS``,
``CLOSE_EARLY_WEIGHT``). Run on the grade's release 1.7 build with the
grade's settings, the new script made the same decisions as the old one.

With the readout's queue the core reset reaches the Q read gates'
enables through about 7 ns of repeaters, and their clock-gating setup read
+0.42 ns on the router's extraction with a setup margin of 0.05, so the
derivative repairs with 0.55. A margin of 0.3 gave 52.03 mW of other
power but moved the balance target and the insertion to 3.281 ns.

The duty-cycle pair is inv_2 and clkinv_2, ranked on the last layouts'
stage tables. inv_2 and clkinv_4, first on release 1.7's layout at an
estimated 4.1 ps, measured -7.1 and -8.4 ps at ss and -8.3 and -5.1 ps at
ff on one layout of the queue's RTL and -6.8 ps at ff on another; each
placement change moved the mux's rise-fall difference by about 5 ps and
the balance target by about 0.07 ns.

The 100 MHz grade
-----------------

Release 1.7's grade had a clk_core skew of 0.343 ns at ss. Before its
closure, on sign-off's parasitics, clk_core ran from 2.724 to 3.096 ns.
The earliest sinks were on the sample taps 4 to 7 (2.72 to 2.81 ns, trunk
stop ``sample_north``): the smallest delay cell in front of a clkinv_16
tap adds 0.23 ns, more than the balance's tolerance, so those taps were
left 0.12 to 0.18 ns short, and the closure refused taps 5 to 7 for the
0.02 ns overshoot bound and tap 4 for its launch slack (+0.404 ns on the
path from ``u_ingress.word[32]`` on tap 4 to ``u_ref_mixer.ii_high[16]``
on tap 5, which needed the same shift). The latest were the branches
behind ``clk_core_delay_14`` and ``_13`` (3.096 and 3.062 ns), whose one
useful change, a faster delay cell, added 2 ps to a trunk net's slew on
the estimate, where sign-off read 0.686 ns.

The closure now counts each path's launch and capture shifts with the
derates, never takes the worst setup slack below its value before the
closure, may resize a tap or a gate copy, may load a feeding net more
while its slew projected onto sign-off's parasitics stays within 0.7 ns,
and takes the branches in up to six passes. On the RTL with the queue,
the placer spread the mux's clock path over 68 um of the 80 um fence and
clk_core left the mux 0.18 ns later (balance target 3.365 ns, 74 delay
cells); with a fence of 40 um the target was 3.118 ns (69 cells), and the
range before the closure 2.832 to 3.180 ns.

* On the old RTL, a first closure that counted both ends without the
  derates reached a skew of 0.251 ns, but setup fell to +0.3815 ns: taps
  4 and 5 both moved +0.164 ns and the derates take about a tenth of a
  shared move. With the derates counted, tap 4 can take only +0.03 ns.
* On the new RTL with the 80 um fence the closure reached 0.213 ns of
  skew and +0.836 ns of setup, but insertion rose to 3.346 ns and
  sign-off's clock check failed on 275 ps of clock-pin slew at tt behind a
  gate copy resized to sdlclkp_1, which the bound on a copy's loads
  (``CLOSE_MAX_SINK_SLEW``) now prevents.

The latest sink after the closure, ``u_sram_i1.read_data[19]`` on the
sample_3 tap's branch, needs -0.153 ns, and every change that would give
it is refused by the setup check, because the paths captured there lie
near the worst slack before the closure (+0.426 ns); sample taps 2 and 3
would have to move together. The earliest, ``u_sram_q3.u_macro/clk1``,
needs +0.144 ns, and the smallest cell in front of its port gate adds
0.167 ns. The closure balances func_hi, and func_lo reads 17 ps later, so
the plan's 3.2 ns is missed in func_lo.

Results
-------

The figures that release 1.7's layouts had made worse, on sign-off's
parasitics at ss unless marked, in release 1.8's sign-off runs
(``runs/release-1.8.rst``), whose DEFs equal the judged ones:

=========================== ================ ============== ==============
figure                      release 1.6      release 1.7    release 1.8
=========================== ================ ============== ==============
release 1.5 insertion,      3.132 / 3.118    3.440 / 3.424  3.101 / 3.135
func_hi / func_lo (3.35)
release 1.1 and 1.5, worst  high 5553.8 /    high 5550.5 /  low 5553.6 /
steady clk_hi phase at the  5554.0           5553.7         5553.6 (high
mux, ss / ff (5555.5 ps)                                    5557.4)
grade skew (0.25)           0.315            0.343          0.303
derivative insertion,       3.205 / 3.227    3.475 / 3.483  3.185 / 3.204
func_hi / func_lo (3.2)
derivative rise-fall at ff, -2.7 / -0.8      +7.4 / +7.8    -2.4 / +0.4
clk_hi / clk_lo (5 ps)
derivative worst steady     2.7 short        7.4 short      low 5553.1,
clk_hi phase at ff                                          2.4 short
=========================== ================ ============== ==============

Release 1.1's worst phase is now the low one, 1.9 ps short at both
corners, 0.2 ps (ss) and 0.4 ps (ff) more than release 1.6's high phase;
no pair or size of ``u_func_gate`` that was timed on this layout does
better. Figures that got worse against release 1.7: release 1.1's power
at tt, 129.97 mW against 128.21 (about 0.5 mW of it the setup margin,
the rest the queue's registers and the trunk, not separated); the grade's
insertion in func_lo, 3.214 ns against the 3.2 ns plan (3.104 in release
1.7); the grade's logic power, 54.19 mW against 53.40; the derivative's
other power, 52.51 mW against 51.23; hold at ff on the grade (+0.181
against +0.187) and the derivative (+0.159 against +0.189), above the
+0.1 ns floor.

What was not tried
------------------

* Release 1.1: a setup margin between 0.05 and 0.95 ns for less power; a
  pair measured again after any later layout change.
* The grade: moving taps in groups at their trunk stop, a finer step in
  the tree's balance, balancing func_lo as well as func_hi.
* The derivative: power recovery, another synthesis setting.
