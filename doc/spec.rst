Mousebird-PCA specification
===========================

Mousebird-PCA (``mousebird_pca``) is the phase-correction and averaging
engine of a dual-comb spectrometer in sky130 (sky130_fd_sc_hd cells and
sky130_sram_macros). It takes one 82-bit word per clock from the receiver
front end on the west edge, cancels the comb offset phase of each signal
sample, resamples the interferogram onto a grid that follows the measured
comb drift, and accumulates it point by point over frames in eight SRAMs.
After a run the sums leave on a 64-bit valid/ready port on the east edge.
A 72-bit bus of the comb-lock servo passes through the block from the south
edge to the north edge on the fabric clock.

The ports, the configuration registers, the readout format and the rules
for requests that meet are in the interface specification
(Mousebird-PCA interface). This document gives the function, the arithmetic, the
clocking, the floorplan and the budgets that the implementation follows.

Clocks and modes
----------------

========== =========== ================= =======================================
clock      source      period            use
========== =========== ================= =======================================
clk_hi     west pin    11.111 ns         sample clock, wide-span comb pair
clk_lo     west pin    16.667 ns         sample clock, narrow-span comb pair
scan_clk   west pin    40 ns             tester clock
clk_core   clock mux   that of its leg   sample path, averager, SRAMs, readout
clk_sys    west pin    20 ns (40 ns)     readout read side, pass-through
========== =========== ================= =======================================

clk_hi, clk_lo and clk_sys are asynchronous to each other. In scan_shift the
chip's clock controller puts the tester clock on the clk_sys pin, so clk_sys
then has a period of 40 ns. The table gives the 90 MHz product. The
`100 MHz speed grade`_ runs clk_hi, and clk_core in func_hi, at 10.000 ns.

============ ============== ==============================================
mode         clk_core from  case analysis
============ ============== ==============================================
func_hi      clk_hi         test_mode = 0, scan_en = 0, clk_lo leg off
func_lo      clk_lo         test_mode = 0, scan_en = 0, clk_hi leg off
scan_shift   scan_clk       test_mode = 1, scan_en = 1
============ ============== ==============================================

Every mode is timed on one layout at ss_100C_1v60 with maximum RC and at
ff_n40C_1v95 with minimum RC, with 5% OCV on cells and nets. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps.

Clock mux
~~~~~~~~~

pca_clock_mux sits at the west edge beside the clock pins. Its first stage
is a break-before-make 2:1 mux of clk_hi and clk_lo built from NAND2 cells,
and its second stage passes scan_clk while test_mode is 1, again from NAND2
cells. Rising and falling edges then take the same path through matched
cells, so the mux does not distort the duty cycle by more than the
mismatch of the two edges of one NAND2.

Each functional leg has an enable flop that changes only on the falling
edge of its own clock. A leg turns on only after the other leg's enable,
synchronized into its own clock by two flops, is seen off, and after its
own synchronized select has named it on eight falling edges in a row. The
two legs' views of one select differ by at most about 25 ns, so they cannot
both turn on from opposite values of a select that is moving, as it can be
at the release of core reset. clk_core stops for about 140 to 160 ns during
a switch. The select of
both legs comes from the rate controller in clk_core. While clk_core is in
reset the legs take rate_sel directly, through their own synchronizers, so
that clk_core restarts on the leg that rate_sel names.

The rate controller synchronizes rate_sel into clk_core. When it differs
from rate_ack a switch is pending, and core_ready falls. From that cycle
the controller counts clk_core cycles in which smp_valid is low, and
restarts the count on any cycle with smp_valid high. After 64 such cycles
the sample path and the averager have drained (their depth is 27 cycles),
and the controller changes the mux select. clk_core then stops for a few
cycles of the two legs and restarts on the new leg. The controller sees
the new leg's enable through a synchronizer, sets rate_ack to the new leg,
restarts the phase tracker and raises core_ready. Every switch that the
controller starts is completed, whatever rate_sel does meanwhile. A run in
progress continues across a switch.

Resets
~~~~~~

core_rst_n resets everything on clk_core and the clock mux legs. sys_rst_n
resets everything on clk_sys. Each is asserted asynchronously and released
through a synchronizer of three flops on its own clock. The mux legs take
core_rst_n through synchronizers of two flops on their own falling edges,
so entering reset turns both legs off without cutting a pulse.

The readout FIFO has one side in each domain. Each side is reset by its own
reset and is also cleared synchronously by the other domain's reset,
synchronized into its clock by two flops on assertion and on release. The
FIFO storage is not reset. A reset clears its own side's pointer at once,
and the other side copies that pointer through three flops, one more than
its watcher of the reset, so each side is cleared before the cleared
pointer can reach it. The core side's copy of the read pointer is cleared
together with the write pointer, and its clear lasts until both pointers
are zero, so no room or fill figure is computed from a half-cleared pair.

A reset of clk_sys alone clears the FIFO, rd_valid and the pass-through
registers. The core side sees it as a readout abort, and the readout starts
again from its header once sys_rst_n has been released in both domains,
because the sums stay in the SRAMs. The toggle synchronizer that reports
the host's acceptance of the last word is cleared in both domains by a
clk_sys reset, and an abort takes priority over a completion report.

A reset of clk_core alone stops clk_core, ends any run, readout or switch,
and clears the FIFO's read side through its synchronizer, so rd_valid falls
without a transfer. The sums of an unfinished readout are not sent.

In test_mode the reset synchronizers are bypassed, so the resets act
directly on their flops during scan.

The minimum length of each reset is given in the interface specification.
It covers the three-flop synchronizer of the slowest clock that the reset
must reach and the longest time for which clk_core can stop during a
switch.

Sample path
-----------

Every unit takes one word per clk_core cycle and never stalls. The path
splits after the ingress registers into a phase path and a signal path of
equal latency, which meet at the resampler.

================== ============================================= ========
unit               function                                      stages
================== ============================================= ========
pca_ingress        port registers, word decode, dropped words    1
pca_ref_mixer      beat note 1 times conjugate of beat note 2    3
pca_cordic         vectoring CORDIC to a 16-bit phase            9
pca_phase_tracker  increment, drift loop, step and clamp         4
pca_rotator        signal times conjugate of beat note 1         3
pca_align_delay    matches the signal path to the phase path     13
pca_resampler      accumulator, coefficient ROM, complex MAC     7
pca_averager       read-modify-write of the sums, run control    3
pca_readout        reads the sums after a run into the FIFO
pca_async_fifo     8 words of 65 bits, clk_core to clk_sys
pca_passthrough    pt_in to pt_out through two clk_sys registers 2
================== ============================================= ========

The phase path latency is L_phase = 3 + 9 + 4 = 16 cycles after the
ingress register, and the signal path latency is 3 + 13 = 16. The align
delay takes its length from the other units' latency parameters, and an
elaboration assertion fails if the two paths differ. A word at the pins in
clk_core cycle c leaves ingress in cycle c + 1, reaches the resampler in
cycle c + 17 and reaches the averager in cycle c + 24.

Arithmetic conventions
~~~~~~~~~~~~~~~~~~~~~~

All sample quantities are signed two's complement. ``>>>`` is an
arithmetic shift right. ``round_k(x)`` is ``(x + 2^(k-1)) >>> k``, which
rounds halves towards plus infinity. ``sat_w(x)`` clamps x to the range of
a w-bit signed number.

Stream words
~~~~~~~~~~~~

