100 MHz grade: power and clock-tree recovery
============================================

Release 1.2's grade met its timing but missed its own clock plan:
clk_core reached 3.436 ns (func_hi) and 3.450 ns (func_lo) at ss against
the plan's 3.2 ns. This record measures the grade's power before any
change, then describes three attempts on the tree and on power, judged at
the tree stage with the stage power estimate and, where they went on, on
sign-off's extraction. The RTL, pins, outline, SRAMs and power grid are
release 1.1's throughout.

Power by group before the changes
---------------------------------

``make GRADE=100 power-groups`` (``scripts/power_groups.py`` and
``scripts/power_groups.tcl``) splits the sign-off run's power at tt by
group of cells. It reads the run's own per-instance table, layout,
parasitics and simulated activity, and repeats the run's power session
with every register and SRAM pin but the clock at zero activity to find
the clock-pin share. The session's per-instance power must equal the
run's, the groups must add up to it and the logic total must equal the
run's total less its SRAM figure, or the target fails. ``make GRADE=100
power-groups-fault`` shows it failing on a table cut short, an unparsed
line, an instance that no rule classifies and a wrong total.

On release 1.2's sign-off run (clean clone of 675781a, run release-1.2),
in mW at tt_025C_1v80 on the bench's workload:

=================================== ====== ======== ========= ==========
group                               cells  internal switching total
=================================== ====== ======== ========= ==========
register clock pins                 6,050  22.864   0         22.864
clock leaf drivers                  413    1.715    6.173     7.888
repair buffers                      7,253  1.009    6.503     7.513
logic of synthesis                  29,433 2.063    3.139     5.203
clock tree above the leaves         72     0.365    3.266     3.632
registers, data and outputs         6,050  1.725    1.439     3.164
clock trunk                         12     0.115    1.179     1.293
clock taps                          14     0.111    0.827     0.938
clock delay cells, placement        52     0.284    0.186     0.470
hold cells                          457    0.204    0.053     0.258
clock gates                         25     0.119    0.046     0.165
clock delay cells, closure          7      0.072    0.072     0.144
mux, ports, antenna, ties, remapped 1,023  0.096    0.117     0.213
**logic, all but the SRAMs**                                  **53.743**
=================================== ====== ======== ========= ==========

The clock tree (trunk, taps, delay cells, gates and the builder's
levels) draws 14.585 mW, which matches the run's clock figure of
14.590 mW. With the registers' clock pins the clock network outside the
SRAMs draws 37.449 mW, 70% of the logic power. The SRAMs' Liberty view
puts all of its internal power (43.988 mW) on the clock pins, and the
sign-off run adds the limits' estimate of 5.56 mW a copy on top, so the
run's SRAM figure is 88.642 mW and the logic power is 142.385 less
88.642 mW.

Ranked by what a layout change can reach:

1. The register clock pins, 22.9 mW, are 6,050 scan registers at about
   3.8 uW each. The kit's tables give a sdfxtp_1 clock pin 40 fJ a
   cycle at tt, flat within 2% from 10 ps to 1.5 ns of slew, so no tree
   moves this figure. Only fewer clocked registers, that is clock gating
   in the RTL, would.
2. The clock leaf drivers, 7.9 mW, are mostly the switching of the leaf
   nets: the registers' clock pins (about 10.7 pF, 3.5 mW) and the
   leaves' wires.
3. The repair buffers, 7.5 mW, are mostly the timing-driven global
   placement's (7,464 of them before the tree, of which the repair behind
   the tree takes out about 1,860).
4. The tree above the leaves, the trunk and the taps, 5.9 mW, drive the
   leaves' input pins and the long trunk nets.
5. The delay cells of both balance steps, 0.61 mW, and the hold cells,
   0.26 mW, are small.

So even removing every delay cell, hold cell and half the repair
buffers would save under 5 mW, short of the 5.4 mW that the target asks.

