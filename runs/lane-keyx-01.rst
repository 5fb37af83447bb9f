.. ============================================================================
.. lane-keyx-01.rst
.. First keyx lane in the base floorplan
.. ============================================================================

===============================================
Run lane-keyx-01: keyx lane in the base outline
===============================================

The lane of revision keyx was built by the new stages of ``flow/keyx.mk``
(``make keyx-src``, then ``make keyx-lane-synth`` up to
``make keyx-lane-route`` one stage at a time, ``NUM_CORES=4``, each
started with at least 28 GB of memory free beside other runs), on the
patched RTL under ``build/keyx/src`` and the settings of
``flow/spl_lane/config.mk``. Results are in the flow variant ``keyx``,
stamps in ``build/flow/lane/stamps-keyx``.

The floorplan stage took die, rows, tracks, pins and macros from the
base, and its listing equals the base's line by line. Placement, clock
tree and global route ran as for the base. The detailed route reached 0 violations, and
the routed lane still equals the base floorplan. The finish, the sign-off
extraction, the ECO, the views and the sign-off run of the keyx lane were
not run, so the revision has no sign-off verdict and no GDS.

1. Synthesis
============

The first synthesis of the keyx lane is 7.8% larger than the base lane.
The sign-off size check (``signoff run -j 4 signoff/spl_lane_keyx.toml
--only size``) gave::

    PASS  size         2 of 2 items passed, 17 s
    figures: synth_cells=33260

The table compares the size figures of the two revisions, the base from
its sign-off run.

=====================  ==========  ==========  ========
Figure                 base        keyx        Change
=====================  ==========  ==========  ========
synth_cells            30,845      33,260      +7.8%
logic_cells            28,593      30,898      +8.1%
registers              8,339       9,072       +8.8%
=====================  ==========  ==========  ========

2. Floorplan from the base
==========================

The base lane places its pins in its place stage, so its floorplan
database has none. The floorplan of the keyx lane is therefore taken from
the base's ECO result, which is also the start of the [frozen] table. A
DEF of it, with the macros as its only cells and without wires, is read
by ``read_def -floorplan_initialize`` (``FLOORPLAN_DEF``) for the die,
rows, tracks, pins and macro placement. ``keyx_tracks.tcl`` stands in for
the platform's track script, which would add a second set of tracks on
every layer, and ``keyx_macros.tcl`` holds the eight macros FIRM as the
base does. The tap cells and the grid are made again by the base's own
scripts on the same rows and macros, and the scan flops by the base's
swap script. The two supply pins of the DEF are skipped on reading
(ODB-0247) and come back with the grid::

    [INFO ODB-0252]     Updated 684 pins.
    [INFO ODB-0253]     Updated 8 components.
    [INFO FLW-0956] keyx: tracks of 10 routing layers kept from the base floorplan
    [INFO FLW-0952] keyx: 8 macros kept from the base floorplan
    [INFO FLW-0903] scan_swap: 9072 flops replaced by scan flops

``keyx_floorplan_check.tcl`` lists die, core, rows, track patterns, pin
shapes (name, direction, layer, box), macros (name, master, location,
orientation, status), tap cells, blockages and the grid's shapes of a
database, and the stage compares the lists of the base ECO result and of
the keyx floorplan line by line. They are equal::

    keyx-lane: floorplan equal to the base floorplan in 106459 lines

The lines are the die and core, 1,729 rows, 32 track patterns, 740 pin
shapes of 686 pins, 8 macros, 3,885 tap cells and 100,063 grid shapes. A
first attempt, with the platform's track script still in place, failed
the comparison on 32 extra track patterns. Compared with the base's own
floorplan database, which has no signal pins yet, the check fails on the
684 pins.

3. Placement, clock tree and global route
=========================================

Placement skipped its pin placement, since the floorplan came from a DEF,
and the scan chains were stitched as in the base::

    FLOORPLAN_DEF is set. Skipping global placement without IOs
    [INFO FLW-0939] scan_stitch: 8 chains, 9072 flops, core_clk 0:1134 1:1134 2:1134 3:1134 4:1134 5:1134 6:1134 7:1134
    [INFO FLW-0940] port_leaves: mean arrival 393.0 ps (SS), 198.5 ps (FF) over 9072 registers
    [INFO RSZ-0032] Inserted 6036 hold buffers.
    [INFO FLW-0009] Clock core_clk slack 6.112

The table gives the flow's own figures of both revisions (setup at SS
and hold on the flow's estimates, cells with tap cells).

============================  ==============  ==============
Figure                        base            keyx
============================  ==============  ==============
Utilization, placed           54.6%           56.4%
Setup, placed                 +115.7 ps       +78.2 ps
Hold buffers, clock tree      6,028           6,036
Global route overflow         0               0
Global route wire             294,336 um      308,603 um
Setup, global route           +13.8 ps        +6.1 ps
Hold, global route            +4.3 ps         +4.9 ps
Hold buffers, global route    508             503
Cells, global route           42,329          44,785
Utilization, global route     58.7%           60.6%
============================  ==============  ==============

4. Detailed route
=================

A first detailed route, started at 05:51 UTC, was stopped during pin
access, seven minutes in, by a stop command meant for the top's run
top-17, whose process pattern also matched this route::

    make[1]: *** [/opt/orfs/flow/Makefile:553: do-5_2_route] Terminated

It was started again at 07:25 UTC, once 43 GB were free, and took
1 h 27 min on 4 threads (5 h 14 min of CPU time, 15.9 GB at its peak).
The violations fell as in the base route::

    [INFO DRT-0199]   Number of violations = 12754.
    [INFO DRT-0199]   Number of violations = 1488.
    [INFO DRT-0199]   Number of violations = 1076.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The table compares the detailed routes of both revisions (the base of
run lane-11, 6 threads).

============================  ==============  ==============
Figure                        base            keyx
============================  ==============  ==============
Violations, first iteration   12,504          12,754
Violations, last iteration    0               0
Wire                          229,459 um      239,127 um
Vias                          372,676         397,123
Elapsed time                  58 min          1 h 27 min
============================  ==============  ==============

The routed database (``5_route.odb``) was listed and compared with the
base ECO result as the floorplan was, and is equal to it in all 106,459
lines, pins included::

    keyx-lane: route equal to the base floorplan in 106459 lines

5. Not run
==========

Free memory stayed between 6 and 23 GB after the route, below the 28 GB
at which a stage was allowed to start beside the top's ECO route, and the
run was closed at 09:15 UTC. These stages of ``make keyx-lane`` were not run:

- ``keyx-lane-finish`` (fill, final report, GDS)
- ``keyx-lane-rc`` (sign-off extraction of the keyx result)
- ``keyx-lane-eco`` (``eco.tcl`` with a 2 ps hold margin and every signal
  net routed again, written as the flow variant ``keyx-eco``)
- ``keyx-lane-views`` (LEF and one Liberty a corner under
  ``build/flow/views/keyx``)
- the full ``signoff run -j 4 signoff/spl_lane_keyx.toml``

So no setup or hold figure on an extraction, no DRC count of the GDS and
no sign-off verdict exist for the keyx lane. The flow's own figures above
are estimates (global-route parasitics), and the lane's timing with the
key stage at the root is open until the sign-off run. The base ECO result
took about an hour of detailed route for its ECO at 6 threads, so the
remaining stages need about 2 h 30 min at 4 threads.
