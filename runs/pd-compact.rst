Compact derivative: outline, floorplan attempts and closure
===========================================================

Release 1.4 builds the 90 MHz netlist, unchanged, on an outline of at
most 4.2 mm² (``make GRADE=compact``). This record gives the outline's
derivation, the three floorplans with their global routes, the routed
layout and its closure, and the derivative against release 1.1. The
specification's section Compact derivative holds the plan; the runs here
are the evidence. All runs are on this machine with eight threads a
stage; the flow repeats exactly at that count (the third floorplan was
built twice, c3 and c5, with equal results).

Outline
-------

The frozen netlist (``build/flow/synth/mousebird_pca.v``, byte-equal to
the derivative's placed copy) has 34,062 cells of 0.358 mm² and eight
SRAMs of 683.1 x 416.54 um, 2.276 mm², 2.635 mm² in all. The SRAM field
of release 1.1 (two columns of four, 60 um row gaps, the 160 um channel)
is 1,526.2 x 1,846.2 um. With 450 um west of it, a 64 um east strip,
75 um south and north and release 1.1's die margins, the planned core is
2,040.10 x 1,996.48 um and the die 2,060.34 x 2,018.24 um (4.158 mm²,
64.7% starting utilization, 1.022:1). A 4.2 mm² die at that height leaves
20.2 um of width to spare.

The floorplan is judged twice before detailed routing: by a trial global
route of the placed design (``make GRADE=compact trial-route``, which
routes with the flow's layers and adjustments in OpenROAD and reads its
congestion map by region with ``scripts/trial_congestion.py``), and by
the flow's own global route after the tree and repair (``make
GRADE=compact grt``). The congestion figures are the map's usage of each
6.9 um gcell in percent; the map tops out at 100%, so overflow is read
from the router's report. ``scripts/trial_congestion.py`` fails on a map
or DEF it cannot read and on any gcell over its limit; it was seen
failing on attempt 1's map with a limit of 95% and on a map with an
unparsed line.

Attempt 1: the plan's outline
-----------------------------

Die 2,060.34 x 2,018.24 um (4.158 mm²), core 2,040.10 x 1,996.48 um.

Trial global route of the placement: no overflow (met1 35.0%, met2 43.6%,
met3 13.7%, met4 24.7% of the resources).

============== ======= ====== ====== ====== ======
region         gcells  mean % p95 %  > 80%  > 100%
============== ======= ====== ====== ====== ======
sample path    17,889  65.7   90.0   2,939  0
channel        6,141   84.2   100.0  4,379  0
east strip     2,670   67.5   100.0  1,103  0
south margin   4,172   64.6   100.0  1,335  0
north margin   3,278   54.5   95.7   394    0
row gaps       5,346   72.8   100.0  1,575  0
============== ======= ====== ====== ====== ======

Release 1.0's placement, routed the same way for comparison, had no
overflow and means of 58.8% in the sample path, 71.6% in the channel and
43.1% in its 571 um east strip.

Placed timing at ss (estimate): func_hi -0.208 ns, on the path from
u_averager.read_bank_2 through the accumulator into the I banks' data
pins. After the tree and repair: func_hi +0.771 ns, hold at ff +0.196
ns, clk_core insertion 2.981 ns (estimate), skew 0.382 ns.

Flow global route: 91 tracks over the adjusted capacity on 89 gcell edges
(met1 47, met3 43, met2 1), all with free tracks left; the tightest area
is (538.2, 13.8) to (565.8, 41.4) um, 107% of what detailed routing can
fill, in the south margin under the west column's south-west corner. The
congestion report names horizontal wires of the resampler and the sample
taps there. Setup at ss after global route +0.883 ns.

Cause: the sample path's cells spill into the 75 um margin under the west
column, where the wires from the sample path pass round the field, and
take its horizontal tracks. Not routed.

Picture: ``runs/pd-compact-congestion-a1.png`` (the trial route's map,
blue empty, green half, red full; the SRAMs grey).

