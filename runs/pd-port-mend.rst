Layouts of the mended RTL (release 1.7)
=======================================

Release 1.7 mends two defects at the ports in ``rtl/``: a run start
request carried by the frame start that begins a run was lost
(``pca_averager``), and a core reset could put a word of a finished
readout on the readout port (``pca_async_fifo``). Every product is built
from that RTL, so all four were laid out again: release 1.0 and its
duty-cycle ECO (release 1.1), release 1.5's gate ECO on it, and the
grade and the derivative from the patched copy. This record gives the
runs that decided the layout changes of the release. Each was judged
with ``signoff run CONFIG --only frozen,parasitics,slack,electrical,clocks``
(grade and derivative without frozen) on the local build, with its own
``--out``.

The tests came first (commit 0e42f46): on the unmended RTL the
generated case backpressure failed sign-off's bench check ("watchdog:
item 3307 (WAIT_READOUTS) waited over 1000 us", 525 of 547 words), and
``make fifo-reset`` failed its three reset cases (190 of 400, 486 of
1,600 and 264 of 528 sweep points). The mend (commit e700d2f) passes
both: bench 18 of 18 items, fifo-reset four cases.

Synthesis
---------

The mended RTL synthesizes to 33,679 cells for release 1.0 at first
(34,070 before) and 33,546 for the patched copy (35,555 before, release
1.6's derivative netlist); the change itself adds eight flops. With the
SRAM clock latency below, release 1.0's netlist has 34,222 cells.

mend-1: first layouts
---------------------

Working tree of e700d2f with the derivative's port-tap stops
(``PORT_TAP_STOPS``, below).

============ =========== ========== ========== =================================
product      setup (ss)  hold (ff)  electrical other
============ =========== ========== ========== =================================
release 1.1  +0.615      +0.136     pass       frozen pass
release 1.5  +0.197      +0.136     3 pins     frozen: except list of release
                                    over       1.6's layout
grade        +0.138      +0.172     pass
derivative   +0.604      +0.189     pass
============ =========== ========== ========== =================================

* Derivative: release 1.6's derivative failed electrical on the trunk
  stop ``channel_taps_north``, which drove six register taps and four
  port-gate taps over the whole die (1.12 ns of slew at ss). The port
  taps of each half of a region now hang on a stop of their own beside
  the mux (``channel_ports_south`` and ``_north``, ``sample_ports_*``,
  ``east_ports_*``, two taps each), and electrical passes with 28 of 28
  items. Its setup floor is +0.5 ns.
* Grade: setup +0.138 ns against the +0.3 ns floor. The worst path runs
  from ``u_ingress.word[32]`` on ``clk_core_tap_sample_4`` to
  ``u_ref_mixer.ii_high[16]`` on ``clk_core_tap_sample_5``. The closure
  stage had put ``clk_core_close_35``, a clkbuf_16, in front of
  ``clk_core_tap_sample_4`` (aim +0.211 ns, +0.230 ns on the estimate,
  within the 0.02 ns bound of ``CLOSE_MAX_OVERSHOOT``); before the
  closure that launch had +0.404 ns on sign-off's parasitics, and the
  router's estimate fell from +0.273 to +0.062 ns.
* Release 1.5: clock-gating setup at the Q read gates was +0.195 ns
  (``u_sram_q1``), +0.406 (``q3``) and +0.468 (``q0``), against the
  +0.5 ns floor; the other 13 gates had +0.663 ns or more. The enable
  is the port's csb net: from the FIFO's read pointer copy through the
  fill, the readout's read issue and read_enable to the east column, and
  it is checked at the gate's CLK, about 0.6 ns before the launch. On
  this layout the csb paths had far less room than on release 1.1's of
  release 1.6 (+1.380 ns there). Electrical: 0.772 ns at ss on a new
  enable net (``load_slew15226/A``, ``u_sram_i2.eco_write_enable/A_N``),
  whose repair had seen it on placement estimates.

mend-2: closure bound, ECO repair margin
----------------------------------------

* The closure stage adds to a branch no more delay than the setup slack
  of the paths that its sinks launch holds above the floor plus 0.05 ns,
  read on sign-off's parasitics before the change (``CLOSE_SETUP_FLOOR``,
  0.35 grade, 0.55 derivative). The grade's closure then made no change
  on ``tap_sample_4`` (worst launch slack +0.404 ns): setup +0.405 ns,
  hold +0.187 ns, electrical, slack and clocks pass. The derivative's
  closure took the same changes as in mend-1 (worst launch slack
  +0.629 ns): setup +0.604 ns again.
