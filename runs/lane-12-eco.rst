.. ============================================================================
.. lane-12-eco.rst
.. ECO on the routed lane of run lane-11, signed off
.. ============================================================================

===================================================
Run lane-12: ECO on the routed lane, SIGNOFF PASS
===================================================

The ECO stage (``flow/scripts/eco.tcl``, 6 threads) read the routed lane
of run lane-11 (base result) with sign-off's own extraction of it, one SPEF
a corner, from the sign-off run of lane-11, and the functional sign-off
constraints. It found one clock pin over 54 ps at TT and three hold
endpoints, the worst the scan-shift miss that sign-off had read::

    [INFO FLW-0971] eco: 1 clock pins over 54.0 ps at TT, 1 leaf buffers
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
        0 |  0 | 0 | 0 | +0.0% | -0.504 | -0.504 | u_store.u_line_out.first_line[184]$_DFF_P_/SI
    final |  0 | 3 | 0 | +0.0% |  2.047 |  0.000 | u_store.u_line_out.first_line[201]$_DFF_P_/SI
    [INFO FLW-0974] eco: 8 nets touched, wires of 4 destroyed

1. Detailed route
=================

In the ECO attempts of run lane-11 the router stopped on a pin without an
access point (DRT-1231) on three flop pins, in the same order whether 81
or 3 hold buffers had been inserted: ``queue_entry[26].data[12]/D`` of the
drain, then ``leaf_candidates[87]/SI`` and ``supply[1][3]/SE``. A probe of
the ECO placement put the nearest new cell 40.8 um from
``leaf_candidates[87]``, so no new or moved cell stands beside these pins.
The log shows the cause of the cost, if not of the stop: for 8 touched nets
the router assigned tracks to every guide of the lane (274,331 wires) with
the old wires still in place, and ended its first pass with 988
violations. It therefore routes the whole lane again in any case, and does
so against the old wires, at whose pins the stop occurs. Why these three
pins lose their access points was not found.

The ECO now destroys the wires of every signal net before the detailed
route and routes them again from the guides of the incremental global
route, as the flow's own detailed route does (``SPL_ECO_REROUTE = all``,
the stage's default). The route went through without a stop::

    [INFO FLW-0977] eco: wires of all 38817 routed signal nets destroyed
    [INFO DRT-0199]   Number of violations = 12427.
    [INFO DRT-0199]   Number of violations = 1472.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:22:49, elapsed time = 00:56:45, memory = 15795.49 (MB), peak = 17490.26 (MB)

A second attempt, which kept the old wires and retried on DRT-1231, was
started beside it and stopped before its detailed route to free the
cores, so the two were not compared.

2. Sign-off
===========

``signoff run signoff/spl_lane.toml --record --out build/signoff/spl_lane-eco``
on the ECO result gave ``SIGNOFF PASS spl_lane-base: 28 passed``. A first
run failed gate simulation on a check added with the top's read-pointer
copies, which fired before reset on the random start values of the gate
netlist (fixed in the check, commit ef5207e), and asked for the
pending slack row to be removed.

The table compares the two sign-off runs of the lane.

================================  ==================  ==================
Item                              lane-11 (base)      lane-12 (ECO)
================================  ==================  ==================
Verdict                           OPEN                PASS
Setup, SS                         +40.1 ps            +40.8 ps
Hold, FF                          -0.5 ps             +1.95 ps
Hold, SS                          n/a                 +15.7 ps
Port skew, SS                     n/a                 22.2 ps (0 of 1,412 over)
Clock pin slew, TT                54.65 ps            52.2 ps
Clock latency / skew, SS          327 / 56.5 ps       327 / 90.5 ps
Static IR drop                    0.54%               0.54%
DRC                               0                   0
================================  ==================  ==================

The skew figures are the command's own ``clock_skew_ns`` of each run, not
read apart further.

3. Hold buffers
===============

``scripts/hold_buffer_table.tcl`` follows each ``hold*`` buffer through the
buffers behind it to the pins it feeds and counts it by their class. The
counts below are of the final databases.

======================================  ==========  ==========
Endpoint class                          lane-11     lane-12
======================================  ==========  ==========
SRAM inputs (50 ps hold in the views)   413         413
Scan inputs (SI, SE)                    3,510       3,513
Functional data                         1,822       1,822
Mixed (one chain feeds several kinds)   791         791
Total                                   6,536       6,539
======================================  ==========  ==========

The scan-input class is the largest. The chains are stitched by placement
before the clock tree, so neighbours in a chain can sit on leaves far
apart in arrival. Ordering each chain by clock leaf after the tree was not
done in this run; it would rebuild the lane from the tree.

4. Clock
========

The lane tree has 3,605 registers on the free tree and 4,734 behind 45
clock gates, each gate with a tree of its own (64 to 522 sinks), and the
11 SRAM clock pins hung on register leaves after the tree. The tree builder
balances the gated trees against the free tree only coarsely, which sets
the skew. Whether a lower skew is reachable was not tried.

5. Not checked
==============

The thread count was 6 for the whole run. The ECO's parasitics came from
the sign-off run of lane-11 by path; the committed flow makes them with a
sign-off run of the base result limited to parasitics (``make
lane-base-rc``), which was not run here.