A sample word has bit 81 low. It carries signal I in bits 15:0, signal Q in
31:16, beat note 1 I and Q in 43:32 and 55:44, beat note 2 I and Q in 67:56
and 79:68, and the frame start flag in bit 80. A configuration word has
bit 81 high and carries a register address in bits 71:64 and data in bits
19:0. Its bit 80 is not read. The register map is in the interface
specification.

Configuration words travel down the sample path in stream order, in the
cycle slot that they took at the pins. Each unit that owns a field holds a
shadow and an active copy of it. A configuration word writes the shadow
copy as it passes the unit, and a frame start sample copies shadow to
active as it passes the stage that uses the field. A word sent before a
frame start therefore applies to that frame and the ones after it, in every
unit, however short the frames. No change waits for another.

Reference mixer
~~~~~~~~~~~~~~~

With beat note 1 = (a_i, a_q) and beat note 2 = (b_i, b_q), each 12 bits::

    m_i = sat_16(round_8(a_i*b_i + a_q*b_q))
    m_q = sat_16(round_8(a_q*b_i - a_i*b_q))

m is the relative comb phasor in 16-bit I and Q.

CORDIC
~~~~~~

pca_cordic converts (x, y) = (m_i, m_q) to a phase theta of 16 bits, with
65,536 units for a turn. x, y and z are held in 20, 20 and 16 bits. The
quadrant stage sets z = 0x8000, x = -x and y = -y when x < 0, and z = 0
otherwise. Sixteen iterations i = 0 to 15 follow, two in each of eight
stages::

    if y >= 0:  x' = x + (y >>> i);  y' = y - (x >>> i);  z' = z + A[i]
    else:       x' = x - (y >>> i);  y' = y + (x >>> i);  z' = z - A[i]

z is taken modulo 65,536 and theta = z after the last iteration. A[i] is
round(65536 * atan(2^-i) / (2*pi)), half up:

===== ======
i     A[i]
===== ======
0     8192
1     4836
2     2555
3     1297
4     651
5     326
6     163
7     81
8     41
9     20
10    10
11    5
12    3
13    1
14    1
15    0
===== ======

Phase tracker
~~~~~~~~~~~~~

For each sample n the tracker forms the increment::

    dtheta[n] = (theta[n] - theta[n-1]) mod 65536, read as 16-bit signed

and dtheta is 0 for the first sample after a restart. A restart happens at
reset and at the end of each rate switch. The increment is the derivative
of the unwrapped phase, so the unwrapped phase itself is not accumulated.

The drift estimate d is held in 28 bits: 16 integer bits of phase units
and k_max = 12 fraction bits. The loop closes in one cycle::

    e    = (dtheta[n] << 12) - d            (29 bits)
    d'   = d + round_k(e)      for k > 0
    d'   = d + e               for k = 0

k is the active DRIFT_SHIFT. Because the shift rounds, d settles within one
unit of dtheta * 2^12 for a constant increment at every k from 0 to 12 and
has no dead band. d is loaded with DRIFT_START << 12 at a restart, and at
the frame start at which a written DRIFT_START becomes active; on that
sample the loop update above then starts from the loaded value.

Only sample words advance the tracker, the resampler and the tap line.
Configuration words, dropped words and idle cycles leave them unchanged,
so theta[n-1] is the phase of the previous sample word. Every DRIFT_START
write reloads d at the frame start at which it becomes active, even with
an unchanged value, and several writes before one frame start give one
reload. A restart loads d from the active DRIFT_START, and a written value
that is not yet active reloads d again at its frame start.