* Release 1.5's repair of the new nets keeps a fifth of each slew and
  capacitance limit in hand, and the except list of ``[frozen]`` was
  taken from the ECO's log (eleven removed clock cells on this layout,
  one of them a delay cell of the placement balance): frozen and
  electrical pass, but clock-gating setup stays +0.193 ns.

mend-3 and mend-4: release 1.0 with an early SRAM clock
-------------------------------------------------------

Release 1.0's flow now reads its constraints before the tree through a
copy that gives the 16 SRAM clock pins -0.4 ns of latency
(``flow/sram_clock_latency.sdc``), the way the grade's flow gives its
port gates' CLK pins -0.3 ns (DR-22): the gate that release 1.5 puts in
front of the pin checks the enable a gate stage earlier and with a setup
time of about 0.41 ns. Synthesis then gave 34,222 cells.

* mend-3: the duty-cycle ECO stopped in legalization: the filler window
  between the mux's merge and its functional gate held six fillers
  (both cells on one row) and ``u_duty_second`` found no place. The
  window now grows a row and 6 um on each side at a time until its
  fillers give twice the pair's width; it took 26 fillers here.
* mend-4: release 1.1 setup +1.161 ns, release 1.5 +0.575 ns, both
  hold +0.124 ns. Electrical failed on both: release 1.1 on one routed
  net of release 1.0 (``load_slew14586/A``, 0.7715 ns at ss), release
  1.5 on two scan_en leaf nets that the gates had joined within 100 um of
  a scan register (``u_async_fifo.read_pointer[3]/SCE`` and
  ``u_sram_i3.u_read_gate.u_cell/SCE``, 0.788 ns, ten pins).

mend-5: slew margin, a scan_en buffer for every gate
----------------------------------------------------

* Release 1.0's repairs keep a tenth of each slew limit in hand
  (``SLEW_MARGIN = 10``), and every gate of release 1.5 takes scan_en
  through a buf_2 of its own beside the nearest scan register (16
  buffers; before, only leaves over 100 um away had one). Ten removed
  clock cells in ``[frozen]`` except on this layout.
* Release 1.1: setup +0.744 ns, hold +0.121 ns; release 1.5: setup
  +0.744 ns, hold +0.121 ns. Frozen, parasitics, electrical, slack and
  clocks pass on both (commit c01e343).

mend-6: release 1.5's insertion
-------------------------------

The first ``make signoff`` of the release (``runs/release-1.7.rst``) gave
release 1.5 SIGNOFF PASS (31 checks) but its own clock report failed:
clk_core insertion 3.577 ns at ss in func_hi (3.560 ns in func_lo)
against the 3.5 ns limit, skew 0.569 ns, the latest sink
``u_sram_i1.u_macro/clk0``. On this layout the SRAM pins arrive with the
registers (3.008 to 3.324 ns on the ECO's estimate; 2.695 to 3.102 ns on
mend-1's), and the I column's write pins sit on their own register
leaves: the ECO could only feed their gates from the leaf (estimate
3.532 ns for ``u_sram_i1``) or from the same-polarity point two stages
up, which lands far too early. Taking the SRAM latency off before the
trunk instead of after the balance changed nothing: the routed DEFs of
release 1.0 and 1.1 came out byte-equal, so the latency had not acted on
the tree.

The ECO now also weighs the inverted points of a branch, through a
clkinv_2 of the gate's own (``GATE_INVERTER``, 0.10 ns estimated): the
I write gates of banks 0, 1 and 3 take the inverted net one stage above
their leaf (estimates 3.226 to 3.303 ns), and the Q read gates of banks
0 and 1 the net of a delay cell two stages up (3.084 ns). On sign-off's
parasitics: insertion 3.440 ns in func_hi and 3.424 ns in func_lo, the
latest sink ``u_sram_i3.u_macro/clk0`` (estimated 3.244 ns, so the
inverted feed reads about 0.2 ns later than estimated), skew 0.432 ns;
setup +0.744 ns, hold +0.121 ns; frozen (thirteen removed clock cells),
electrical and slack pass. The 3.35 ns target stays open
(clock_insertion_gated). Release 1.1's layout is not touched by this.

What was not tried
------------------

* Release 1.5: no other gate or inverter size, and no SRAM pin of
  release 1.0's tree made earlier by design (its own tap), which would
  raise release 1.1's skew by about the gate's stage.

* The release 1.0 latency was tried at -0.4 ns only.
* The closure bound was not tried on the ungated builds, which keep
  release 1.4's settings.