``make -f Makefile -f scripts/cell_classes.mk GRADE=100 cell-classes``
(``scripts/cell_classes.py``) counts the
cells that each step added, with the worst slack through each, on the
same run. The balance at placement added 52 delay cells (19.7 ns of cell
delay at ss in all) and the closure stage 7 more (1.8 ns). Of the 457
hold cells, 238 sit on smp_data and keep at least +1.02 ns of hold at ff,
72 on pt_in (+0.23 ns) and the rest on the registers of single units
and scan_in (+0.11 to +0.27 ns). Repair added 6,627 rebuffer cells,
304 slew and 195 load buffers and 805 remapped gates, and upsized 3,567
cells. No added or upsized cell sits on a path under +0.3 ns at ss, and
10,686 of the 11,498 sit on paths with more than 1.0 ns to spare, so
downsizing and buffer removal were the first power ideas tried below.

The tree before the changes
---------------------------

The balance at placement (``flow/clock_balance.tcl``) delays every
branch to the latest. In release 1.2 that was the readout's channel gate
copy at 3.344 ns on the estimate, behind the channel hub (one inverter
for all eleven channel gate copies, 0.41 pF) and with its 23 loads spread
over 880 um, so that the tree builder drove them with two levels of
clkinv_16. The other gated branches came to 3.0 to 3.18 ns, the sample
gates behind an inverter that shared sample_south's load of four taps,
and the sample taps to 2.6 to 3.1 ns. 52 delay cells padded them to the
latest. The closure stage then aimed at the median of 3.310 ns.

Attempts
--------

Each attempt ran the grade's flow from placement in a folder of its own,
with the changes in the working tree on top of commit ee3bd4d. The tree
stage was judged with ``make -f Makefile -f scripts/stage_power.mk
GRADE=100 stage-power`` (the stage's DEF,
placement parasitics, the activity of release 1.2's sign-off run), which
gave 54.27 mW on release 1.2's tree stage against the 53.74 mW signed
off. Routed candidates went through the closure stage and
``signoff run --only parasitics,slack,clocks,power,electrical`` on the
closed layout, and ``make GRADE=100 clock-report`` on its parasitics.

Attempt 1: the tree at its cause, with power recovery
+++++++++++++++++++++++++++++++++++++++++++++++++++++

Changes, all for the grade only (``CLOCK_GATE_FEEDS`` and
``CLOCK_GATE_SPAN`` in ``flow/config.mk``):

* the sample gates' inverter is fed from its own inverter on the west
  root, not from sample_south;
* the channel gate copies hang on two hubs, one for each half of the
  channel, in place of one;
* a clock gate's cluster of loads spans at most 300 um, so that the
  readout's channel copy became five copies beside their registers;
* repair behind the tree gave its spare setup slack to power, down to
  +0.45 ns at ss on the estimate.

The balance target fell from 3.344 to 3.117 ns and the delay cells from
52 to 39. The tree stage estimate was 54.47 mW; the same stage without
the power recovery was 54.55 mW, so the recovery bought 0.085 mW, and
the tree's new stops and gate copies cost about as much as the delay
cells saved. After routing and the closure stage the router's extraction
gave func_hi setup +0.009 ns at ss and hold +0.085 ns at ff, below both
floors: the recovery had sized paths down to the estimate's margin that
the routed tree's skew then took. The attempt was not signed off, and
the power recovery was dropped.

Attempt 2: the clock network's own power
++++++++++++++++++++++++++++++++++++++++

Each of these changed one setting of the tree builder or the placer, and
was judged at the tree stage against its own baseline (attempt 1 at
54.47 mW, the tree of attempt 3's first run at 53.95 mW, or for the last
row that of its last run at 54.34 mW):

======================================= ============ ============ ================================
change                                  stage power  against      why it was not taken
                                        (mW)         baseline
======================================= ============ ============ ================================
leaves aimed at 0.35 ns of slew at ss   53.62        -0.85        leaves over 150 ps at tt, the
                                                                  sign-off clock check's limit
tree of buffers in place of inverters   55.95        +1.48        buffers' internal power
leaves aimed at 0.25 ns                 53.96        +0.01        no gain: the leaves' internal
                                                                  power rose as their switching fell
leaves at 0.25 ns, clusters of 32       53.64        -0.31        tree-stage setup +0.70 ns, tools
                                                                  change for 0.6%
placer spends slack for area and power  54.27        -0.28        setup +0.19 ns at the tree stage,
                                                                  78 delay cells
placer lines registers up for their     54.30        +0.34        setup +0.29 ns at the tree stage
clock, price 1
the same, price 2                       53.45        -0.50        setup +0.29 ns at the tree stage
timing-driven placement off             54.12        -0.35        setup +0.17 ns, 3,897 buffers
                                                                  added behind the tree
repair buffers on paths with over       54.38        +0.04        repair put 978 back for slew and
1.0 ns of slack (2,423) taken out and                             load, and a net's switching stays
repair run again                                                  with its wire
======================================= ============ ============ ================================

No setting moved the logic power by more than 1.5%, and the ones that
moved it most cost the setup margin that the floor of +0.300 ns needs
after routing. None was taken.

Attempt 3: the tree at its cause, hold margin and the mux pair
++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++

Attempt 1's tree changes without the power recovery, with three more:

* the grade's hold repair aims at +0.2 ns at the tree stage
  (``HOLD_SLACK_MARGIN``), because routing and the closure stage took
  about 0.07 ns of hold at ff from the estimate in attempt 1;
* the duty pair is inv_4 and clkinv_4, the best pair of
  ``make -f Makefile -f scripts/duty_pairs.mk GRADE=100 duty-pairs`` for
  the grade's own mux load (estimated
  clk_lo +6.1 ps at ff, against +7.1 ps for release 1.1's inv_6 and
  clkinv_4);
