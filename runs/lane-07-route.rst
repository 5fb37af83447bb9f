.. ============================================================================
.. lane-07-route.rst
.. Lane rebuilt with the stronger macro grid, and its sign-off run
.. ============================================================================

=====================================
Run lane-07: lane rebuilt for the lane-05 sign-off misses
=====================================

The lane was rebuilt from synthesis with ``make lane-finish`` on 6 threads,
with the flow of commit a9ea3f4. Against run lane-05 it changes:

- the power grid: M5 straps 1.08 um apart over every SRAM, tied to the M4
  rails and the M6 pins, and the core's M5 straps 2.7 um apart
  (``lane_pdn.tcl``);
- a port buffer on each scan output that the stitch leaves without one
  (``scan_stitch.tcl``);
- each SRAM clock pin hung on the candidate leaf whose driver stands
  nearest (``cts_repair.tcl``);
- 16 ps more hold uncertainty at the SRAM clock pins, in the flow's
  constraints only (``spl_lane_flow.sdc``).

Flow
----

::

    [INFO FLW-0929] scan_stitch: 8 scan outputs given a port buffer
    [INFO FLW-0914] cts_repair: 11 macro clock pins hung on register leaves, farthest 18.0 um from the leaf driver
    [INFO FLW-0940] port_leaves: mean arrival 390.5 ps (SS), 198.4 ps (FF) over 8339 registers
    final |  0 | 6017 |  0 | +3.5% | 5.010 | 0.000 | u_classify.u_tree_flops.u_level4.g_node[10].splitter[46]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 503 hold buffers.          (repair after global route)

The denser grid slowed the detailed router: it took 2 h 4 min on 6 threads
(run lane-05: about 50 minutes on 8), with 12,545, 1,436, 942, 27, 5, 5
and 0 violations over its iterations. The lane's abstract is identical to
that of run lane-05 (``diff`` of the two LEF files, one corner a session),
since its pins and M6 straps did not move; its Liberty views differ by a
few picoseconds.

.. image:: lane-07-routed.png

Sign-off
--------

``signoff run signoff/spl_lane.toml -D result=base -j 5`` (41 minutes)
gave ``SIGNOFF FAIL``. Three of the failing checks fail only because the
pending rows for them (electrical, clocks, ir) no longer match a miss, and
one because ``runs/signoff.csv`` has no row yet (record). The one real
miss is hold on two scan-input endpoints::

    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row spl_lane:ir: remove the row
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.004008 ns (at least 0), scan_in[0] to
                 u_classify.u_tree_flops.u_level2.g_node[0].splitter[49]$_DFF_P_/SI; 2 of 17646 endpoints miss
    PASS  drc          3 of 3 items passed
            note: the deck ran on 52 of the die's 256 windows; --seed draws others

=============================== ================== ==================
Figure                          lane-05            lane-07
=============================== ================== ==================
Setup slack, SS                 +54.7 ps           +53.1 ps
Hold slack, FF                  -8.2 ps (21 SRAM   -4.0 ps (2 scan
                                inputs)            inputs)
Static IR drop, SS              1.96% VDD          0.54% VDD, 0.52% VSS
Clock pin slew, TT              102.7 ps           55.3 ps (limit 60)
Clock latency, skew (SS)        327 ps, 71 ps      326 ps, 56 ps
Port register skew              21 ps              22 ps
Port buffers (electrical)       7 missing          pass
Power, SS, workload             62.8 mW            62.8 mW (50.1 mW
                                                   SRAM, estimate)
Cells placed, cell area         38,281, 6,001 um2  38,428, 6,010 um2
Utilization                     58.7%              58.7%
SLVT share                      6.2%               6.2% (make check-vt)
Router and DRC violations       0, 0               0, 0
Mutants (all, control)          93.3%, 90%        93.3%, 90%
=============================== ================== ==================

The IR drop still peaks at the level-6 register file, now at 3.4 mV. The
scan shift simulation (``scripts/check_scan_shift.py --lane``) passed on
this run's netlist: 8 chains of 1,042 and 1,043 flops, 200 bits each
returned, in 95 s.

Not checked in this run: the DRC deck's other 204 windows, and flat timing
with the top, which has no routed netlist yet.
