100 MHz grade: closure record
=============================

The 100 MHz grade runs clk_hi, and clk_core in func_hi, at 10.000 ns with
0.300 ns of setup uncertainty, where the 90 MHz product has 11.111 ns and
0.333 ns. Its constraints are in ``constraints/grade_100``, and every
other clock, budget and exception is the product's. Release 1.1 met
func_hi at ss_100C_1v60 by +1.070 ns. The shorter period takes 1.111 ns of
that and the smaller uncertainty gives 0.033 ns back, so every setup path
of clk_core loses 1.078 ns and the worst one fails by about 8 ps.

Path classes on release 1.1's layout
------------------------------------

Before the grade's first layout run, the worst setup paths of the
existing layout were timed and classed, so that each fix answers a class.
The layout is release 1.1's routed layout (``duty_final.def``) from a
clean build of commit a55916c, with the parasitics that sign-off extracted
from it. You run the classes with the layout and the parasitics folder
of such a build::

    make -f Makefile -f scripts/path_classes.mk path-classes NUM_CORES=4 \
      PATH_DEF=CLONE/build/flow/stages/duty_final.def \
      PATH_SPEF_DIR=CLONE/build/signoff/mousebird_pca_duty/parasitics

``scripts/path_classes.tcl`` times func_hi at ss_100C_1v60 with the
grade's constraints in the router and writes the 50 worst setup paths of
distinct endpoints, with clock paths expanded, and the location of every
pin and the span of every net on them. ``scripts/path_classes.py`` classes
the paths and adds the hold at ff_n40C_1v95 to the same endpoints and from
the sample inputs. Both fail on a missing input, on a SPEF that is cut
short or leaves driven nets without parasitics, on fewer paths than asked
and on any line of a report that they can't read. ``make
path-classes-fault`` shows three of these failures (a report cut short, a
SPEF cut short and a request for 50 paths from one sample input), and the
others were each seen once by hand. The results are in
``build/own_100/paths`` (``func_hi.classes.txt`` and the reports). One run
took 6 s.

At 10 ns the worst slack is -0.0075 ns and the total negative slack
-0.0075 ns. One endpoint fails (``u_cordic.z_stage[8][15]``), the next
one meets by +0.094 ns, and the 50th by +0.432 ns. All 50 paths start and
end on clk_core.

A path's class is the first of these that holds, together with the units
of its start and end point:

* wire: a net on the path runs more than 300 um from its driver to the
  path's load,
* skew: after the common-path credit, the capture clock arrives more than
  0.15 ns before the launch clock,
* fanout: a net on the path drives more than 16 pins,
* depth: none of these.

The table gives medians, except for the count and the worst slack. Depth
is logic cells plus buffers, span runs from start to end point, and net is
the longest driver-to-load span on the path. Skew is capture minus launch
insertion, and CRPR is the common-path credit. Data is the delay from the
launch clock pin to the endpoint, of which the last two columns are in
wires and buffers and in adder cells.

================================== ===== ======= ===== ====== ===== ==== ====== ====== ===== ======= ======
class                              paths worst   depth fanout span  net  skew   skew + data  wires,  adders
                                         (ns)                 (um)  (um) (ns)   CRPR   (ns)  buffers (ns)
                                                                                (ns)         (ns)