* the closure stage skips a change that raises the transition on the
  trunk net in front of its branch.

Three runs were needed. Setup and hold are sign-off's, skew is
``make GRADE=100 clock-report``'s on the run's parasitics (func_hi), and
power is sign-off's total:

==== ============================================ ========== ========== ======= ======= ========
run  change                                       setup ss   hold ff    skew ss power   verdict
                                                  (ns)       (ns)       (ns)    (mW)
==== ============================================ ========== ========== ======= ======= ========
a    as above, without the closure stage's guard  +0.591     +0.132     0.284   142.24  two trunk
                                                                                        pins at
                                                                                        0.762 ns
b    the guard added, closure stage alone rerun   +0.577     +0.132     0.301   142.19  skew
c    the channel taps on two stops, the north     +0.727     +0.151     0.190   142.15  taken
     taps' on the east root
==== ============================================ ========== ========== ======= ======= ========

In run a the closure stage had grown a delay cell on the channel taps'
trunk net from clkbuf_4 to clkbuf_16. On the estimate that net stayed
under 0.4 ns of transition, but sign-off read 0.762 ns at two of its pins
against the 0.75 ns limit. That net carried 0.60 pF at 0.65 ns from one
inverter beside the mux to four taps up to 1.6 mm away, and in runs a and b
its slow edge left the SRAM clock pins of its taps 0.28 to 0.30 ns
before the latest readout copy. Run c gives the two southern channel taps a stop on the
west root and the two northern ones a stop on the east root, so that no
root gains a load. Two stops for the channel taps on the west root alone
had moved every western branch later and raised the balance target to
3.181 ns, and were stopped at the tree stage.


Run c is the release.

Release figures
---------------

The figures below are from ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit d37654d (run release-1.3, ``runs/release-1.3.rst``),
whose closed layout was equal, byte for byte, to run c's. Release 1.2's
are from run release-1.2.

