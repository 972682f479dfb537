Release 1.7: the port defects mended in every product
=====================================================

Release 1.7 mends two defects at the ports in ``rtl/``, from which every
product is built: a run start request carried by the frame start that
begins a run was lost (``pca_averager``), and a core reset could put a
word of a finished readout on the readout port (``pca_async_fifo``, whose
pointer copies now take three flops, one more than the reset watchers).
All four products were laid out again from the mended RTL
(``runs/pd-port-mend.rst``): release 1.0's layout and its duty-cycle ECO
(release 1.1), release 1.5's port gating ECO on it, the 100 MHz grade and
the compact derivative.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran in a clone
of commit 1c64e50, with ``../shared`` beside it for the lock. While
release 1.1's part ran, the grade's and the derivative's layouts were
built in the same clone by ``make GRADE=100 close`` and ``make
GRADE=compact close``, the targets that ``make signoff`` calls. Two
earlier starts in the same clone were stopped: one before its first
sign-off run, for the reset sweep's longer range (aa30827), and one after
release 1.1's sign-off run failed the crossing check on two crossings
that the narrowed reset entry no longer excused (1c64e50).

Release 1.1
-----------

::

    figures: bench_samples_per_kcycle=1000 synth_cells=34214 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.5783e+05 wire_length_um=2.4333e+06 power_mw=128.21 period_ns=11.111 setup_slack_ns=0.74399 hold_slack_ns=0.12067 timed_endpoints=46388 exceptions=27 excepted_endpoints=4678 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record
    PASS duty: the functional legs agree within 5.0 ps at every corner
    switchover_phase: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5550.5 ps, 5.0 ps short; ff_n40C_1v95 mux output high 5553.7 ps, 1.8 ps short
    open-items: 1 open: switchover_phase
    make signoff: release 1.1 OPEN, every check passed but the items on tb/pending

Setup +0.744 ns at ss in func_hi, hold +0.121 ns at ff, clk_core
insertion 3.324 ns (func_hi) and skew 0.316 ns at ss, 128.2 mW at tt,
IR drop 0.227% (4.09 mV), 34,214 cells synthesized and 42,698 placed,
scan 6,038 of 6,038 flops on 16 chains. The switchover_phase row's
figures were taken from this run (5.0 and 1.8 ps short; release 1.6: 1.7
and 1.5 ps).

Release 1.5, first run
----------------------

The ECO of commit 1c64e50 on this layout passed every sign-off check::

    SIGNOFF PASS mousebird_pca_gated: 31 passed; not applicable: levels, faults, record
    clock: func_hi ss_100C_1v60 clk_core  5818 sinks, insertion 3.577 ns (limit 3.5), skew 0.569 ns (limit 0.6), earliest early arrival 2.719 ns: FAIL
    port-duty-check: PASS halving: the SRAMs' Liberty power 8.4226 mW against at most 19.8846 mW, half of release 1.1's 39.7691 mW
    port-duty-check: PASS prediction: the SRAMs' Liberty power 8.4226 mW is +0.00 % from the 8.4225 mW that the port duty predicts (at most 10 %)
    port-duty-check: PASS other power: all but the SRAMs 48.4531 mW, +0.02 % from release 1.1's 48.4443 mW (at most 49.4132 mW, +2 %)
    gate_slack: func_hi ss_100C_1v60 gate enables setup +0.811 ns, u_averager.u_sram_q1.u_read_gate.u_cell/GATE
    make signoff: release 1.5 FAILED

but its own clock report failed the 3.5 ns insertion limit at the I
column's write pins, whose gates sat behind leaves as late as the
registers. The ECO then learned to feed a gate from an inverted point
through an inverter (commit 7990558, ``runs/pd-port-mend.rst``, mend-6),
and release 1.5 was built and judged again in the same clone (below).

The 100 MHz grade
-----------------