Attempt 2: the margins capped
-----------------------------

The same outline, with the cell density in the margins south and north
of the field capped at 30% during global placement, as in the channel
(``SRAM_MARGIN_DENSITY``).

Trial global route: no overflow; the south margin's mean fell from 64.6%
to 52.9% and its gcells over 80% from 1,335 to 372; sample path 67.7%,
channel 81.5%, east strip 66.4%.

Flow global route: 55 tracks over on 46 edges (met2 48, met4 6, met1 1),
all with free tracks left; the tightest area is (2,028.6, 924.6) to
(2,060.3, 952.2) um, 110%, beside the readout pins at mid-height of the
east edge. Setup at ss after the tree +0.514 ns, after global route
+1.007 ns; insertion 3.099 ns (estimate), skew 0.333 ns.

Cause: the 67 readout pins at 3.4 um fill 228 um of the east edge, and
their wires turn up and down the 64 um strip on met2 there. Not routed.

Picture: ``runs/pd-compact-congestion-a2.png``.

Attempt 3: a wider east strip and spread readout pins
-----------------------------------------------------

The margins' cap, the east strip widened by the 20 um to spare to 84 um,
and the readout pins at 6.8 um (456 um of the edge). Die 2,080.58 x
2,018.24 um (4.1992 mm²), core 2,060.34 x 1,996.48 um (64.0%, 1.032:1).

Trial global route: no overflow (met1 32.6%, met2 40.8%, met3 9.8%, met4
22.8%).

============== ======= ====== ====== ====== ======
region         gcells  mean % p95 %  > 80%  > 100%
============== ======= ====== ====== ====== ======
sample path    17,889  67.1   90.9   3,352  0
channel        6,141   79.5   100.0  3,139  0
east strip     3,471   58.2   90.9   678    0
south margin   4,214   51.5   93.5   365    0
north margin   3,311   52.1   95.7   339    0
row gaps       5,346   71.5   100.0  1,464  0
============== ======= ====== ====== ====== ======

Placed timing at ss (estimate): func_hi +0.019 ns. After the tree:
func_hi +0.850 ns, hold at ff +0.212 ns, insertion 3.166 ns (estimate),
skew 0.379 ns.

Flow global route: 2 tracks over the adjusted capacity on 2 met2 edges in
the sample path at (262.2, 510.6) um, both with free tracks left, and
none in the channel or the east strip; setup at ss +0.850 ns. This was
routed, as the last attempt that the die target allows and with free
tracks on both edges.

Picture: ``runs/pd-compact-congestion-a3.png``.

A placement region that kept all 132 Q read-data registers east of the
channel and the 66 rd\_ port registers in the east strip was also placed
on this outline: the placed setup at ss fell from +0.019 to -0.820 ns
(scan_shift to -6.707 ns), and 11 rd\_ registers still landed outside the
strip after legalisation. It was dropped. Without it the placer keeps all
66 rd\_ port registers east of the Q column and 95 of the 132 Q read-data
registers east of the channel (floorplan check, east_strip).

Routed layout and closure
-------------------------

Detailed routing of attempt 3 ended with no violation (iterations 953,
239, 100, 23, 9, 0). On the router's extraction: setup at ss func_hi
+0.711 ns, func_lo +2.572 ns; hold at ff +0.190 ns; clk_core skew 0.473
ns before closure.

The closure stage (``make GRADE=compact close``, shared with the grade)
balances the clk_core branches on sign-off's extraction of the routed
layout (10 delay cells added, 1 removed, 30 branches changed, target the
median branch at 3.167 ns), then, new in release 1.4, repairs hold on
sign-off's parasitics to 0.130 ns (worst 0.140 ns before, 0.185 ns after,
on the router's timer), routes the changes and refills. On the router's
extraction after it, clk_core ends between 2.937 and 3.189 ns at ss.

