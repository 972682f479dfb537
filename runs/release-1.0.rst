Release 1.0: SIGNOFF PASS from a clean clone
============================================

Release 1.0 is commit b442337. Its design inputs (RTL, constraints, flow
scripts and settings) are those of commit c8b970c, whose layout signoff-4
signed off. Commit b442337 adds the hand-off views and their checks, the
timed switchover and the pin order as a committed view that the sign-off
run compares. The release was judged in a clean clone of that commit, in
two runs on the same build.

To build release 1.0, check out commit b442337 and run ``make signoff``.
In later commits ``make final`` still builds release 1.0's routed database
exactly, and release 1.1's duty-cycle ECO starts from it. The RTL is
frozen at commit 4550999. clk_core runs from a designed trunk
(``runs/pd-clock-trunk.rst``), and the supply pins sit only at the ends of
the met5 straps, where the chip feeds them (``runs/pd-ir-feed.rst``). The
integration notes (``doc/integration.rst``) tell the chip team how to use
the hand-off views.

``make signoff``
----------------

``make signoff`` rebuilt every level from synthesis to the GDS, built and
checked the hand-off views, ran the whole sign-off run and then every
check of the project's own with its fault target. It took 31 minutes on
ten cores, and the rebuilt layout gave the same figures as signoff-4 to
the last digit. The run's closing lines::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        87 of 87 items passed, 210 s
    PASS  clocks       24 of 24 items passed, 332 s
    PASS  ir           2 of 2 items passed, 429 s
    PASS  rtl          7 of 7 items passed, 665 s
    PASS  lvs          10 of 10 items passed, 793 s
    PASS  drc          3 of 3 items passed, 1237 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mousebird_pca: 31 passed; not applicable: frozen, levels, faults

The new rebuilt check compares ``doc/pin_order.txt`` with the pin order
that ``make handoff`` read from the layout. It was seen to fail on a copy
with the edge of its first row changed (``doc/pin_order.txt: differs from
build/handoff/pin_order.txt``).

Every own check passed, and every fault target failed as it must:

=================== ========================================== ===============================
check               result                                     fault target
=================== ========================================== ===============================
handoff             six mode and corner pairs with the         three changed copies fail
                    project's slack, six views read cleanly,
                    pins and pin order equal
clock-report        PASS in every mode at ss and ff            fails on slew and insertion
passthrough         PASS                                       fails with one stage on bit 5
scan-shift          PASS, 16 chains                            fails on a miswired chain and
                                                               on a wrong length
fourstate           PASS                                       fails without the core reset
switchover          PASS on the RTL                            fails without the interlock
switchover-bench    PASS, RTL and netlist, readouts equal to   (the bench's own failures)
                    the model
switchover-netlist  PASS                                       fails without the interlock
switchover-timed    PASS at ss and ff, 8 switches each         fails on 1.29 ns phases
                                                               without the interlock
=================== ========================================== ===============================

``make port-budgets`` on the same build gave the figures of signoff-4 at
every interface, mode and corner.

The release bars
----------------

``signoff run --release`` then ran on the same build. It compares its
figures with ``runs/signoff.csv`` and writes no record, and the figures
are those that signoff-4 recorded. The release
bars leave out extra benches and ask that nothing be open. Its closing
lines::

    PASS  bench        18 of 18 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 12 s
    PASS  slack        87 of 87 items passed, 182 s
    PASS  mutants      2 of 2 items passed, 250 s
    PASS  lvs          10 of 10 items passed, 728 s
    PASS  drc          3 of 3 items passed, 1241 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mousebird_pca: 31 passed; not applicable: frozen, levels, faults

The run took 21 minutes on ten cores. The mutant check passed within its
release bars, with the FIFO push guard still counted as its one survivor.
The report marks the run as a release (``"release": true`` in
report.json).

Figures
-------

========================= ====================== ======================
figure                    signoff-4 (c8b970c)    release-1.0 (b442337)
========================= ====================== ======================
setup, func_hi ss         +1.070 ns              +1.070 ns
setup, func_lo ss         +2.690 ns              +2.690 ns
hold, ff                  +0.132 ns              +0.132 ns
clk_core insertion, ss    2.971 ns               2.971 ns
clk_core skew, ss         0.473 ns               0.473 ns
power, workload at tt     128.4 mW               128.4 mW
placed cells              42,211                 42,211
DRC markers, LVS          0, clean               0, clean
========================= ====================== ======================

Hand-off views
--------------

``make handoff`` took 77 seconds. Two choices were made while it was
written. The router's extraction had guessed the via resistances from the
cut sizes, because the platform's technology LEF gives none, so the
hand-off extraction now takes them from the kit's nominal technology LEF
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm a cut). The first
timing views came from the stand-alone timer and had few tables, so the
views are written in the router, whose model carries capacitances,
transition limits and full tables. It leaves path exceptions with
``-through`` or ``-to`` out of the model, which makes the views tighter
than the constraints on those paths.

The hand-off SPEF reads func_hi setup 0.09 ns worse at ss (+0.980 ns)
than the sign-off command's own extraction (+1.070 ns). Both constraint
sets give exactly the same slack on the hand-off views, which is what the
check asks.

What stays open
---------------

* The steady clk_hi high phase at the mux output is 5.508 ns at ss,
  48 ps under half a clk_hi period (``runs/switchover.rst``). No switch
  adds a shorter phase.
* Every figure that rests on the SRAMs is an estimate, because they have a
  typical Liberty view only.
* The FIFO mutant still counts as a survivor in the sign-off command, which
  its bars allow. The project's own proof settles it.