::

    figures: bench_samples_per_kcycle=1000 synth_cells=34891 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.6139e+05 wire_length_um=2.4477e+06 power_mw=107.04 period_ns=10 setup_slack_ns=0.40547 hold_slack_ns=0.18719 timed_endpoints=46437 exceptions=27 excepted_endpoints=4712 max_delays_ns=66.667
    SIGNOFF PASS mousebird_pca_100: 31 passed; not applicable: levels, faults, record
    handoff-lef: PASS, size 2852 BY 2045.44 and 339 pins with 633 shapes equal to the reference
    port-duty-check: PASS halving: the SRAMs' Liberty power 9.1613 mW against at most 22.1000 mW, half of release 1.4's grade 44.2 mW
    port-duty-check: PASS prediction: the SRAMs' Liberty power 9.1613 mW is -0.00 % from the 9.1613 mW that the port duty predicts (at most 10 %)
    port-duty-check: PASS other power: all but the SRAMs 53.3966 mW, -0.53 % from release 1.4's grade 53.682 mW (at most 54.7556 mW, +2 %)
    gate_slack: func_hi ss_100C_1v60 gate enables setup +0.680 ns, u_averager.u_sram_q0.u_read_gate.u_cell/GATE
    gate_slack: func_hi ff_n40C_1v95 gate enables hold  +0.459 ns, u_averager.u_sram_i0.u_read_gate.u_cell/GATE
    FAIL duty: the functional legs agree within 5.0 ps at every corner, so the duty_cycle_100 row must be removed from tb/pending
    make signoff: the 100 MHz grade FAILED

Setup +0.405 ns at ss in func_hi (floor +0.3), hold +0.187 ns at ff,
clk_core insertion 3.098 ns in func_hi and 3.104 ns in func_lo (plan
3.2 ns met), skew 0.343 ns (0.25 ns target missed), 107.0 mW at tt, IR
drop 0.171%. The duty-cycle stage table now meets 5 ps (clk_hi -1.5 ps
ss, +1.4 ps ff; clk_lo -3.1 and +4.1 ps), so the check failed on the
standing duty_cycle_100 row, and the clock_insertion_100 row has no miss
behind it either. Both rows were taken off tb/pending, and the figures of
switchover_phase_100 (1.5 ps short at ss, 1.4 ps at ff), logic_power_100
(53.4 mW) and clock_skew_100 (0.343 ns) were updated from this run.

The compact derivative
----------------------

::

    figures: bench_samples_per_kcycle=1000 synth_cells=33538 die_area_um2=4.1991e+06 core_area_um2=4.1134e+06 cell_area_um2=4.648e+05 wire_length_um=2.5933e+06 power_mw=99.659 period_ns=11.111 setup_slack_ns=0.60369 hold_slack_ns=0.18933 timed_endpoints=46481 exceptions=27 excepted_endpoints=4710 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_compact: 31 passed; not applicable: levels, faults, record
    handoff-lef: PASS, 337 signal pins on the reference's edges in the reference's order; size 2080.58 BY 2018.24, reference 2852 BY 2045.44
    port-duty-check: PASS halving: the SRAMs' Liberty power 8.4271 mW against at most 19.9000 mW, half of release 1.4's derivative 39.8 mW
    port-duty-check: PASS prediction: the SRAMs' Liberty power 8.4271 mW is +0.05 % from the 8.4225 mW that the port duty predicts (at most 10 %)
    port-duty-check: OPEN other power: all but the SRAMs 51.2318 mW, +2.67 % from release 1.4's derivative 49.9 mW (at most 50.8980 mW, +2 %), and other_power_compact is on the pending list
    gate_slack: func_hi ss_100C_1v60 gate enables setup +0.719 ns, u_averager.u_sram_q1.u_read_gate.u_cell/GATE
    gate_slack: func_hi ff_n40C_1v95 gate enables hold  +0.416 ns, u_averager.u_sram_i2.u_read_gate.u_cell/GATE
    clock_skew_compact: met, the clk_core skew meets 0.3 ns (0.261 ns, scan_shift at ss_100C_1v60)
    open-items: 4 open: switchover_phase_compact, duty_cycle_compact, clock_insertion_compact, other_power_compact
    make signoff: the compact derivative OPEN, every check passed but the items on tb/pending

The electrical check that failed release 1.6's derivative passes (28 of
28). Setup +0.604 ns at ss in func_hi (floor +0.5), hold +0.189 ns at
ff, insertion 3.475 ns in func_hi and 3.483 ns in func_lo (3.2 ns plan
missed; release 1.6: 3.227 ns), skew 0.261 ns, 99.7 mW at tt, IR drop
0.107%, 33,538 cells synthesized and 43,475 placed.

