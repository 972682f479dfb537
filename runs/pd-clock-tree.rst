Clock tree within the insertion budget
======================================

The trial tree on the first placement missed the specification's 3.5 ns
insertion budget, read with the late derate at ss_100C_1v60. clk_core
reached 3.64 ns in func_hi and func_lo, and the clock mux's own registers
on the raw clk_hi and clk_lo pins reached 3.65 and 3.85 ns, although they
need no latency at all.

Cause
-----

Three things set the latency, and the reports and the layout show each.

The tree builder sees the leg registers of the clock mux on the same pins
as clk_core, ahead of the mux, and balances them against the 5,814 sinks
of clk_core. It padded them with 10 to 17 buffers.

The three clock gates (FIFO storage, 520 registers, averager pipeline,
252, readout, 75) were placed beside their enable logic at the top and
middle of the central channel, up to 850 um from where the trunk enters the
channel at mid-height. Their loads spread over the whole height of the
channel, so each gated branch ran back across its loads. The gates were
reached at 2.0 to 2.6 ns and their branches added about 1 ns, and every
other sink was then padded to match (19 levels, clkbuf_1 delay chains
into the SRAM clock pins)::

    u_clock_mux.u_core_merge   nand2_4   (  23 1031)  0.63
    clkbuf_5_1_0__00515_       buf_12    (1479 1023)  1.64
    clkbuf_leaf_2__00515_      buf_12    (1442 1602)  2.60
    u_readout.u_storage_gate   sdlclkp_4 (1460 1537)  2.97
    clkbuf_leaf_2__00514_      inv_8     (1461  498)  3.64

The leaves aimed at the builder's default slew of 163 ps at ss, which cost
extra levels on the 2.8 mm trunk, and a leaf drove up to 64 pins.

Wire RC is not the cause. The builder prices clock trunks by the layers
that they will be routed on (met3 and met4), and a 500 um segment of met3
adds about 4 ps. At ss each stage costs 0.15 to 0.25 ns in the cells.

Fix
---

* ``flow/clock_gates.tcl`` (PRE_CTS_TCL) moves each clock gate to the
  corner of its loads that faces the clock mux, at the trunk's height.
* The leaves aim at 200 ps at ss (``-max_slew 0.2`` in the router's tree
  options) and drive at most 16 pins (``-sink_clustering_size 16``). The
  tree then has 14 levels.
* ``flow/clock_tree.tcl`` (POST_CTS_TCL) removes the padding below the
  clk_hi and clk_lo pins and hangs each leg's ten registers on one
  clkbuf_4 beside them.

Restricting the tree to clkbuf cells (``-buf_list`` clkbuf_4, 8 and 16)
was tried and made it worse (4.89 ns), because a clkbuf is two stages and
the inverters of the default choice are faster. A tree built net by net
(``-clk_nets``) leaves gated branches unbalanced and was dropped.

Results
-------

Late arrival at ss with 5% derate, and skew as the spread of the late
arrivals over each domain's registers and SRAM clock pins. The first
columns are the trial tree, the last the routed layout of the final run,
extracted.

========== ========== ============= ============= =============
mode       clock      trial         tree (place)  final (routed)
========== ========== ============= ============= =============
func_hi    clk_core   3.628 / 0.120 3.280 / 0.129 3.193 / 0.245
func_lo    clk_core   3.630 / 0.120 3.267 / 0.129 3.174 / 0.245
scan_shift clk_core   3.383 / 0.120 3.025 / 0.129 2.938 / 0.245
every mode clk_sys    1.647 / 0.017 1.844 / 0.019 1.789 / 0.093
every mode clk_hi leg 3.654 / 0.123 0.511 / 0.098 0.505 / 0.098
every mode clk_lo leg 3.851 / 0.185 0.493 / 0.092 0.492 / 0.093
========== ========== ============= ============= =============

Each figure is insertion / skew in ns, against the budgets of 3.5 and
0.6 ns. Lines from ``build/flow/stages/6_final.insertion.func_hi.rpt``::

    insertion: func_hi clk_core  5814 sinks, nominal min 2.807 mean 2.957 max 3.040 ns, late max 3.193 skew 0.245 ns, ... within 3.5 / 0.6 ns
    insertion: func_hi clk_hi      10 sinks, nominal min 0.388 mean 0.414 max 0.481 ns, late max 0.505 skew 0.098 ns, ... within 3.5 / 0.6 ns

Sign-off's clocks check passed all 24 items on the final layout.

Notes
-----

The tree builder reacts strongly to small changes. The same settings gave
3.19 to 3.61 ns on placements that differed only in the cells of the
central channel, so judge each new placement by its insertion report
before routing. The skew of the routed tree (0.245 ns) is larger than the
placed estimate because the SRAM clock pins are reached through long
routes at the column edges.
