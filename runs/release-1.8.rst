Release 1.8: the readout keeps the host's pace at clk_lo
========================================================

Release 1.7's FIFO copies its read pointer into clk_core through three
flops, so that a sys reset is always seen before the cleared pointer. At
clk_lo (16.667 ns) the loop from a transfer on clk_sys to the word that
refills the freed slot at the read side then took up to nine clk_sys
cycles, one more than the FIFO holds words, and with rd_ready held high
the host saw a clk_sys cycle without a word once every 160 to 165 words
with clk_sys 0.1% fast. Release 1.8 gives ``pca_readout`` a queue of two
words in front of the FIFO: it issues a read while the FIFO's room and the
queue's two places exceed the reads in flight and the queued words, and
pushes the oldest queued word while the FIFO shows room. The FIFO and its
reset order do not change. All four products were laid out again from
that RTL (``runs/pd-readout-queue.rst``).

The test came first (commit bbca010). ``make readout-pace`` (tests/readout)
connects pca_readout and pca_async_fifo as the block does, with a model of
the SRAM read port's latency, and takes one readout of 2,049 words with
rd_ready held high from each of several starting phases. On release
1.7's RTL::

    FAIL readout clk_core 16.667 ns, clk_sys 19.980 ns: 8 phases from 1.248 ns in steps of 2.498 ns, 100 empty clk_sys cycles (by phase 13 12 12 13 13 12 12 13), 0 words wrong or missing, 0 waits timed out
    FAIL readout clk_core 16.667 ns, clk_sys 19.990 ns: 8 phases ..., 52 empty clk_sys cycles (by phase 7 7 6 6 7 7 6 6), 0 words wrong or missing
    FAIL readout clk_core 16.749 ns, clk_sys 20.008 ns: 8 phases ..., 455 empty clk_sys cycles (by phase 57 57 57 57 57 57 56 57), 0 words wrong or missing
    FAIL readout clk_core 16.667 ns, clk_sys 20.000 ns: 20 phases ..., 4 empty clk_sys cycles (by phase 1 0 0 1 0 0 0 0 0 0 1 0 0 1 0 0 0 0 0 0), 0 words wrong or missing
    FAIL readout clk_core 18.000 ns, clk_sys 19.980 ns: 8 phases ..., 2022 empty clk_sys cycles, 0 words wrong or missing
    PASS readout clk_core 11.111 ns, clk_sys 19.980 ns: 8 phases ..., 16392 words in order, 0 empty clk_sys cycles

On the mended RTL (commit 86cd905) all six cases pass with no empty cycle.
``make readout-pace-fault`` runs a copy whose reads wait for the FIFO's
room alone and must fail the five slow cases and pass clk_hi; it does.
``make fifo-reset`` still passes and ``make fifo-reset-fault`` still
fails. ``make function`` (sign-off's lock, design, bench, coverage and
mutants) passed on 86cd905: 18 of 18 bench items, 50 mutants caught and
2 proved equivalent, the FIFO push guard mutant among them. The project's
own proof of that mutant (``make mutant-proofs``) had been undecided
since release 1.7, because its probes read two of the pointer copies'
three stages; it now compares the whole state of both copies and passes
(commit e281eaf).

The 18 ns case is a margin: a queue of one word passes the five other
cases and fails from clk_core 17.4 ns on, and the two-word queue holds up
to 19.8 ns against clk_sys at 19.98 ns. The test runs the RTL in zero
delay, so metastability in a synchronizer, which can add one cycle to the
loop, is not simulated; the second word covers one such cycle at clk_lo.

Sign-off
--------