Open items and the rebuilt release 1.5
--------------------------------------

Commit 6b301fc took the figures of this run into ``tb/pending`` and took
off the grade's two met rows; commit 7990558 before it changed release
1.5's ECO (inverted feeds) and moved where the SRAM latency comes off.
The clone was brought to 6b301fc. Release 1.0 and 1.1 rebuilt there with
DEFs equal, byte for byte, to this run's, and the grade's and the
derivative's closed DEFs, rebuilt from the tree's stage with the new
scripts in the working checkout, equal this run's too, so their sign-off
runs stand. In the clone:

* ``make GRADE=100 -k own-checks`` passed every check, and ``make
  GRADE=100 open-items`` gave ``open-items: 3 open: switchover_phase_100,
  logic_power_100, clock_skew_100``.
* ``make GRADE=compact -k own-checks`` passed, and ``make GRADE=compact
  open-items`` gave the four open rows above.
* ``make open-items`` (release 1.1) gave ``open-items: 1 open:
  switchover_phase``.
* ``make ECO=gated signoff-gated SIGNOFF_FLAGS=--record
  SIGNOFF_CORES=12`` rebuilt the ECO and ran its whole sign-off::

    figures: bench_samples_per_kcycle=1000 synth_cells=33538 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.5849e+05 wire_length_um=2.4466e+06 power_mw=96.887 period_ns=11.111 setup_slack_ns=0.74398 hold_slack_ns=0.12066 timed_endpoints=46436 exceptions=27 excepted_endpoints=4710 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_gated: 31 passed; not applicable: levels, faults, record
    clock: func_hi ss_100C_1v60 clk_core  5818 sinks, insertion 3.440 ns (limit 3.5), skew 0.432 ns (limit 0.6), earliest early arrival 2.719 ns: ok
    port-duty-check: PASS halving: the SRAMs' Liberty power 8.4226 mW against at most 19.8846 mW, half of release 1.1's 39.7691 mW
    port-duty-check: PASS prediction: the SRAMs' Liberty power 8.4226 mW is +0.00 % from the 8.4225 mW that the port duty predicts (at most 10 %)
    port-duty-check: PASS other power: all but the SRAMs 48.4645 mW, +0.04 % from release 1.1's 48.4443 mW (at most 49.4132 mW, +2 %)
    gate_slack: func_hi ss_100C_1v60 gate enables setup +0.862 ns, u_averager.u_sram_q1.u_read_gate.u_cell/GATE
    gate_slack: func_hi ff_n40C_1v95 gate enables hold  +0.442 ns, u_averager.u_sram_i1.u_write_gate.u_cell/GATE
    clock_insertion_gated: open, clk_core insertion over 3.35 ns in func_hi 3.440 ns at ss_100C_1v60, func_lo 3.424 ns at ss_100C_1v60
    clock_skew_gated: met, the clk_core skew meets 0.5 ns (0.432 ns, scan_shift at ss_100C_1v60)
    open-items: 2 open: switchover_phase, clock_insertion_gated
    make signoff: release 1.5 OPEN, every check passed but the items on tb/pending

``runs/signoff.csv`` holds the rows that ``--record`` wrote: release 1.1,
the grade and the derivative from the first run, release 1.5 from its
rebuild.

Release bars, CI, and what was not run
--------------------------------------

* Release bars: ``signoff run signoff/mousebird_pca_gated.toml --release``
  on the same build of release 1.5, with its own ``--out`` (commit
  04a9ab4 in the clone, records only after 6b301fc): ``SIGNOFF PASS
  mousebird_pca_gated: 32 passed; not applicable: levels, faults``,
  record 16 of 16, report release: true. Then the same for the
  derivative: ``SIGNOFF PASS mousebird_pca_compact: 32 passed; not
  applicable: levels, faults``, record 16 of 16, report release: true.
  No release-bar run was made for release 1.1 or the grade.
* The grade's and the derivative's own checks and open items ran again
  on their layouts and sign-off runs of the first run, not in a whole
  ``make signoff`` of commit 6b301fc.
* CI (``.ci/run``, clean clone, empty HOME): 22 passed, 0 failed, at
  cd12029 in 519 s and at b1d953e in 521 s; the commits after it change
  records only.