The step for sample n is formed from d after its update::

    adj  = round_20(d' * gain)              (gain: DRIFT_GAIN, Q8.8)
    raw  = STEP + adj
    step = min(max(raw, 0x10000), 0xFFFFF)

STEP is the active nominal step in 4.16 unsigned format, so one input
interval is 0x10000. The clamp keeps the step between one input interval
and the largest value of the 20-bit position register. A sample whose raw
step lay outside that range is marked as clamped, and the run status
counts it.

Rotator and align delay
~~~~~~~~~~~~~~~~~~~~~~~

With signal s = (s_i, s_q) of 16 bits and beat note 1 = (a_i, a_q)::

    r_i = sat_18(round_10(s_i*a_i + s_q*a_q))
    r_q = sat_18(round_10(s_q*a_i - s_i*a_q))

pca_align_delay delays r, its valid and its frame start flag by
L_phase - 3 cycles.

Resampler
~~~~~~~~~

pca_resampler follows the fractional-position accumulator of the video
scaler (the reference document on the video scaler, area-scale process,
pipeline stage 1). The position register p has 20 bits in 4.16 format.
For each valid sample n, in order, with its own step from the tracker::

    if frame_start[n]:  p = 0
    emit  = p < 0x10000
    phase = p[15:11]                        (when emit)
    p'    = p + step[n] - 0x10000           (when emit)
    p'    = p - 0x10000                     (otherwise)

Because the step lies between 0x10000 and 0xFFFFF, p never goes negative
and at most one point leaves per sample. The frame start sample always
emits point 0 at phase 0, so every point has the same offset from the frame
start in every frame.

The point index restarts at 0 on the frame start sample and counts emitted
points. It saturates at 2,048, which marks a point beyond any frame.

The tap line holds the last TAPS rotated samples, x[0] = r[n] down to
x[TAPS-1] = r[n-TAPS+1]. It runs on across frame starts and restarts, and
is zero after reset. An emitted point is::

    y_i = sat_20(round_10( sum_j (c_i[phase][j]*x_i[j] - c_q[phase][j]*x_q[j]) ))
    y_q = sat_20(round_10( sum_j (c_i[phase][j]*x_q[j] + c_q[phase][j]*x_i[j]) ))

The coefficient ROM holds 32 phases of TAPS complex taps of 12 bits. With
T = TAPS, mu = phase / 32, d_j = T/2 - j - mu and
sinc(x) = sin(pi*x)/(pi*x), tap j is::

    h_j  = sinc(d_j) * cos(pi*d_j/T)^2
    c_i  = floor(1024 * h_j * cos(2*pi*d_j/16) + 0.5)
    c_q  = floor(-1024 * h_j * sin(2*pi*d_j/16) + 0.5)

The window interpolates between samples n - T/2 and n - T/2 + 1, and the
complex factor shifts the band by one sixteenth of the sample rate. The
table is generated by model/coefficients.py and committed as
rtl/pca_coef_table.svh.

TAPS is 6 in every product and may be set from 3 to 6. Throughput does
not depend on it.

Averager and run control
~~~~~~~~~~~~~~~~~~~~~~~~

The sums are 32-bit I and Q per point for up to 2,048 points. I lives in
the west SRAM column and Q in the east one. A point's bank is index[10:9]
and its address index[8:0]. Port 1 of each SRAM reads and port 0 writes,
both on clk_core. A sum is written two cycles after its read, and the
averager forwards every sum still in flight to a read of the same point,
so frames of any length from 1 to 2,048 points are exact.

The averager owns FRAME_POINTS, RUN_FRAMES and RUN_CONTROL. Its state
follows these rules, judged at the averager input in stream order:

#. A RUN_CONTROL write with bit 0 high becomes a run start request at the
   next frame start. A request waits while a run or a readout is in
   progress, and requests that meet while one waits are merged.
#. A request is served in the cycle after its frame start if no run or
   readout is in progress. The averager clears all 2,048 points of both
   columns, the four banks of each in parallel, in the 512 cycles after
   the cycle in which the request is served, so the first frame start
   that reaches the averager 513 or more cycles after that cycle begins
   the run.
#. That frame start opens frame 1 of the run. The status counters are
   cleared then.
#. While a run is in progress every point whose index is below the points
   per frame (FRAME_POINTS + 1) is added to its sums. Points at or beyond
   it are discarded.
#. At each frame start of a run, the frame that ended is counted as short
   if it wrote fewer than FRAME_POINTS + 1 points, and its length is kept.
   If that frame was frame RUN_FRAMES + 1 or later, the run ends there and
   the frame start opens no new frame of the run.
#. The run also ends as soon as frame RUN_FRAMES + 1 (or a later one) has
   written its last point, index FRAME_POINTS.
#. At the end of a run the readout latches the active FRAME_POINTS and
   RUN_FRAMES and the status, and the readout begins once the last sum has
   been written.

A frame is judged, as short or as the last of the run, with the
FRAME_POINTS and RUN_FRAMES that applied to it, and a value that becomes
active at a frame start applies from the frame that it opens. When a run
ends at a frame start, the readout latches the values of the frame that
ended. The header's frames per run is the latched RUN_FRAMES + 1, even where
RUN_FRAMES was lowered during the run below the number of frames already
summed.

A request that waits for a readout is served in the cycle after the
core side learns that the host has taken the word with rd_last. A run
start request carried by the frame start that begins a run becomes
current after that run has begun, so it waits for that run and its
readout.

The status counts short frames, the length of the last short frame, the
words dropped at ingress while core_ready was low and the samples whose
step was clamped, over the events that reach the averager while the run is
in progress. That span starts with the frame start sample that begins the
run and ends with the sample or frame start that ends it. The clamp flag of an
ending frame start is not counted, while the short frame that it ends is.
Every sample in the span counts towards the clamped samples, whether or not
it emits a point that is kept. With 20-bit points and at most 4,096 frames a 32-bit sum
cannot overflow (2^19 * 4096 = 2^31).

Readout
~~~~~~~

pca_readout sends one header word and then one word per point, index 0
first, with rd_last on the last word. It reads port 1 of the SRAMs into a
queue of two words in front of the FIFO, and pushes the oldest queued word
whenever the FIFO has room. It issues a read only when the FIFO's room and
the queue's two places exceed the reads in flight and the queued words, so
the host's rd_ready alone sets the pace. At clk_lo the room that clk_core
sees comes back up to nine clk_sys cycles after the host frees a slot,
more than the FIFO's eight words, and the queue covers the difference.
With rd_ready held high the host gets a word at every clk_sys edge from
the header to the last word. The readout stays in progress
until the host has taken the word with rd_last. pca_async_fifo holds 8
words of 64 data bits and the last flag, with Gray pointers synchronized by
three flops in each direction. A toggle synchronizer of three flops reports
the acceptance of the last word back to clk_core.

Pass-through
~~~~~~~~~~~~

pt_in is registered on clk_sys near the south edge and again near the
north edge, and the second register drives pt_out. There are exactly two
register stages, and both are reset by sys_rst_n.

Floorplan
---------

The layout follows the data flow from west to east. Samples and clocks
enter on the west edge, the sums leave on the east edge, and the
pass-through bus crosses from south to north through the channel between
the SRAM columns.

The core is sized from the synthesized netlist at TAPS = 6, whose cells
and SRAMs cover 2,634,679 um2. At 46% starting utilization the core is
2,634,679 / 0.46 = 5.728 mm2, and at 1.4:1 it is 2,831.76 x 2,023.68 um
on the placement grid. The die adds a margin of about 10 um on each side,
2,852.00 x 2,045.44 um. The outline is fixed from this netlist at RTL
freeze.

=================== ================ =======================================
region              x (um)           contents
=================== ================ =======================================
west pins           0                clocks at mid-height, samples north and
                                     south of them, resets, rate, test, scan
clock and reset     10 to 50         pca_clock_mux in a 40 x 80 um fence at
                                     mid-height, beside the clock pins
sample path         50 to 744        ingress, mixer and rotator, CORDIC and
                                     tracker, align delay, resampler
west SRAM column    744 to 1,427     I banks 0 to 3, rows 476 um apart
central channel     1,427 to 1,587   averager control, FIFO, readout,
                                     pass-through, clock trunk
east SRAM column    1,587 to 2,271   Q banks 0 to 3
east strip          2,271 to 2,842   wiring of the readout port to the east pins
=================== ================ =======================================

The SRAM rows sit at y = 108.8, 584.8, 1,060.8 and 1,536.8 um, which
leaves 59.5 um between rows and about 98 um and 81 um to the core's lower
and upper edges. Rows 1 and 3 are mirrored (FS), so that the two SRAMs on
either side of a row gap face it with their data pins. Each top edge lies
about 0.8 um above a multiple of the 6.9 um routing grid, where the
SRAMs' pins route clean. The row gaps carry soft placement blockages.

The SRAMs block met1 to met4, so every vertical wire between the two
halves of the design passes through the central channel. It is 160 um
wide, wider than the 120 um first planned, because the first global route
overflowed there by 9,762 tracks (see the run records). The channel's
cell density is capped at 25% during global placement, so that the FIFO,
the readout and the averager control that connect to both columns leave
room for the wires.

Pin edges and layers are in the integration notes. Signals route on met1
to met4, and power on met4 and met5.

Power grid
~~~~~~~~~~

The grid has met1 rails on every row, met4 vertical straps of 1.6 um at a
27.14 um pitch and met5 horizontal straps of 3.2 um at a 27.2 um pitch
over the whole core. The met5 straps run to the west and east die edges,
where each strap ends in a supply pin of 10 x 3.2 um on met5. The supply
is fed at these pins only, as a chip ring would feed the block.
Over each SRAM the met5 straps connect to the SRAM's met4 rings (vccd1
and vssd1, joined to VPWR and VGND).

IR drop is judged at func_hi and tt_025C_1v80 with each SRAM counted at
its Liberty power plus 5 mW, about 10 mW at 90 MHz. That bounds the
required 5 mW per SRAM from above. The limit is 3% of the supply on each
rail, 54 mV.

Clock distribution
~~~~~~~~~~~~~~~~~~

clk_core leaves the mux at the west edge, at mid-height. Its sinks are
split at the centres of the two SRAM columns into the sample path, the
central channel and the east strip, and each region takes the SRAM clock
pins on its side. Two clkbuf_16 beside the mux drive nine clkinv_16
roots, one for each group of branches: the sample taps south and north
of mid-height, the channel taps, the east taps south and north, and the
clock gates of each region through a second inverter in that region. The trunk nets are
long, because a millimetre of met3 or met4 costs a few picoseconds and a
stage 0.2 to 0.5 ns at ss.

The ungated sinks of each region are cut into clusters of at most 800
(sample path) or 64 sinks, each driven by a tap, and each clock gate is
copied for every cluster of at most 48 of its loads in a region. The
copies share the enable and the test enable. The tree builder builds only
the tap nets and the gated nets, and a balance step then delays the early
branches and SRAM clock pins to within 40 ps of the latest branch.