Two changes to the closure were tried on this layout and dropped: a rule
that froze the delay cells in front of SRAM clock pins (c4: insertion
3.390 ns, skew 0.292 ns against 3.358 and 0.261 ns without it), and on
the grade a delay cell for SRAM clock pins more than 0.2 ns early, aimed
0.14 ns short (skew 0.382 ns on the router's extraction against 0.304
ns).

Final figures
-------------

From the whole sign-off run of the closed layout (build c5, equal to
c3, ``signoff run signoff/mousebird_pca_compact.toml``: 31 checks passed,
the record not yet written) and the project's own checks on its
parasitics. Run release-1.4 (``make signoff`` on a clean clone of
1e3f500, ``runs/release-1.4.rst``) built a closed layout byte-equal to
c5 and gave the same figures.

=============== ================ ============== ============= ============
mode            corner           setup WNS (ns) TNS (ns)      hold (ns)
=============== ================ ============== ============= ============
func_hi         ss_100C_1v60     +0.761         0             +0.620
func_hi         tt_025C_1v80     +3.981         0             +0.283
func_hi         ff_n40C_1v95     +4.309         0             +0.137
func_lo         ss_100C_1v60     +2.605         0             +0.620
func_lo         tt_025C_1v80     +4.003         0             +0.283
func_lo         ff_n40C_1v95     +4.496         0             +0.137
scan_shift      ss_100C_1v60     +2.605         0             +0.631
scan_shift      tt_025C_1v80     +4.003         0             +0.283
scan_shift      ff_n40C_1v95     +4.496         0             +0.137
=============== ================ ============== ============= ============

Insertion delay and skew (``make GRADE=compact clock-report``), ns:

=========== ========= ================== ================== =============
mode        clock     ss insertion/skew  ff insertion/skew  sinks
=========== ========= ================== ================== =============
func_hi     clk_core  3.358 / 0.261      1.278 / 0.151      5,814
func_lo     clk_core  3.337 / 0.261      1.277 / 0.151      5,814
scan_shift  clk_core  2.882 / 0.261      1.117 / 0.151      5,814
every mode  clk_sys   1.944 / 0.135      0.763 / 0.067      232
every mode  clk_hi    0.447 / 0.270      0.165 / 0.095      10 (mux leg)
every mode  clk_lo    0.442 / 0.261      0.164 / 0.092      10 (mux leg)
=========== ========= ================== ================== =============

Sign-off's own figures: clock latency 3.019 ns, skew 0.257 ns, port skew
0.068 ns, clock-pin slew at tt 117 ps.

The insertion delay misses the plan's 3.2 ns by 0.158 ns (func_hi) and
stays within the 3.5 ns limit. The latest sink is the SRAM clock pin
u_averager.u_sram_q2.u_macro/clk0; the closure aims at the median branch
(3.167 ns) and can only remove or resize delay cells, and the tree's
latest branches without one end at about 3.22 ns. It stays open as
clock_insertion_compact.

Port budgets (``make GRADE=compact port-budgets``), setup / hold in ns:
sample inputs func_hi +2.025 / +0.742 at ss and +4.763 / +1.069 at ff
(3 to 7 cells from pin to register, at most 2.749 ns at ss), func_lo
+4.895 / +0.764 and +7.650 / +1.071; rd_ready +5.417 / +1.428; readout
outputs +7.433 / +1.770; pt_in +9.484 / +0.778, ff hold +0.235; pt_out
+7.153 / +1.501.

