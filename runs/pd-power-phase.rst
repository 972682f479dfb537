Release 1.9: switchover phase and power
=======================================

Release 1.8's layouts left three figures worse than the ones their rows
stood with on the open list since release 1.6: release 1.1 and 1.5's
steady clk_hi phase at the mux output (low 5553.6 ps at ss and ff, 1.9
ps short, against 1.7 and 1.5 ps), the grade's logic power (54.19 mW
against 53.6 mW) and the derivative's power in all but the SRAMs (52.51
mW against 51.2 mW). Release 1.9 changes the layouts, not the RTL. The
open-items check and the port duty check now hold each row to the figure
that it stands with (``LISTED_PHASE_SHORT`` and ``LISTED_FIGURES`` in
``tests/switchover/timed.mk``). On release 1.8's saved evidence (the
timed switchover logs, the grade's power-by-group table and the port
duty check's output), open-items failed switchover_phase (1.9 ps short
at ss against 1.7), logic_power_100 (54.186 against 53.6 mW) and
other_power_compact (52.513 against 51.2 mW), and the port duty check on
release 1.8's derivative run failed with 52.5130 mW against the row's
51.2 mW. The timed switchover's own verdict was run on release 1.8's
logs only through the fault case that lists the row at 0.0 ps.

Each candidate was judged on a partial sign-off run (``signoff run
--only frozen,parasitics,slack,clocks,power,electrical`` with a folder of
its own) and the project's clock report, duty-cycle stage table and
timed switchover on that run's parasitics, in a clone of its own.

Release 1.1 and 1.5: the switchover phase
-----------------------------------------

The stage table (``make duty-stages``) of release 1.8's layout gave the
cause. The inverter pair ahead of ``u_func_gate`` serves both legs, and
the clk_hi leg's own stages leave its rise-fall difference 3.9 ps (ss)
and 2.7 ps (ff) below clk_lo's, mostly at ``u_leg_merge`` (A pin -0.5 ps
against B pin +2.8 ps at ss). With inv_2 and inv_8, clk_hi read -1.9 ps
at both corners and clk_lo +2.0 and +0.8 ps.

A pair alone cannot lift clk_hi by 1.9 ps without taking clk_lo to the
5 ps limit: inv_1 and inv_6 with ``u_func_gate`` as a nand2_4 (clk_hi +1.5
and -0.3 ps) measured clk_lo +5.8 ps at ss. Resizing ``u_hi_gate`` moved
clk_hi by -0.6 ps at ss and +2.3 ps at ff, in opposite directions.

The clk_hi pin driver's own rise-fall difference grows with the load on
the pin's net, by about 1.4 ps per fF at ss and 0.5 ps at ff, and only
clk_hi sees it. The ECO keeps inv_2 and inv_8 and resizes the pin net's
two other loads in place, with no cell moved: the enable flop's clock
inverter ``_58928_`` becomes a clkinv_1 and ``clk_hi_leg_buffer`` a
buf_4 (``DUTY_RESIZE`` in ``eco/duty.mk``, both listed in the frozen
check's exceptions).

============================== ================ ================
figure, release 1.1 and 1.5    release 1.8      release 1.9
============================== ================ ================
clk_hi rise-fall, ss / ff      -1.9 / -1.9 ps   +0.6 / -1.0 ps
clk_lo rise-fall, ss / ff      +2.0 / +0.8 ps   +2.2 / +0.9 ps
worst steady clk_hi phase, ss  low 5553.6 ps    high 5554.9 ps
worst steady clk_hi phase, ff  low 5553.6 ps    low 5554.5 ps
setup func_hi ss (1.1 / 1.5)   +1.287 / +1.272  +1.287 / +1.272
hold ff                        +0.132           +0.132
============================== ================ ================

The timer reads clk_hi +3.8 ps at ss where the SDF of the timed
switchover reads +0.6 ps; the choice follows the SDF, which the timed
switchover uses. The cause of the difference was not found.

The grade: logic power
----------------------

The grade's logic power at tt is mostly the switching of wires: the leaf
nets, the repair buffers and the trunk. Its cells cover about 8% of the
core, and at a placement density of 50% the placer spread them over
twice their own area. On the tree stage's estimate (``make -f Makefile
-f scripts/stage_power.mk GRADE=100 stage-power``, release 1.8's
activity), release 1.8's tree read 55.10 mW:

=============================== ============ ================================
change                          estimate     note
                                (mW)
=============================== ============ ================================
east gates on two stops         55.00        nothing at 80% density
gate span 150 um                55.27
leaf clusters of 32             54.93
placement density 60%           54.67        setup at placement -0.148 ns
placement density 70%           53.53
placement density 80%           53.12        setup after the tree +0.80 ns,
                                             no router violation
=============================== ============ ================================

At 80% the balance put no delay cell in front of tap east_0 or
channel_2, whose clkinv_16 inputs then loaded the longest trunk nets, and
the first routed candidate failed sign-off's electrical check on 9 port
tap pins at 0.81 to 0.84 ns of slew at ss against 0.75 ns. The grade's
channel and east taps are now clkinv_4 (``CLOCK_TAP_INVERTERS``). The
closure then left clk_core at 2.757 to 3.113 ns, because it could neither
take the clkbuf_16 off the late sample tap 3 (0.45 ns at the pin on the
estimate against the 0.4 ns bound of a new cell's wire) nor make the
early sample tap 1 a clkinv_8 (0.516 ns against 0.5 ns). A removal is
now bounded by the feeding net's projected slew on sign-off's parasitics
(0.7 ns), and the grade's drivers may reach 0.55 ns.

The derivative: power in all but the SRAMs
------------------------------------------

Against release 1.7's 51.23 mW, release 1.8's derivative had the readout
queue's flops (+0.23 mW), more repair buffers (+0.65 mW) and more clock
gates, delay cells and port stops (+0.56 mW). Against release 1.5 on the
same RTL (50.18 mW), its trunk drew 0.93 mW more and its repair buffers
1.03 mW more. Each idea was judged first on the tree stage's estimate
(``make -f Makefile -f scripts/stage_power.mk GRADE=compact stage-power``),
which read 52.92 mW on release 1.8's tree:

=========================================== =========== ======================================
change                                      estimate    note
                                            (mW)
=========================================== =========== ======================================
repairs behind the tree to 0.3 ns, port     -0.13       the floorplan keeps 0.55 ns, and with
gate enables kept at 0.55 ns                            it release 1.8's placement
repairs weigh power against area            -0.33       a weight of 4 gave no more
tree of clock buffers and inverters only    -0.16       buf_12 and buf_16 left out
power recovery after repair                 -0.04 to    not kept
                                            -0.13
0.05 ns in the floorplan as well            about -0.5  new placement: insertion 3.240 /
                                                        3.263 ns, setup +0.488 ns, clk_sys
                                                        skew 0.325 ns after routing
placement density 60% / 70% / 80%           51.18 /     on the first three changes (52.43);
                                            49.71 /     setup after the tree +0.51 ns at 80%
                                            49.29
=========================================== =========== ======================================

The first three changes gave 51.99 mW on sign-off's parasitics, still
0.79 mW over 51.2 mW. At 80% density the flow's global route left 5 to 45
gcell edges over the adjusted capacity, all with free tracks, and
detailed routing ended without a violation. Three things broke and were
mended in turn, each seen on a partial sign-off run:

* one hold buffer of the closure (a clkbuf_1 at the driver's end of a
  278 um scan hop) read 0.886 ns of slew at ss against 0.75 ns. The
  closure now moves each new single-load hold buffer beside its load;
* the mux settled 20 to 40 um north of the clock pins in its 80 um fence,
  and the stage table read +10.7 and +12.2 ps at ss. The fence is now
  40 um tall, as on the grade;
* the east tap's branch then ended 0.13 to 0.2 ns after the closure's
  median aim with no delay cell to lose (skew 0.361 ns). The channel and
  east taps are clkinv_4 and the closure aims at 3.04 ns.

That layout gave 50.31 mW, setup +0.539 ns, hold +0.132 ns, insertion
3.192 / 3.209 ns and skew 0.243 ns, but its mux output read clk_hi -3.9 ps
at ff, a low phase of 5551.6 ps in the timed switchover, against the 2.7
ps short that switchover_phase_compact stands with. As on release 1.1,
the clk_hi pin's load lifts clk_hi alone. The arc sums on that layout's
parasitics gave, for the enable flop's clock inverter ``_59377_`` on the
pin net:

=================================== ============ ============
``_59377_``, clk_hi rise-fall (ps)  ss           ff
=================================== ============ ============
inv_1 (as built)                    -1.17        -3.84
clkinv_1                            +1.05        -3.05
inv_2                               +3.24        -2.37
clkinv_2                            +5.41        -1.52
=================================== ============ ============

inv_2 has the width of inv_1, so the closure made that swap before it
routed its changes (``CLOSE_RESIZE``). The derivative's first whole
sign-off run on that layout passed (SIGNOFF PASS, 31 passed), but the
router took the rerouted clk_hi pin net up to met4, and the stage table
read clk_hi +6.7 ps at ss and -1.5 ps at ff, over the 5 ps limit at ss,
so ``make signoff-product`` failed. Two fault targets failed in the same
run: the scan shift fault found two loads on scan_in[15] (a hold cell and
an antenna load) where it moved one, and the port duty fault judged the
derivative's other-power cases against a list that no longer held the
row. Both now build their faulty inputs whatever the netlist and the list
hold (commits db76d60 and cf7eb49). On that layout's parasitics a larger
NAND for the leg's own mux gate moves the difference the other way from
the pin load, down at ss and up at ff:

========================================== ============ ============
clk_hi rise-fall on the arc sums (ps)      ss           ff
========================================== ============ ============
``_59377_`` inv_2, ``u_hi_gate`` nand2_2   +6.82        -1.45
``_59377_`` inv_1, ``u_hi_gate`` nand2_2   +2.05        -3.17
``_59377_`` inv_2, ``u_hi_gate`` nand2_4   +5.24        +1.09
``_59377_`` inv_1, ``u_hi_gate`` nand2_4   +0.01        -0.05
========================================== ============ ============

The closure now sizes ``u_hi_gate`` as a nand2_4 and leaves ``_59377_``
as synthesized. Its dont-touch mark is kept across the swap. On the
release's sign-off run the stage table reads clk_hi +0.6 ps at ss and
+0.1 ps at ff, and clk_lo -2.9 and -1.6 ps.

Power by group at tt, from ``make GRADE=compact port-duty-groups`` on the
sign-off runs:

=============================== ================ ================
group (mW)                      release 1.8      release 1.9
=============================== ================ ================
register clock pins             20.95            20.95
repair buffers                  8.19 (8,128)     6.67 (7,050)
clock leaf drivers              7.22 (449)       6.50 (387)
clock tree above the leaves     3.11             3.35
clock trunk                     2.31             2.24
clock taps                      1.20             0.72
delay cells, balance / closure  0.61 / 0.30      0.62 / 0.38
clock gates                     0.47             0.49
hold cells                      0.29             0.30
logic of synthesis              4.58             4.81
all but the SRAMs               52.51            50.31
=============================== ================ ================

Results
-------

On the release's sign-off runs (``runs/release-1.9.rst``), at ss unless
marked:

=============================== ============== ============== ==============
figure                          release 1.6    release 1.8    release 1.9
                                (listed)
=============================== ============== ============== ==============
release 1.1 and 1.5, worst      1.7 / 1.5      1.9 / 1.9      0.6 / 1.0
steady clk_hi phase short of
half a period, ss / ff (ps)
grade logic power at tt (mW)    53.6           54.19          52.46
grade skew (ns)                 0.315          0.303          0.289
grade insertion, func_hi /      3.242 / 3.236  3.197 / 3.214  3.181 / 3.222
func_lo (ns)
derivative all but the SRAMs    51.2           52.51          50.31
at tt (mW)
derivative insertion, func_hi   3.205 / 3.227  3.185 / 3.204  3.204 / 3.209
/ func_lo (ns)
derivative worst steady clk_hi  12.4 / 2.7     1.1 / 2.4      0.6 / 0.1
phase short, ss / ff (ps)
=============================== ============== ============== ==============

What was not tried or not checked
---------------------------------

* Release 1.1: the timer and the timed switchover's SDF disagree on
  clk_hi at ss (+3.8 against +0.6 ps); the cause was not found.
* The grade: moving taps in groups at their trunk stop, balancing func_lo
  as well as func_hi, and another duty-cycle pair on the new placement.
  Its switchover phase at ss (4.1 ps short) is worse than release 1.8's
  0.9 ps, within the 8.9 ps that its row stands with.
* The derivative: inferred clock gating in synthesis; a trial route's
  congestion map of the 80% placement; a second placement with the
  closure's resize in place. The derivative's rows of ``runs/README.rst``
  give no cell count, because the partial runs do not report one.
