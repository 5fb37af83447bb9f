.. ============================================================================
.. top-13-place.rst
.. Top placement with the skew pins at the west end and repair after stitch
.. ============================================================================

====================================================
Run top-13: skew pins moved, repair after the stitch
====================================================

``make -f flow/flow.mk top-place LANE_AS_BUILT=1 NUM_CORES=8`` with the
flow of commit 8ec3e04 (skew port pins at the west end of the north edge,
``top_place_done.tcl`` with repair_design after the scan stitch), on the
placed-lane views of run lane-11. Read with ``make -f flow/flow.mk
top-report`` (functional SDC, estimated placement parasitics,
typical-only SRAM views, so the figures are estimates)::

    [INFO FLW-0939] scan_stitch: 9 chains, 10335 flops, core_clk 0:1286 1:1286 2:1286 3:1286 4:1286 5:1286 6:1286 7:1285; host_clk 8:48
    [INFO RSZ-0034] Found 54 slew violations.
    [INFO RSZ-0038] Inserted 73 buffers in 54 nets.
    setup_wns_slow               -138.2 ps
    setup_tns_slow               -733.1 ps
    hold_wns_fast                 -69.1 ps

The skew maps left the list of failing endpoints (run top-12: 279 of the
400 worst), and TNS fell from -20,278.6 to -733.1 ps. What is left is 92
line outputs (-11.5 ps at worst) and 9 lane scan outputs, the worst
unchanged::

    u_lane0/scan_out[0] (spl_lane)                          343.7
    output1161/Y (BUFx24_ASAP7_75t_SL)   95.9 fF            380.9
    scan_out[9] (out)                   1898.9 ps slew      1010.2
    -138.2   slack (VIOLATED)

Repair did not buffer the port nets, which it does not check at a port,
although a slew check with the same limit lists them. The port buffer of
``scan_out[9]`` stood beside lane 0, 528 um from its pin. In a scratch
session on this database, moving the 94 port buffers that stood more than
20 um from their pins beside them and repairing again put four repeaters
on that wire, and the path met with +141.5 ps; setup was then -24.7 ps
WNS, -444.1 ps TNS, with one slew miss of 5.4 ps left on an input buffer.
``top_place_done.tcl`` now does that move before its repair. The clock
tree of this run was started and stopped for it.
