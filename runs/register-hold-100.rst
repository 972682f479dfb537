100 MHz grade: registers that hold their value
===============================================

The grade's logic power at tt is 53.5 mW against the target of 48.4 mW,
and 22.9 mW of it is the internal power of the 6,050 scan registers'
clock pins. Apart from the 847 registers behind the three clock gates of
the RTL (u_async_fifo.u_storage_gate, u_averager.u_pipeline_gate and
u_readout.u_storage_gate), every register is clocked in every cycle of
its domain. This record measures how often the registers take a new
value on the bench's workload, and from that bounds what clock gating in
the RTL could save. No RTL was changed.

Data and commands
-----------------

All figures come from run release-1.3, the sign-off run of the grade on a
clean clone of commit d37654d (``runs/release-1.3.rst``). The data are the
activity that the run's power check simulated on the final netlist
(``build/signoff/mousebird_pca_100/activity/activity.tcl``), the grade's
final netlist (``build/flow_100/results/sky130hd/mousebird_pca/close/6_final.v``)
and the clock-pin power of each register at tt_025C_1v80 from
``make GRADE=100 power-groups`` on the same run
(``build/own_100/power/session/clock_pins.tsv``). With CLONE for that
clone you run, from a checkout of this project::

    make -f Makefile -f scripts/register_hold.mk GRADE=100 register-hold register-hold-groups \
      REGISTER_HOLD_ACTIVITY=CLONE/build/signoff/mousebird_pca_100/activity/activity.tcl \
      REGISTER_HOLD_NETLIST=CLONE/build/flow_100/results/sky130hd/mousebird_pca/close/6_final.v \
      REGISTER_HOLD_CLOCK_PINS=CLONE/build/own_100/power/session/clock_pins.tsv

Without the three variables the targets read the same files from your own
build. The results are in ``build/register_hold`` (``hold.txt`` and
``registers.tsv`` per register, ``groups.txt`` and ``groups.tsv`` per
group). register-hold took 5 s and register-hold-groups 42 s, most of it
building the simulation.

``scripts/register_hold.py activity`` finds the registers by their
master (``sky130_fd_sc_hd__sdf*``, ``__df*``, ``__sedf*`` and the like),
and fails on any other cell that the library calls sequential, other than
the clock gates and the SRAMs. It traces each clock pin back through
buffers, inverters and clock gates to the core clock's merge
(u_clock_mux.u_core_merge/Y), or to the clk_sys, clk_hi or clk_lo port,
and takes each domain's clock rate from the activity of that root.
A register's new share is the toggle rate of its Q pin over its domain's
clock rate, because Q changes at most once a cycle. The rest of the
cycles hold, whether the register's enable was off or it loaded the value
it had. The script fails when the activity file or the netlist is missing
or has a line that it can't read, when a root's clock entry is missing or
its rate is more than 1% off the nominal clock, and when a register's Q
or clock pin has no activity entry. ``make -f Makefile -f
scripts/register_hold.mk GRADE=100 register-hold-fault`` shows it
failing on an activity file without one register's Q entry, one without
the entry of u_clock_mux.u_core_merge/Y, one with an unparsed line, a
missing netlist and a VCD cut short::

    register-hold: FAIL: 1 register pin without an activity entry: u_align_delay.g_line.line[0][0]$_DFF_PP0_.Q
    register-hold: FAIL: the clock entry u_clock_mux.u_core_merge.Y of domain clk_core is missing from the activity file
    register-hold: FAIL: .../fault/unparsed.tcl:1000: unparsed line: set "::so::activity(_34367_.X)" {4.92961e+06x 0.392305}
    register-hold: FAIL: the netlist .../fault/none.v is missing
    register-hold: FAIL: the VCD stops at 74777.389 ns, before the bench's end at 180744.000 ns

The activity covers the whole bench run of the workload case, 0 to
180.744 us. The core clock runs for 17,993 cycles of it (99.549 MHz on
average, because it starts after the power-on reset). The workload
streams one sample per clock from MARK_START to MARK_END (1.091 to
48.051 us, 4,696 samples in 4,696 cycles) and again for the second run,
and reads both runs out in between, when no sample arrives. smp_valid is
high in 52.0% of the run.

Hold shares per register
------------------------

From ``hold.txt``. New is the mean share of cycles with a new value, hold
the share of register-cycles that hold, never the registers that do not
change once in the run, and ideal the clock-pin power that a gate per
register, open only in the cycles in which it loads a new value, would
save (mW at tt, gate cost left out).