Duty cycle at the mux output (``make GRADE=compact duty-stages``,
release 1.1's pair inv_6 and clkinv_4, rise less fall): clk_hi +7.2 ps at
ss and +1.3 ps at ff, clk_lo -4.0 and +3.4 ps. The two legs differ by
11.2 ps at ss ahead of the pair, which moves both alike, so no shared
pair meets 5 ps on both. The legs' own stages ahead of the pair, which
the duty-cycle ECO can resize (DUTY_RESIZE), were not tried, so the
derivative's duty_cycle_compact row stands on the shared pair alone. The stage table's ranking of every pair of the kit's
inverters (``make -f Makefile -f scripts/duty_pairs.mk GRADE=compact
duty-pairs``, whose arc sums came within 0.4 ps of the SDF on this
layout) puts inv_8 and clkinv_4 first at an estimated 6.8 ps, 0.4 ps
better than release 1.1's pair for 33 ps more insertion delay at ss, so
release 1.1's pair stays; no other pair was built.

Against release 1.1
-------------------

==================== ======================== ========================
figure               release 1.1 (run         compact derivative
                     release-1.1)             (build c5)
==================== ======================== ========================
die                  2,852.00 x 2,045.44 um,  2,080.58 x 2,018.24 um,
                     5.834 mm²                4.199 mm² (-28.0%)
core utilization     46.0% (netlist)          64.0% (netlist)
placed cells         42,213                   43,890
cell area            0.4673 mm²               0.4651 mm²
wire length          2.416 m                  2.490 m (+3.1%)
power at tt          128.4 mW                 129.7 mW (+1.0%)
clock power at tt    12.54 mW                 13.84 mW
SRAMs' power         79.8 mW                  79.8 mW
setup func_hi, ss    +1.070 ns                +0.761 ns
hold at ff           +0.132 ns                +0.137 ns
clk_core insertion   3.135 ns                 3.358 ns
clk_core skew, ss    0.473 ns                 0.261 ns
IR drop              0.227%                   0.157%
==================== ======================== ========================

The derivative's clock tree draws 1.3 mW more: it carries release 1.3's
trunk with its own feeds and more gate copies, built for skew, which
halved release 1.1's skew. The wire is 3% longer although the die is 28%
smaller, because the sample path and the channel hold the same wires in
less room and the trunk has more stops. The IR drop falls with the
shorter straps, as planned.

Grade
-----

Release 1.3 put the grade on inv_4 and clkinv_4, chosen from an estimate
that was 8 ps off; its worst leg was 11.0 ps. Release 1.2's pair, inv_6
and clkinv_4, had measured 7.1 ps on release 1.2's routed layout, so the
grade goes back to it (``flow/config.mk``). Rebuilt from scratch on it
(grade-14a), the grade measured, on its sign-off parasitics:

- setup at ss func_hi +0.507 ns, hold at ff +0.098 ns, under release
  1.3's floor of 0.100 ns, on a scan shift path into
  u_averager.u_sram_i1.read_data[30];
- clk_core insertion 3.158 ns (func_hi) and 3.177 ns (func_lo) at ss,
  skew 0.253 ns at ss and 0.141 ns at ff;
- mux rise-fall difference clk_hi +3.4 ps at ss and +4.2 ps at ff,
  clk_lo +5.5 and +7.6 ps: worst leg 7.6 ps, against 11.0 ps for release
  1.3's pair.

The closure stage now repairs hold on sign-off's parasitics after its
balance (``CLOSE_HOLD_MARGIN`` 0.13 ns). On the same routed layout
(grade-14b, built twice with equal results) hold at ff is +0.137 ns and
setup +0.507 ns; the clock figures do not change. The stage table's
ranking on this layout gives no pair within 5 ps, the best inv_2 and
clkinv_4 at an estimated 6.8 ps, so no new pair was built. The power at
tt is 142.3 mW, 53.7 mW of it logic.

Release 1.3's floors hold but one: the skew of 0.253 ns is 3 ps over
0.25 ns. Its earliest sink is an SRAM clock pin, which the closure gives
no delay cell. One try gave the two earliest SRAM read clocks a delay cell
aimed 0.14 ns short of the target (the amount by which such cells had
landed late before); on the router's extraction the skew rose from 0.304
to 0.382 ns, and the try was dropped. The row clock_skew_100 is open.
