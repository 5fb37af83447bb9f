.. ============================================================================
.. top-11-place.rst
.. Top placement with soft channel blockages
.. ============================================================================

=====================================================
Run top-11: top placement with soft channel blockages
=====================================================

``make -f flow/flow.mk top-place LANE_AS_BUILT=1 NUM_CORES=8`` with the
flow of commit 2ec0a7c (soft channel blockages), on the lane views of
run top-10 (placed lane of run lane-10, trial clock tree). Placement
passed its checks; the figures are the flow's own, from its placement
report, on estimated parasitics and typical-only SRAM views, so they are
estimates::

    [INFO FLW-0923] top_macros: soft placement blockage 112.164 483.864 187.224 494.640 between u_lane0 and u_lane1
    Design area 101243 um^2 72% utilization.
    wns max -135.18
    tns max -6394.08

The setup miss before the clock tree (-135.2 ps) is larger than that of run
top-04 (-13.0 ps); its paths were not read. No clock tree, global route or
placement picture was made in this run.