The insertion delay at ss, late, adds up as follows on the final layout
(signoff-4, ``make clock-stages`` on the sign-off run's parasitics):

======================================== =============
stage                                    ns
======================================== =============
clock pin and the mux's four NAND stages 0.61
root buffer                              0.45
region root                              0.32 to 0.51
tap, or gate driver                      0.30 to 0.64
clock gate, where there is one           0.39
tree of the tap or gated net             0.3 to 0.7
balance cells                            0 to 0.7
======================================== =============

The latest branch ends at 2.97 ns in func_hi, against the
specification's 3.5 ns and a plan of 3.0 ns (signoff-4, ``make
clock-report``). clk_sys has its own tree from its pin and no trunk.
The clock mux's own registers on the raw clk_hi and clk_lo pins hang on
one buffer per leg.

Release 1.1's duty-cycle ECO puts an inverter pair (inv_2 and inv_8)
ahead of ``u_clock_mux.u_func_gate``, so that the functional legs' rise
and fall delays to the mux output agree within 5 ps. The pair serves both
legs, and the clk_hi leg's own stages leave it about 3 ps below clk_lo.
The clk_hi pin driver's rise-fall difference grows with the load on the
pin's net, so the ECO also sizes the pin's two other loads: the leg
buffer becomes a buf_4 and the enable flop's clock inverter a clkinv_1.

Budgets
-------

=============================== ===========================================
path                            budget at ss, derived
=============================== ===========================================
clk_core register to register   11.111 - 0.333 (3%) = 10.778 ns, with scan
(func_hi)                       flops, clock gates and 5% OCV
clk_core register to register   16.667 - 0.500 = 16.167 ns
(func_lo)
sample input setup              11.111 - 5.0 - 0.333 = 5.778 ns plus the
                                clk_core insertion delay, less setup
sample input hold               1.5 ns plus the input path must exceed the
                                clk_core insertion delay plus 0.05 ns, in
                                both rate modes, so hold repair adds up to
                                2.4 ns of delay at ss at a sample input
readout output                  20 - 10 - 0.6 = 9.4 ns from the clock pin
rd_ready input                  20 - 9 - 0.6 = 10.4 ns to the register
pass-through                    20 - 8 - 0.6 = 11.4 ns to stage 1,
                                20 - 0.6 = 19.4 ns between the stages,
                                20 - 9 - 0.6 = 10.4 ns from stage 2
crossings                       set_max_delay of the faster clock's period
                                with -ignore_clock_latency, no hold check
insertion delay                 3.5 ns from each clock pin to every flop and
                                SRAM clock pin, mux included, with the
                                late derate
skew                            0.6 ns per domain in each mode
=============================== ===========================================

The sample inputs are timed against the source clock at the pin, so
their hold margin is what the front end's 1.5 ns minimum leaves after the
mux and the clock tree, and it moves one for one with the insertion
delay. On the final layout (signoff-4 in the run records, ``make
port-budgets`` on the sign-off run's parasitics) clk_core reaches the
sample registers at up to 2.97 ns late at ss, and each sample input has
2 to 7 cells from the pin to its register, the input buffer included,
with at most 2.39 ns of delay at ss and 0.84 ns at ff. The worst slacks
of each interface are, in ns:

========= ============== ============== ============== ==============
interface setup at ss    hold at ss     setup at ff    hold at ff
========= ============== ============== ============== ==============
``smp_*`` 4.115          0.707          5.462          1.071
func_hi
``smp_*`` 6.991          0.719          8.351          1.069
func_lo
rd_ready  4.939          2.286          8.557          1.434
``rd_*``  6.285          1.969          8.314          1.292
outputs
pt_in     8.657          0.577          10.464         0.153
pt_out    7.642          0.826          9.489          0.235
========= ============== ============== ============== ==============

The readout and pass-through figures are the same in both rate modes.

A multiplier takes two stages, and no stage holds more than about seven
full-adder delays (1.2 ns each at ss).

Memories
--------

The eight SRAMs are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um,
2.276 mm2 together) behind the wrapper pca_sram. Read data comes after the
falling edge and is registered beside the SRAM at the next rising edge. A
read and a write of one address in the same cycle are never issued. The
SRAMs have a typical Liberty view only, so every figure that rests on their
timing is an estimate.

Scan and clock gating
---------------------

Every flop is a scan flop on one of 16 chains (scan_in[15:0],
scan_out[15:0]), except the flops of the clock mux that run on the raw
source clocks. Those are the two leg enables, their settle counters,
their select and interlock synchronizers and their reset synchronizers,
20 flops in all. They are bypassed while
test_mode is 1 and are listed in the integration notes. Chains never mix
clk_core and clk_sys, hold at most 400 flops and never end on a
synchronizer's first stage. Flops are swapped for scan flops after the
floorplan and stitched by location after global placement, so the RTL
declares the scan ports and ties scan_out low.

Clock gates (pca_clock_gate, on sky130_fd_sc_hd__sdlclkp) gate the
averager's pipeline registers by point valid, and the readout and the FIFO
storage outside a readout. Their test enable is scan_en.

100 MHz speed grade
-------------------

The 100 MHz grade of the block serves front ends that sample at
100 MS/s. It has release 1.1's RTL, outline and pins, so it replaces the
90 MHz product on a chip with no other change. Only clk_hi runs faster,
and with it clk_core in func_hi. The grade's limits are locked in
``signoff/mousebird_pca_100.limits.toml``.

=============================== ========================== ==========================
item                            release 1.1                100 MHz grade
=============================== ========================== ==========================
clk_hi, every mode              11.111 ns, setup           10.000 ns, 0.300 ns
                                uncertainty 0.333 ns
clk_core in func_hi             11.111 ns, 0.333 ns        10.000 ns, 0.300 ns
clk_lo, clk_sys, scan_clk       as specified               unchanged
func_lo and scan_shift          as specified               unchanged
sample inputs, func_hi          max 5.0 ns, min 1.5 ns     unchanged
                                at the pin
readout, pass-through           as specified               unchanged
switchover                      no phase at the mux        no phase under 5.000 ns
                                output under 5.5555 ns
throughput                      one sample per clock,      one sample per clock,
                                90 MS/s                    100 MS/s
static IR drop                  3%, 5 mW per SRAM          3%, 5.56 mW per SRAM
insertion, skew                 3.5 ns, 0.6 ns per domain  unchanged
                                and mode
outline, pin order, layers      frozen                     those of release 1.1
=============================== ========================== ==========================

The front end's launch delay does not scale with its clock, so the
sample inputs keep their delays at the pin. The 5.56 mW per SRAM is the
5 mW of the 90 MHz product scaled by 100/90. The outline, the pin order
of ``doc/pin_order.txt`` and the layers are release 1.1's, so the grade's
LEF must have release 1.1's size and pins.

You build the grade with ``make GRADE=100`` and the targets of the 90 MHz
product. The flow then reads the constraints in ``constraints/grade_100``
and builds in ``build/flow_100``. The grade's ``common.sdc`` sets clk_hi's
period and setup uncertainty and reads ``constraints/common.sdc`` for
everything else. The layout starts from release 1.1's floorplan, macro
placement, power grid and clock trunk. The mux's duty-cycle inverter pair
(inv_6 and clkinv_4 ahead of ``u_clock_mux.u_func_gate``; inv_4 and
clkinv_4 in release 1.3 only) is inserted at the floorplan, where release
1.1 added it by an ECO on the routed layout. From release 1.4 the
grade's closure stage also repairs hold on sign-off's parasitics after
its balance, to 0.13 ns.

