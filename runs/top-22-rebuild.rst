.. ============================================================================
.. top-22-rebuild.rst
.. The base top made again from an empty build, closure stages
.. ============================================================================

==================================================================
Run top-22: base top from an empty build by make, closure stages
==================================================================

With the build folder empty again, the base top was made from the
committed files (commit 1f07564) on the lane views of run lane-15, at 11
threads::

    make top-eco-vt LANE_AS_BUILT=1 NUM_CORES=11

1. Stages
=========

Every stage through the first ECO round gave the figures of run top-21
to the digit, at 11 threads where run top-21 ran at 9: the register tree
at 742.4 ps at SS (the cause is in run top-24), hold -26.869 ps after the
global-route repair on ``u_line_out.read_entry[15]``, and in the first
round 52 port-register clock buffers (85.9 ps from the mean before, 43.5
ps after), 277 lane input pins buffered (760.7 ps worst before), setup
-13.1 ps and hold -15.0 ps by the round's own timing. The detailed routes
ended at 1 violation (the route stage) and 0 violations (the first
round, 56 minutes, 30.4 GB at the peak).
