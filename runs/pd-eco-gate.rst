Release 1.5: SRAM port clock gating ECO
=======================================

Release 1.5 is a functional ECO of release 1.1's routed database
(``make gated``, ``eco/gate.tcl``) that puts a clock gate in front of each
of the 16 SRAM clock pins, so that a port's clock runs only in the cycles
that access it and in the cycle after (specification, section SRAM port
clock gating). This record gives the cause of the late landing that
release 1.3 saw at SRAM clock pins, the gates' places, each run and the
power figures.

Cause of the late landing
-------------------------

In release 1.3's closure of the 100 MHz grade, a delay cell put in front
of an SRAM clock pin landed 0.13 to 0.15 ns later on the routed wire than
on the placement estimate that the closure stage sized it with, so the
stage stopped adding cells there (``flow/close.tcl``). Release 1.5 puts a
clock gate in front of each of the 16 SRAM clock pins, so the cause was
measured before the gates are placed.

The cause is where the closure stage stands the new cell, not the wire
model at the SRAM pin. ``add_delay_cell`` places the cell at the sink
instance's origin. For a register branch that is the tap buffer, and the
cell lands within 10 um of it. For an SRAM it is the macro's lower left
corner, which is 375 um from ``clk0`` on a mirrored (MX) macro and 660 to
1,080 um from every ``clk1``. The cell then drives a long wire to its pin,
and the net that feeds it is rerouted along the macro edge. Both wires
come out longer and more coupled than the estimate prices them.

Existing clock nets
~~~~~~~~~~~~~~~~~~~

On release 1.1's routed layout (``duty/6_final.odb`` with sign-off's
``ss_100C_1v60.spef``) every clk_core stage was timed on the placement
estimate, the global-routing estimate (both after the platform's RC
settings, as the closure stage sets them) and sign-off's extraction.
The estimates are as good at the 16 SRAM clock pins as at the 6,055
register clock pins, so nothing about the pin itself needs correcting.

================= ====== ================= ================= =================
sinks             count  stage, placement  stage, global     pin slew,
                         minus sign-off    route minus       placement minus
                         (ps)              sign-off (ps)     sign-off (ps)
================= ====== ================= ================= =================
SRAM clock pins   16     -3.4 (-25, +11)   -1.0 (-14, +16)   +1.8 (-17, +16)
register clock    6,055  +0.7 (-70, +24)   +4.9 (-19, +56)   +4.1 (-77, +26)
pins
================= ====== ================= ================= =================

Figures are the mean with the range in parentheses.

The net ``clknet_leaf_6_clk_core_tap_channel_0_net`` (inv_1 into
``u_sram_q1.u_macro/clk0``, 28 um) shows the usual size of the
differences:

=============== ========= ========= ======== ======= ======= ======== =======
view            wire C    coupling  wire R   driver  wire    driver   pin
                (fF)      (fF)      (ohm)    delay   delay   slew     slew
                                             (ps)    (ps)    (ps)     (ps)
=============== ========= ========= ======== ======= ======= ======== =======
placement       6.07      0         48.6     258.1   0.5     181.9    242.6
global route    6.76      0         43.8     287.4   0.5     198.6    264.7
sign-off        4.63      2.02      66.1     274.3   0.7     183.0    244.0
=============== ========= ========= ======== ======= ======= ======== =======

