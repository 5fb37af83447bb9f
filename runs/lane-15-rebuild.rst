.. ============================================================================
.. lane-15-rebuild.rst
.. The base lane made again from an empty build, signed off
.. ============================================================================

====================================================================
Run lane-15: base lane from an empty build by make, SIGNOFF PASS
====================================================================

The build folder of this machine was empty again, so the base lane was
made from the committed files (commit 1f07564) by the lane's stages at 14
threads, and signed off at 4 threads beside the top's first stages::

    make lane-views NUM_CORES=14
    make signoff-lane SIGNOFF_CORES=4

Synthesis to the lane views took 70 minutes (01:47 to 02:57 UTC), and the
sign-off run 30 minutes. The ECO round found what it found in run
lane-13: one clock pin over 54 ps at TT (one leaf buffer), no port
register to move, and every one of the 38,817 signal nets routed again.

``SIGNOFF PASS spl_lane-base: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (out ``build/signoff/spl_lane-eco``), with the
figures of runs lane-12 and lane-13 to the last digit: setup +40.794 ps
at SS, hold +1.95 ps at FF, port skew 22.198 ps, clock pin slew 52.218 ps
at TT, static IR drop 0.543%, 229,448 um of wire, 0 DRC violations. The
flow thus made the same lane three times, at 6, 12 and 14 threads.