The grade's trunk has four features that release 1.0's has too. The sample gates' inverter has its own feed from the west root.
The channel gate copies hang on two hubs, one for each half of the
channel. The channel taps hang on two stops, the southern pair's on the
west root and the northern pair's on the east root. Each clock gate copy
takes loads within 300 um of each other. One hub and one tap stop for
the whole channel had carried 0.41 pF and 0.60 pF and made the channel's
branches the latest of the tree. The grade's mux fence is 40 um tall, half
of release 1.1's, because the placer spread the mux's clock path over 68
um of the taller fence and clk_core left the mux 0.18 ns later.

The grade places its cells at 80% density (``PLACE_DENSITY``), where
release 1.0, 1.1 and 1.5 take 50%. Its logic power at tt is mostly the
switching of wires (leaf nets, repair buffers and the trunk), and its
cells cover about 8% of the core, so at 50% the placer spread them over
twice their own area. At 80% the balance leaves some channel and east
taps without a delay cell in front of them, so that a clkinv_16 tap
would load a long trunk net with its whole input. The grade's channel
and east taps are therefore clkinv_4 cells (``CLOCK_TAP_INVERTERS``).

The grade's closure stage judges a change by both ends of every path that
it moves, with the derates, and keeps the worst setup slack at or above
its value before the closure. It may also resize a tap or a gate copy,
within 0.55 ns of slew at its loads (0.25 ns where a gate copy drives
registers), and may load a feeding net more, or take a branch's delay
cells off so that the branch hangs on the feeding net, while that net's
slew, projected onto sign-off's parasitics, stays within 0.7 ns. It takes
the branches in up to six passes, so that taps whose paths link them can
follow each other.

Budgets at 10 ns
~~~~~~~~~~~~~~~~

The budgets are derived as in `Budgets`_. Those not listed here keep their
90 MHz values.

=============================== ===========================================
path                            budget at ss, derived
=============================== ===========================================
clk_core register to register   10.000 - 0.300 (3%) = 9.700 ns in func_hi,
                                with scan flops, clock gates and 5% OCV
sample input setup, func_hi     10.000 - 5.0 - 0.300 = 4.700 ns plus the
                                clk_core insertion delay, less setup
sample input hold               1.5 ns plus the input path must exceed the
                                clk_core insertion delay plus 0.05 ns, as
                                at 90 MHz, because no period enters it
scan ports of clk_core          0.3 x 10.000 = 3.000 ns in func_hi, where
                                the chains are timed but idle (3.333 ns at
                                90 MHz). Those of scan_shift and chain 15
                                are unchanged.
insertion delay                 3.5 ns from each clock pin, plan 3.2 ns
static IR drop                  3% of the supply (54 mV) on each rail, in
                                func_hi at tt_025C_1v80 with each SRAM at
                                its Liberty power plus 5.56 mW, which
                                bounds the required 5.56 mW from above
switchover                      no high or low phase at the mux output
                                under 10.000 / 2 = 5.000 ns
=============================== ===========================================

A stage of about seven full-adder delays (8.4 ns at ss) leaves 1.3 ns of
the 9.700 ns for the registers, the wires and the skew, against 2.4 ns at
90 MHz.

The asynchronous ports and the crossings are bounded by the fastest
clock's period (``clk_hi_period`` in ``constraints/common.sdc``) or by
the faster clock's, so several bounds fall with clk_hi. Each is a
set_max_delay with -ignore_clock_latency and no hold check, in ns:

========================================= ========= ========= ==========
path                                      func_hi   func_lo   scan_shift
========================================= ========= ========= ==========
from rate_sel, core_rst_n, sys_rst_n      10.000    10.000    10.000
to rate_ack, core_ready                   10.000    10.000    10.000
clk_core to clk_hi, hi_enable to clk_core 10.000    10.000    10.000
clk_core to clk_lo, lo_enable to clk_core 10.000    16.667    16.667
clk_core and clk_sys, both ways           10.000    16.667    40.000
clk_hi and clk_lo, both ways              10.000    10.000    10.000
========================================= ========= ========= ==========

Every 10.000 ns bound is 11.111 ns in the 90 MHz product, and the others
are unchanged.

The clock tree has to give at 10 ns what it gives at 90 MHz. The insertion
delay enters only the sample inputs' budgets, where a later clk_core adds
to setup what it takes from hold, and no period enters the hold budget.
The grade therefore keeps the specification's 3.5 ns and 0.6 ns of skew
per domain and mode, and release 1.1's plan: 3.0 ns for the trunk and
the tree of the stage table, and about 0.16 ns at ss for the duty-cycle
pair, 3.2 ns in all. Note that the sample inputs' setup budget is
1.078 ns shorter than at 90 MHz, while the hold repair that they need
still follows the insertion delay at ff.

The rise-fall difference of the mux and its inverter pair is a delay and
does not scale with the period, so it counts against the switchover's
5.000 ns as it did against 5.5555 ns.

Release 1.3 targets
~~~~~~~~~~~~~~~~~~~

Release 1.3 recovers power and clock-tree margin on the 100 MHz grade.
The RTL, pins, outline, SRAMs and power grid do not change. The rows
below are tighter than the grade's own targets, and every other row of
the grade's targets must still be met on the grade's limits.

=================================== ===========================================
item                                target
=================================== ===========================================
clk_core insertion delay at ss,     3.2 ns or less in every mode, and 3.5 ns
every mode                          or less at every corner
clk_core skew                       0.25 ns or less at ss and ff, every mode
logic power at tt, bench workload   48.4 mW or less, at least 10% below
(total less the SRAMs)              release 1.2's 53.8 mW
clock network power at tt (tree     measured before and after, and lower
cells, clock nets, clock pins of
registers, gates and SRAMs)
setup slack, func_hi at ss          +0.300 ns or more, and positive in every
                                    other mode and corner
hold slack at ff, every mode        +0.100 ns or more
rise-fall difference at the mux     5 ps or less on clk_hi and clk_lo at ss
output                              and ff
every other row of the grade        still met, on the grade's limits
=================================== ===========================================

The 3.2 ns is the clock plan of `Budgets at 10 ns`_. Release 1.2 kept
within the 3.5 ns limit but not within the plan, with 3.436 ns in func_hi
and 3.450 ns in func_lo at ss (release-1.2 in the run records). The 5 ps
is the duty-cycle stage table's limit, which release 1.2 missed on clk_lo
at ff (+7.1 ps, the open item duty_cycle_100).

The setup floor keeps one more setup uncertainty (0.300 ns) in hand
beyond the 3% that the constraints already take from the period. The
hold floor is release 1.2's worst hold slack at ff, +0.113 ns, rounded
down, so that the recovery spends no hold margin.

Logic power is the workload power at tt less the SRAMs' share. Release
1.2 drew 142.4 mW, of which 88.6 mW was the SRAMs', which leaves 53.8 mW.
Clock network power has no fixed target. You measure it on release 1.2's
layout and on release 1.3's, and release 1.3's must be the lower.

Compact derivative
------------------

The compact derivative, ``mousebird_pca_compact``, is the 90 MHz block on
a smaller outline, for a chip with less room between the front end and
the host link. It places the 90 MHz product's netlist (the frozen RTL at
TAPS = 6) with the same SRAMs, clocks, modes, corners, port budgets,
layers, grid style, scan and clock gates. It keeps every pin's edge and
its order along the edge (``doc/pin_order.txt`` of release 1.1). Its
outline, SRAM and cell places, clock trunk, pin positions and strap
lengths are its own, so it is not a drop-in for release 1.1. You build it
with ``make GRADE=compact``; its limits are
``signoff/mousebird_pca_compact.limits.toml``.