======== ================= ===== ====== ====== ===== ====== ======
domain   module            regs  new %  hold % never pin mW ideal
======== ================= ===== ====== ====== ===== ====== ======
clk_core u_ingress         84    22.19  77.81  1     0.336  0.262
clk_core u_ref_mixer       220   20.91  79.09  0     0.876  0.694
clk_core u_cordic          443   16.64  83.36  47    1.767  1.475
clk_core u_phase_tracker   349   7.40   92.60  140   1.565  1.446
clk_core u_rotator         260   23.02  76.98  0     1.034  0.797
clk_core u_align_delay     494   21.71  78.29  0     2.323  1.818
clk_core u_side_delay      300   21.73  78.27  12    1.410  1.104
clk_core u_resampler       2,315 5.65   94.35  1,612 9.521  8.943
clk_core u_averager        673   7.54   92.46  95    2.545  2.334
clk_core u_readout         95    1.44   98.56  50    0.094  0.088
clk_core u_async_fifo      543   2.01   97.99  6     0.688  0.635
clk_core u_rate_control    19    0.00   100.00 15    0.085  0.085
clk_core u_core_reset_sync 3     0.01   99.99  0     0.014  0.014
clk_sys  u_async_fifo      85    12.64  87.36  0     0.200  0.175
clk_sys  u_passthrough     144   49.85  50.15  0     0.340  0.170
clk_sys  u_sys_reset_sync  3     0.01   99.99  0     0.007  0.007
clk_hi   u_clock_mux       10    0.01   99.99  0     0.040  0.040
clk_lo   u_clock_mux       10    0.01   99.99  6     0.024  0.024
**all**                    6,050 11.12  88.88  1,984 22.871 20.112
======== ================= ===== ====== ====== ===== ====== ======

Split by the existing gates:

================= ===== ====== ====== ===== ====== ======
registers         regs  new %  hold % never pin mW ideal
================= ===== ====== ====== ===== ====== ======
clk_core, ungated 4,951 10.94  89.06  1,920 21.154 18.792
clk_core, gated   847   5.77   94.23  58    1.105  0.903
clk_sys, ungated  232   35.57  64.43  0     0.547  0.353
clk_hi, ungated   10    0.01   99.99  0     0.040  0.040
clk_lo, ungated   10    0.01   99.99  6     0.024  0.024
================= ===== ====== ====== ===== ====== ======

The gated registers are clocked only while their gate is open:
u_async_fifo.u_storage_gate's 520 registers in 22.78% of the cycles,
u_averager.u_pipeline_gate's 252 in 52.23% and u_readout.u_storage_gate's
75 in 0.01%, so their clock pins draw 1.30 uW each on average, where an ungated
clk_core register draws 4.27 uW. The mean over all 6,050 registers is
3.78 uW.

So 88.9% of the register-cycles load no new value, and a gate per
register that opened only for a new value would save 20.1 of the 22.9 mW.
That bound is not reachable, because a gate serves a group and opens when
any of its registers loads. The share of cycles in which every register of
a group holds can't be had from per-net rates, so it was measured on a
simulation.

Hold shares per group
---------------------

``make ... register-hold-groups`` runs the testbench's workload case on
the RTL (``+test=workload +period_ns=10.0``, seed 1), dumps the design
to a VCD and counts, for every rising edge of clk_core, which of the
4,951 ungated clk_core registers changed. A register maps onto its RTL
signal in the VCD by name (all 4,951 were found). The VCD comes from Verilator,
as do the sign-off's bench and activity, because the simulator's own VCD
(through ``tools/sim_hook.sh``) leaves out unpacked arrays, which hold
most of the registers. The run passed the bench with the same workload
window as the sign-off's (4,696 samples in 4,696 cycles), and every
register's new share in the VCD equals its share in the netlist's
activity to within 0.0056% (one change in 17,993 cycles).

Each group was taken as one gate. All run is the share of the run's
17,993 cycles in which the whole group holds, stream the same share in
the first stream window's 4,696 cycles, and the bounds are these shares
times the group's clock-pin power, in mW at tt with the gates' own cost
left out. A gate per module (from ``groups.txt``):

================= ===== ====== ======= ====== ====== ======
module            regs  pin mW all run stream bound  bound
                                              run    stream
================= ===== ====== ======= ====== ====== ======
u_ingress         84    0.336  46.71   0.00   0.157  0.000
u_ref_mixer       220   0.876  46.71   0.04   0.409  0.000
u_cordic          443   1.767  46.60   0.00   0.823  0.000
u_phase_tracker   349   1.565  46.68   0.00   0.731  0.000
u_rotator         260   1.034  46.71   0.04   0.483  0.000
u_align_delay     494   2.323  46.57   0.00   1.082  0.000
u_side_delay      300   1.410  46.60   0.00   0.657  0.000
u_resampler       2,315 9.521  46.61   0.00   4.437  0.000
u_averager        421   2.021  8.90    13.20  0.180  0.267
u_readout         20    0.094  54.48   100.00 0.051  0.094
u_async_fifo      23    0.108  54.33   100.00 0.058  0.108
u_rate_control    19    0.085  99.96   100.00 0.085  0.085
u_core_reset_sync 3     0.014  99.98   100.00 0.014  0.014
================= ===== ====== ======= ====== ====== ======

