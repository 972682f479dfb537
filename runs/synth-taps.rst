Choice of TAPS from the first synthesis
=======================================

The first synthesis of the whole design, at TAPS = 4 and the slow corner,
gave 27,968 cells (5,422 registers) and 2,577,353 um2 including the eight
SRAMs (2,276,000 um2). The resampler alone was about 10,000 cells at four
taps, about 2,500 cells a complex tap.

The specification plans about 35,000 cells and allows TAPS from 3 to 6 with
the same throughput. TAPS = 6 was synthesized next and gave 34,070 cells
(6,050 registers) and 2,634,679 um2, which is nearest to 35,000. TAPS = 5
would lie near 31,000.

======= ======== ========= ============= ===========================
TAPS    cells    registers area (um2)    estimated slack at 11.111 ns
======= ======== ========= ============= ===========================
4       27,968   5,422     2,577,353     -0.42 ns
6       34,070   6,050     2,634,679     -0.38 ns
======= ======== ========= ============= ===========================

The coefficient table and the test cases were regenerated for TAPS = 6,
and every testbench run passes. The synthesis estimate names a recovery
path from core_rst_n into the clock mux's select synchronizer as the worst,
which the constraints treat as an asynchronous reset.

At 46% starting utilization and 1.4:1, this netlist gives a core of
2,634,679 / 0.46 = 5.728 mm2, about 2,832 x 2,023 um. The outline is
recomputed from the netlist at each floorplan until RTL freeze.