The other contributors named in the finding are too small to matter. The
Liberty capacitance of ``clk0`` and ``clk1`` (6.89 fF) is the same in all
three views, because the extraction stops at the macro's pin. The pin is
a 1.06 x 0.38 um met3 stub (``clk1`` a met4 stub), and the last hop to it
is 6 to 10 um with two vias and 26 ohm. Sign-off's via3 resistance
(3.41 ohm against the platform's 0.38 ohm) moves such a net by far less
than 1 ps. Arrival at a clock pin does not depend on the SRAM's timing
tables, and the derates are equal in every view.

Reproduction on the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's routed input to the closure
(``build/flow_100/results/sky130hd/mousebird_pca/base/6_final.odb`` with
``build/flow_100/stages/close_rc``) was given a clkbuf_2 in front of each
``clk0`` of the I column, as run a of ``runs/pd-grade-100.rst`` did. The
cells were legalized with every other cell held, the touched nets were
rerouted by the router (incremental global route and detailed route, 4
threads) and the layout was extracted with sign-off's rules file and via
resistances in openroad. On unchanged pins this extraction gives sign-off's
arrivals to 0.1 ps (``u_sram_i0.u_macro/clk0`` 2.8735 ns,
``u_sram_q1.u_macro/clk0`` 2.9283 ns). Error is the shift on the
extraction less the shift on the estimate, both from the same unchanged
layout.

========== ========= =============== ============= ============= ========
cell at    pin       cell from pin   shift on      shift on      error
                     after legal     estimate (ns) extraction    (ns)
                     (um)                          (ns)
========== ========= =============== ============= ============= ========
origin     i1 clk0   382             +0.747        +0.907        +0.160
origin     i2 clk0   50              +0.395        +0.578        +0.183
origin     i3 clk0   382             +0.688        +0.801        +0.114
pin        i1 clk0   12              +0.195        +0.281        +0.086
pin        i2 clk0   8               +0.192        +0.276        +0.084
pin        i3 clk0   10              +0.217        +0.224        +0.007
========== ========= =============== ============= ============= ========

With the closure's own placement the errors are +0.114 to +0.183 ns,
which brackets the 0.13 to 0.15 ns of release 1.3. The estimated shifts
are larger than run a's (+0.20 to +0.23 ns). The input is a later build
of the grade, whose tree feeds i1 and i2 from one clkinv_4, and run a's
own layout was not kept.

Split by stage, the error at the origin is mostly in the net that feeds
the new cells. ``clknet_leaf_5_clk_core_tap_sample_6_net`` (clkinv_4 at
(736.0, 1033.6) um) feeds the cells of both i1 and i2. It extracts at
112.5 fF (57.7 fF of it coupling) against 63.8 fF on the estimate, over
522 um, 433 um of it on met4 beside the macro edge. That is +0.10 to +0.11
ns before the cells. The cell stage adds +0.05 to +0.09 ns, from the
slower input transition (0.41 against 0.25 ns) and, for i1, a 350 um run
on met2 to ``clk0`` (640 ohm against 356 ohm estimated). Standing the
cells at the pin removes the long cell output wire, but the shared feed net
still extracts at 44.3 fF (20.0 fF coupling, 193 um routed against about
150 um of Steiner length) against 19.7 fF estimated, which is +0.054 ns
before the cells and +0.033 ns through them. i3, with a feed net of its
own, lands within 7 ps.

Cells next to the driver, as in run b, and cells at ``clk1`` and in front
of register branches were timed on the router's own extraction with the
same rules file (a few ps to 40 ps off sign-off's on long nets). Against
their estimates they land at:

============================================ =============================
case                                         error (ns)
============================================ =============================
beside the driver, i1, i2, i3 clk0           +0.031, +0.028, -0.001
at the pin, i0, i1, q2 clk1                  -0.010, -0.009, -0.065
at the tap buffer, sample_2 and channel_0    +0.013, +0.001
============================================ =============================

The global-routing estimate follows the extraction much better on the
new nets (102.7 against 112.5 fF on the feed net at the origin, 34.0
against 44.3 fF at the pin).

Consequences
~~~~~~~~~~~~

For release 1.5's clock gates:

* Stand each gate just outside the macro edge at its pin, within 10 um
  (``clk0`` west of the left edge at the pin's height, ``clk1`` beyond the
  top edge in the macro's own orientation, which is the bottom edge of an
  MX macro). Never place it from the macro's origin.
* Give each SRAM pin's gate a feed net of its own from the tap, or keep
  the shared run short. The error that remains at the pin comes from a
  feed net shared by two gates along the channel.
* The gate's own output net is 6 to 10 um and 1 to 2 fF, so its
  transition at the pin is set by the drive strength against the 6.89 fF
  pin. A clkbuf_2 there gave 0.11 to 0.12 ns at the pin and a stage of
  0.23 to 0.27 ns at ss. The sdlclkp sizes were not timed.
* Stay on met3 and met4 for the feed. The one long met2 run (350 um into
  i1 from the origin) cost 280 ohm over its estimate.
* Size the gates on the global-routing estimate or on an extraction, not
  on the placement estimate.

For the open rows:

* ``clock_skew_100`` (0.253 ns, 3 ps over): the reason given, that a cell
  in front of an SRAM clock pin lands 0.13 to 0.15 ns off its estimate,
  holds only for the closure's placement at the macro origin. The try
  that aimed 0.14 ns short assumed a fixed offset. The measured error
  runs from -0.065 to +0.183 ns with the placement and the feed net, so a
  fixed allowance cannot work. A closure that places the cell at the pin
  and checks it on the global-routing estimate could give
  ``u_sram_q0.u_macro/clk0`` its delay. That has not been run.
* ``clock_insertion_compact`` (3.358 ns against the 3.2 ns plan): the
  latest sink is an SRAM clock pin, and a cell only adds delay, so this
  finding does not bring it down. A gate in front of every SRAM pin adds
  a stage of about 0.2 to 0.3 ns at ss to those pins unless the tree is
  rebalanced around it.

Not checked
~~~~~~~~~~~

Run a's own layout was not kept, so its 0.13 to 0.15 ns was rebuilt from
the grade's later routed input with today's router, not repeated. The
driver, ``clk1`` and register cases were timed on the router's own
extraction, not on sign-off's. No sdlclkp cell was placed or timed, and
no closure run was made with the cell at the pin. Only the ss corner was
measured.

Files: ``scripts/sram_clock_rc/`` (``compare.tcl`` for the stage figures on
release 1.1, ``repro.tcl`` for the cells in front of pins on the grade,
``extract.tcl`` and ``time_spef.tcl`` for sign-off's extraction and timing
of a routed DEF, ``spef_nets.py`` and ``stage_table.py`` for the tables).
Their outputs were not kept in the repository.

Gates and feeds
---------------

``eco/gate.tcl`` reads release 1.1's routed database with sign-off's
extraction of it (``build/gated/start_rc``), so that each SRAM clock
pin's arrival is the one that sign-off saw. At ss in func_hi the
registers' clk_core pins arrive between 2.662 and 3.036 ns under the late
derate, and the SRAM clock pins between 2.779 and 3.135 ns. The four
latest SRAM pins (q1 and q2 clk0 behind an inv_1 each, q0 and q1 clk1)
are the tree's latest sinks, so a gate fed from their own leaf would have
raised the insertion delay by the gate's delay and the skew past 0.6 ns.
The script walks up each pin's branch and feeds the gate from the
same-polarity point whose arrival plus 0.30 ns, the gate's estimated
stage at ss, lands nearest the pin's own arrival held inside the
registers' range. Two gates keep their pin's leaf, two take the
non-inverting leaf's input, and twelve are fed from their tap two stages
up. The 12 leaf drivers that then drove no pin are taken out and listed
under the frozen check's except.

========= ========== ========================================= ============ =========
SRAM pin  arrival    feed                                      feed arrival gate (um
          (ns, ss)                                             (ns, ss)     from pin)
========= ========== ========================================= ============ =========
i0 clk0   2.819      own leaf (tap sample_1)                   2.816        9.8
i0 clk1   2.858      tap channel_0                             2.409        15.8
q0 clk0   2.840      tap channel_0                             2.409        9.8
q0 clk1   2.971      tap east_0                                2.593        18.6
i1 clk0   2.779      tap sample_5                              2.249        11.1
i1 clk1   2.858      tap channel_0                             2.409        12.1
q1 clk0   3.125      tap channel_0                             2.409        11.1
q1 clk1   2.971      tap east_0                                2.593        16.2
i2 clk0   2.779      tap sample_5                              2.249        13.0
i2 clk1   2.886      tap channel_1                             2.330        15.8
q2 clk0   3.135      tap channel_0                             2.409        9.8
q2 clk1   2.960      tap east_1 (input of the buf_8 leaf)      2.703        18.6
i3 clk0   2.841      tap sample_7                              2.315        10.1
i3 clk1   2.841      tap channel_1                             2.330        13.5
q3 clk0   2.783      own leaf (tap channel_1)                  2.781        11.1
q3 clk1   2.960      tap east_1 (input of the buf_8 leaf)      2.703        16.2
========= ========== ========================================= ============ =========

Each gate is a sky130_fd_sc_hd__sdlclkp_2 placed just outside the macro
at its pin, which the cause above calls for. Its output net is 6 to 20
um long and drives the pin's 6.9 fF, so a larger gate buys little edge
rate and loads the tap more. The enables are built from cells beside
the gates (a nand2b of csb and the hold), an or2b of read_pending and
rst_n beside each read_pending register, and the armed decode and the
four write holds beside w1_valid. A repair that may touch no cell or net
of release 1.1 then buffered the new nets that cross the block (11
buffers on the write holds and the Q column's read holds), and each
gate's scan_en comes from the nearest scan register's leaf, through a
buf_2 for i3's write gate, whose nearest scan register stands 400 um
away. The ECO adds 61 cells and takes out 12; no cell of release 1.1
moved. The detailed route of the 117 changed nets ended with 0
violations and 0 antenna violations.

Runs
----

Each ECO was judged on the router's extraction (``make gated-timing``)
before a sign-off run. The timing did not move between the runs, so the
table gives it once.

===================================== ============================================================
run                                   result
===================================== ============================================================
ECO a                                 router: setup func_hi ss +0.996 ns, hold ff +0.125 ns, 0
                                      DRC; sign-off could not read its netlist, because a cell and
                                      a net were both named ``u_averager.eco_armed``
ECO b, sign-off run                   FAIL electrical: each gate's scan_en came from the SCE net of
                                      its SRAM's read_pending register, which took branches across
                                      the block (3.0 ns at the gates' SCE pins at ss, 122 pins
                                      over 0.75 ns) and read_pending's Q drove the enable at the
                                      gate (159.7 fF against 115.4 fF); every other check passed
ECO c, d                              router only: scan_en taken from the nearest register of the
                                      averager, then of the same scan_en subtree, left 400 to 1,800
                                      um branches (41 and 14 pins over 0.75 ns at ss on the new
                                      electrical check, which was first seen failing on ECO b)
ECO e                                 router: 0 pins over, setup +0.996 ns, hold ff +0.125 ns;
                                      sign-off electrical 28 of 28, then the whole run SIGNOFF PASS
===================================== ============================================================

ECO e, on sign-off's parasitics (the whole sign-off run, ``--record``):

=========== ========= ========= ========= ========= ========= =========
mode        setup ss  setup tt  setup ff  hold ss   hold tt   hold ff
=========== ========= ========= ========= ========= ========= =========
func_hi     +1.070    +3.915    +4.260    +0.534    +0.243    +0.119
func_lo     +2.690    +4.049    +4.521    +0.551    +0.243    +0.119
scan_shift  +2.690    +4.049    +4.521    +0.561    +0.243    +0.119
=========== ========= ========= ========= ========= ========= =========

TNS is 0 everywhere. Release 1.1 had +1.070 ns and +0.132 ns. The worst
setup path is still in the CORDIC. The worst hold path is not a scan
shift path, as this record first said, but a functional one of the side
delay line, whose capture clock the ECO made later (section Hold at ff).
At the gates (``make ECO=gated gated-slack``) the enables have +1.380 ns
of clock-gating setup at ss in func_hi and +0.436 ns of clock-gating hold
at ff; the paths into the SRAMs +1.385 ns and +0.438 ns, and the SRAM
read data into the capture registers +3.024 ns of setup at ss.

clk_core insertion and skew (``make ECO=gated clock-report``, every SRAM
clock pin counted behind its gate):

=========== ================= ================= =================
mode        insertion ss      skew ss           insertion / skew ff
=========== ================= ================= =================
func_hi     3.132 (3.135)     0.470 (0.473)     1.182 / 0.159
func_lo     3.118 (3.121)     0.470 (0.473)     1.181 / 0.159
scan_shift  2.700 (2.703)     0.470 (0.473)     1.031 / 0.159
=========== ================= ================= =================

Release 1.1's figures are in parentheses. The latest sink is now the
gated ``u_sram_i0.u_macro/clk0``, which kept its leaf, and the earliest
is still a register of the reference mixer. Sign-off's own figures are
a latency of 2.744 ns and a skew of 0.366 ns.

Power
-----

The workload's port duty, counted on the patched RTL (``make
port-duty``), is 19.0% for every write port (3,253 edges for 3,072
writes) and 22.7% for the read ports (3,889 to 3,899 edges for 3,072
reads) over 17,155 cycles. At the typical view's 13.8 pJ an edge this
predicts 8.251 mW of SRAM internal power and, with release 1.1's switching
and leakage, 8.428 mW of Liberty power.

=================================== ============= ============= =========
group (tt, bench workload)          release 1.1   release 1.5   change
=================================== ============= ============= =========
clock tree                          12.532        12.486        -0.05
register clock pins                 20.694        20.694        0
logic, repair, ports, hold, others  15.371        15.390        +0.02
SRAMs, Liberty power                39.775        8.428         -31.35
SRAMs, the limits' 5 mW each        40.000        40.000        0
total                               128.372       96.998        -31.37
=================================== ============= ============= =========

The SRAMs' Liberty power is 21.2% of release 1.1's, within 0.01% of the
prediction, and everything else is 48.570 mW against 48.597 mW (-0.06%).
In the clock tree the 16 gates add 0.056 mW and the taps that now feed
them 0.068 mW, while the 12 leaf drivers taken out and the branches above
them save 0.172 mW. The 34 enable cells draw 0.003 mW. The figures come from
``make port-duty-check`` and ``make port-duty-groups`` on both sign-off
runs, and rest on the SRAMs' typical view.

The static IR drop is 2.82 mV (0.157%), against 4.09 mV (0.227%) in
release 1.1, because the SRAMs draw less.

What failed or went unchecked
-----------------------------

- The router's extraction gave 0.95 ns on a scan_en branch where
  sign-off's gave 3.0 ns, and 115 fF or less where sign-off's gave
  159.7 fF, so the electrical check on the router's extraction is a
  screen, not a substitute: ECO e was also run through sign-off's
  electrical check before its whole run.
- The gates' scan_en nets were not balanced against the other scan
  registers'; they only carry the static test enable.
- No gate size but sdlclkp_2 was tried.
- The grade's clock_skew_100 and the derivative's clock_insertion_compact
  were not rebuilt in this release. For the grade the cause above says
  that a cell at the pin would land within about 0.09 ns of its estimate,
  but that was not run. For the derivative a gate would add delay at its
  latest sinks, which are SRAM pins.

Hold at ff
----------

Sign-off's hold slack at ff fell from +0.132 ns in release 1.1 to +0.119 ns
in release 1.5. Both layouts were timed again in the open timer on sign-off's
extraction of each (``build/gated/start_rc``, and a ``--only parasitics`` run of the ECO's configuration), and
give +0.131913 and +0.119312 ns in all three modes, as ``runs/signoff.csv``
records.

Release 1.1's worst path (``u_readout.header_q[47]`` into
``u_averager.dropped[6]/SCD``) holds at +0.1322 ns. Release 1.5's worst path
in every mode is the functional path ``u_side_delay.g_line.line[6][9]`` into
``line[7][9]/D``, which had +0.1475 ns. Its launch clock, data arcs, hold
time and reconvergence pessimism are unchanged, and its capture clock lands
28.3 ps later:

==================================================== ======== ======== =======
capture arc, late (ps)                               1.1      1.5      change
==================================================== ======== ======== =======
``clk_core_tap_sample_7`` (clkinv_16)                137.2    155.3    +18.1
wire to ``clkbuf_1_0__f_clk_core_tap_sample_7_net``  10.1     11.2     +1.1
``clkbuf_1_0__f_clk_core_tap_sample_7_net``          116.0    122.2    +6.2
``clkbuf_leaf_0_clk_core_tap_sample_7_net``          91.0     93.8     +2.8
arrival at ``line[7][9]/CLK``                        1,113.9  1,142.2  +28.3
slack                                                147.5    119.3    -28.2
==================================================== ======== ======== =======

The ECO feeds ``u_sram_i3.u_write_gate`` from ``clk_core_tap_sample_7_net``
and reroutes that whole net. The new branch runs 535 um from the tap to the
gate, 169 um of it on met1. The net extracts at 151.8 fF against 94.1 fF
(coupling 12.0 against 9.3 fF) and 559 against 210 ohm, so the tap's load
rises from 294.8 to 356.5 fF and its slew from 151 to 181 ps. The 592
registers below the tap land 25.3 ps later on average. No hold buffer, new
ECO wire or SRAM clock pin is on the path.

The other taps that feed a gate from their own net move alike: sample_5 by
+25.2 ps (591 registers), channel_0 by +29.1 ps (57) and east_0 by +21.2 ps
(50). In func_hi 1,231 hold endpoints lost more than 10 ps. No cell of
release 1.1 moved, but ``eco/gate.tcl`` chose each feed by the gate's own
stage and did not price the later arrival at the feeding tap's registers.

Only ff was compared, and the layout of the release run was not kept, so
the layouts timed here were rebuilt (their slacks equal the recorded ones
to the sixth digit). Scripts: ``scripts/r83/`` (release 1.6's study of
finding R8-3); their outputs were not kept in the repository.
