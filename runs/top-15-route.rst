.. ============================================================================
.. top-15-route.rst
.. Top rebuilt on the routed lane's views, detailed route stopped
.. ============================================================================

=========================================================
Run top-15: top on the routed lane's views, route stopped
=========================================================

The top was rebuilt from synthesis on the routed lane's views (run
lane-11, base result, one corner a session) with the flow of commit
2fac24d, which adds slew and capacitance repair after global route, by
``make -f flow/flow.mk top-route LANE_AS_BUILT=1 NUM_CORES=8``. Figures
are the flow's own, on its estimated or global-route parasitics and the
typical-only SRAM views, so they are estimates::

    [INFO FLW-0990] top_port_buffers: 123 port buffers moved beside their pins, farthest 527.9 um away
    worst slack max -30.60          (placement)
    [INFO FLW-0961] lane_trunk: top registers 550.1 ps, lane registers 576.0 ps at SS before balancing
    [INFO FLW-0962] lane_trunk: top registers 588.2 ps, lane registers 581.3 ps at SS after 1 delay buffers
        final |       9 |     841 |        6 |      2 |    19 |    +0.0% |  -50.476 |     -157.6 |   -16273.3 |    568 | line_bucket[0]
        final |       0 |   10711 |            0 |    +0.8% | -17.592 | -23.182 | u_line_out.read_entry$_SDFFE_PN0P_/D
    Total          9074145       1440781           15.88%             0 /  0 /  0
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 5 nets.

Against run top-14 the lane trunk is balanced to the routed lane's own
latency (lane registers 576.0 ps before balancing, against 634.1 ps with
the trial tree). Setup after the tree is worse (-50.5 ps against -17.7 ps,
568 endpoints, on the line outputs), and hold repair ended at -17.6 ps on
the ``read_entry`` register that runs top-08 and top-09 also left. Global
route had no overflow. The new repair after global route found only 5
slew misses on the global-route parasitics, where sign-off of run top-14
read 334 on its own extraction, so it is not yet shown to cure that check.

The detailed router ended its first iteration with 22,159 violations and
stood at 9,390 at 70% of its second when the kernel stopped it for lack of
memory (``Out of memory: Killed process ... (openroad.bin)``, 21 GB),
as a clean-clone CI run had been started beside it. The run has no routed
database.
