Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was read against the plan and the requirements later.
Each finding below gives the failing case, its severity, the fix taken
into the specification or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Configuration is used across about 26 stages but copied in one
       cycle, so the last samples of frame N get the settings of N+1.
     - high
     - Configuration words travel in stream order, and each unit copies
       shadow to active when the frame start passes the stage that uses
       the field.
     - bench ``config`` (changes at consecutive frame starts with
       3-sample frames)
   * - DR-2
     - A step below one input interval emits twice and then stops; a
       step just under the interval loses points.
     - high
     - The tracker's last stage clamps the step to 0x10000 to 0xFFFFF
       and the run status counts clamped samples.
     - bench ``clamp`` (both ends)
   * - DR-3
     - clk_core insertion delay to the east strip exceeds 3.5 ns with an
       AND-OR mux.
     - high
     - NAND-stage mux, SRAM field west of centre, FIFO write side beside
       the field, a budget per tree segment.
     - trial clock tree on the placed design, and the insertion-delay
       script on every layout
   * - DR-4
     - A short first frame leaves stale sums of the previous run.
     - medium
     - A run start clears all points, every frame adds, short frames are
       counted.
     - bench ``shortframe``, and gate simulation from random SRAM contents
   * - DR-5
     - A clk_sys reset after the last FIFO write loses the end of a
       readout.
     - medium
     - The readout stays in progress until the word with rd_last is
       taken, and a clk_sys reset restarts it from its header.
     - bench ``sysreset``
   * - DR-6
     - rate_sel reversed during a switch lets the front end send on the
       wrong clock.
     - medium
     - rate_sel changes only while rate_ack equals it, a started switch
       completes, and words are sent only while core_ready is high.
     - bench ``switch`` (reversal and words while core_ready is low)
   * - DR-7
     - Words sent right after core reset are lost without trace.
     - medium
     - core_ready output, dropped words counted while clk_core runs.
     - bench ``corereset`` (a word in the first cycle that core_ready is
       high)
   * - DR-8
     - The truncating shift of the drift loop leaves a dead band.
     - medium
     - d carries 12 fraction bits and the shift rounds.
     - bench ``clamp`` (k = 8 and 12), model self-check
   * - DR-9
     - An AND-OR mux shortens the low phase of clk_core below 5.556 ns.
     - medium
     - Matched NAND stages; the switchover simulation uses cell models
       without delays and reads the duty-cycle distortion from timing.
     - switchover simulation on RTL and on the final netlist
   * - DR-10
     - An outline fixed before TAPS is chosen misses 46% utilization.
     - medium
     - TAPS is chosen from the first synthesis and the outline is sized
       from the netlist at that TAPS.
     - floorplan check on the placed design
   * - DR-11
     - The mux's leg enables run on raw clocks that no tester clock
       drives.
     - low
     - Those flops are unscanned and listed.
     - chain check, which lists them and fails on any other flop off a
       chain
   * - DR-12
     - The IR-drop case counts SRAM power twice (Liberty power plus 5 mW).
     - low
     - Kept as an upper bound on the required 5 mW and stated.
     - sign-off ir check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A run start clears the SRAMs while the previous run is still being
       read out, so the host receives zeros.
     - high
     - A run start request waits until the run and its readout have both
       ended, then clears.
     - bench ``backpressure`` (run start while the host holds a readout)
   * - SR-2
     - The resampler position runs on across frame starts, so frames are
       averaged on different grids.
     - high
     - The position restarts at 0 on each frame start sample, which always
       emits point 0 at phase 0.
     - bench ``config`` and ``workload`` against the model
   * - SR-3
     - Each reset clears FIFO logic of the other, still running domain
       asynchronously.
     - medium
     - The other domain's reset is synchronized on assertion and release
       and clears that side synchronously. Storage is not reset. Each
       pointer copy takes three flops, one more than the watcher of the
       reset that clears its pointer, so the watcher clears its side first.
     - bench ``corereset`` and ``sysreset`` (rd_valid stable until taken,
       rd_valid low in reset); ``make fifo-reset`` (each watcher taking
       its reset up to one period late, against the cleared pointer)
   * - SR-4
     - A clk_sys reset looks like the host taking the last word after an
       odd number of readouts.
     - medium
     - The toggle synchronizer and its edge detector are cleared in both
       domains by a clk_sys reset, and an abort takes priority.
     - bench ``sysreset`` (reset during the second readout)
   * - SR-5
     - Both mux legs turn on when rate_sel changes as core_rst_n is
       released.
     - medium
     - rate_sel must be stable from core_rst_n assertion until core_ready
       rises, the legs take one select, and a leg turns on only after its
       synchronized select has named it on eight falling edges in a row.
     - bench assertion on the front-end rule, switchover simulation with
       rate_sel moved at the release of core reset, and its fault run
       without the settle count
   * - SR-6
     - With short frames a configuration change misses its frame boundary
       while it waits for the previous change.
     - medium
     - Configuration words travel in stream order with shadow and active
       copies per unit, so no change waits.
     - bench ``config``

