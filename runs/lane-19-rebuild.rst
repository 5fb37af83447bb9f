.. ============================================================================
.. lane-19-rebuild.rst
.. The base lane made again from an empty build and signed off
.. ============================================================================

=====================================================================
Run lane-19: base lane made again from an empty build, SIGNOFF PASS
=====================================================================

The build folder of this machine was empty again, so the base lane was
made from the committed files (commit d03cd4a; the lane's inputs are those
of run lane-18) by its stages at 11 threads and signed off at 3 threads::

    make lane-views NUM_CORES=11
    make signoff-lane SIGNOFF_CORES=3

Synthesis to the lane views took 2 hours 9 minutes (19:49 to 21:58 UTC),
beside a bench run of the top at 3 threads and a CI run of 8 threads. The
sign-off run took 32 minutes (22:00 to 22:32 UTC), beside the top's flow
at 12 threads.

Every stage count equals run lane-18's: 1,671 hold endpoints and 3,197
buffers after the tree, 326 and 356 after global route, 12,343 detailed
route violations after the first iteration and 0 at the end; the first
ECO round gave 2 clock pins over 54 ps at TT one leaf buffer, inserted 3
hold buffers and routed all 35,832 signal nets again; the second gave 1
clock pin one leaf buffer, inserted 21 hold buffers and routed all 35,820
again.

The full run (out ``build/signoff/spl_lane-eco2``) gave::

    SIGNOFF PASS spl_lane-base: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

and its figures line equals run lane-18's: setup +43.7 ps at SS
(``setup_slack_ns=0.043715``), hold +0.06 ps at FF (``6.3e-05``), cell
area 5,796 um2, wire 2.3362e+05 um, power 62.8 mW at SS (an estimate:
typical-only SRAM views). The lane views that run top-31 reads were
written from this run's final database, one corner a session.
