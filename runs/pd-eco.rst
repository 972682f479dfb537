First timing ECO on the routed layout
=====================================

``make eco`` runs ``flow/eco.tcl`` on ``6_final.odb``. It times all three
modes at both corners on sign-off's own parasitics when ``ECO_SPEF_DIR``
names a sign-off run's ``parasitics`` folder, and on the router's
extraction otherwise. It repairs slew, setup and hold with the flow's
margins (0.05 ns setup, 0.15 ns hold), pads any pin named in
``ECO_HOLD_PINS`` with a delay cell, strips the wires of every net whose
cells changed or moved, and routes them again. It then places the filler
cells, redoes the metal fill and writes the variant ``eco`` (database,
DEF in ``build/flow/stages/eco_final.def`` and GDS).

The first run took the parasitics of the sign-off comparison of the final
layout. Read that way, the flow's timing equals sign-off's to 2 ps
(setup 0.631 against 0.633 ns, hold 0.134 against 0.134 ns)::

    eco: parasitics from .../build/signoff/pd_final7/parasitics
    modes: before fast             setup   4.214 hold   0.134
    [INFO RSZ-0046] Found 24 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 541 hold buffers.
    eco: 1040 nets rewired, 0 pins padded by name
    modes: after fast             setup   4.221 hold   0.172

Nothing failed. The 24 endpoints met hold by 0.134 ns and were padded only
because they lay under the 0.15 ns margin. The reroute ended with no
violation after one antenna repair.

=========== ============ ============ =========== ===========
mode        setup ss     setup ss     hold ff     hold ff
            before       after        before      after
=========== ============ ============ =========== ===========
func_hi     0.631        0.617        0.134       0.172
func_lo     3.030        3.014        0.134       0.172
scan_shift  3.030        3.014        0.134       0.172
=========== ============ ============ =========== ===========

The figures after the ECO come from the router's extraction, since the
new nets are not in sign-off's parasitics. The sign-off configuration
still names the layout before the ECO, which already passes slack. Point
it at the variant ``eco`` only after a sign-off run of that GDS.

Note that a scene defined for a second mode gets no parasitics from
``read_spef -corner slow``. The script reads the files once for each of
the six scenes. Without that, func_lo and scan_shift were timed without
wires and showed a hold slack of 0.016 ns that does not exist.
