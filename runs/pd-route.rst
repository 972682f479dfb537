Global route of the central channel, and the routed layout
==========================================================

With the clock tree within budget, the first global route overflowed by
9,762 tracks, 8,013 of them on met2 in the central channel between the
SRAM columns. Detailed routing was not started until the overflow was
gone.

Cause
-----

Placement filled the 120 um channel to a third of its area with the FIFO,
the readout and half of the averager (7,578 cells), because they connect
to both columns. Every vertical wire between the SRAM rows must also pass
through the channel, since the SRAMs block met1 to met4. The layer
adjustments of 0.45, 0.35, 0.15 and 0.10 on met1 to met4 took a third of
the channel's met2 away on top of that::

    met2            575367        128148           22.27%             0 /  6 / 8013

The tightest area lay in the channel at (1,545.6, 1,062.6) to
(1,573.2, 1,090.2) um and needed 171% of the tracks that detailed routing
can fill.

The SRAM top edges lie 0.64 to 0.94 um above a multiple of 6.9 um, as
``flow/macros.tcl`` intends, and the row gaps were already soft-blocked,
so neither was at fault.

Runs
----

Each run was judged at global route, from placement on.

=== ============================================ ======== ====================== ==============
run change                                       overflow where                  clk_core (ns)
=== ============================================ ======== ====================== ==============
1   none                                         9,762    channel, vertical      3.33
2   soft blockage over the whole channel         6,039    middle row gap, horiz.  3.38
3   channel 200 um wide                          14,195   row gap ends, horiz.   3.34
4   adjustments 0.30, 0.20, 0.10, 0.05           2,524    channel, vertical      3.33
5   as 4, density capped at 15% in the channel   1,597    middle row gap, horiz.  3.60
6   as 4, channel 160 um, capped at 25%          1        one gcell at SRAM i2   3.28
=== ============================================ ======== ====================== ==============

Blocking the channel outright (run 2) moved the FIFO and the readout to
both sides of the field, so their wires crossed the columns through the
60 um row gaps instead. A cap at 15% (run 5) did the same to a lesser
degree and spread the gated registers over 1.7 mm, which broke the clock
budget. Run 6 keeps the logic in the channel and gives it room.

Fix
---

* ``SRAM_CHANNEL`` is 160 um in ``flow/config.mk``, which moves the east
  column 40 um east (x 1,587 to 2,270).
* ``flow/macros.tcl`` caps the cell density in the channel along the SRAM
  rows at ``SRAM_CHANNEL_DENSITY`` (25%) for global placement, and
  ``flow/detail_place.tcl`` removes the cap before legalization, whose
  check reads a capped area as a hard blockage over the taps.
* ``flow/global_route.tcl`` sets the adjustments to 0.30, 0.20, 0.10 and
  0.05 on met1 to met4.

Two further faults showed up at the first sign-off comparison and are
mended in ``flow/post_global_route.tcl``. scan_en is constant in every
mode, so repair never looked at its net, and setup repair had left weak
buffer chains on it (1.67 ns of slew at ss on the SCE pins). Its case
analysis is now lifted for one repair_design after global route. Antenna
repair then runs with a 30% margin.

Result
------

Run 6 routed with no violations and no antenna fault. The final run
(``make final`` after the scan_en fix) gave these figures, extracted by the
router (``build/flow/stages/6_final.timing.*.rpt``)::

    timing: func_hi ss setup WNS 0.624 TNS 0.000, hold WNS 0.579 TNS 0.000
    timing: func_hi ff setup WNS 4.221 TNS 0.000, hold WNS 0.146 TNS 0.000
    [INFO DRT-0199]   Number of violations = 0.

====================== ========== ========== ========== ========== ========== ==========
figure                 func_hi    func_lo    scan_shift func_hi    func_lo    scan_shift
                       ss         ss         ss         ff         ff         ff
====================== ========== ========== ========== ========== ========== ==========
setup WNS (ns)         0.624      3.013      3.013      4.221      4.629      4.629
hold WNS (ns)          0.579      0.579      0.605      0.146      0.146      0.146
====================== ========== ========== ========== ========== ========== ==========

TNS is 0 in every mode and corner. Global route overflow is 1 track on one
gcell edge, router violations 0, antenna violations 0. The block has
42,727 cells (455,457 um2) and the eight SRAMs (2,276,308 um2), 47.7% of
the core of 5.73 mm2 without taps, 49% with them.

Sign-off (``--only slack,electrical,clocks``) on the final DEF passed slack
(87 items) and clocks (24 items), with its own extraction:

=========== ========= ========= =========
mode        ss setup  ff hold   ss hold
=========== ========= ========= =========
func_hi     0.633     0.134     0.568
func_lo     3.030     0.134     0.568
scan_shift  3.030     0.134     0.568
=========== ========= ========= =========

It read a clock latency of 3.126 ns, skew of 0.267 ns, port skew of
0.110 ns and a clock slew of 134 ps at tt. Electrical fails on the 144
SRAM address pins (0.52 ns at ss against the view's 0.04 ns), which no
cell meets and which the sign-off configuration must list as macro pins.
Before the scan_en fix it also failed on 388 SCE and buffer pins. The din0 path into the SRAMs meets setup after repair
and needs no change of the RTL.

What is not checked here: drc, lvs, antenna, routing and ir of sign-off,
and the one track of global-route overflow, which detailed routing cleared.