================================== ===== ======= ===== ====== ===== ==== ====== ====== ===== ======= ======
depth, u_cordic                    3     -0.0075 12+0  6      61    10   -0.275 -0.023 9.121 0.003   7.273
depth, u_resampler                 26    0.2490  18+1  11     193   81   -0.271 -0.040 8.826 0.331   5.105
skew, u_resampler                  3     0.2867  15+3  11     227   168  -0.405 -0.243 8.606 0.793   4.911
depth, u_ingress > u_rotator       1     0.3540  22+3  13     270   215  -0.263 -0.045 8.859 1.255   3.033
wire, u_averager > u_averager SRAM 7     0.3578  14+10 8      1,992 883  -0.283 -0.166 9.041 2.754   1.112
fanout, u_resampler                2     0.3685  12+1  17     149   67   -0.262 -0.060 8.805 0.668   4.685
depth, u_rotator                   1     0.3850  20+0  3      223   63   -0.081 +0.036 8.894 0.005   3.060
skew, u_ingress > u_rotator        2     0.4002  19+3  13     147   179  -0.462 -0.345 8.497 0.610   4.161
fanout, u_phase_tracker            3     0.4046  14+2  19     102   82   -0.283 -0.063 8.774 0.668   3.090
depth, u_ingress > u_ref_mixer     1     0.4103  19+2  11     264   130  -0.104 +0.043 8.904 0.726   3.332
fanout, u_cordic                   1     0.4310  23+2  18     95    43   -0.275 -0.022 8.802 0.772   1.155
================================== ===== ======= ===== ====== ===== ==== ====== ====== ===== ======= ======

Launch insertion is 2.688 to 2.993 ns and capture insertion 2.425 to
2.708 ns. Capture minus launch is about -0.27 ns on most paths, because
the 5% derate makes the launch late and the capture early. The common
path gives most of that back, so clock skew decides only the skew class
and the paths into the SRAMs.

The fixes below all work on the layout and leave the RTL alone. Useful
skew means a later clock for the named capture cell. Its room is the
smaller of the setup slack of the paths that the cell launches (at ss)
and the hold slack of every path into the cell (at ff), as
``func_hi.classes.txt`` lists it. On the registers of the table that room
is 0.22 to 0.27 ns. A separate look-up in the router found it set every
time by the hold of the scan input (SCD) from the previous register of
the chain.

Depth
~~~~~

32 paths are carry chains. In u_resampler the adder cells take a median
5.1 ns of a median 8.8 ns of data delay, and on the failing CORDIC path
they take 7.3 of 9.2 ns, where a
ripple carry of eight fa_1 cells takes 0.89 to 0.92 ns per stage::

    Startpoint: u_cordic.z_stage[7][0]$_DFF_P_
    Endpoint: u_cordic.z_stage[8][15]$_DFF_P_
         1    0.0050    0.1597    0.8933    5.4930 v _55379_/COUT (sky130_fd_sc_hd__fa_1)
         1    0.0050    0.1590    0.9113    6.4045 v _55380_/COUT (sky130_fd_sc_hd__fa_1)
         1    0.0051    0.1598    0.9135   11.8741 v _55387_/COUT (sky130_fd_sc_hd__fa_1)
                                           -0.0075   slack (VIOLATED)

The other depth classes look alike. Their worst paths are
``u_resampler.qi_high[3][22]`` (+0.249 ns, a fa_2 chain at 0.80 to 0.89 ns
per carry), ``u_rotator.qq_high[20]`` from ``u_ingress.word[51]`` (+0.354
ns), ``u_rotator.round_i[17]`` (+0.385 ns) and ``u_ref_mixer.qi_high[16]``
(+0.410 ns). The 50 paths pass 95 fa_1, 162 fa_2 and 2 fa_4 outputs, and
release 1.1's final netlist holds 2,672 fa_1, 929 fa_2 and 7 fa_4.

Release 1.1 was repaired against 11.111 ns, where these paths met by more
than 1 ns, so repair never sized their adders. The fix is repair at the
grade's period, which must upsize the fa_1 stages of the chains. The
fa_2 carries above take 0.80 to 0.89 ns against 0.89 to 0.92 ns for
these fa_1, so upsizing gains at most about 0.1 ns a stage. Check the
CORDIC z stages first in the grade's repair log.
``u_cordic.z_stage[8][15]`` has 0.237 ns of room for useful skew (its
own paths out meet by +7.663 ns), which closes the failing path without
any resizing.

Wire into the SRAMs
~~~~~~~~~~~~~~~~~~~