Before and after, for every row of the grade's targets (ns unless
marked):

=============================== ======================================================== ================================================= ==========================
item                            release 1.2                                              release 1.3                                       target
=============================== ======================================================== ================================================= ==========================
clk_core insertion at ss        3.436 func_hi, 3.450 func_lo, 2.992 scan_shift           3.113 func_hi, 3.096 func_lo, 2.688 scan_shift    met
clk_core insertion at ff        1.292 func_hi, 1.301 func_lo                             1.194 func_hi, 1.191 func_lo, 1.046 scan_shift    met
clk_core skew                   0.198 ss, 0.099 ff                                       0.190 ss, 0.096 ff, every mode                    met
logic power at tt               53.743 mW                                                53.499 mW (-0.45%)                                open, logic_power_100
clock network power at tt       clock tree 14.585 mW, with register clock pins 37.449 mW 14.486 mW, 37.357 mW                              lower
setup, func_hi at ss            +0.561                                                   +0.727                                            met
hold at ff, every mode          +0.113                                                   +0.151                                            met
mux rise-fall at the mux output clk_hi +1.3 ss, +4.3 ff; clk_lo +3.6 ss, +7.1 ff         clk_hi +11.0 ss, +1.8 ff; clk_lo -0.6 ss, +2.5 ff open, duty_cycle_100
switchover, mux output high     4.9987 ss, 4.9957 ff                                     4.9890 ss, 4.9982 ff                              open, switchover_phase_100
latest leaf, clk_hi high        4.8388 ss, 4.9495 ff                                     5.0153 ss, 5.0363 ff                              reported
IR drop                         0.251%                                                   0.250% VPWR, 0.245% VGND                          met
DRC, LVS, antennas              clean                                                    clean                                             met
cells                           36,582 synthesized, 44,811 placed                        36,582 synthesized, 45,212 placed                 met
pins, pin order, outline        release 1.1's                                            release 1.1's (frozen check)                      met
=============================== ======================================================== ================================================= ==========================

Slack by mode and corner (ns), from the sign-off run's slack check; the
TNS is 0 in every mode and corner:

========== ============= ======== ======== ======= ======= =======
mode       setup ss, TNS setup tt setup ff hold ss hold tt hold ff
========== ============= ======== ======== ======= ======= =======
func_hi    +0.727, 0     +3.480   +3.797   +0.624  +0.280  +0.151
func_lo    +2.513, 0     +3.657   +4.050   +0.624  +0.280  +0.151
scan_shift +2.513, 0     +3.657   +4.050   +0.624  +0.280  +0.151
========== ============= ======== ======== ======= ======= =======

Insertion and skew by mode and corner (ns, ``make GRADE=100
clock-report``):

========== ============= ============= ============= =============
mode       clk_core ss   clk_core ff   clk_sys ss    clk_sys ff
========== ============= ============= ============= =============
func_hi    3.113 / 0.190 1.194 / 0.096 1.809 / 0.093 0.718 / 0.047
func_lo    3.096 / 0.190 1.191 / 0.096 1.809 / 0.093 0.718 / 0.047
scan_shift 2.688 / 0.190 1.046 / 0.096 1.809 / 0.093 0.718 / 0.047
========== ============= ============= ============= =============

The mux legs' own registers reach 0.457 ns (clk_hi) and 0.437 ns
(clk_lo) at ss with 0.249 and 0.263 ns of skew. The sign-off run's own
figures are a clk_core latency of 2.890 ns and a skew of 0.250 ns, against
3.166 and 0.269 ns for release 1.2.

Power by group at tt (mW, ``make GRADE=100 power-groups``):

