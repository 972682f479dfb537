Mousebird-PCA interface
=======================

This document gives what is seen at the ports and in the configuration
registers of ``mousebird_pca``, fully enough to verify the block from. The
function behind it is in the specification (Mousebird-PCA specification).

Ports
-----

============== ===== ====== ====== =========== ===========================
port           dir   width  edge   clock       budget
============== ===== ====== ====== =========== ===========================
clk_hi         in    1      west               11.111 ns
clk_lo         in    1      west               16.667 ns
scan_clk       in    1      west               40 ns
clk_sys        in    1      west               20 ns, 40 ns in scan_shift
core_rst_n     in    1      west   async       low active
sys_rst_n      in    1      west   async       low active
smp_valid      in    1      west   source pin  max 5.0 ns (func_hi),
                                               7.5 ns (func_lo), min 1.5 ns
smp_data       in    82     west   source pin  as smp_valid
rate_sel       in    1      west   async       0 selects clk_hi, 1 clk_lo
rate_ack       out   1      west   async level leg in effect
core_ready     out   1      west   async level engine takes words
rd_valid       out   1      east   clk_sys     output delay 10 ns, min 1 ns
rd_last        out   1      east   clk_sys     as rd_valid
rd_data        out   64     east   clk_sys     as rd_valid
rd_ready       in    1      east   clk_sys     input delay 9 ns, min 1 ns
pt_in          in    72     south  clk_sys     input delay 8 ns, min 0
pt_out         out   72     north  clk_sys     output delay 9 ns, min 0
test_mode      in    1      west   static      1 in scan_shift
scan_en        in    1      west   static      1 in scan_shift
scan_in        in    16     west   scan        chain inputs
scan_out       out   16     west   scan        chain outputs
============== ===== ====== ====== =========== ===========================

smp_valid and smp_data are timed against the clock that the selected leg
takes at its pin (clk_hi in func_hi, clk_lo in func_lo). The requirements
give no minimum delay for the pass-through bus, so its minimum input and
output delays are taken as 0.

The 100 MHz speed grade of the block has the ports of release 1.1, in the
same order and with the same directions, budgets at the pins and
behaviour. Only the period of clk_hi changes, to 10.000 ns, so the block
takes 100 MS/s in func_hi. Everything in this document holds for both,
and the table above gives clk_hi for the 90 MHz product.

Sample stream
-------------

One word is offered in each clk_core cycle in which smp_valid is high. The
stream has no back-pressure. A word offered while core_ready is low is
dropped. If clk_core is running and out of reset, it is counted in the run
status.

===== ======== ==================================================
bits  field    meaning (sample word, bit 81 low)
===== ======== ==================================================
15:0  sig_i    signal I, signed
31:16 sig_q    signal Q, signed
43:32 b1_i     beat note 1 I, signed
55:44 b1_q     beat note 1 Q, signed
67:56 b2_i     beat note 2 I, signed
79:68 b2_q     beat note 2 Q, signed
80    frame    frame start
81    config   0
===== ======== ==================================================

A configuration word has bit 81 high, the register address in bits 71:64
and the data in bits 19:0. Other bits are not read. An address outside
the map is ignored.

Configuration registers
-----------------------

A written value is held in a shadow copy and becomes active at the next
frame start sample that follows the word in the stream. Until then the
previous value stays in use. Reset values are active from reset.

======= ============= ====== ========= =====================================
address name          bits   reset     meaning
======= ============= ====== ========= =====================================
0x01    FRAME_POINTS  10:0   2047      points per frame minus 1
0x02    RUN_FRAMES    11:0   0         frames per run minus 1
0x03    STEP          19:0   0x10000   nominal step, 4.16 unsigned
0x04    DRIFT_SHIFT   3:0    4         drift loop shift k, 13 to 15 read as 12
0x05    DRIFT_GAIN    15:0   0         drift gain, signed Q8.8
0x06    DRIFT_START   15:0   0         drift start value, signed, phase units
0x07    RUN_CONTROL   0      0         1 requests a run start
======= ============= ====== ========= =====================================

A RUN_CONTROL write with bit 0 low has no effect. A written DRIFT_START
also reloads the drift estimate at the frame start at which it becomes
active.

Readout port
------------