Seven paths run from the bank select registers
``u_averager.read_bank_2[0]`` and ``[1]`` to the write data of
``u_sram_q3`` (six) and ``u_sram_i3`` (one). Both registers are placed
just west of the I column at mid-height (x = 713 um at the pin). The worst
Q path (to ``din0[30]``) runs east to
the Q banks' read-data mux, which is placed in the east strip beyond the
Q column (x = 2,284 um), back west to the adder in the central channel
(x = 1,512 um), and up to q3 at (1,878, 1,953) um. It spans about 2 mm
from start to end, passes 10 to 13 repair buffers on nets of up to
925 um, and spends 2.4 to 4.0 ns in wires and buffers::

    geometry: 15 pin u_averager.read_bank_2[0]$_DFF_PP0_/Q output 713.24 1013.09 sky130_fd_sc_hd__sdfrtp_1
    geometry: 15 pin _32439_/X output 2283.91 907.31 sky130_fd_sc_hd__a221o_4
    geometry: 15 pin _32441_/X output 1512.02 393.18 sky130_fd_sc_hd__a21o_4
    geometry: 15 pin u_averager.u_sram_q3.u_macro/din0[30] input 1878.01 1952.81 sky130_sram_2kbyte_1rw1r_32x512_8

The SRAM clock pins are reached early, at 2.518 ns against the register's
2.800 ns. For q3 the common path ends at the trunk root, so 0.166 ns of
skew remains after the credit. The worst path of the class, into i3, ends
like this::

         1    0.1655    0.2853    0.2487   11.6225 ^ rebuffer7516/Y (sky130_fd_sc_hd__inv_12)
                        0.1458    0.0035   12.5704 ^ u_averager.u_sram_i3.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
                                  0.1473   12.4177   clock reconvergence pessimism
                                            0.3578   slack (MET)

The fix is placement. Keep ``u_averager.read_bank_2`` and the read-data
muxes of both columns in the central channel, as ``flow/regions.tcl``
keeps the clock mux in its fence, which should halve the distance. The
SRAM clock pins have room for useful skew too (0.533 ns on i3, where
what the SRAM launches meets by +2.795 ns), so a later channel branch of
the tree is a second fix. Note that the SRAMs are timed from their
typical view with a 10% derate, so the slack of this class is an
estimate.

Skew
~~~~

