.. ============================================================================
.. top-26-route.rst
.. The top on the views of run lane-17, and the guides at the lane pins
.. ============================================================================

=======================================================================
Run top-26: top on run lane-17's views, guides at the lane pins widened
=======================================================================

Run top-26 is the base top made from synthesis on the views of run
lane-17 (the signed-off base lane), at commit 74be7e1::

    make top-cts NUM_CORES=10
    make top-route NUM_CORES=11

It differs from run top-25 in the lane views and in the detailed-route
hook below. Its detailed route was stopped after two of its iterations,
so whether the widened guides clear the lane-pin violations of the whole
top is not known; no ECO round or sign-off ran on it.

1. The route violations at the lanes' west pins
================================================

Run top-25's detailed route ended at 15 spacing violations on M4 and M6
at the lanes' west edge (x = 37.10 um), where run top-22 ended at 1. The
flow shows each lane to the global router as a CORE master while it
routes, so that M7 keeps its capacity over the lanes (run top-23). A
trial on a placed top, made in a separate build folder on views of the
placed lane (``make lane-abstract`` on the lane's placement, then
``make top-cts LANE_AS_BUILT=1``), compared that with the lanes routed as
blocks. Pin access and global route ran on the same database both ways;
then every signal net but the 2,732 at lane pins was deleted and the
detailed router routed those alone:

=============================================== ==================
Case                                            Detailed route
=============================================== ==================
Lanes as blocks for the global router           0 violations
Lanes as CORE masters (the flow)                3 violations
Lanes as CORE masters, guides widened (below)   0 violations
=============================================== ==================

The 3 violations are a metal spacing, an end-of-line spacing and a short
on M6 between the lane instance and the nets
``u_rec_in.u_slice0.lane_valid`` and ``net2558`` at x = 37.099 to
37.163 um, the kind run top-25 ended with. Their guides show the cause:
as a CORE master, the lane's pins get a via stack from M4 up to M7 inside
the routing cell that holds the pin (x = 37.050 to 37.620 um), which
straddles the lane's edge at 37.104 um, so the stack has 54 nm outside
the lane's M1 to M6 obstruction. As blocks, the same pins leave on M4 or
M6 westward out of the lane.

A first change gave the edge cells of each lane zero capacity on M2, M3,
M5 and M6 (``set_global_routing_region_adjustment``); the guides came out
the same to the coordinate, since the global router's vias take no edge
capacity. It was not kept.

The change kept (``flow/scripts/top_detail_route.tcl``, commit 74be7e1)
widens, before the detailed route, every guide of a lane-pin net that
crosses the lane edge beside the pin by one routing cell away from the
lane, so that the stack fits outside the lane. In the trial this gave 0
violations; in run top-26 it widened 4,947 guides.
The hook acts on the edge pins of every block master, the sampler SRAMs
included: on the trial's globally routed database with all its nets it
widened 4,800 guides, against 3,837 with only the lane-pin nets, and the
route of the other pins' widened guides was not tried on its own.

2. Tree and repair
==================

======================================= ==================================
Step                                    Result
======================================= ==================================
Tree                                    top registers 552.8 ps, lane
                                        registers 532.3 ps at SS, one
                                        delay buffer on the lane trunk
                                        (558.0 ps); 1,629 port registers,
                                        1 moved
Hold repair after the tree              4,061 endpoints, worst -117.3 ps;
                                        6,373 buffers (run top-25: 318),
                                        -10.8 ps left on
                                        ``u_line_out.read_entry[9]``
Global route                            0 overflow, M7 as the top layer,
                                        934,152 um
Repair after global route               36 slew misses, 53 buffers; 1,990
                                        hold endpoints, 2,419 buffers,
                                        -7.0 ps left on
                                        ``u_line_out.read_entry[9]``
Stage report after global route         setup -23.8 ps at SS (TNS -324.8
                                        ps, 130 endpoints); hold -27.3 ps
                                        at FF (1,106 endpoints), from
                                        lane 3 into
                                        ``u_pair23.u_odd.u_held.bits[82]``
Detailed route                          stopped in its third iteration
                                        for the session's end: 23,121
                                        violations after the first,
                                        3,837 after the second (mostly
                                        M2 and M3)
======================================= ==================================

The worst hold endpoint after the tree is a record-input port register,
``u_rec_in.slice[3].u_slice.slot_q[36]``, fed from ``rec_data[420]``. A
timing session on the tree stage's database with the flow's SDC read
again (placement parasitics, FF) shows its clock at 513.9 ps against
381.4 ps at the input budget's reference pin. Its branch ends in a wire
buffer (``wire4550``, BUFx16f, 9 loads, 51.8 fF, 70.0 ps) and a leaf
driver with 14 sinks on 45.8 fF (``clkbuf_leaf_161``, 90.8 ps): the port
registers of that slice hang on long leaf wires. Why run top-26's tree
reaches them so late where run top-25's, with the same settings, needed
318 hold buffers was not found. The same session reads setup -56.9 ps at
SS into ``u_lane3/rec_data[5]`` and -55.2 ps at the clock gate enable of
``u_line_out.u_south.u_held``.

The tree stage's own final report reads setup -614.9 ps at SS on the line
outputs: the SDC it reads has the output budgets without their reference
to the mean register arrival (its paths show a clock network delay of
0), so that figure does not describe the database.

3. Open
=======

- The hold buffers after the tree (6,373) and the late leaves of the
  record-input port registers; the tree does not yet balance the port
  registers of the west column against the budgets' reference.
- The detailed route of the whole top with the widened guides was not
  finished; the lane-pin trial alone shows them routing to 0 violations.
- The run was not finished, and its ECO rounds and sign-off were not run.
- A leaf read of the record input's slice 0 on the tree stage's database
  (same session) gave its 128 port registers clock arrivals from 578.1 to
  732.1 ps at SS, on a strip 123 um tall at x = 1 to 13 um, against a
  mean register arrival of 552.7 ps; the other slices were not read.
