.. ============================================================================
.. top-33-rebuild.rst
.. The base top and lane made again from the tree stage with the scan
.. reorder mended
.. ============================================================================

======================================================================
Runs top-33 and lane-20: the base top and lane with the reorder mended
======================================================================

Commit f6c5777 changes the tree stage's scan reorder
(``scan_leaf_order.tcl``), an input of the tree stage of the lane, of the
keyx lane and of the top (``runs/top-32-route.rst``, section 9). Each is
therefore made again from its tree stage; synthesis, floorplan and
placement are unchanged and their stamps stand.

1. Run top-33
=============

The top was started at 11:49 UTC at commit 1884670 with the mended script
in the working tree (committed as f6c5777 at 11:59 UTC), on the lane views
of run lane-19 as they stand::

    make top-eco-vt NUM_CORES=12 LANE_AS_BUILT=1

``LANE_AS_BUILT=1`` keeps make from bringing the lane up to date first; the
top's stages still digest the lane's LEF, Liberty and GDS, so a lane that
comes out of run lane-20 with other content makes them run again.

Tree stage (11:49 to 11:56 UTC): the same figures as run top-32's (11 tree
nets split, 59 loads moved; 1,629 port registers, 4 moved; scan order 5,306
to 874 neighbours on different leaves, 31 link buffers removed). Sign-off's
equiv check alone on the tree-stage database passes::

    signoff run -j 2 signoff/spl_top.toml -D result=base -D stage=4_cts \
        --only equiv --out build/signoff/equiv-top33-cts

where run top-32's tree stage failed it on 9 registers of sampler 3.

Global route (11:56 to about 13:10 UTC, beside the lane's detailed route):
no overflow; its hold repair again stopped at RSZ-0064 with -23.0 ps at
``u_pair01.u_even.u_held.bits[328]``, and 3 clock pins read over 60 ps at
SS (63.4 ps), as in run top-32. Detailed route (to about 14:15 UTC, beside
the lane's first ECO round): 25,744 violations after the first iteration,
243 after the fourth, 1 at the end, the M6 short on ``net4812`` against
lane 1's west edge (x = 37.1 um, y = 452.7 um) that run top-32's route
stage also left. The finish stage and sign-off's extraction followed.

Commit 5f125b7 (12:29 UTC) moves the late-port and corner-buffer patches
into the first ECO round. The make started at 11:49 had read the old
rounds, so it is stopped when it reaches the first round and started again
with the same command; the route, finish and extraction stages it made
stand, since their inputs did not change. That happened at 14:27 UTC. The
first ECO round's patch hung 6 of 7 late port-register leaves on a nearby
leaf (7 feed buffers removed), kept M6 clear beside lane 1 at
y = 452.7 um and put a buffer on ``net4812`` at (34.76, 486.40) um; the
round then gave 3 clock pins over 54 ps at TT one leaf buffer, read the
farthest port register 34.0 ps from the mean, buffered 152 lane input
pins (363.4 ps the worst before), put 46 buffers on 33 nets for slew,
repaired setup on 327 endpoints (29 buffers, 203 resized cells) and hold
on 132 (16 buffers, RSZ-0064), and read +0.2 ps of setup and -2.6 ps of
hold on its own estimate. Its route of all 65,060 signal nets was running
when the session ended; it, the second round, the swaps and the sign-off
run remain.

2. Run lane-20
==============

The lane was started at 12:00 UTC at commit f6c5777, at the thread count of
run lane-19, so that its detailed routes repeat that run's::

    make lane-views NUM_CORES=11

On the placed databases of the lane and of the keyx lane the mended reorder
picks the same scan-out pin on every chain as the old one did (a probe
script outside the repository traced the chains of ``3_place.odb``), so
the lane is expected to come out as run lane-19, view for view.

Its detailed route read 12,343 violations after the first iteration and 0
after the seventh, as run lane-19's did (12:09 to 12:49 UTC, 39 minutes
beside the top's global route). ``flow/stage.sh`` had been edited in place
at 12:32 UTC (commit cc3c97f) while that stage ran under it; its shell
resumed in the new text at the old offset and stopped on a syntax error
after the route and fill had completed, so no stamp was written. The stamp
was then written by hand with the digest that ``stage.sh`` computes for
that stage (a copy of the script that prints the digest gave the existing
tree-stage stamp exactly), and the lane was started again with the same
command at 13:02 UTC, from its finish stage.

Every count so far equals run lane-19's: 1,671 hold endpoints and 3,197
buffers after the tree, 326 and 356 after global route; the first ECO
round gave 2 clock pins over 54 ps at TT one leaf buffer, inserted 3 hold
buffers and routed all 35,832 signal nets again (0 violations); the second
gave 1 clock pin one leaf buffer and inserted 21 hold buffers for 22
endpoints, and its route of all 35,820 signal nets (12,195 violations
after the first iteration) was running when the session ended, paused for
18 minutes while a CI run took the memory. The lane views, and so the
identity of its result with run lane-19's, remain to be seen. The top's route stage, which
was also running under the edited script, had its script's old text put
back under it before it ended. Commit 37da839 makes ``stage.sh`` read
whole before it runs.

3. Run lane-keyx-08
===================

The keyx lane was made at 3 threads in the floorplan of run lane-19
(``make keyx-src``, then ``make keyx-lane-cts``, ``make keyx-lane-grt`` and
``make keyx-lane-views``, from 09:03 UTC) through synthesis, floorplan,
placement, tree stage and global route. Its detailed route was stopped at
about 12:00 UTC, since the mended reorder is an input of its tree stage and its
later stages would have to run again.
