Integration notes
=================

``mousebird_pca`` is the phase-correction and averaging engine of the
spectrometer ASIC, a flat sky130_fd_sc_hd block of about 42,000 placed
cells with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. These notes are
for the chip team that places it. The function and the port timing are in
the specification and the interface specification, and they are not
repeated here.

Products
--------

The block comes as four products. The 90 MHz product is release 1.5, the
SRAM port clock gating ECO of release 1.1's layout, and release 1.1, the
duty-cycle ECO of release 1.0's layout, stays available. The
100 MHz grade is its own layout built and closed at a clk_hi period of
10.000 ns (release 1.2 was its first layout, release 1.9 its latest). The
compact derivative is a 90 MHz netlist on a smaller outline of its own
(release 1.4 was its first layout, release 1.9 its latest). The grade and
the derivative are built from the gated RTL of release 1.5, so every
product has the same function. Release 1.8 laid out all four again from
the RTL whose readout queues two words ahead of the FIFO, so that the host
sets the pace at both rates. Release 1.9 keeps that RTL, resizes two
cells of release 1.1's clock mux, and lays the grade and the derivative
out again at a higher placement density for less power.

The 90 MHz product and the grade are drop-ins for each other: the
grade's abstract has release 1.1's size and every pin shape of it
(``make GRADE=100 handoff`` checks this against release 1.1's LEF), and
the pin order equals ``doc/pin_order.txt`` for both. The compact
derivative is not a drop-in. Its die is 2,080.58 x 2,018.24 um
(4.199 mm², against release 1.1's 5.833 mm²), its pin positions are its
own (``doc/pin_order_compact.txt``), and its abstract keeps only each
signal pin's edge and its order along the edge, which ``make
GRADE=compact handoff`` checks against release 1.1's LEF. A chip that
moves from release 1.1 to the derivative keeps the sides and the order
of its wires to the block but must route them to new positions. Take
every view of a product from that product's folder and never mix them,
because the netlists, parasitics and timing views differ.

============== ============================= ================================
product        views                         built by
============== ============================= ================================
90 MHz         ``build/handoff_gated/``      ``make ECO=gated handoff``, from
(release 1.5)                                the layout of ``make gated`` and
                                             the sign-off run in
                                             ``build/signoff/mousebird_pca_gated``
90 MHz         ``build/handoff/``            ``make handoff``, from the
(release 1.1)                                layout of ``make duty`` and the
                                             sign-off run in
                                             ``build/signoff/mousebird_pca_duty``
100 MHz        ``build/handoff_100/``        ``make GRADE=100 handoff``, from
(release 1.7)                                the layout of ``make GRADE=100
                                             close`` and the sign-off run in
                                             ``build/signoff/mousebird_pca_100``
compact        ``build/handoff_compact/``    ``make GRADE=compact handoff``,
(release 1.7)                                from the layout of ``make
                                             GRADE=compact close`` and the
                                             sign-off run in
                                             ``build/signoff/mousebird_pca_compact``
============== ============================= ================================

The 100 MHz grade's Liberty views time clk_hi at 10.000 ns, and its SDC
files are resolved from ``constraints/grade_100``. The compact
derivative's views time the 90 MHz clocks and are resolved from
``constraints/``. The figures in the rest of these notes are release
1.1's where they differ, except where a product is named. Each table
names the run that gave it. Release 1.9's layouts differ from release
1.8's, and the tables from earlier runs describe earlier layouts and were
not measured again; in run release-1.9 sign-off's slack check, which
times every port budget, passed on every product, and
``runs/release-1.9.rst`` gives each product's figures.

Pictures of the routed layouts are in ``doc/layout.png`` (release 1.1,
``make picture``), ``doc/layout_100.png`` (the 100 MHz grade after its
closure stage, ``make GRADE=100 picture``, release 1.9) and ``doc/layout_compact.png``
(the compact derivative after its closure stage, ``make GRADE=compact
picture``, release 1.9). The congestion maps of the derivative's three floorplans are
``runs/pd-compact-congestion-a1.png`` to ``-a3.png``.

Release 1.5 in place of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a drop-in for release 1.1. Its abstract equals release
1.1's in size and in every pin shape (``make ECO=gated handoff`` checks
this against release 1.1's LEF), its pin order is ``doc/pin_order.txt``,
and its ports, constraints, modes and port budgets are release 1.1's.
What changes for the chip:

* Power. The block draws 96.9 mW at tt on the bench workload against
  128.2 mW, because each SRAM port's clock now runs only in the cycles
  that access it and in the cycle after. The SRAMs' Liberty power falls
  from 39.8 to 8.4 mW; the rest is 48.5 mW against 48.4 mW. The sign-off
  figure still adds 5 mW to each SRAM for the IR drop case, and the
  static drop falls from 0.227% to 0.157%. The saving follows the
  workload: a block that streams samples without pause saves about three
  quarters of the SRAMs' clock power, and an idle block all of it.
* SRAM clock arrival. Each SRAM clock pin now sits behind a clock gate,
  fed from the point of its branch that lands nearest the pin's own
  arrival, some through an inverter of the gate's own. On release 1.7's
  layout the pins arrive with the registers, so the gates make the
  latest of them later: clk_core's insertion delay is 3.440 ns at ss in
  func_hi (3.324 ns in release 1.1), 3.424 ns in func_lo, and its skew
  0.432 ns at ss and 0.165 ns at ff (0.316 and 0.128 ns). The table of
  arrivals below is release 1.1's; for release 1.5 its clk_core rows end
  up to 0.12 ns later at ss.
* Scan shift. While scan_en is high the gates pass every clock edge, as
  in release 1.1, so the SRAMs see every scan_clk edge with whatever csb
  the chains hold. Once scan_en falls each gate follows its enable: a
  port that the chains' contents do not select stops after one more edge
  with csb high. The chains, their lengths and the scan ports are release
  1.1's; the ECO adds no flop.
* Core reset. While core reset is asserted every gate is open, so the
  SRAMs get edges with csb high until the clock mux stops clk_core, as
  in release 1.1.

The grade and the derivative of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both keep their abstracts, pins, pin order, constraints, modes and port
budgets: the grade's LEF equals release 1.1's, and the derivative's pins
are those of ``doc/pin_order_compact.txt``. What changes for the chip
(figures of the release run, ``runs/release-1.7.rst``):

* Power. Each SRAM port's clock runs only in the cycles that access it
  and the cycle after, as in release 1.5. At tt on the bench workload the
  grade draws about 107.0 mW against release 1.4's 142.3 mW, its SRAMs'
  Liberty power 9.2 mW against 44.2 mW, the rest 53.4 mW against 53.7 mW;
  the derivative draws about 99.7 mW against 129.7 mW, its SRAMs 8.4 mW
  against 39.8 mW and the rest 51.2 mW against 49.9 mW. The sign-off
  figures still add the limits' per-SRAM estimate (5.56 mW in the grade,
  5 mW in the derivative) for the IR drop case.
* SRAM clock arrival. Each SRAM clock pin sits behind its gate, which is
  the pin's leaf driver, fed by a tap of its own and delay cells beside
  it, so the pins end with the registers; the gates' CLK pins arrive
  about 0.3 ns before their SRAM pins at ss. clk_core's insertion delay
  at ss is about 3.10 ns in the grade (3.177 ns in release 1.4) and
  3.48 ns in the derivative (3.358 ns), its skew 0.343 ns (0.253 ns) and
  0.261 ns (0.261 ns); at ff the insertion is about 1.19 ns and 1.32 ns.
  Release 1.4's builds stay buildable with ``make GRADE=100 UNGATED=1``
  and ``make GRADE=compact UNGATED=1``.
* Scan shift and core reset behave as in release 1.5: while scan_en is
  high or core reset is asserted every gate is open. The scan chains are
  the products' own, stitched after placement as before.

Hand-off views
--------------

``make handoff`` builds every view of the routed layout into
``build/handoff/`` and checks them. None of them is committed, because
they are rebuilt from the repository. The views are taken from the layout
that ``HANDOFF_DEF`` and ``HANDOFF_GDS`` name and from the sign-off run of
that layout in ``HANDOFF_SIGNOFF``. By default these are the final layout
and ``build/signoff/mousebird_pca``, the folder of the configuration that
``HANDOFF_NAME`` names. Set them to build the views of another layout,
such as an ECO, after its own sign-off run.

``make handoff-layout`` writes the layout views alone (the GDS, the LEF,
both netlists and the pin order), which need no sign-off run. The sign-off
run compares the pin order with the committed table, so these views must
be built before it, and the rest of the hand-off after it. ``make
handoff`` keeps the layout views while their layout is unchanged.

============================================ ===================================
file                                         content
============================================ ===================================
mousebird_pca.gds                            the routed block with fill, the
                                             SRAMs referenced by name
mousebird_pca.lef                            the abstract: outline, pins,
                                             obstructions on li1 to met5
mousebird_pca.v                              the final netlist for timing and
                                             simulation, scan stitched, without
                                             fill and tap cells and supplies
mousebird_pca.supply.v                       the same with VPWR and VGND and
                                             every cell, for layout versus
                                             schematic
mousebird_pca.ss_100C_1v60.spef              parasitics at maximum RC, as the
                                             sign-off run timed them
mousebird_pca.ff_n40C_1v95.spef              parasitics at minimum RC, as the
                                             sign-off run timed them
mousebird_pca.MODE.sdc                       the constraints of one mode
                                             (func_hi, func_lo, scan_shift),
                                             complete in one file
mousebird_pca.MODE.CORNER.lib                timing view of one mode at one
                                             corner, six in all
pin_order.txt                                every pin shape with its edge,
                                             position and layer
timing_check.txt, views_check.txt            the results of the checks below
============================================ ===================================

Each SPEF is a copy of the file that the sign-off run extracted and timed
at that corner, so the hand-off carries exactly the parasitics that signed
the block off. The sign-off run extracts them with OpenRCX from the kit's
OpenRCX rules for sky130A, the maximum set
(``rules.openrcx.sky130A.max.calibre``) at ss_100C_1v60 and the minimum
set (``rules.openrcx.sky130A.min.calibre``) at ff_n40C_1v95. It gives each
via the resistance per cut of the kit's nominal technology LEF for
sky130_fd_sc_hd, which the platform's technology LEF lacks: 9.3 ohm for
mcon, 4.5 ohm for via, 3.41 ohm for via2 and via3 and 0.38 ohm for via4.
``make handoff`` copies the files again on every call, so parasitics of
an earlier run are never kept, and it fails when the sign-off folder has
none.

The constraints of each mode are written from the project's own
(``constraints/``) with every value resolved: the clocks, clk_core as a
generated clock on the mux output, uncertainty, derates, case analysis,
drivers and loads, the port budgets and every exception with its reason as
a comment. The project states its port budgets against the mean clock
arrival at the registers, so each input and output delay names the
register clock pin that lies nearest that mean at both corners as its
``-reference_pin``. The file's header gives that pin and the mean arrival
at each corner.

One SDC per mode serves both corners, so a reference pin can lie a little
off the mean arrival of either corner. The header lists that offset for
every clock and corner (``# offset CLOCK CORNER ns``), and the hand-off
slack of a port path can differ from the project's by up to that amount.

To time the block flat, read the cell Liberty of the corner, the SRAM's
Liberty, ``mousebird_pca.v``, the SPEF of that corner and the SDC of the
mode. To time the chip with the block as a cell, read the Liberty view of
the mode and corner instead. Use the ss_100C_1v60 views for setup and the
ff_n40C_1v95 views for hold, and the func_hi, func_lo or scan_shift view
as the chip's own mode selects the clk_core leg. The Liberty views are
written without input drivers, because the model would otherwise count a
driving cell into every arc from an input.

``make handoff`` fails unless every check passes:

* The timer (OpenSTA) reads each hand-off SDC on the hand-off netlist and
  SPEF with no warning and finds parasitics on every net that has a load.
  Its worst setup and hold slack differs from that of the project's
  constraints in the same mode and corner by no more than the SDC's
  largest stated offset at that corner plus 0.5 ps. An SDC that lacks the
  offset of a clock with a reference pin, or states one that cannot be
  read, fails the check.
* Each stated offset lies within 0.1 ps of the offset that the timer
  measures again at that corner, with the project's constraints, between
  the reference pin's clock arrival and the mean arrival at the registers.
  The 0.1 ps covers the header's rounding.
* That worst setup and hold slack lies within 10 ps of the sign-off run's
  figure for the mode and corner. A figure missing from the sign-off
  report fails the check.
* Every Liberty view and the timing netlist have exactly the signal pins of
  the LEF, with the same directions. The netlist with supplies has the
  LEF's supply pins as well. The pin order read from the layout equals the
  committed table ``doc/pin_order.txt``.

``make handoff-fault`` runs the checks on changed copies and passes only
when each of them fails. The copies are a pin moved by one track in the
committed table, a timing view with a renamed pin, the func_hi constraints
without the clk_core setup uncertainty, the sign-off report with its
func_hi setup figure at ss moved by 20 ps, the ss SPEF without the
parasitics of its first net (clk_hi), the func_hi constraints without
their offset lines, and the func_hi constraints with every offset stated
1 ps further from the mean than measured. The last copy fails on every
layout, because the check measures each offset again. A larger offset
only widens the allowance on the slack, so the slack alone cannot show it.

=========== ============== ==================== ==================== ==========
mode        corner         worst setup (ns)     worst hold (ns)      checked
=========== ============== ==================== ==================== ==========
func_hi     ss_100C_1v60   +0.7440              +0.4679              equal
func_hi     ff_n40C_1v95   +4.3021              +0.1210              equal
func_lo     ss_100C_1v60   +2.6711              +0.4679              equal
func_lo     ff_n40C_1v95   +4.5182              +0.1210              equal
scan_shift  ss_100C_1v60   +2.6711              +0.4679              equal
scan_shift  ff_n40C_1v95   +4.5182              +0.1210              equal
=========== ============== ==================== ==================== ==========

These slacks come from ``make handoff`` on release 1.1's layout in run
release-1.7 (commit 1c64e50), with the parasitics and report of its
sign-off run. The hand-off constraints, the project's
constraints and the sign-off report agree on every figure to within 0.1 ps.

The SRAMs have a typical Liberty view only (TT, 1.8 V, 25 C), which the
constraints derate by 10% at both corners. Every arc of the Liberty views
that passes through an SRAM, the clock latency into the SRAMs and the SRAM
power are therefore estimates, and each Liberty view says so in its
header.

Outline, pins and layers
------------------------

The core is 2,831.76 x 2,023.68 um (5.73 mm2) inside a die of
2,852.00 x 2,045.44 um. It was sized from the synthesized netlist at 46%
starting utilization and an aspect of 1.4, and is fixed at RTL freeze.
Signals are routed on met1 to met4, and the supply grid uses met4 and
met5.

======== ======= ===========================================================
edge     layer   pins, in order along the edge
======== ======= ===========================================================
west     met3    from south to north: test_mode, scan_en, scan_in[0:15],
                 scan_out[0:15]; the first 41 sample pins (smp_data[0]
                 upwards); clk_hi, clk_lo, scan_clk, clk_sys at
                 mid-height; the other 42 sample pins ending with
                 smp_valid; core_ready, core_rst_n, rate_ack, rate_sel,
                 sys_rst_n
east     met3    rd_data[0:63], rd_last, rd_ready, rd_valid, centred on
                 mid-height
south    met2    pt_in[0:71] at 1.67 um pitch under the central channel
north    met2    pt_out[0:71] at 1.67 um pitch above the central channel
west,    met5    VPWR and VGND, one pin at each end of every met5 strap
east
======== ======= ===========================================================

The west and east signal pins lie at 3.4 um pitch. ``doc/pin_order.txt``
gives each of the 633 pin shapes (337 signal pins and 296 supply pins)
with its edge, position along the edge, layer, centre and size. It is
generated by ``flow/handoff.tcl`` from the final layout, and ``make
pin-order`` copies a new one there after a change of the pin placement.

The compact derivative's core is 2,060.34 x 1,996.48 um (4.113 mm²)
inside a die of 2,080.58 x 2,018.24 um (4.199 mm²), derived in the
specification's section Compact derivative. Its pins keep release 1.1's
edges, layers and order along each edge, at positions of its own
(``doc/pin_order_compact.txt``, 629 shapes: 337 signal pins and 292
supply pins):

======== ======= ===============================================================
edge     layer   pins and positions along the edge
======== ======= ===============================================================
west     met3    the 126 signal pins at 3.4 um pitch, 735.4 to 1,184.2 um
east     met3    the 67 readout pins at 6.8 um pitch, 781.7 to 1,230.5 um
south    met2    pt_in[0:71] at 1.67 um pitch under the central channel
north    met2    pt_out[0:71] at 1.67 um pitch above the central channel
west,    met5    VPWR and VGND, 73 of each on each edge, one at each end of
east             every met5 strap
======== ======= ===============================================================

Feed every met5 strap at both ends, as for release 1.1. The derivative's
straps are 2,081 um long, and its static drop is 0.107% (1.93 mV) on the
sign-off run of release 1.7.

Clocks
------

Drive clk_hi, clk_lo, scan_clk and clk_sys as the specification gives.
clk_core exists only inside the block, on the output of the clock mux
(``u_clock_mux.u_core_merge/Y``), and the constraints create it there as a
generated clock of the leg that the mode selects. In scan_shift the chip's
clock controller must put the tester clock on clk_sys as well as on
scan_clk.

The insertion delay from each clock pin to the registers and SRAM clock
pins is given below, as the earliest early arrival and the latest late
arrival, so that the chip's tree can be balanced against it. The clk_core
figures run from the pin of the leg that the mode selects (clk_hi in
func_hi, clk_lo in func_lo, scan_clk in scan_shift) through the mux. The
legs' own ten flops each on clk_hi and clk_lo are given apart.

=========== ============= ========= ========================= =========================
mode        pin           sinks     ss_100C_1v60 (ns)         ff_n40C_1v95 (ns)
=========== ============= ========= ========================= =========================
func_hi     clk_hi        5,818     2.719 to 3.324            1.019 to 1.256
func_lo     clk_lo        5,818     2.706 to 3.308            1.017 to 1.252
scan_shift  scan_clk      5,818     2.315 to 2.876            0.880 to 1.101
every mode  clk_sys       236       1.706 to 1.995            0.665 to 0.797
every mode  clk_hi leg    10        0.150 to 0.448            0.060 to 0.166
every mode  clk_lo leg    10        0.133 to 0.424            0.055 to 0.159
=========== ============= ========= ========================= =========================

The figures come from ``make clock-report`` on the sign-off parasitics of
release 1.1 in run release-1.7 (commit 1c64e50). The ECO's inverter pair
in the mux adds about 0.16 ns at ss and 0.06 ns at ff to the clk_core
insertion in func_hi and func_lo, and nothing to the other figures. Skew within clk_core is 0.473 ns at ss and
0.156 ns at ff, within clk_sys 0.154 ns and 0.074 ns.

Two skew figures are reported for each product, and they count different
things:

* The project's clock report (``make clock-report``,
  ``scripts/clock_report.tcl``) gives one figure per clock, mode and
  corner. It counts every register and SRAM clock pin that the clock
  reaches in that mode (5,814 for clk_core, 232 for clk_sys), takes each
  pin's late arrival at its active edge from the clock's source pin, with
  the constraints' 5% late derate on cells and wires and the sign-off
  run's parasitics of that corner, and gives the latest less the least of
  them. Both ends carry the same derate, so the figure is the spread of
  the tree itself. The insertion delay in the table above is the latest
  of the same arrivals.
* The sign-off command's ``clock_skew_ns`` is one figure for the whole
  run. Its documentation names the figure but not its sinks, derates or
  modes, and the project does not compute it again, so it is reported
  here as the command gives it and not used as a budget.

Balance a chip's tree and budget hold between the block and its
neighbours on the project's figures, which come per mode and corner with
the earliest early and latest late arrival. For the 100 MHz grade of
release 1.3 the project's figure was 0.190 ns at ss and 0.096 ns at ff and
sign-off's 0.250 ns (run release-1.3). On release 1.4 (run release-1.4), the rebuilt grade's
project figures are 0.253 ns at ss and 0.141 ns at ff, sign-off's
0.271 ns, and the compact derivative's 0.261 ns at ss and 0.151
ns at ff, sign-off's 0.257 ns. The derivative's clk_core arrives between
2.800 and 3.358 ns at ss in func_hi (2.781 to 3.337 ns in func_lo, 2.372
to 2.882 ns in scan_shift) and between 1.019 and 1.278 ns at ff.

Duty cycle and pulse width
~~~~~~~~~~~~~~~~~~~~~~~~~~

The NAND cells of the mux and the pin driver that the constraints assume
(buf_4) pass the falling edge of a leg faster than the rising edge. An
inverter pair in the mux, added by the duty-cycle ECO, delays the falling
edge by about as much, so clk_core keeps the duty cycle of its source pin
to within 2 ps at the mux output. The tree after the mux lengthens the
high phase. The timed switchover on the final netlist with the routed
delays measured these phases from ideal clocks of 50% duty cycle at the
pins:

=========== ====== ======================= =======================
corner      leg    mux output, high / low  latest leaf, high / low
=========== ====== ======================= =======================
ss_100C     clk_hi 5.554 / 5.557 ns        5.592 / 5.519 ns
ss_100C     clk_lo 8.338 / 8.329 ns        8.376 / 8.291 ns
ff_n40C     clk_hi 5.554 / 5.557 ns        5.591 / 5.520 ns
ff_n40C     clk_lo 8.331 / 8.336 ns        8.369 / 8.298 ns
=========== ====== ======================= =======================

The figures come from ``make switchover-timed`` in release-1.1
(runs/switchover.rst). A switch between the legs adds no phase shorter
than these. The clk_hi high phase at the mux output is still 1.7 ps below
half a clk_hi period at ss and 1.5 ps at ff, which the requirement for the
switchover asks as its floor, and this stays open (runs/pd-eco-duty.rst).
The share of the pin driver (21 ps at ss) follows the chip's clock driver:
a driver that rises faster relative to its fall than a buf_4 into the
block's 25 fF shortens the low phase instead.

The block needs far shorter pulses than that. Each timing view carries a
minimum pulse width on every clock pin, which the timer derives from the
limits of the sinks (among them the SRAMs' 0.978 ns at typical, derated
by 10%), the tree's distortion and the derates. The worst over the view's input
slews is:

=========== ============================ ============================
pin         ss_100C_1v60, high / low     ff_n40C_1v95, high / low
=========== ============================ ============================
clk_hi      1.87 / 1.40 ns (func_hi)     1.20 / 1.29 ns (func_hi)
clk_lo      1.87 / 1.40 ns (func_lo)     1.21 / 1.29 ns (func_lo)
scan_clk    1.87 / 1.27 ns (scan_shift)  1.20 / 1.22 ns (scan_shift)
clk_sys     0.70 / 1.08 ns (every mode)  0.22 / 0.47 ns (every mode)
=========== ============================ ============================

A leg that the mode does not select asks only for its ten flops (about
1.03 ns high and 0.71 ns low at ss). Any 50% clock at the specified
periods gives several times these widths, so no duty-cycle limit beyond
the front end's own tolerance applies. The figures come from the Liberty
views that ``make handoff`` wrote from the ECO's layout in release-1.1
(the clk_sys row and the unselected legs' figures from release 1.0's
views, which the ECO does not touch). They
rest on the SRAMs' typical view and are estimates.

scan_clk passes only the second stage of the mux, which shortens its high
phase by 27 ps at ss in ``make clock-report``, and clk_sys passes no mux.
Neither was simulated with delays.

Sample timing
~~~~~~~~~~~~~

The sample inputs are timed against the clock that the selected leg takes
at its pin, not against the mean arrival at the registers. The front end
must therefore launch smp_valid and smp_data from the same clock edge that
it sends to clk_hi or clk_lo. The hold margin on these inputs is the
front end's minimum delay of 1.5 ns less the insertion delay of clk_core
at the fast corner.

Resets
------

core_rst_n and sys_rst_n are active low and asynchronous. Each is asserted
at once and released through a synchronizer in its own domain. Hold each
for at least 400 ns, alone or together, with clk_hi, clk_lo and clk_sys
running. That length covers four cycles of clk_sys on each side of a
synchronizer and the longest stop of clk_core during a switch.

======== ========== ======================================================
reset    min length effect
======== ========== ======================================================
core     400 ns     clk_core stops and everything on clk_core and the mux
                    legs is cleared. The FIFO's read side is cleared, so
                    rd_valid falls. A run, a readout or a switch in
                    progress is abandoned. clk_core restarts on the leg
                    that rate_sel names, and core_ready rises once the
                    reset synchronizer has released.
sys      400 ns     the FIFO, rd_valid and the pass-through registers are
                    cleared and a readout in progress is aborted. It
                    starts again from its header, because the sums stay
                    in the SRAMs.
======== ========== ======================================================

In test_mode the reset synchronizers are bypassed, so core_rst_n and
sys_rst_n act directly on their flops.

Rate switch
-----------

The front end selects the sample clock with rate_sel (0 for clk_hi, 1 for
clk_lo), and the block reports the leg in effect on rate_ack. Both are
levels, which the front end samples through its own synchronizers. To
change the rate:

#. Wait until rate_ack equals rate_sel, then change rate_sel.
#. Stop sending words (smp_valid low). The block drops and counts words
   while core_ready is low.
#. Keep clk_hi and clk_lo running. After 64 clk_core cycles without a
   word, counted as the interface specification gives under Rate switch,
   the block switches, and clk_core stops for about 140 to 160 ns.
#. Wait until rate_ack equals the new rate_sel and core_ready is high,
   then send words from the new clock.

rate_sel must stay stable from the assertion of core_rst_n until
core_ready rises after its release, because clk_core restarts on the leg
that rate_sel names. A run in progress continues across a switch.

Scan
----

The block has 16 chains. Chains 0 to 14 hold the clk_core flops (386 or
387 each) and are clocked by scan_clk through the mux in test_mode. Chain
15 holds the 232 clk_sys flops and is clocked from the clk_sys pin. No
chain ends on the first stage of a synchronizer. To shift, hold test_mode
and scan_en high, drive the tester clock on both scan_clk and clk_sys at
40 ns, drive scan_in within 30% of the period after the clock edge and
strobe scan_out at the same budget. clk_hi and clk_lo may be idle.

The 20 flops of the clock mux that run on the raw clk_hi and clk_lo are
not scanned, because no tester clock drives them in scan_shift:

========================================= ======== =========== ======
instance (under u_clock_mux)              clock    edge        flops
========================================= ======== =========== ======
u_hi_reset_sync.chain_q[1:0]              clk_hi   falling     2
u_hi_select_sync.stage_q[0..1]            clk_hi   rising      2
u_hi_other_sync.stage_q[0..1]             clk_hi   rising      2
hi_settle_count[2:0]                      clk_hi   falling     3
hi_enable                                 clk_hi   falling     1
u_lo_reset_sync.chain_q[1:0]              clk_lo   falling     2
u_lo_select_sync.stage_q[0..1]            clk_lo   rising      2
u_lo_other_sync.stage_q[0..1]             clk_lo   rising      2
lo_settle_count[2:0]                      clk_lo   falling     3
lo_enable                                 clk_lo   falling     1
========================================= ======== =========== ======

Hold test_mode and scan_en low in functional operation.

Power
-----

The block's supplies are VPWR and VGND. The grid has met1 rails, met4
vertical straps and met5 horizontal straps over the whole core, and the
SRAMs' vccd1 and vssd1 rings are joined to VPWR and VGND from met5. Each
net has 74 met5 straps of 3.2 um at a 27.2 um pitch, and every strap runs
from the west to the east die edge.

You must feed every met5 strap at both ends, as a ring on each side of the
block would. The supply pins lie only there, one at each end of each
strap, and the abstract blocks met5 everywhere else:

==== ===== ===== ========= ======================== ==========================
net  layer pins  size (um) x (um)                   strap centre y (um)
==== ===== ===== ========= ======================== ==========================
VPWR met5  148   10 x 3.2  0 to 10, 2,842 to 2,852  38.08 + 27.2 n, n = 0..73
VGND met5  148   10 x 3.2  0 to 10, 2,842 to 2,852  24.48 + 27.2 n, n = 0..73
==== ===== ===== ========= ======================== ==========================

With the supply held ideal at these pins, the static drop is 4.09 mV
(0.23%) on VPWR and 4.02 mV (0.22%) on VGND. Both peak at the supply pins
of the SRAM u_averager.u_sram_i1.u_macro, reported at (1085.83, 793.07) um.
These figures come from the whole sign-off run on the layout of commit
c8b970c (signoff-4 in ``runs/``, ir check), in func_hi at tt_025C_1v80.
Release 1.1's run in release-1.7 gave 4.09 mV (0.227%) as its worst drop;
its split by net and its peak were not read again.
Each SRAM is counted at its Liberty power plus 5 mW, about 10 mW, which
bounds the required 5 mW at 90 MHz from above. Because the SRAMs have a
typical view only, their power and the drop are estimates. The block
draws 128.4 mW in that run, on the activity of the sustained workload at
tt_025C_1v80.

The specification allows 3% of 1.8 V (54 mV) on each rail for the chip as
a whole, and the drops of the chip and the block add. The block takes at
most 4.1 mV, 7.6% of that budget, and leaves about 50 mV to the chip's
ring, straps and bumps up to the block's pins.

What rests on the SRAMs' typical view
-------------------------------------

The SRAMs are sky130_sram_2kbyte_1rw1r_32x512_8, which has a typical
Liberty view only. These figures are estimates for that reason: every
timing arc through an SRAM in the Liberty views and in sign-off (derated
by 10%), the SRAM clock pins' share of the clk_core insertion delay, the
block's power and its IR drop.

Hierarchy
---------

``mousebird_pca`` is one flat level with no hardened partition, so flat
timing across a hierarchy does not apply to it.
