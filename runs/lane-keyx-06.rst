.. ============================================================================
.. lane-keyx-06.rst
.. The keyx lane made again from an empty build, signed off
.. ============================================================================

=====================================================================
Run lane-keyx-06: keyx lane from an empty build by make, SIGNOFF PASS
=====================================================================

The keyx lane was made again from the patched copy (``make keyx-src``) in
the floorplan of run lane-15, at 4 threads through its first ECO round and
at 6 threads for its second round and sign-off (commit 1f07564 for the
stages, 2b816e7 for the sign-off run)::

    make keyx-lane-views NUM_CORES=4
    make signoff-lane-keyx NUM_CORES=6 SIGNOFF_CORES=6

The first attempt at the second round was stopped by the memory guard
beside the top's detailed route and started again once that route ended.
The second round read sign-off's extraction of the first (5 clock pins
over 54 ps at TT, one leaf buffer) and routed every one of the 40,568
signal nets again to 0 violations.

``SIGNOFF PASS spl_lane-keyx: 30 passed; not applicable: antenna, rebuilt,
levels, faults``: setup +41.2 ps at SS and hold +5.6 ps, the figures of
run lane-keyx-04.