Closure review
--------------

After the first sign-off pass the layout was read again for margin, and
two findings changed the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - clk_core reached 3.388 ns late at ss against 3.5 ns, and a change
       of the channel's cells alone moved the tree builder's result by
       up to 0.42 ns, so a rebuild or an ECO could miss the budget. Each
       clock gate sat at a leaf with its loads spread across the SRAM
       field.
     - medium
     - A designed trunk from the mux with one root per group of
       branches, taps on clusters of each region, a copy of each clock
       gate for every cluster of up to 48 loads, and a balance step
       after the tree builder.
     - ``make clock-report`` on the sign-off run, a second placement
       with the channel cap changed (``runs/pd-clock-trunk.rst``)
   * - CR-2
     - The IR check fed each supply over the whole length of every met5
       strap, because the grid made each strap a pin, so the drop of
       0.04% left out the straps that the chip feeds from their ends.
     - medium
     - Supply pins only at the west and east ends of each met5 strap, in
       the layout and in the abstract.
     - sign-off ir check, ``scripts/ir_report.py``
       (``runs/pd-ir-feed.rst``)

Release 1.2 review
------------------

The review of release 1.2 raised five findings, each taken up by
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The grade's clk_core reached 3.436 ns (func_hi) and 3.450 ns
       (func_lo) at ss against the plan's 3.2 ns, 50 ps inside the
       3.5 ns limit, because the balance at placement delayed every
       branch to the readout's channel gate copy behind the loaded
       channel hub.
     - medium
     - The grade's trunk feeds its clock gates and channel taps from
       lighter stops and keeps each gate copy's loads within 300 um
       (``CLOCK_GATE_FEEDS``, ``CLOCK_GATE_SPAN``).
     - ``make GRADE=100 clock-report`` in ``make signoff``: 3.113 ns
       (func_hi) and 3.096 ns (func_lo) at ss (``runs/pd-power-100.rst``)
   * - R5-2
     - Release 1.2 rested on a ``make signoff`` that ended FAILED on a
       hand-off fault target, and on a rerun of two targets after the
       mend, never on one whole run at the commit that it named.
     - medium
     - Release 1.3 names the commit of one whole ``make signoff`` from a
       clean clone, and later commits change documents only.
     - ``runs/release-1.3.rst``
   * - R5-3
     - The hand-off fault case with every offset stated as zero passed on
       the grade's layout, where hand-off and project hold agree within
       the 0.5 ps always allowed, and was skipped there.
     - medium
     - The hand-off check measures each reference pin's offset again and
       fails a stated offset more than 0.1 ps from it; the fault target
       states every offset 1 ps too large, which fails on every layout.
     - ``make handoff-fault`` for both products in ``make signoff``
   * - R5-4
     - The README had grown to 483 lines, two pictures and three release
       sections with two full targets tables.
     - low
     - A short README with the grade's picture and one targets table of
       both products; the history and older tables are in the release
       records.
     - ``README.rst``
   * - R5-5
     - The grade's worst func_hi path is the reset recovery from
       u_core_reset_sync.chain_q[2] to the averager's asynchronous
       clears, about 2.1 mm through 33 buffers.
     - low
     - None in release 1.3. Its tree moved the averager's clock so that
       the recovery path meets by +1.510 ns, and the worst func_hi path
       is now a u_resampler carry chain at +0.727 ns. If the recovery path
       ever limits, the RTL needs a reset synchronizer of u_averager's own
       beside its registers, released from the core's synchronized reset,
       so that the recovery path stays within the averager.
     - sign-off slack check, ``runs/pd-power-100.rst``