Each product was built and judged in a clone of its own, with ``../shared``
beside it for the lock: release 1.0, 1.1 and 1.5 in one clone (commit
2bb62c9 there), the grade and the derivative in another (commit fc30b43, with the
derivative's open items at 607a6da).
In a third clone of commit 9fbc063, whose scripts are the final ones,
release 1.0, 1.1 and 1.5 were built again from synthesis, and their DEFs
(``6_final.def``, ``duty_final.def``, ``gated_final.def``) equal the
judged ones byte for byte. In the second clone the derivative was built
at e153961 and again at 9fbc063, and the grade at 9fbc063, and their
closed DEFs equal those of the runs in ``runs/pd-readout-queue.rst`` byte
for byte (sha256 13480eda... and 49ab0d50...). Each product's sign-off run
was ``make signoff-product SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` (for
release 1.5 ``make ECO=gated signoff-gated``) with its own ``GRADE``,
one at a time.

Release 1.1
~~~~~~~~~~~

::

    figures: bench_samples_per_kcycle=1000 synth_cells=33725 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.7394e+05 wire_length_um=2.3591e+06 power_mw=129.97 period_ns=11.111 setup_slack_ns=1.2865 hold_slack_ns=0.13223 timed_endpoints=47843 exceptions=27 excepted_endpoints=4686 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_duty: 31 passed; not applicable: levels, faults, record
    PASS duty: the functional legs' rise and fall delays to the mux output agree within 5.0 ps at every corner
    switchover_phase: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output low 5553.6 ps, 1.9 ps short; ff_n40C_1v95 mux output low 5553.6 ps, 1.9 ps short
    open-items: 1 open: switchover_phase

The sign-off run passed, but the disk filled while the hand-off and the
own checks ran after it: the hand-off's copies of the parasitics and the
scan shift simulation's build failed on "No space left on device". Once
space was freed, ``make handoff-layout``, ``make handoff``, ``make -k
own-checks`` and ``make open-items`` ran again on the same build, and the
scan shift again after its build folder was cleared (``scan-shift-fault``
fails as it must); every check then passed, and open-items gave the one
row above, so release 1.1 is OPEN. No single ``make signoff-product`` log
holds all of these steps.

Setup +1.287 ns at ss in func_hi (+2.542 in func_lo), hold +0.132 ns at
ff, clk_core insertion 3.096 ns (func_hi) and 3.130 ns (func_lo) at ss,
skew 0.359 ns (0.139 ff), 129.97 mW at tt, IR drop 0.226%, 33,725 cells
synthesized and 43,019 placed. The duty-cycle ECO's pair is inv_2 and
inv_8: mux rise-fall clk_hi -1.9 ps at ss and ff, clk_lo +2.0 and +0.8 ps.
In the timed switchover the clk_hi high phase at the mux output is
5557.4 ps at both corners and the low phase 5553.6 ps, 1.9 ps short.

Release 1.5
~~~~~~~~~~~

::

    figures: bench_samples_per_kcycle=1000 synth_cells=33932 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.7453e+05 wire_length_um=2.3719e+06 power_mw=98.6 period_ns=11.111 setup_slack_ns=1.272 hold_slack_ns=0.13156 timed_endpoints=47892 exceptions=27 excepted_endpoints=4720 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_gated: 31 passed; not applicable: levels, faults, record
    port-duty-check: PASS other power: all but the SRAMs 50.1791 mW, -0.04 % from release 1.1's 50.1975 mW (at most 51.2014 mW, +2 %)
    gate_slack: func_hi ss_100C_1v60 gate enables setup +1.270 ns, u_averager.u_sram_q2.u_read_gate.u_cell/GATE
    open-items: 1 open: switchover_phase
    make signoff: release 1.5 OPEN, every check passed but the items on tb/pending

Setup +1.272 ns, hold +0.132 ns at ff, clk_core insertion 3.101 ns
(func_hi) and 3.135 ns (func_lo), under the 3.35 ns target, so the row
clock_insertion_gated came off the list; skew 0.364 ns (target 0.5),
98.6 mW at tt (SRAMs 8.42 mW, the rest 50.18 mW), IR drop 0.156%.

The 100 MHz grade
~~~~~~~~~~~~~~~~~

::

    figures: bench_samples_per_kcycle=1000 synth_cells=35244 die_area_um2=5.8336e+06 core_area_um2=5.7306e+06 cell_area_um2=4.7177e+05 wire_length_um=2.4575e+06 power_mw=107.82 period_ns=10 setup_slack_ns=0.42382 hold_slack_ns=0.18145 timed_endpoints=47909 exceptions=27 excepted_endpoints=4718 max_delays_ns=66.667
    SIGNOFF PASS mousebird_pca_100: 31 passed; not applicable: levels, faults, record
    clock_skew_100: open, clk_core skew over 0.25 ns in func_hi 0.303 ns at ss_100C_1v60, func_lo 0.303 ns at ss_100C_1v60, scan_shift 0.303 ns at ss_100C_1v60
    clock_insertion_100: open, clk_core insertion over 3.2 ns in func_lo 3.214 ns at ss_100C_1v60
    logic_power_100: open, logic power at tt 54.186 mW, over 48.4 mW by 5.786 mW
    port-duty-check: PASS other power: all but the SRAMs 54.1863 mW, +0.94 % from release 1.4's grade 53.682 mW (at most 54.7556 mW, +2 %)
    open-items: 4 open: switchover_phase_100, logic_power_100, clock_skew_100, clock_insertion_100

The sign-off run passed. The own checks' port duty check failed on its
first run, because it calibrates on release 1.1's sign-off run, which
was not in this clone ("build/signoff/mousebird_pca_duty/report.json is
missing"); ``make signoff-product`` therefore ended FAILED. Release 1.1's
run folder was copied in from the first clone (its layout equals this
clone's rebuild at 9fbc063), and ``make GRADE=100 port-duty-check`` and
``make GRADE=100 open-items`` then passed with the rows above, so the
grade is OPEN. Every other own check had passed in the first run.

Setup +0.424 ns at ss in func_hi (floor +0.3), hold +0.181 ns at ff,
clk_core insertion 3.197 ns (func_hi) and 3.214 ns (func_lo) at ss,
skew 0.303 ns in every mode (0.166 ff), 107.8 mW at tt (SRAMs 9.16 mW,
logic 54.19 mW), IR drop 0.173%, 35,244 cells synthesized and 44,306
placed. Mux rise-fall clk_hi +0.9 and +0.6 ps, clk_lo -0.5 and +1.5 ps
at ss and ff; the timed switchover's steady clk_hi high phase is 4999.1
ps at ss and 4999.4 ps at ff. The func_lo insertion misses the plan's
3.2 ns by 14 ps, which release 1.7 met; the row clock_insertion_100 is
new in this release.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

::

    figures: bench_samples_per_kcycle=1000 synth_cells=33932 die_area_um2=4.1991e+06 core_area_um2=4.1134e+06 cell_area_um2=4.7728e+05 wire_length_um=2.5771e+06 power_mw=100.94 period_ns=11.111 setup_slack_ns=0.80759 hold_slack_ns=0.15921 timed_endpoints=47999 exceptions=27 excepted_endpoints=4718 max_delays_ns=67.778
    SIGNOFF PASS mousebird_pca_compact: 31 passed; not applicable: levels, faults, record
    switchover_phase_compact: open, half a clk_hi period (5555.5 ps) missed at the mux output: ss_100C_1v60 mux output high 5554.4 ps, 1.1 ps short; ff_n40C_1v95 mux output low 5553.1 ps, 2.4 ps short
    clock_skew_compact: met, the clk_core skew meets 0.3 ns (0.218 ns, scan_shift at ss_100C_1v60)
    port-duty-check: OPEN other power: all but the SRAMs 52.5130 mW, +5.24 % from release 1.4's derivative 49.9 mW (at most 50.8980 mW, +2 %), and other_power_compact is on the pending list
    open-items: 3 open: switchover_phase_compact, clock_insertion_compact, other_power_compact

The first sign-off run of the derivative failed its frozen check, whose
start is release 1.1's routed DEF, which was not in this clone; it was
copied in from the first clone and the run was made again, stopping the
first run's own checks. The second run passed, and its own checks
passed, but its open items failed: the func_lo insertion, 3.204 ns, is 4
ps over the plan's 3.2 ns, and the row clock_insertion_compact had been
taken off the list. The row went back with the new figures (commit
607a6da), and ``make GRADE=compact open-items`` then gave the three
rows above, so the derivative is OPEN.

Setup +0.808 ns at ss in func_hi (floor +0.5), hold +0.159 ns at ff,
clk_core insertion 3.185 ns (func_hi) and 3.204 ns (func_lo), skew 0.218
ns (0.151 ff), 100.9 mW at tt (SRAMs 8.42 mW, the rest 52.51 mW), IR drop
0.106%, 33,932 cells synthesized and 44,543 placed, electrical 28 of 28.
Mux rise-fall clk_hi +1.1 ps at ss and -2.4 ps at ff, clk_lo +0.3 and
+0.4 ps, so the row duty_cycle_compact came off the list. The timed
switchover's steady clk_hi high phase is 5554.4 ps at ss and 5557.9 ps at
ff, and the low phase 5556.6 and 5553.1 ps.

CI
--

``.ci/run`` in a clean clone with an empty HOME: 24 passed, 0 failed, at
fc30b43 in 576 s and at 63bb4e9 in 473 s; the commits after it change
records only.

Not run
-------

* One ``make signoff`` of the whole release in a clean clone; each product
  ran ``make signoff-product`` in a clone of its own, as above.
* The release bars (``signoff run ... --release``) of any product.
* The integration notes' tables (``doc/integration.rst``) keep release
  1.7's figures, except where this release changed a product's
  behaviour; the hand-off views were made and checked in each run.
