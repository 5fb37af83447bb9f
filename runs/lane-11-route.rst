.. ============================================================================
.. lane-11-route.rst
.. Lane rebuilt, routed and signed off without the ECO stage
.. ============================================================================

=============================================
Run lane-11: routed lane and its sign-off run
=============================================

The build folder was empty, so the lane was rebuilt from synthesis with
``make -f flow/flow.mk lane-route NUM_CORES=6`` on the flow of commit
5458d1a (the flow of run lane-10), and finished with ``make -f
flow/flow.mk lane-eco NUM_CORES=6`` on the flow of commit 585399a. Every
figure of the flow equals run lane-10's (a fixed thread count repeats a
run)::

    [INFO FLW-0939] scan_stitch: 8 chains, 8339 flops, core_clk 0:1042 1:1042 2:1042 3:1042 4:1042 5:1043 6:1043 7:1043
    [INFO FLW-0940] port_leaves: mean arrival 390.5 ps (SS), 198.4 ps (FF) over 8339 registers
    [INFO RSZ-0032] Inserted 6028 hold buffers.
    [INFO FLW-0009] Clock core_clk slack 13.808

The detailed router took 59 minutes on 6 threads (run lane-10: 2 h 8
min on another machine), with 12,504, 1,418, 911, 21, 5, 5 and 0
violations. The finish stage (fill, final report, GDS) then ran without
routing again: run lane-10's finish stage had restarted the detailed
route because its stage was started with another thread count, which
changed the digest of the route stage. ``stage.sh`` now leaves the thread
count out of the digest (commit 8ec3e04).

ECO stage stopped
-----------------

The ECO stage (hold repair against the sign-off constraints at a 5 ps
margin) inserted 81 hold buffers and one clock leaf buffer::

    [INFO FLW-0971] eco: 1 clock pins over 54.0 ps at TT, 1 leaf buffers
    [INFO RSZ-0032] Inserted 81 hold buffers.
    [INFO FLW-0974] eco: 161 nets touched, wires of 79 destroyed

Its detailed route then stopped three times on a pin without an access
point (DRT-1231), each time on a pin of a net that the ECO had not
touched, and the script's retry routed again after destroying that net's
wires (415, 335; 750, 672; 1,109, 1,011 violations in the first two
iterations of each attempt). The stage was stopped after 1 h 50 min, in
its fourth attempt.

At a 2 ps margin (below) the stage inserted 3 hold buffers and the same
clock leaf buffer, touched 8 nets, and its detailed route stopped on the
same pins in the same order (``queue_entry[26].data[12]/D``, then
``leaf_candidates[87]/SI`` and ``supply[1][3]/SE`` together), so the
failure does not follow the number of hold buffers. The log shows why the
retries did not converge: when an attempt named two pins, the script
destroyed the wires of the last one only, and the other failed again in
the next attempt. ``eco.tcl`` now destroys the wires of every net whose pin
the router has named. The stage was stopped again; the lane of record is
the unrepaired base result.

Sign-off
--------

``signoff run signoff/spl_lane.toml -D result=base -j 6 --record`` on the
routed lane without the ECO::

    OPEN  slack        34 of 36 items passed, 357 s
            fail hold/func/FF: -0.000504 ns (at least 0), u_store.u_line_out.second_line[189]$_DFF_P_/QN to u_store.u_line_out.first_line[184]$_DFF_P_/SI; 1 of 17646 endpoints miss, by 0.000504 ns in all
            fail hold/shift/FF: -0.000504 ns (at least 0), (the same path)
    SIGNOFF OPEN spl_lane-base (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures from its report (SRAM paths, power and IR drop rest on typical-only
SRAM views and are estimates): setup +40.1 ps at SS, hold -0.5 ps at FF
(one scan-shift endpoint; the next four at +0.4, +0.6, +2.0 and +2.4 ps),
clock latency 327 ps and skew 56.5 ps at SS, clock pin slew 54.65 ps,
port skew 22.5 ps, 38,444 placed cells, 58.7% utilization, 0 DRC
violations, static IR drop 0.54%, 62.8 mW. The scan-input hold miss of
run lane-07 (-4.0 ps) is gone. The line, coverage (100% of lines and
branches) and mutant (93.3%, control 90.0%) checks passed.

The ECO margin
--------------

With one endpoint 0.5 ps short and four more within 2.5 ps, the ECO stage
now repairs hold at a 2 ps margin (``LANE_ECO_HOLD_MARGIN`` in
``flow/flow.mk``, passed on the stage's command so that a new margin runs
the stage again). This leaves less room than the 4 to 6 ps by which flat
timing of a hierarchy can read a block's hold worse than the block alone;
flat timing of the routed hierarchy is the check for that.