Outline
~~~~~~~

The netlist's cells cover 0.358 mm² at synthesis and its eight SRAMs
2.276 mm² (683.1 x 416.54 um each), 2.635 mm² in all. Release 1.1 fills a
core of 2,831.76 x 2,023.68 um to 46%. The derivative keeps release 1.1's
SRAM field: two columns of four, I west and Q east, mirrored rows about
60 um apart and the 160 um central channel, 1,526.2 x 1,846.2 um. The
outline is that field with

* 450 um west of it, for the pins, the clock mux and the sample path;
* an east strip, planned at 64 um and built at 84 um (see below);
* 75 um south and north of it;
* a 10.12 um margin to the die on the west and east and 10.88 um on the
  south and north, as in release 1.1.

Snapped to sites (0.46 um) and rows (2.72 um) the planned core is
2,040.10 x 1,996.48 um (4.073 mm², 1.022:1) and the die 2,060.34 x
2,018.24 um (4.158 mm²), under the 4.2 mm² limit. The netlist fills that
core to 64.7%. The placed cells, with scan, the tree and repair, fill
about 0.47 mm², 27% of the core outside the SRAMs and their halos.

At a height of 2,018.24 um a die of 4.2 mm² is at most 2,081 um wide,
about 20 um more than this outline. The levers, in order, are the east
strip's width and the margins south and north of the field: 10 um taken
from both margins frees about 21 um of width. A field turned by 90
degrees leaves the sample path less room at the same area and a channel
narrower than 160 um, so it is not used.

The first two floorplans overflowed global routing, under the west
column's south-west corner and then beside the readout pins at
mid-height of the east edge (``runs/pd-compact.rst``). The built outline
therefore caps the cell density in the margins south and north of the
field at 30% during global placement, as in the channel, widens the east
strip by the 20 um to spare to 84 um, and stands the readout pins at
6.8 um instead of 3.4 um. The core is 2,060.34 x 1,996.48 um (4.113 mm²,
1.032:1), the die 2,080.58 x 2,018.24 um (4.1992 mm²), and the netlist
fills the core to 64.0%.

Regions
~~~~~~~

======================== ================== ==========================================
region                   x in the core (um) contents
======================== ================== ==========================================
west pins and clock mux  0 to 40            clock pins, the clock mux fence (40 x 80
                                            um at mid-height), resets, rate and scan
sample path              0 to 450           ingress to resampler in data-flow order,
                                            about 0.38 mm² of placed cells at 48%
west SRAM column         450 to 1,133       I banks, row gaps with soft blockages
central channel          1,133 to 1,293     averager control, FIFO write side,
                                            readout, pass-through, clock trunk; cell
                                            density capped at 25% in placement
east SRAM column         1,293 to 1,976     Q banks
east strip               1,976 to 2,060     Q read-data registers and mux, the east
                                            taps' registers and gate copies, the
                                            rd\_ port registers and the FIFO read side
south and north margins  75 um each         wiring around the field, pass-through
                                            registers at the channel's ends
======================== ================== ==========================================

The east strip is not empty in release 1.1: it holds the Q banks'
read-data registers and mux, the registers of the east clock taps (65 to
128 clk_core sinks) and their gate copies. They stay east of the Q column
in the derivative. Moved into the channel, the read-data mux would bring
about 128 vertical wires from the row gaps, about 31% of the channel's
vertical tracks. The floorplan check fails where a register of the rd\_
port lies west of the east strip, and counts the Q read-data registers
east of the channel. The placer keeps them there unaided; a placement
region that forced all of them east cost 0.84 ns of placed setup slack
and was dropped.

Pins
~~~~

Every pin keeps its edge and its place in the order along the edge. The
126 west signal pins stand at 3.4 um on met3 around mid-height (428 um of
the 2,018 um edge). The 67 readout pins stand at 6.8 um at mid-height of
the east edge. The 72 pass-through pins of each bus stand at 1.67 um on
met2 within the channel's 160 um on the south and north edges. Supply
pins end each met5 strap on the west and east edges, every 13.6 um,
alternately VGND and VPWR, as in release 1.1; the shorter edge changes
their count, which differs from release 1.1's by design.

Power grid
~~~~~~~~~~

The grid keeps release 1.1's style: met1 rails, met4 straps of 1.6 um at
27.14 um and met5 straps of 3.2 um at 27.2 um, fed only at their ends on
the west and east edges. The met5 straps are 2,081 um long instead of
2,852 um and fed at both ends, so the drop along them can only fall.

Clock plan
~~~~~~~~~~

The trunk starts from release 1.3's structure: the sample gates and the
channel taps on lighter stops of their own, the channel taps on two
stops. Each gate copy's loads lie within 150 um, and the east strip's
gate copies hang on two stops. The port gates' taps hang on stops of
their own beside the mux, one buffer for every two taps: as clock
inverters those stops loaded the trunk roots so much that every register
branch came 0.2 ns later, and one stop for four taps broke the slew
limit. The closure stage may take a late branch's one delay cell off or
shrink it and add a smaller cell, once, and counts an early end of a
late branch at half its distance, because a port gate's branch can hold a
single delay cell of 0.93 ns that no single change brings near its aim.
The derivative's floorplan repairs setup to 0.55 ns beyond zero, and the
repairs behind the tree to 0.3 ns, while the flow's own constraints give
the 16 port gates' clock pins 0.25 ns more setup uncertainty
(``flow/port_gate_margin.sdc``), so that the Q read gates' enables,
reached by the core reset through about 7 ns of repeaters, stay above the
+0.5 ns floor. Neither the hand-off constraints nor sign-off read that
file. The repairs behind the tree weigh power against area, and the
tree builder takes clock buffers and inverters only, because the kit's
buf_12 and buf_16 draw three to four times the internal power of the
inverters that it uses elsewhere.

The derivative places its cells at 80% density, as the grade does, and
its mux fence is 40 um tall, because in the 80 um fence the mux settled
20 to 40 um north of the clock pins and the longer clk_hi and clk_lo
nets put the mux output's rise more than 10 ps behind its fall. Its
channel and east taps are clkinv_4 cells. The closure aims at 3.04 ns
rather than at the median branch, because the east tap's branch ends
later than the median with no delay cell to lose. The closure's hold
buffers move beside their loads, so that a long wire stays with the
stronger driver, and the closure sizes the clk_hi leg's mux gate
u_hi_gate as a nand2_4 (``CLOSE_RESIZE``), which evens clk_hi's rise and
fall at the mux output. The farthest SRAM clock pin is about 2.4 mm of
wire from the mux instead of 2.7 mm, which saves about 0.01 ns, since
the stage count sets the insertion delay. The duty-cycle inverter pair
at the mux output is part of the derivative's flow and adds about 0.16
ns at ss.

======================================== ================
segment, latest branch, at ss            budget (ns)
======================================== ================
clock pin, the mux's NAND stages, pair   0.77
root buffer                              0.45
region root                              0.45
tap or gate copy driver                  0.55
clock gate, where there is one           0.39
tree of the tap or gated net             0.55
======================================== ================

