make signoff from a clean checkout
==================================

``make signoff`` at commit 98ad11c, run from a clean checkout, was
reported to fail on items that the open list does not hold: the grade's
electrical check at ss, 7 pins over the 0.75 ns slew limit (worst
``clk_core_tap_channel_port_0/A`` at 0.8338 ns), the derivative's, 3 pins
(worst ``antload78/A`` at 0.7517 ns), and the grade's recorded figures
(setup +0.84593 ns against +0.54235 ns, 4718 excepted endpoints against
4720). Release 1.8 and 1.9 were judged with each product's make started
alone (``runs/release-1.9.rst``), not with one ``make signoff``.

Cause
-----

``make signoff`` starts the grade's and the derivative's makes from
release 1.1's make, and a grade's ``signoff-100`` or ``signoff-compact``
starts release 1.1's make again. A make passes every variable that it
exports to the makes that it starts, and a variable that the started
product does not set itself reaches its layout flow. ``make product-env``
(``scripts/product_env.py``) starts each product's make alone and from
the make of each other product, each from the same small environment,
and compares the environments that the product's recipes see. On the
settings of commit 98ad11c it fails 9 of 12 starts:

* the grade and the derivative, started from release 1.1's or 1.5's
  make, get ``SLEW_MARGIN=10``, which only release 1.0's flow sets, so
  their repairs keep a tenth of each slew limit in hand;
* release 1.1 and 1.5, started from the grade's or the derivative's
  make, get an empty ``SRAM_CLOCK_LATENCY`` in place of -0.4 ns, and from
  the derivative's make also its outline, pin pitch, margin density and
  readout region;
* the grade, started from the derivative's make, gets the derivative's
  outline settings.

Only the first reaches a layout in ``make signoff``: by the time a
grade's make starts release 1.1's, release 1.1 is built, and the grade
and the derivative are started from release 1.1's make only. Every
product now sets each variable that it exports, empty where it has no
setting (``flow/config.mk``), and release 1.1 sets its SRAM clock
latency outright, not from the environment. ``make product-env`` then
passes all 12 starts, and ``make product-env-fault``, which reads a
further makefile that exports a variable for release 1.1 alone, fails
as it must. ``make ci`` runs both.

A clean clone of 98ad11c built the grade as ``make signoff`` does there,
its make started from a release 1.1 make, and ``signoff run
signoff/mousebird_pca_100.toml --only electrical,slack`` on it gave the
reported failure to the digit: 7 pins over at ss, worst
``clk_core_tap_channel_port_0/A`` 0.8338 ns and ``ANTENNA_70/DIODE``
0.826 ns, and setup +0.84593 ns. Its router estimate after routing read
setup +0.801 ns at ss in func_hi, against +0.503 ns for the grade built
alone. The derivative was not built that way here, and why the margin
left the grade's port taps with more slew after the closure was not
looked into.

Rebuilds
--------

Each in a clean clone of its own, with the lock beside it, at 8 threads:

* Commit 98ad11c, release 1.0 and 1.1 by ``make final duty``, whose
  ``duty_final.def`` the grade's and the derivative's frozen checks
  read.
* Commit 98ad11c, the grade by ``make GRADE=100 close`` alone, judged by
  ``make GRADE=100 signoff-100 SIGNOFF_FLAGS=--record``:
  ``SIGNOFF PASS mousebird_pca_100: 31 passed``. Setup +0.54235 ns, hold
  +0.18378 ns, 4720 excepted endpoints and 106.1 mW are the figures of
  ``runs/signoff.csv``; the worst slew at ss is 0.4796 ns.
* Commit 98ad11c, the derivative by ``make GRADE=compact close`` alone,
  judged by ``make GRADE=compact signoff-compact SIGNOFF_FLAGS=--record``:
  ``SIGNOFF PASS mousebird_pca_compact: 31 passed``. Setup +0.53892 ns,
  hold +0.1319 ns, 4718 excepted endpoints and 98.729 mW; the record
  left ``runs/signoff.csv`` unchanged. The worst slew at ss is 0.5485 ns.
* Commit 8c6da37, release 1.0 and 1.1 by ``make final duty``, then the
  grade and the derivative, each by ``make GRADE=... close`` started from
  a release 1.1 make as ``make signoff`` starts it. Release 1.0's
  ``6_final.def`` and release 1.1's ``duty_final.def``, and the grade's
  and the derivative's ``3_place.def``, ``4_cts.def``, ``6_final.def``
  and ``close_final.def`` equal the builds above byte for byte.

In the two 98ad11c clones that judged the grade and the derivative, the
own checks failed only the port duty check, since release 1.1's sign-off
run, which calibrates it, was not in those clones.

Whole make signoff
------------------

A clean clone of commit 8c6da37, with the lock beside it, ran ``make
signoff`` whole after the builds above, which it found up to date. Its
sign-off runs compared every figure with ``runs/signoff.csv``:

* Release 1.1: ``SIGNOFF PASS mousebird_pca_duty: 32 passed``, setup
  +1.2865 ns, hold +0.13223 ns; ``make signoff: release 1.1 OPEN``, with
  switchover_phase open (0.6 ps short at ss, 1.0 ps at ff).
* Release 1.5: ``SIGNOFF PASS mousebird_pca_gated: 32 passed``, setup
  +1.272 ns, hold +0.13156 ns; ``make signoff: release 1.5 OPEN``, with
  switchover_phase open.
* The grade: ``SIGNOFF PASS mousebird_pca_100: 32 passed``, setup
  +0.54235 ns, hold +0.18378 ns, 4720 excepted endpoints, with no slew
  over its limit; ``make signoff: the 100 MHz grade OPEN``, with its four
  listed rows open at their listed figures (switchover 4.1 / 0.2 ps
  short, logic power 52.464 mW, skew 0.289 ns, insertion 3.222 ns).

The derivative's sign-off run had begun and not ended when this record
was written, so the derivative is not judged here. Its layouts from the fixed flow equal byte for byte the ones
that passed sign-off alone at 98ad11c (section Rebuilds).

CI
--

``.ci/run`` in a clean clone of commit 3721ff6 with an empty HOME: 29
passed, 0 failed, in 1128 s, with two layout builds and a sign-off run
beside it on the machine. Among the 29 are the four-state simulation, its
two faults and the product environment check and its fault.
