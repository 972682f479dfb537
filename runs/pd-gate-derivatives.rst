Release 1.6: SRAM port gates designed into the grade and the derivative
=======================================================================

The 100 MHz grade (``make GRADE=100``) and the compact derivative
(``make GRADE=compact``) are rebuilt from the patched RTL of release 1.5
(``eco/gate.patch`` on a copy of ``rtl/``), with the 16 SRAM port gates
placed by the floorplan at their pins and fed by the tree as the pins'
leaf drivers (specification, section SRAM port clock gating in the grade
and the derivative). Every figure here was read on this machine from the
builds of the commits named, with sign-off's parasitics where it says
so; the figures of the release run are in ``runs/release-1.6.rst``.

Gates at their pins
-------------------

``flow/port_gates.tcl``, the floorplan's last step, put each gate
(swapped to sky130_fd_sc_hd__sdlclkp_2) on the free site nearest a point
12 um outside the macro edge nearest its pin, and fixed it. The placed
design's check (``make place-checks``, in CI for both products) holds
each gate within 20 um of its pin; a copy with one gate moved 100 um
fails it (``make GRADE=compact place-checks-fault``).

============ =============================== ====================== ===================
product      clk0 gates (write)              clk1 gates (read)      farthest from pin
============ =============================== ====================== ===================
grade        x 728.64 (I), 1,571.82 (Q),     x 1,395.18 (I),        13.3 um
             9.4 um from the pin             2,238.36 (Q), 13.0 to
                                             13.3 um
derivative   x 444.36 (I), 1,287.54 (Q),     x 1,110.90 to 1,114.58 14.4 um
             9.4 um                          (I), 1,954.08 to
                                             1,956.38 (Q), 12.7 to
                                             14.4 um
============ =============================== ====================== ===================

clk0's gates stand beside the macros' left edge at the pins' height and
clk1's in the row gap above each macro's top edge, in R0 or MX as the row
gives.

Early latency on ideal clocks (DR-22)
-------------------------------------