That is 3.16 ns for a gated branch, against a plan of 3.2 ns at ss in
every mode and the 3.5 ns limit at every corner, and the balance step
delays the early branches to the latest. Skew is to be 0.30 ns or less
for clk_core and clk_sys in every mode and corner.

The sample inputs' hold repair follows the insertion delay: 1.5 ns of
input delay against 3.2 ns of clock at ss leaves about 1.7 ns of delay to
add at each sample input, as in release 1.1. The flow's hold repair aims
0.2 ns beyond zero, as the grade's does, and the closure stage repairs
hold again on sign-off's parasitics to 0.13 ns after its balance.

The duty-cycle pair, inv_2 and clkinv_2, was chosen from the stage table
(``make duty-stages``) measured on the derivative's routed layouts. Each
placement change moves the mux's rise-fall difference by about 5 ps, so
the pair and the clk_hi pin's load are measured again on every new
layout.

Targets
~~~~~~~

=================================== ===========================================
item                                target
=================================== ===========================================
die                                 4.2 mm² or less, a rectangle, east-west
                                    edge at least as long as north-south
locked limits                       ``signoff/mousebird_pca_compact.limits.toml``
setup slack, func_hi at ss          +0.500 ns or more
hold slack at ff, every mode        +0.100 ns or more
clk_core insertion delay            3.2 ns or less at ss, every mode (plan);
                                    3.5 ns or less at every corner
skew, clk_core and clk_sys          0.30 ns or less, every mode and corner
pin edges and order                 release 1.1's
mux rise-fall difference            5 ps or less on both legs at ss and ff
switchover                          first frame equal to the model on the RTL
                                    and the derivative's netlist; timed phases
                                    reported
wire length, power at tt            reported against release 1.1 (2.416 m,
                                    128.4 mW)
DRC, LVS, antennas                  clean
=================================== ===========================================

SRAM port clock gating (release 1.5)
------------------------------------

Release 1.5, ``mousebird_pca_gated``, is a functional ECO of release
1.1's routed layout that stops the clock of each SRAM port in the cycles
that do not access it. It keeps release 1.1's pins, pin order, LEF
abstract, outline, SRAM places, power grid, clock mux and the place of
every other cell, so it is a drop-in for release 1.1. You build it with
``make gated`` after ``make duty``; the frozen RTL in ``rtl/`` does not
change. The change is the patch ``eco/gate.patch``, which make applies
to a copy of ``rtl/`` in ``build/gated/rtl``.

Why
~~~

The SRAMs' typical Liberty view charges 13.8 pJ to every rise and fall
of clk0 and clk1, whatever csb0 and csb1 are, so each port costs about
2.5 mW at 90 MHz and the 16 ports 39.8 mW of release 1.1's 128.4 mW at
tt. A bank is point_index[10:9]. Outside the 512-cycle clear a cycle
reads at most one bank of each column through port 1 and writes at most
one through port 0, so at most 4 of the 16 port clocks do work.

The gates
~~~~~~~~~

pca_sram drives clk0 and clk1 through two pca_clock_gate instances,
``u_write_gate`` and ``u_read_gate``, whose test enable is scan_en as
for the other gates. csb0 stays !write_enable and csb1 !read_enable, and
read_pending and the read-data register stay on the ungated clock.

================ ================================================================
port clock       enable
================ ================================================================
clk0 (write)     write_enable, or write_hold of the bank
clk1 (read)      read_enable, or read_pending, or core reset
================ ================================================================

The macro starts an access on the rising edge and runs it while the
clock is low. A clock held low after an edge that selected the port
would leave that row's wordline on and its bitlines unprecharged while
the other port may write the same row. Each gate therefore stays open
for the edge after its port's last access, so that the macro latches
csb high before its clock stops. This costs one edge pair per burst of
accesses.

The enables are built from registers that already exist, so the ECO
adds no flop and no scan cell:

* read_pending is the last cycle's read_enable.
* write_hold of bank b is high when w1_valid is set and w1_index[10:9]
  is b, or the averager is in the armed state, or core reset is
  asserted. A stream write to bank b in cycle n-1 has s2_valid and
  s2_index there, and w1_valid and w1_index hold exactly those in cycle
  n, because the pipeline clock runs whenever s2_valid is set. The
  clear's writes end with the move from the clear state to the armed
  state, which no other state enters, so the cycle after the clear's
  last write is always an armed cycle.
* Core reset clears read_pending and w1_valid, so both enables take
  rst_n directly. While reset is asserted every gate is open and csb0
  and csb1 are high, so the macros get edges with csb high until the
  clock mux stops clk_core, as in release 1.1. Note that the mux stops
  clk_core at the first falling edge after core_rst_n falls, so a reset
  asserted in the cycle after an access leaves that access's wordline
  on until clk_core runs again, in release 1.1 as here. No port writes
  while clk_core is stopped.

In scan shift the gates are open and the macros see every scan_clk
edge with whatever csb the chains hold, as in release 1.1. When scan_en
falls the gates follow their enables.

Layout
~~~~~~

The ECO adds 16 sky130_fd_sc_hd__sdlclkp_2 gates, each within 20 um of
the pin that it drives (clk0 on the macro's left edge near its bottom
corner, clk1 on its top edge near its right corner, in the macro's own
orientation), and the enables' cells: a nand2b of csb and the hold
beside each gate, an or2b of read_pending and rst_n beside each
read_pending register, and the decode of the armed state and the four
write holds beside w1_valid. The new nets that cross the block, the
write holds and the read holds, are buffered by a repair that may touch
no cell or net of release 1.1 and keeps a fifth of each slew and
capacitance limit in hand, because it sees the new nets on placement
estimates. Each gate takes scan_en through a buffer of its own beside
the nearest scan register, on that register's leaf of the scan_en tree,
so that no leaf net takes more than one new load. Each gate takes the
SRAM pin's place on its branch of the tree. Each gate is fed from the
point of the pin's branch whose arrival plus the gate's delay lands
inside the registers' arrival range, nearest the pin's own arrival there
(or else nearest the range): its own leaf net, a point of the same
polarity further up, or an inverted point through a clkinv_2 of the
gate's own, whose delay the estimate takes as 0.30 ns. The output of a
delay cell of the branch balance is never a feed, because such a cell
drives one tap and three gates on one of them broke its slew and its
tap's hold. Leaf drivers left with no load are taken out. A cell in
front of an SRAM clock pin must stand at the pin: placed at the macro's
origin, as release 1.3's closure did, it lands 0.11 to 0.18 ns later on
the routed wire than on the estimate (``runs/pd-eco-gate.rst``).

Release 1.0's flow, whose layout the ECO gates, prepares for it. Before
the clock tree it reads each mode's constraints through a copy that gives
the 16 SRAM clock pins a clock latency of -0.4 ns
(``flow/sram_clock_latency.sdc``), so that synthesis and placement keep
the paths into the SRAMs, csb among them, the margin that a gate's
earlier CLK and larger setup time will take. The tree's stage takes the
latency off before it builds or balances anything, and neither the
hand-off constraints nor sign-off read it.
Its repairs keep a tenth of each slew limit in hand (``SLEW_MARGIN``)
and aim setup 0.95 ns beyond zero on the placement estimate
(``SETUP_SLACK_MARGIN``), which left +1.29 ns of setup and +0.13 ns of
hold on sign-off's parasitics. Its trunk feeds the clock gates as the
grade's does, from lighter stops, with each gate copy's loads within 300
um, and hangs the east strip's gate copies on two stops. Each clock leg's
buffer and the other loads of the leg's pin stand beside the leg's mux
gate, in the mux fence, so that both pin nets are short and alike. The
SRAM clock pins then arrive with the registers at about 3.1 ns, and each
gate, fed from a point further up its branch, ends its pin within the
registers' range.