The 15 largest groups by RTL signal (array), by clock-pin power:

========================= ==== ====== ======= ====== ====== ======
RTL signal                regs pin mW all run stream bound  bound
                                                     run    stream
========================= ==== ====== ======= ====== ====== ======
u_align_delay.g_line.line 494  2.323  46.57   0.00   1.082  0.000
u_side_delay.g_line.line  300  1.410  46.60   0.00   0.657  0.000
u_resampler.control       231  1.086  46.61   0.00   0.506  0.000
u_resampler.term_q        186  0.737  47.82   0.49   0.352  0.004
u_resampler.term_i        186  0.737  47.82   0.49   0.352  0.004
u_resampler.qq_low        144  0.570  100.00  100.00 0.570  0.570
u_resampler.qq_high       144  0.570  100.00  100.00 0.570  0.570
u_resampler.iq_high       144  0.570  47.82   0.47   0.273  0.003
u_resampler.qi_high       144  0.570  100.00  100.00 0.570  0.570
u_resampler.ii_high       144  0.570  47.82   0.47   0.273  0.003
u_resampler.qi_low        144  0.570  100.00  100.00 0.570  0.570
u_resampler.ii_low        144  0.570  100.00  100.00 0.570  0.570
u_resampler.iq_low        144  0.570  100.00  100.00 0.570  0.570
u_cordic.z_stage          144  0.570  46.60   0.00   0.266  0.000
u_cordic.y_stage          141  0.558  46.63   0.00   0.260  0.000
========================= ==== ====== ======= ====== ====== ======

The bounds, added up over the groups of each kind:

=================================== ========= ============
grouping                            bound run bound stream
=================================== ========= ============
a gate per register, ideal          18.792    16.828
a gate per RTL signal (150 gates)   13.652    7.320
a gate per module (13 gates)        9.168     0.569
one gate on all 4,951 registers     0.233     0.000
=================================== ========= ============

What the runs show
------------------

In the stream window, where a sample arrives on every clock, a gate on
the stream's valid would stay open. Every module of the sample path, from
u_ingress to u_resampler, takes a new value in every cycle but at most
two of the 4,696 (hold 0.00 to 0.04%), so a gate per module saves nothing
there, and all thirteen module gates together are bounded by 0.57 mW.
The power that the target is judged on is not that of a sustained
stream, though. The sample path holds as a whole in 46.6 to 46.7% of the
run's cycles, mostly those of the two readouts, in which no sample
arrives, so the same gates are bounded by 9.2 mW over the run, 4.4 mW of
it on u_resampler. That bound lies above the 5.1 mW by which the logic
power misses the target, but all of it except 0.57 mW comes from the
cycles in which the bench stops the stream, a share that the bench sets
and that the product's use need not have.

Gates per RTL signal reach further, 13.7 mW over the run and 7.3 mW in
the stream window. Of that, 5.6 mW in both cases comes from 70 signals
(1,367 registers) that hold in at least 99.9% of the run's cycles: the
settings (the shadow and active copies in u_phase_tracker and
u_averager, the step and drift registers), valid and state bits, and
4.1 mW on 1,028 registers of u_resampler (the coefficients, six of the
eight partial-product arrays and the position). The resampler's
registers hold because the workload's step is exactly one interval, so
its phase stays at 0 and the coefficients of that phase leave those
products at zero. By the RTL, a workload with comb drift moves the
phase, and these registers would then change with the samples.

u_averager's 421 ungated registers hold as a whole in only 8.9% of the
run, less than the sample path, so they also change in most cycles of
the readouts.

What the runs do not show
-------------------------

* The gates' own cost is left out of every bound. For scale, the 33
  existing gate copies draw 0.184 mW at tt on this run (``make GRADE=100
  power-groups``), but the number, size and enable logic of new gates are
  not known.
* A gate above the clock leaves would also stop the switching of the
  leaf drivers and leaf nets of its group (7.76 mW for all leaf drivers on
  this run). That part is not in the bounds.
* A bound assumes an enable that opens exactly when some register of the
  group loads a new value. An enable from the RTL's own conditions (a
  valid, a state) opens at least as often.
* Only the bench's workload case was simulated, with one seed and one
  clk_hi period. No workload with comb drift, no other case and no RTL
  with added gates was run, and no power was computed for one.
* Group shares come from the RTL run, and per-register shares from the
  netlist's activity. They agree register by register, but not every
  cycle was compared.