Five paths launch on one sample tap of the tree and capture on another,
so their common path ends in the trunk (``clk_core_trunk_west_root`` or
``clk_core_trunk_sample_south``) and gives only 0.117 to 0.162 ns of
credit. From ``u_ingress.word[2]`` to
``u_rotator.ii_low[22]`` the launch goes south through a clkbuf_16 delay
cell and the capture north through a clkbuf_4. The two clock pins are
about 0.2 ns apart before the derate, within the 0.473 ns of clk_core
skew that release 1.1 reports::

         1    0.0368    0.0752    0.4859    2.2203 v clk_core_delay_1/X (sky130_fd_sc_hd__clkbuf_16)
                        0.1334    0.0020    2.8882 ^ u_ingress.word[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         1    0.0363    0.1456    0.3898   11.8011 v clk_core_delay_3/X (sky130_fd_sc_hd__clkbuf_4)
                        0.1242    0.0018   12.4262 ^ u_rotator.ii_low[22]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.1169   12.2431   clock reconvergence pessimism
                                            0.4002   slack (MET)

In u_resampler, ``round_q[14]`` (+0.287 ns) and ``qi_low[2][13]`` and
``[2][17]`` capture on ``clk_core_tap_sample_1`` from registers on taps 0
and 3. The fix is clock skew. Balance the sample taps' leaves against
each other, not only each branch against the latest one
(``flow/clock_balance.tcl``), or give the capture registers a later leaf
(room 0.256 ns on ``u_rotator.ii_low[22]`` and 0.219 ns on
``u_resampler.round_q[14]``).

Fanout
~~~~~~

Six paths pass a net of 17 to 22 pins. They start at
``u_resampler.coef_q`` and ``coef_i``, at
``u_phase_tracker.u_drift_gain.active``, and at
``u_cordic.y_stage[3][19]``, each a coefficient, gain or sign bit that
fans out across an arithmetic array::

        17    0.0656    0.3200    0.5158    4.6088 ^ _43673_/X (sky130_fd_sc_hd__or2_4)
        19    0.0674    0.1018    0.3226    5.6230 v rebuffer13312/X (sky130_fd_sc_hd__buf_8)
        18    0.0934    0.2984    0.4292    7.6126 ^ rebuffer7314/X (sky130_fd_sc_hd__buf_6)

Each wide stage costs 0.32 to 0.52 ns at ss. The fix is repair with a
fanout limit of 16 on these nets, so that their buffer trees split by
location, and gate cloning in setup repair. These paths meet by
+0.368 ns or more, so they come after the classes above.

Hold at ff
~~~~~~~~~~

Hold does not depend on the clk_hi period, so the grade's hold equals
release 1.1's. In func_hi at ff_n40C_1v95 with the grade's constraints
the worst hold slack is +0.133 ns, as in release 1.1, and no endpoint
fails. The 50
endpoints above hold by +0.292 ns at worst (``u_cordic.z_stage[8][14]``)
and +0.609 ns in the median.

The sample inputs hold by +1.010 ns at worst, from ``smp_data[41]`` to
``u_ingress.word[41]``. The 1.5 ns minimum input delay and 0.519 ns from
the pin to the register (the input buffer and two hold cells) stand
against 1.032 ns of clock through the mux and the tree, 0.050 ns of
uncertainty and a hold time of -0.073 ns.

Not checked in this run: hold at ss, where release 1.1's port budgets
gave the sample inputs +0.543 ns, func_lo and scan_shift, whose periods
the grade keeps, and the asynchronous inputs and outputs, whose maximum
delays follow the clk_hi period.

The grade's build
-----------------

The grade is built by the same scripts with ``make GRADE=100``, in
``build/flow_100``, from ``constraints/grade_100``. Synthesis targets
10 ns and gives 36,590 cells (34,070 at 11.111 ns, the same synthesis
note). The floorplan, the macro placement, the power grid and the clock
trunk are release 1.1's, because their scripts read nothing that the
period changes, and the floorplan step gives the same core of 2,831.76 x
2,023.68 um. The duty-cycle inverter pair of release 1.1 (inv_6 and
clkinv_4 ahead of ``u_clock_mux.u_func_gate/A``) is inserted at the
floorplan by ``flow/floorplan.tcl``, so that placement puts it in the mux
fence.

The first build of the grade ran while the classes above were being
written, with no change for the grade but its constraints. Its stage
reports (the router's timing, func_hi at ss) read +0.433 ns after
placement with ideal clocks, +0.610 ns after the tree, +0.257 ns at
global route and +0.682 ns routed. Sign-off's extraction of that routed
layout (``signoff run --only parasitics,slack,clocks``) timed it at
+0.792 ns setup in func_hi at ss and +0.118 ns hold at ff. The classes
answered as follows:

* depth: repair at 10 ns sized the carry chains. The CORDIC endpoint that
  failed by 7.5 ps on release 1.1's layout meets, and the worst
  u_resampler chain meets by +0.857 ns after closure.
* wire into the SRAMs: the worst such path meets by +0.954 ns. No
  placement change was needed.
* skew and fanout: the worst paths of both meet by more than +0.9 ns.

The tree was the weak part. On sign-off's extraction clk_core ended at
3.046 to 3.430 ns at ss (``make clock-report``: insertion 3.430 ns, skew
0.384 ns in func_hi), because the tree's balance step at placement had
delayed every branch to the latest one, a gated branch of the readout
(``u_readout.u_storage_gate.u_cell_channel_0``) behind the loaded channel
hub, and the routed wires then spread the branches again. No register was
given useful skew.

Attempt 1: balance on sign-off's parasitics
-------------------------------------------

``flow/close.tcl`` (``make GRADE=100 close``) reads the routed layout with
the parasitics that sign-off extracts from it (``make GRADE=100
close-rc``), measures the latest late arrival of every branch of the
trunk and of every SRAM clock pin at ss, and aims each branch at the
median branch. A change is sized on placement estimates, as the branch's
estimated latency plus its distance from the target on sign-off's
parasitics. It may remove or resize the delay cell nearest the branch or
add one in front of it, whichever lands nearest. The changes are placed
with every other cell held, their nets rerouted, and the stage is written
as the flow variant close.

Three runs of this stage were needed before it held:

==== =========================================== ========== ========= ============
run  change                                      clk_core   skew (ns) notes
                                                 at ss (ns)
==== =========================================== ========== ========= ============
a    median target, cells also in front of SRAM  3.237 to   0.301     insertion
     clock pins                                  3.538                over 3.5 ns
b    SRAM cells placed beside the pin's driver   3.237 to   0.235
                                                 3.472
c    no new cells in front of SRAM pins          3.238 to   0.197
                                                 3.435
==== =========================================== ========== ========= ============

A cell in front of an SRAM clock pin landed 0.13 to 0.15 ns later on the
routed wire than on the estimate, more than the step it would mend, so
run c leaves those pins to the balance of their tap. The SRAM pins of
the I column then follow their sample taps from 3.12 to 3.28 ns.

The whole sign-off run of run c (``make GRADE=100 signoff-100``) gave
SIGNOFF FAIL on one check:

    FAIL  electrical   25 of 28 items passed
        fail slew/func_hi/ss_100C_1v60: 3 pins over; worst rebuffer2007/A 0.8027 ns (at most 0.75),
        clk_core_tap_sample_0/A 0.7708 ns (at most 0.75)

``rebuffer2007/A`` ends a 790 um net that the plain flow already left,
with a detour on met4, and that the router's own extraction had passed.
``clk_core_tap_sample_0/A`` is driven by a delay cell that the stage had
resized to clkbuf_1, whose estimated transition was well inside the limit.
Setup was +0.554 ns in func_hi at ss, hold +0.113 ns at ff, and every
other check passed.

Attempt 2: slew on sign-off's parasitics
----------------------------------------

The stage now runs the router's design repair on sign-off's parasitics
before the balance (one net resized and buffered), and refuses any clock
change whose estimated transition at the branch input passes 0.4 ns
(``CLOSE_MAX_SLEW``). On the same routed input the balance chose clkbuf_4
in place of clkbuf_1 on the south-west sample tap. With sign-off's
extraction of the result (``--only parasitics,slack,electrical``) the
electrical check passes, setup is +0.561 ns in func_hi at ss and hold
+0.113 ns at ff, and ``make clock-report`` gives clk_core 3.436 ns and
0.198 ns at ss in func_hi. No third attempt was made, because every
sign-off check and timing target of the grade is met.

Attempt figures
~~~~~~~~~~~~~~~

Slacks are sign-off's, worst in ns, TNS is 0 in every row. Insertion and
skew of clk_core are ``make clock-report`` on the same parasitics.

=========== ========== ====== ====== ====== ====== ======== ======
layout      mode       setup  setup  hold   hold   clk_core clk_core
                       ss     ff     ss     ff     ss ins.  ss skew
=========== ========== ====== ====== ====== ====== ======== ======
plain build func_hi    +0.792 +3.673 +0.532 +0.118 3.430    0.384
plain build func_lo    +2.464 +4.033 +0.532 +0.118 3.445    0.384
plain build scan_shift +0.979 +4.033 +0.532 +0.118 2.987    0.384
attempt 1   func_hi    +0.554 +3.760 +0.410 +0.113 3.435    0.197
attempt 1   func_lo    +2.464 +4.033 +0.410 +0.113 3.450    0.197
attempt 1   scan_shift +0.979 +4.033 +0.410 +0.113 2.992    0.197
attempt 2   func_hi    +0.561 +3.760 +0.409 +0.113 3.436    0.198
attempt 2   func_lo    +2.464 +4.033 +0.409 +0.113 3.450    0.198
attempt 2   scan_shift +0.987 +4.033 +0.409 +0.113 2.992    0.198
=========== ========== ====== ====== ====== ====== ======== ======

At ff clk_core ends at 1.279 ns with 0.122 ns of skew on the plain build
and 1.292 ns with 0.099 ns after the balance.

After closure the worst func_hi paths at ss are recovery paths from
``u_core_reset_sync.chain_q[2]`` to the averager's asynchronous clears,
about 2.1 mm with 33 buffers (+0.562 ns), then the resampler's carry
chains (+0.857 ns). The class table of the grade's layout is in
``build/own_100/paths`` after ``make -f Makefile -f
scripts/path_classes.mk path-classes`` on it.

Before and after
----------------

The grade's figures come from ``make signoff`` on a clean clone of commit
675781a (``runs/release-1.2.rst``), release 1.1's from its release run at
a55916c. The grade's closed layout is that of attempt 2. Slacks are the
worst in ns.

=============================== ============================ ============================
target                          release 1.1 (11.111 ns)      100 MHz grade (10.000 ns)
=============================== ============================ ============================
setup func_hi, ss / ff          +1.070 / +4.280              +0.561 / +3.760
setup func_lo, ss / ff          +2.690 / +4.522              +2.464 / +4.033
setup scan_shift, ss / ff       +2.690 / +4.522              +0.987 / +4.033
TNS, every mode and corner      0                            0
hold, ss / ff, every mode       +0.529 / +0.132              +0.409 / +0.113
sample inputs func_hi, setup ss +4.263                       +1.264
sample inputs func_hi, hold     +0.543 ss / +1.010 ff        +0.474 ss / +0.965 ff
sample inputs func_lo, hold     +0.556 ss / +1.011 ff        +0.459 ss / +0.956 ff
rd_ready, setup ss / hold ff    +4.939 / +1.434              +4.379 / +1.550
rd outputs, setup ss / hold ff  +6.285 / +1.292              +5.879 / +1.510
pt_in, setup ss / hold ff       +8.657 / +0.153              +9.667 / +0.234
pt_out, setup ss / hold ff      +7.642 / +0.235              +7.139 / +0.539
clk_core insertion, ss          3.135 func_hi, 3.121 func_lo 3.436 func_hi, 3.450 func_lo
                                2.703 scan_shift             2.992 scan_shift
clk_core insertion, ff func_hi  1.179                        1.292
clk_core skew, ss / ff          0.473 / 0.156                0.198 / 0.099
clk_sys insertion, skew at ss   2.052, 0.154                 1.744, 0.095
mux legs insertion at ss        0.448, 0.430                 0.446, 0.456
cells, synthesized / placed     34,062 / 42,213              36,582 / 44,811
die                             5,833,595 um2                5,833,595 um2, frozen
pins, pin order                 doc/pin_order.txt            equal, LEF equal
static IR drop                  0.227% at 5 mW per SRAM      0.251% at 5.56 mW per SRAM
power at tt                     128.4 mW                     142.4 mW
DRC, LVS, antennas              clean                        clean
switchover, mux output high     5.5538 ss, 5.5540 ff (open)  4.9987 ss, 4.9957 ff (open)
mux rise-fall, clk_hi           +1.7 ss, +1.5 ff             +1.3 ss, +4.3 ff
mux rise-fall, clk_lo           -4.3 ss, +2.2 ff             +3.6 ss, +7.1 ff (open)
throughput                      1000 per 1000 cycles         1000 per 1000 cycles
=============================== ============================ ============================

The grade is a layout of its own, so figures that its period does not
touch still move. The insertion delay rises by 0.30 ns, most of it in the
tree's first balance at placement (target 3.344 ns against release 1.0's
2.860 ns), which delayed every branch to the readout's late gated
branch. The closure stage did not lower that branch, which sits behind
the channel hub (0.41 pF, 0.60 ns at ss) and sets the insertion delay,
50 ps inside the limit in func_lo.

Not done: a third attempt on the mux's duty cycle. The grade's mux
placement loads ``u_core_merge`` more than release 1.1's (its rise at ff
is 2 ps slower), which leaves clk_lo at +7.1 ps at ff. Release 1.1's
three attempts showed that the kit's sizes move the difference in steps
of 2 to 7 ps and in opposite directions at ss and ff, so both items stay
on ``signoff/pending`` with these figures.