==================================== =========== ===========
group                                release 1.2 release 1.3
==================================== =========== ===========
register clock pins                  22.864      22.871
clock leaf drivers                   7.888       7.764
repair buffers                       7.513       7.270
logic of synthesis                   5.203       5.160
clock tree above the leaves          3.632       3.490
registers, data and outputs          3.164       3.161
clock trunk                          1.293       1.461
clock taps                           0.938       0.991
clock delay cells, placement (cells) 0.470 (52)  0.465 (46)
hold cells (cells)                   0.258 (457) 0.290 (864)
clock gates (cells)                  0.165 (25)  0.184 (33)
clock delay cells, closure (cells)   0.144 (7)   0.080 (6)
mux, ports, antenna, ties, remapped  0.213       0.313
**logic, all but the SRAMs**         **53.743**  **53.499**
==================================== =========== ===========

The tree itself saves 0.10 mW: its levels and leaves draw 0.27 mW less
and its delay cells 0.07 mW less, while the new trunk stops and gate
copies add 0.24 mW. The repair buffers draw 0.24 mW less. The higher hold
margin nearly doubled the hold cells (864, the largest groups on
u_align_delay's 219 and u_resampler's 134 registers, each keeping at
least +0.156 ns at ff) for 0.03 mW. The register clock pins stay at 22.87 mW, 43% of the logic
power, and they with the leaf nets that drive them fix the floor that
no layout change reached.

The cell counts of ``make -f Makefile -f scripts/cell_classes.mk
GRADE=100 cell-classes`` on this run: 46 delay cells of the placement
balance (17.2 ns of cell delay at ss, against 52 and 19.7 ns) and 6 of
the closure stage (1.4 ns, against 7 and 1.8 ns); repair added 6,671
rebuffer cells, 239 slew and 169 load buffers and 824 remapped gates and
upsized 3,070 cells, none on a path under +0.6 ns at ss. The script's
fanout limit was raised from 20,000 to 200,000 pins for this run, because
one hold cell on the core reset reaches most of the registers.

The latest leaf is now ``u_async_fifo.storage[6][38]``, behind a channel
copy of the FIFO's storage gate. Its clk_hi high phase is 5.0153 ns at ss
and 5.0363 ns at ff, where release 1.2's latest leaf had 4.8388 and
4.9495 ns. The tree now distorts the phase by -15 and -36 ps, where the
loaded channel hub had given +161 and +51 ps.

Reset recovery (finding R5-5)
+++++++++++++++++++++++++++++

Release 1.2's worst func_hi path was the reset recovery from
``u_core_reset_sync.chain_q[2]`` to the averager's asynchronous clears
(+0.562 ns). In release 1.3, on the new tree, it meets by +1.510 ns, and the
worst func_hi path is a u_resampler carry chain
(``u_resampler.tap_i[2][1]`` to ``u_resampler.qi_low[2][21]``) at
+0.727 ns. If the recovery ever limits, the RTL needs a reset
synchronizer of u_averager's own beside its registers, released from the
core's synchronized reset, so that the recovery path stays inside the
averager.

Not done or not met
-------------------

* The logic power stays at 53.5 mW against 48.4 mW (row
  logic_power_100). Only fewer clocked registers, clock gating of the
  free-running sample path in the RTL, can reach 10%; the RTL does not
  change in this release.
* The duty pair was the one attempt allowed. The estimate ranked inv_4
  and clkinv_4 first with clk_hi at +3.0 ps at ss, but the stage table of
  the routed layout gave +11.0 ps: the smaller first inverter is 5 ps less
  skewed than inv_6 there, and the estimate's offset to the SDF values,
  taken from the earlier pair, did not carry over. clk_lo now meets 5 ps
  at both corners and clk_hi at ff, and the row duty_cycle_100 stays with
  the clk_hi figure. The switchover row stays too, now 11.0 ps short at ss.
* Attempt 2's settings were judged at the tree stage only and never
  routed, and the stage estimate reads about 0.5 to 0.8 mW above
  sign-off.
* The placement estimate's power (``make stage-power``) uses release
  1.2's activity, so pins that the run renamed take the timer's
  propagated activity.
