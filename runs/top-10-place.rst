.. ============================================================================
.. top-10-place.rst
.. Top placement with channel blockages and a lower target density
.. ============================================================================

========================================================
Run top-10: top placement with channel blockages, failed
========================================================

The top was synthesized and placed with ``make -f flow/flow.mk top-place
LANE_AS_BUILT=1 NUM_CORES=8`` on lane views written from the placed lane
of run lane-10 (trial clock tree, ``make lane-abstract``), with the flow
of commit 062e9b8: hard placement blockages over the east half of each
channel between lanes and a target density of 0.40.

::

    [INFO FLW-0923] top_macros: placement blockage 112.164 483.864 187.224 494.640 between u_lane0 and u_lane1
    [INFO FLW-0923] top_macros: placement blockage 112.164 322.920 187.224 333.744 between u_lane1 and u_lane2
    [INFO FLW-0923] top_macros: placement blockage 112.164 162.024 187.224 172.800 between u_lane2 and u_lane3
    [WARNING DPL-0004] Placed in rows check failed (117).
    [ERROR DPL-0033] detailed placement checks failed.

The 117 cells that failed the check are the tap cells that the floorplan
puts in the channel rows under the blockages. The blockages are soft from
the next run on (``top_macros.tcl``), so that they keep the global placer
out while the taps stand.