Both products read their constraints before the tree through
``build/flow_*/constraints/*.sdc``, which adds a -0.3 ns clock latency at
the 16 gates' CLK pins (``flow/port_gate_latency.sdc``). The written
floorplan and placement constraints hold the 16 latency lines, and the
tree's stage takes them off before it times the design. Synthesis read
them without a warning; a copy with a pin pattern that matches nothing
gave synthesis's warning that 0 of the 16 pins were found, so the real
pattern matched the gates. The effect on placement alone was not
measured (no run without the latency was made).

Trial trees
-----------

Each gate gets a tap of its own beside it (``flow/clock_trunk.tcl``), a
clkbuf_2 or clkinv_2 on the trunk stop that a register tap there would
take, and the branch balance delays it in front of the gate. ``make
port-gate-arrivals`` on the trial tree (placement estimate, ss):

============ ================= ================= ================= ============
product      latest gate CLK,  func_lo           scan_shift        gate stage
             func_hi
============ ================= ================= ================= ============
grade        2.813 ns (q3 w)   2.809 ns          2.375 ns          0.320-0.348
derivative   2.725 ns (q3 r)   2.754 ns          2.243 ns          0.319-0.333
============ ================= ================= ================= ============

Both are within the 2.9 ns budget. On sign-off's parasitics of the
closed layouts the latest gate CLK is 2.885 ns (grade, func_hi) and
2.818 ns (derivative; 2.840 ns in func_lo).

The grade
---------

The grade synthesized the patched RTL at 10 ns (34,339 cells by
synthesis's count, 34,331 by sign-off's). Placement
estimate: setup in func_hi at ss -0.464 ns (TNS -0.541); trial tree:
balance target 3.180 ns, clk_core late 3.157 ns, skew 0.241 ns, setup
+0.557 ns, hold at ff +0.200 ns; global route: 2 gcell edges over the
adjusted capacity by 2 tracks, all with free tracks, setup +0.402 ns,
hold +0.200 ns; detailed route 0 violations, setup +0.443 ns, hold +0.190
ns (router's extraction). The closure stage then ran three times on the
same routed layout, each from the cause read on the one before:

========== ================================= ========= ========= ========== ======
attempt    closure                           setup ss  hold ff   insertion  skew
========== ================================= ========= ========= ========== ======
1          release 1.4's                     +0.193    +0.142    3.238      0.217
2          no change may end a branch more   +0.430    +0.184    3.239      0.314
           than 0.02 ns past its aim
3          the same bound on added delay     +0.431    +0.179    3.242      0.315
           only
========== ================================= ========= ========= ========== ======

Setup and hold are sign-off's figures; insertion and skew the project's
clock report, all on sign-off's parasitics (attempts 1 and 2 whole
sign-off runs; attempt 3 a run of its parasitics, slack and power steps,
then the project's checks on it).

* Attempt 1 gave ``clk_core_tap_channel_1`` (35 sinks, 2.996 ns, aim
  +0.131 ns) a clkbuf_16 that added 0.233 ns on the estimate and 0.242 ns
  on sign-off's parasitics. That branch launches
  ``u_averager.read_bank_2[0]``, the start of the worst setup path into
  ``u_sram_i0``'s din0, whose clk0 arrives at 2.824 ns, so setup fell to
  +0.193 ns, under the 0.3 ns floor.
* Attempt 2 refused any change that ends a branch more than 0.02 ns past
  its aim (``CLOSE_MAX_OVERSHOOT``). It also refused partial cuts on late
  branches, whose aim lies below every change: 14 late branches kept
  their cells, and the skew rose to 0.314 ns.
* Attempt 3 bounds only changes that add delay. Setup stays at +0.431 ns;
  the late branches got their resizes back, but insertion is 3.242 ns at
  ``u_async_fifo.storage[1][14]`` behind the FIFO storage gate's channel
  copy 3, whose clkbuf_1 the closure resized and sign-off read 0.019 ns
  later; the earliest sink, ``u_ref_mixer.round_i[8]`` on
  ``clk_core_tap_sample_5`` (2.936 ns, aim +0.191 ns), could be raised
  only by a clkbuf_16 that overshoots by 0.087 ns on the estimate, which
  the bound refuses.

Attempt 3 stands as the grade's layout, because it meets the setup and
hold floors. clock_skew_100 (0.315 ns against 0.25 ns) and the new row
clock_insertion_100 (3.242 ns against the 3.2 ns plan) stay on
``signoff/pending`` with these causes.

Attempt 3 per mode and corner (sign-off's parasitics, run
``build/signoff/g100_quick``), in ns:

=========== ======== ======== ======== ======== ======== ========
mode        setup ss tt       ff       hold ss  tt       ff
=========== ======== ======== ======== ======== ======== ========
func_hi     +0.431   +3.461   +3.816   +0.658   +0.330   +0.179
func_lo     +2.075   +3.478   +3.973   +0.658   +0.331   +0.179
scan_shift  +1.074   +3.478   +3.973   +0.681   +0.330   +0.179
=========== ======== ======== ======== ======== ======== ========

clk_core at ss: insertion 3.242 (func_hi), 3.236 (func_lo), 2.801 ns
(scan_shift), skew 0.315 ns; at ff 1.235, 1.233, 1.081 ns, skew 0.138 ns.
clk_sys 2.322 ns at ss, skew 0.206 ns. Gate enables (``make gated-slack``):
clock-gating setup +0.512 ns at ss in func_hi, hold +0.551 ns at ff.

The derivative
--------------

The derivative places the patched RTL's 90 MHz synthesis, the netlist of
release 1.5's equivalence (35,555 cells by synthesis's count, 35,547 by
sign-off's).

* The first local build took a netlist of 34,159 cells, made while
  release 1.0's build wrote the SRAM views that the same synthesis reads;
  CI's clean build of the same commit gave 35,555 cells. That build and
  its sign-off run (setup +0.766 ns, insertion 3.099 ns, 98.0 mW) were
  dropped; the synthesis was redone alone and equals CI's byte for byte.
* On the right netlist, with no region (CI's clean build), the floorplan
  check found 55 of the 66 readout port registers east of the Q column;
  11 stayed in the channel at x 1,260 to 1,289 um beside the FIFO.
* A region over the whole east strip for the 66 registers kept every
  other cell out of it: none of the FIFO's 520 storage registers stayed
  east (424 had without the region), their gate copies hung on the
  channel's stops, and the trial tree's balance target rose to 3.465 ns,
  with the latest gate CLK at 3.066 ns, over its budget.
* The FIFO's read side in the same region gave a trial tree of 3.824 ns.
* A band 15 um wide at the east edge for the 66 registers alone
  (``COMPACT_READOUT_REGION_WIDTH``) kept 66 of 66 east and the FIFO's
  storage east of the Q column: trial tree target 3.150 ns, late
  3.080 ns, skew 0.292 ns, setup +1.238 ns. It stands.

With the band: placement estimate setup +0.049 ns in func_hi (scan_shift
-2.125 ns on the pass-through reset recovery, before the tree's repair);
global route 9 gcell edges over the adjusted capacity by 9 tracks, all
with free tracks; detailed route 0 violations; closure 5 delay cells
added, 4 removed. Per mode and corner on sign-off's parasitics (run
``build/signoff/gc_quick4``), in ns:

=========== ======== ======== ======== ======== ======== ========
mode        setup ss tt       ff       hold ss  tt       ff
=========== ======== ======== ======== ======== ======== ========
func_hi     +1.031   +3.885   +4.251   +0.646   +0.317   +0.180
func_lo     +2.824   +4.060   +4.503   +0.646   +0.317   +0.180
scan_shift  +1.729   +4.060   +4.503   +0.646   +0.317   +0.180
=========== ======== ======== ======== ======== ======== ========

clk_core at ss: insertion 3.205 (func_hi), 3.227 (func_lo), 2.710 ns
(scan_shift), skew 0.287 ns; at ff 1.241, 1.248, 1.075 ns, skew 0.155 ns.
Gate enables: clock-gating setup +1.032 ns at ss in func_hi, hold
+0.426 ns at ff. The skew meets 0.30 ns. The insertion misses the plan by
0.027 ns; its latest sinks are registers (``u_sram_q1.read_data[1]`` on
the branch of ``clk_core_delay_18``, 3.204 ns before the closure, whose
only change would remove its cell and overshoot the aim), and the SRAM
pins behind their gates end by 3.18 ns. clock_insertion_compact stays
listed (3.358 ns in release 1.4).

Power
-----

At tt on the bench workload (sign-off's power step; the SRAMs' Liberty
power is the macro figure less the limits' per-macro estimate):

================================ =============== ============== ===============
figure, mW                       grade           derivative     target
================================ =============== ============== ===============
SRAMs' Liberty power             9.163           8.425          at most half of
                                 (release 1.4:   (release 1.4:  release 1.4's
                                 44.2)           39.8)
port duty's prediction           9.1625          8.4280         within 10%
                                 (+0.00%)        (-0.04%)
all but the SRAMs                53.636          51.215         at most +2%
                                 (53.682,        (49.9, +2.64%)
                                 -0.09%)
total as signed off              107.28          99.64
                                 (142.3)         (129.7)
================================ =============== ============== ===============

The grade's prediction counts its workload at 10 ns with the clock-pin
energies calibrated on release 1.1's sign-off run at 11.111 ns (factor
0.999971); only the clock-pin power is predicted and switching and
leakage come from the judged run (``tests/port_duty/README.rst``).

The derivative's logic power misses its target, and stands as
other_power_compact. Against the dropped build of the smaller netlist
(49.60 mW) it draws 1.45 mW more in switching, 0.67 mW more in the clock
tree (111 balance cells on the trial tree against 58) and 0.88 mW more in
the logic. No power recovery or synthesis setting was tried.

Power by group after the change (``make GRADE=100 power-groups``, ``make
GRADE=compact port-duty-groups``): grade register clock pins 22.867,
clock leaf drivers 7.826, repair buffers 7.283, logic of synthesis 5.145,
clock tree above the leaves 3.462, clock trunk 1.673, clock taps 0.899
(the 16 port taps among them), clock gates 0.253 (46 cells, the 16 port
gates among them); derivative register clock pins 20.694, repair buffers
7.634, clock leaf drivers 7.466, logic of synthesis 4.990, clock tree
above the leaves 3.270, clock gates 0.294 (60 cells). The split of
release 1.4's grade and derivative was not kept in the records, so the
"before" side is their totals above and release 1.3's grade table
(``runs/pd-power-100.rst``).

Duty and switchover
-------------------

Rise-fall at the mux output (``make duty-stages``, timed SDF), ps:

=========== ============ ============ ============ ============
product     clk_hi ss    clk_hi ff    clk_lo ss    clk_lo ff
=========== ============ ============ ============ ============
grade       +8.9         +6.6         -0.4         +5.5
derivative  +12.4        -2.7         +13.6        -0.8
=========== ============ ============ ============ ============

Timed switchover, steady clk_hi high phase at the mux output: grade
4,991.1 ps at ss and 4,993.4 ps at ff (half period 5,000.0 ps);
derivative 5,543.1 ps at ss, and at ff the low phase 5,552.8 ps (half
period 5,555.5 ps). All four rows stay listed.

The derivative's third duty attempt, a resize of each leg's own NAND
ahead of the pair (R7-3), was estimated on the routed layout's wires with
``make GRADE=compact duty-legs`` (the timer's figures, ps at the mux
output):

====================== ========== ========== ========== ==========
trial                  clk_hi ss  clk_lo ss  clk_hi ff  clk_lo ff
====================== ========== ========== ========== ==========
as built               +14.1      +15.5      -2.7       -0.9
u_lo_gate nand2_1      +14.0      +25.7      -2.8       -6.0
u_lo_gate nand2_4      +14.0      +17.4      -2.6       +1.7
u_lo_gate nand2_8      +14.1      +34.5      -2.6       +8.0
u_hi_gate nand2_1      +25.2      +15.8      -7.5       -0.9
u_hi_gate nand2_4      +15.7      +15.4      -0.1       -0.7
u_hi_gate nand2_8      +32.8      +15.4      +6.1       -0.7
====================== ========== ========== ========== ==========

The legs differ by 1.4 ps at ss, so the miss is common to both and no
size of a leg's own stage helps; none was built.

Release run
-----------

In run release-1.6 (``runs/release-1.6.rst``) both layouts came out
equal, byte for byte, to the builds above, and the grade's figures are
those of attempt 3 with a static IR drop of 0.174% (3.13 mV). The
derivative failed sign-off's electrical check: the input slew of 16
clock taps is over the 0.75 ns limit at ss in every mode, at most
1.12 ns at ``clk_core_tap_channel_7/A`` and ``clk_core_tap_channel_4/A``
(0.7502 ns at tt). This layout's band build was judged before the
release on sign-off's parasitics, slack and power steps only, so the
electrical step did not run on it until the release run.

The cause is the trunk stop ``channel_taps_north``: it drives six
register taps of the channel's north half, which on this placement lie
from x 946 to 1,540 um and up to y 1,980 um, and the port taps of
``u_sram_q3`` and ``u_sram_q2`` (write, x 1,293 um) and of ``u_sram_i3``
and ``u_sram_i2`` (read, x 1,116 to 1,120 um) by the SRAM pins, all on one
net from the trunk beside the mux at the west edge. The grade's channel
stops pass the same limit. A stop of their own for the port taps of each
region, so that no register tap shares a net with them, is the mend that
this cause points to; it was not built or run. The derivative's other
figures of the release run equal those above, with a static IR drop of
0.106% (1.90 mV) and 44,871 placed cells.

What failed or went unchecked
-----------------------------

* The derivative fails sign-off's electrical check (slew at 16 channel
  taps, above); it is not signed off in this release.

* The grade's insertion (3.242 ns) and skew (0.315 ns) and the
  derivative's insertion (3.227 ns) and logic power (+2.64%) miss their
  targets; they stand on ``signoff/pending``.
* The grade's duty pair was not measured again for a new choice, and a
  change common to both legs of the derivative was not tried.
* The effect of the early latency on placement alone was not measured.
* The derivative's power by group has no fault case of its own; its
  script's faults run on the grade.
* Attempt 3 of the grade and the derivative's band build were judged on
  sign-off's parasitics, slack and power steps, not on whole sign-off runs
  or the electrical step; the whole runs are the release run's.
* Two local builds were redone after their stages were emptied by a make
  of the same product started beside them; the figures above come from
  builds that ran alone.
