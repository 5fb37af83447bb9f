.. ============================================================================
.. lane-10-route.rst
.. Lane rebuilt with the scan-input hold margin, routed
.. ============================================================================

========================================================
Run lane-10: lane routed with the scan-input hold margin
========================================================

The lane was rebuilt from synthesis on a new build folder with
``make -f flow/flow.mk lane-route NUM_CORES=6`` and then ``lane-finish``
on 8 threads, with the flow of commit 1ab6de4. Against run lane-07 it
changes one thing: the flow's constraints repair the scan inputs against
a 12 ps hold margin (``spl_lane_flow.sdc``, input delay -min -12 on
``scan_in``), for the -4.0 ps that sign-off read on run lane-07.

Flow
----

::

    [INFO FLW-0939] scan_stitch: 8 chains, 8339 flops, core_clk 0:1042 1:1042 2:1042 3:1042 4:1042 5:1043 6:1043 7:1043
    [INFO FLW-0914] cts_repair: 11 macro clock pins hung on register leaves, farthest 18.0 um from the leaf driver
    [INFO FLW-0940] port_leaves: mean arrival 390.5 ps (SS), 198.4 ps (FF) over 8339 registers
    [INFO RSZ-0032] Inserted 6028 hold buffers.
    global route report_worst_slack
    worst slack max 13.81

The detailed router took 2 h 8 min on 6 threads, with 12,504, 1,418, 911,
21, 5, 5 and 0 violations over its iterations (run lane-07: 12,545 to 0
in 2 h 4 min).

Not done in this run
--------------------

The finish stage (fill, final report, GDS) was started and had not ended
when the work was handed in. Neither the ECO stage, new views nor a
sign-off run were made on this run, so whether the scan-input hold miss
of run lane-07 is closed has not been read at sign-off.