Compact derivative review
-------------------------

The compact derivative's plan (release 1.4) was read against the
requirements and release 1.1's layout before its first routed layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The plan offered an SRAM field turned by 90 degrees as relief for
       the sample path, but at the same area it leaves the sample path
       denser (about 60% against 48%) and the channel 121 um wide, which
       overflowed in release 1.0. The plan also gave the placed cells 36%
       of the core outside the SRAMs, where they fill 26%.
     - medium
     - The turned field is dropped and the figure corrected; the levers
       under 4.2 mm² are the margins south and north of the field and
       the east strip's width (specification, section Compact
       derivative).
     - ``make GRADE=compact trial-route`` on the first floorplan and the
       flow's global route on each of three attempts, recorded before
       detailed routing (``runs/pd-compact.rst``)
   * - DR-14
     - Release 1.1's east strip holds the Q banks' read-data registers
       and mux, the east taps' registers and their gate copies, not only
       the readout wiring. Cut to the rd\_ registers, it would push the
       read-data mux into the channel with about 128 vertical wires, 31%
       of the channel's tracks.
     - medium
     - The east strip stays, 84 um wide after the third attempt, for the
       Q read data, the east taps and the rd\_ port registers. A
       placement region that held every Q read-data register east of the
       channel cost 0.84 ns of placed setup slack and was dropped; the
       placer keeps 95 of the 132 there unaided.
     - the floorplan check's east_strip item (every rd\_ port register
       east of the Q column; ``make GRADE=compact floorplan-check``, in
       CI; it fails on attempt 1's placement) and the global route's
       overflow by region (``runs/pd-compact.rst``)
   * - DR-15
     - The plan's 3.0 ns of clk_core insertion left out the duty-cycle
       pair (0.16 ns at ss), the sample inputs' hold repair follows the
       insertion delay, and a skew of 0.3 ns needs release 1.3's trunk,
       since release 1.1's gave 0.473 ns.
     - low
     - Plan 3.2 ns with the pair, size the sample-input hold repair from
       it, start from release 1.3's trunk (specification, section
       Compact derivative, Clock plan).
     - ``make GRADE=compact clock-report`` and ``port-budgets`` on the
       derivative's sign-off parasitics in ``make signoff``

Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The reason of logic_power_100 said that only clock gating of the
       free-running sample path could reach 10%, but in the sustained
       workload a sample arrives on every clock, and no run showed which
       registers hold their value.
     - medium
     - The share of registers that load no new value was measured on the
       sign-off workload's activity and on a simulation of the same
       workload, and the row's reason now states only those figures and
       the bounds they give.
     - ``make -f Makefile -f scripts/register_hold.mk GRADE=100
       register-hold register-hold-groups`` (``runs/register-hold-100.rst``)
   * - R6-2
     - Release 1.3's duty-cycle pair for the grade, chosen from an
       estimate that was 8 ps off, moved clk_hi at ss from +1.3 to +11.0
       ps and made the worst leg 11.0 ps.
     - medium
     - The grade goes back to release 1.2's pair (inv_6 and clkinv_4),
       whose measured worst leg (7.1 ps on release 1.2's layout) was the
       smaller of the two measured pairs. No new pair was built, because
       the estimate on the rebuilt layout gave none within 5 ps.
     - ``make GRADE=100 duty-stages`` on the rebuilt grade in ``make
       signoff`` (``runs/pd-compact.rst``, section Grade)
   * - R6-3
     - The grade had two skew figures, 0.190 ns from the project's clock
       report and 0.250 ns from sign-off, without a word on what each
       counts.
     - low
     - The integration notes say what each figure counts and which to use,
       for the grade and the derivative.
     - ``doc/integration.rst``, section Clocks

Clock gating ECO review (release 1.5)
-------------------------------------

The plan of the SRAM port clock gating ECO was read against the
specification and release 1.1's layout before the first script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - A gate that closes right after an access holds its port clock low
       with csb latched low, so the macro keeps that row's wordline on
       with unprecharged bitlines, without limit after a run's last
       frame, while the other port may write the same row. The
       behavioural model and the Liberty view act only on edges, so no
       bench, netlist run or equivalence would show it.
     - high
     - Each gate stays open for the edge after its port's last access
       (read_pending for port 1, the bank's write_hold for port 0), and
       core reset opens every gate (specification, section SRAM port
       clock gating).
     - the port clock monitor on every run of both benches, on the
       patched RTL and on the ECO's netlist (``make gated-port-clocks
       gated-port-clocks-netlist``), and the same monitor failing on a
       patch without the extra edge (``make gated-port-clocks-fault``),
       all in ``make signoff``
   * - DR-17
     - After one readout the last-word toggle and its clk_core copy both
       stand at 1. A clk_sys reset during a second readout returns the
       source to 0, and a receiver that kept 1 would end the readout as
       complete.
     - medium
     - None needed: the receiver is cleared with the clk_sys reset, one
       stage longer than the toggle (specification, section Resets).
     - the extra bench's run with a clk_sys reset during a second
       readout (``tests/gated/pca_gated_tb.sv``)
   * - DR-18
     - A run start that only waits to begin its run would clear all
       2,048 points in 5.7 us, before the host has read them while it
       holds rd_ready low.
     - medium
     - None needed: the whole run start, clear included, waits until the
       run and its readout have ended.
     - bench ``backpressure``
   * - DR-19
     - Half of 11.111 ns is 5,555.5 ps, so a limit of 5.556 ns measured
       to 1 ps fails on every cycle of an ideal clk_hi.
     - medium
     - None needed: the switchover check measures to 0.1 ps against
       5,555.5 ps. The steady phase stays open (switchover_phase).
     - ``make switchover-timed`` and ``duty-stages`` on the ECO's layout
       in ``make signoff``
   * - DR-20
     - With 3-sample frames, a second configuration change that waits
       until the first has left the 26-stage pipeline takes effect near
       frame k+10.
     - low
     - None needed: configuration words travel down the pipeline in
       stream order and each unit takes its fields at the frame start
       that reaches it.
     - bench ``config``

Release 1.4 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - All 16 SRAM port clocks run in every cycle, although a cycle
       accesses at most 4 of them outside the clear, so the SRAMs' typical
       view charges 39.8 mW for edges that do no work.
     - medium
     - Release 1.5 gates each port clock by its access and the edge
       after it.
     - ``make port-duty-check`` on the ECO's sign-off run
       (``runs/pd-eco-gate.rst``)
   * - R7-2
     - A cell in front of an SRAM clock pin landed 0.13 to 0.15 ns later
       on the routed wire than on the estimate, without a diagnosed
       cause, and limited the grade's skew and the derivative's
       insertion.
     - medium
     - The cause is the cell's place: release 1.3's closure put it at
       the macro's origin, up to 1,077 um from the pin, so the cell and
       the net that feeds it drive long wires along the macro's edge that
       extract with more coupling than the estimate gives. The ECO puts
       every gate within 20 um of its pin.
     - the estimate against sign-off's extraction on release 1.1 and on
       the grade (``runs/pd-eco-gate.rst``, section Cause of the late
       landing)
   * - R7-3
     - duty_cycle_compact's reason said that no pair can bring both legs
       within 5 ps, but only the shared pair was tried, not the legs' own
       stages.
     - low
     - The row's reason and ``runs/pd-compact.rst`` now say that the
       legs' own stages (DUTY_RESIZE) were not tried.
     - ``make GRADE=compact open-items`` in ``make signoff``
   * - R7-4
     - The grade's clock_skew_100 (0.253 ns against 0.25 ns) opened with
       release 1.4's rebuild.
     - low
     - It stays listed with its figure; its reason now gives R7-2's
       cause instead of a fixed error of 0.13 to 0.15 ns.
     - ``make GRADE=100 open-items`` in ``make signoff``

Gating in the grade and the derivative review (release 1.6)
-----------------------------------------------------------

The plan to design the SRAM port gates into the 100 MHz grade and the
compact derivative was read against the specification, release 1.5's
records and both products' layouts before the first script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - The derivative's SRAM pins were its latest sinks at 3.358 ns at
       ss. A gate of 0.25 to 0.3 ns behind the pin's old leaf would put
       them at 3.61 to 3.66 ns, over the 3.5 ns limit.
     - high
     - Each gate is its pin's leaf driver: the trunk gives it a tap of
       its own and the balance delays that tap in front of the gate, so
       the gate's CLK arrives earlier than the registers by the gate's
       stage. The latest gate CLK is budgeted at 2.9 ns at ss on the
       first trial tree.
     - ``make port-gate-arrivals`` on each product's trial tree and the
       clock report per mode and corner on sign-off's parasitics
       (``runs/pd-gate-derivatives.rst``)
   * - DR-22
     - On ideal clocks a gate's CLK and the registers that launch its
       enable arrive together, so synthesis and placement see about
       0.3 ns more clock-gating setup than the tree leaves, and at 10 ns
       release 1.5's margin scales to about the grade's +0.3 ns floor.
     - medium
     - Before the tree the flow gives the 16 gates' CLK pins a clock
       latency of -0.3 ns (``flow/port_gate_latency.sdc``); the tree's
       stage takes it off, and neither the hand-off constraints nor
       sign-off read it.
     - ``make gated-slack`` on sign-off's parasitics of each product,
       held to the product's floors
   * - DR-23
     - Synthesizing the grade and the derivative from the patched RTL
       would leave no build of release 1.4's grade or derivative.
     - medium
     - ``UNGATED=1`` selects release 1.4's builds, in folders of their
       own, outside ``make signoff``. A sign-off configuration of their
       own was not taken: it would add two whole sign-off runs to every
       ``make signoff`` for builds that no longer ship.
     - the release record's DEF comparison of both ungated rebuilds
       (``runs/release-1.6.rst``)
   * - DR-24
     - A rate switch waits only for 64 cycles without a stream word, so
       during a clear or a readout it stops clk_core right after an edge
       that selected a port.
     - low
     - None in the design: neither port gets an edge during the stop.
       The gated bench switches the rate during a clear and during a
       readout.
     - bench ``pca_gated_tb`` runs ``rateclear`` and ``ratereadout``,
       on the patched RTL and on each product's netlist, with the port
       clock monitor
   * - DR-25
     - The plan gave gating's saving as 31 mW for both products;
       gating removes at most 12 of the 16 port clocks in a stream, so
       at most about 33 mW of the grade's 44.2 mW and 30 mW of the
       derivative's 39.8 mW.
     - low
     - The plan's and the specification's text; the targets do not
       change.
     - specification, section SRAM port clock gating in the grade and
       the derivative

Release 1.5 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - The README had grown to about 16,000 characters with release
       narratives and five product columns.
     - low
     - The README keeps the design, one picture, one table of targets
       and figures, what is open, the commands and the tools (about
       8,500 characters); the release history moved to the list of
       runs.
     - ``README.rst``, ``runs/README.rst``
   * - R8-2
     - Release 1.5's power by group was run by hand, outside
       ``make signoff``.
     - low
     - ``make signoff`` runs the power-by-group split and the port-duty
       check for every gated product, and fails where either cannot run.
     - each gated product's own checks in ``make signoff``
   * - R8-3
     - Release 1.5's hold at ff fell from +0.132 to +0.119 ns while no
       cell of release 1.1 moved, and no record named the path.
     - low
     - The path and its cause are named in the ECO's record.
     - ``runs/pd-eco-gate.rst``, section Hold at ff