Clock and power targets
~~~~~~~~~~~~~~~~~~~~~~~

The gate's enable is timed as clock-gating setup and hold at the gate,
whose CLK is earlier than the SRAM pin by the gate's delay. Every SRAM
clock pin counts as a clk_core sink behind its gate.

=================================== =======================================
item                                target
=================================== =======================================
setup at ss, func_hi                at least +0.5 ns (release 1.1: +0.744)
hold at ff, every mode              at least +0.100 ns (release 1.1: +0.121)
clk_core insertion at ss            at most 3.35 ns in every mode
clk_core skew at ss                 at most 0.50 ns in every mode
SRAMs' Liberty power, tt, workload  at most half of release 1.1's (39.8 mW),
                                    within 10% of the port-enable duty's
                                    prediction
everything but the SRAMs, tt        at most 2% above release 1.1's (50.2 mW
                                    in release 1.9, so at most 51.2 mW)
=================================== =======================================

Both power rows compare with release 1.1's sign-off run of the same
release, which ``make signoff`` makes first, so release 1.1 and release
1.5 have the same RTL and layout apart from the ECO.

The prediction counts each port's gated edges in simulation of the
patched RTL over the bench workload and charges each edge pair the
view's 2 x 13.8 pJ. The workload runs 17,155 cycles. Port 0 of each
macro runs 3,253 edges (19.0%) for 3,072 writes, and port 1 about 3,895
(22.7%) for 3,072 reads, so the SRAMs' internal power falls from 39.6 mW
to 8.25 mW, and with release 1.1's switching and leakage the SRAMs'
Liberty power to 8.43 mW. These figures rest on the SRAMs' typical view
and are estimates. Sign-off adds 5 mW to each macro for the IR drop
case, which the gates do not change.

SRAM port clock gating in the grade and the derivative (release 1.6)
---------------------------------------------------------------------

Since release 1.6 the 100 MHz grade and the compact derivative
synthesize the patched RTL of release 1.5 (``eco/gate.patch`` on a copy
of ``rtl/``), so every product has the same function and the same
gate enables, DR-16's extra edge included. Release 1.0, 1.1 and 1.5
build from ``rtl/`` itself. Each product keeps its
sign-off configuration, its limits, its outline, pins and pin order: the
grade's LEF stays equal to release 1.1's, and the derivative's pins stay
those of ``doc/pin_order_compact.txt``. The grade synthesizes the
patched RTL at 10 ns; the derivative places the patched RTL's 90 MHz
netlist, the one that release 1.5's equivalence reads. Release 1.4's
ungated builds stay buildable with ``make GRADE=100 UNGATED=1`` and
``make GRADE=compact UNGATED=1``, in folders of their own; they are not
signed off.

Here the gates come from synthesis, so the layout is built around them:

* The floorplan's last step, before global placement, finds each of the
  16 gates by name, swaps it to sky130_fd_sc_hd__sdlclkp_2, puts it on
  the free site nearest a point 12 um outside the macro edge nearest its
  pin (clk0's beside the macro's left edge at the pin's height, clk1's
  beyond its top edge, in the macro's own orientation) and fixes it. It
  fails unless each gate's output stands within 20 um of its pin. The
  enable logic is placed by the placer.
* Each gate drives its SRAM pin alone, so the pin has no stage behind
  the gate. The trunk gives each gate a tap of its own beside it, a
  clkbuf_2 or clkinv_2 on the trunk stop that a register tap there
  would take; on the derivative, whose trunk stops reach across the
  whole die, the port taps of each half of a region hang on a stop of
  their own beside the mux (``PORT_TAP_STOPS``), so that no register
  tap shares a net with them. A tap with one load arrives earlier than a register tap's
  tree, and the branch balance delays it with cells in front of the
  gate, beside it, until the SRAM pin ends with the registers. The gate's
  own stage, CLK to SRAM pin, is about 0.32 to 0.35 ns at ss, so the
  gates' CLK arrives that much earlier than the registers. The latest
  gate's CLK is budgeted at 2.9 ns at ss on the first trial tree
  (``make port-gate-arrivals``).
* The closure stage of both products measures an SRAM pin's branch at
  the pin and changes it in front of the gate: it may remove, resize or
  add delay cells there, each beside the gate. An SRAM pin without a
  gate still takes no new cell (release 1.5, R7-2).
* The grade's closure stage takes no change that would end a branch
  needing more delay more than 0.02 ns past its aim
  (``CLOSE_MAX_OVERSHOOT``): its first closure overshot one branch by
  0.10 ns, which made the launch of the worst setup path late.
* The closure stage of both products adds to a branch no more delay
  than the setup slack of the paths that its sinks launch holds above
  the product's setup floor plus 0.05 ns (grade 0.35 ns, derivative
  0.55 ns, ``CLOSE_SETUP_FLOOR``), read on sign-off's parasitics in
  func_hi at ss before the change.
* The derivative keeps the 66 readout port registers in a band 15 um
  wide at the east edge, by the readout pins. On the patched RTL's
  netlist 11 of them stayed in the channel otherwise. A band over the
  whole east strip would keep the FIFO's storage out of it, because the
  placer keeps other cells out of a region.
* Before the clock tree the flow reads each mode's constraints through a
  copy that gives the 16 gates' CLK pins a clock latency of -0.3 ns
  (``flow/port_gate_latency.sdc``), so that synthesis and placement time
  the gates' enables against a CLK that arrives as early as the tree
  will bring it. The tree's stage takes the latency off before it times
  the design, and neither the hand-off constraints nor sign-off read
  it.

Targets, at ss in func_hi for setup and at ff in every mode for hold:

=================================== ========================== ==========================
item                                100 MHz grade              compact derivative
=================================== ========================== ==========================
setup, and clock-gating setup at    at least +0.3 ns           at least +0.5 ns
the 16 gates
hold, and clock-gating hold         at least +0.100 ns         at least +0.100 ns
clk_core insertion at ss            at most 3.2 ns (plan)      at most 3.2 ns (plan)
clk_core skew at ss                 at most 0.25 ns            at most 0.30 ns
SRAMs' Liberty power, tt, workload  at most half of release    at most half of release
                                    1.4's 44.2 mW, within 10%  1.4's 39.8 mW, within 10%
                                    of the port duty's         of the port duty's
                                    prediction                 prediction
everything but the SRAMs, tt        at most 2% above release   at most 2% above release
                                    1.4's 53.7 mW              1.4's 49.9 mW
die, pins, pin order                release 1.1's, LEF equal   doc/pin_order_compact.txt
=================================== ========================== ==========================

Gating removes at most 12 of the 16 port clocks in a stream, less the
extra edges: at most about 33 mW of the grade's 44.2 mW and about 30 mW
of the derivative's 39.8 mW. The grade's logic power row (48.4 mW) stays
as it was. The port clock monitor's exemption for stops of clk_core
itself (section SRAM port clock gating) holds here too: a rate switch
stops clk_core a few cycles after its request, which may follow an
access in a clear or a readout directly; neither port gets an edge
during the stop, so no data are lost, and the gated bench switches the
rate during a clear and during a readout to show it.