The readout port is valid/ready on clk_sys. A word is transferred at a
rising edge of clk_sys with rd_valid and rd_ready both high. Once rd_valid
is high it stays high with the same rd_data and rd_last until the transfer,
except when either reset is asserted.

A readout is one header word and then FRAME_POINTS + 1 point words, point
0 first. rd_last is high on the last point word only.

======= ============================================================
bits    header word
======= ============================================================
11:0    points per frame (1 to 2,048)
24:12   frames per run (1 to 4,096)
31:25   short frames, saturating at 127
43:32   length of the last short frame in points, 0 if none
51:44   words dropped while core_ready was low, saturating at 255
63:52   samples whose step was clamped, saturating at 4,095
======= ============================================================

======= ============================================================
bits    point word
======= ============================================================
31:0    sum of I over the frames of the run
63:32   sum of Q over the frames of the run
======= ============================================================

Pass-through
------------

pt_out equals pt_in two clk_sys rising edges earlier. It is 0 while
sys_rst_n is asserted and stays 0 after the release until just after the
fifth rising edge of clk_sys, when it takes the pt_in of the fourth. A
register on clk_sys therefore first takes pass-through data at the sixth
edge. The reset synchronizer takes three edges to release and the two
stages then fill.

Rate switch
-----------

rate_ack gives the leg in effect (0 for clk_hi, 1 for clk_lo). core_ready
is high while the engine takes words, which is when clk_core is out of
reset and no switch is pending or in progress. The front end must keep to
these rules:

#. rate_sel changes only while rate_ack equals it.
#. rate_sel is stable from the assertion of core_rst_n until core_ready
   rises after its release.
#. Words are sent only while core_ready is high and rate_ack equals
   rate_sel.
#. Both clk_hi and clk_lo run during a switch and during a core reset.

A switch starts after 64 clk_core cycles with smp_valid low, counted from
the cycle in which the switch becomes pending (rate_sel, synchronized into
clk_core, differs from rate_ack). A stream that was already idle still
waits those 64 cycles. Every switch that starts is completed. The first
phase increment after a switch is 0, and the drift estimate returns to the
active DRIFT_START.

Resets
------

======== ========== ======================================================
reset    min length what it does alone
======== ========== ======================================================
core     400 ns     stops clk_core, clears everything on clk_core and the
                    mux legs, clears the FIFO's read side (rd_valid falls).
                    The read side sees the reset through a synchronizer
                    of two flops, so the word on rd_data and up to three
                    more words of the readout from the FIFO can still be
                    transferred, the last at the fourth rising edge of
                    clk_sys after the assertion.
                    A run, readout or switch in progress is abandoned.
                    After release clk_core restarts on the leg that
                    rate_sel names, and core_ready rises once the reset
                    synchronizer has released.
sys      400 ns     clears the FIFO, rd_valid and the pass-through
                    registers, and aborts a readout in progress. The
                    readout then starts again from its header, because
                    the sums stay in the SRAMs. The host's acceptance of
                    rd_last reaches clk_core one stage later than the
                    reset, so a reset asserted up to about two clk_core
                    cycles after the host took rd_last still aborts that
                    readout, and the host receives it again whole.
======== ========== ======================================================

400 ns covers four cycles of the slowest functional clock on each side of
a synchronizer (clk_sys, 20 ns) with margin, and the longest stop of
clk_core during a switch, so a clk_sys reset is seen by the core side even
if it falls in a switch. No port accepts a transfer while the logic behind
it is in reset. The resets may be asserted together.

Requests that meet
------------------

======================================== ====================================
case                                     outcome
======================================== ====================================
configuration word and frame start       the word applies from the next
                                         frame start after it in the stream
two changes within the pipeline depth    each applies at its own frame start
run start during a clear                 merged with the request in service
run start during a run or a readout      waits until both have ended, then
                                         clears
read and write of one SRAM address       the write's sum is forwarded, so
within two cycles                        the read sees it
word while core_ready is low             dropped and counted
rate request during a run                the run continues across the switch
rate request during a switch             not allowed (rule 1); the switch in
                                         progress completes
either reset during a readout            see Resets
rd_ready with the FIFO empty             no transfer, rd_valid low
rd_ready low with the FIFO full          the readout stops reading until
                                         the FIFO has room
======================================== ====================================
