.. ============================================================================
.. lane-keyx-05.rst
.. The keyx lane made again from an empty build by make, second ECO round
.. stopped
.. ============================================================================

==========================================================================
Run lane-keyx-05: keyx lane from an empty build, stopped in its last route
==========================================================================

With the build folder empty, the keyx lane was made again by ``make`` on
the base lane of run lane-13, at 5 threads, once the base lane's ECO
result (the keyx floorplan's source) existed::

    make keyx-lane-views NUM_CORES=5

1. Stages
=========

================================ ===================== =====================
Figure                           runs lane-keyx-01..04 run lane-keyx-05
================================ ===================== =====================
Floorplan listing against the    equal, 106,459 lines  equal, 106,459 lines
base (``keyx-lane-compare``)
Detailed route                   0 violations          0 violations, 56 min
                                                       at 5 threads beside
                                                       the top's stages
ECO listing against the base     equal, 106,459 lines  equal, 106,459 lines
First ECO round (own margins)    hold -0.8 ps FF on    hold -0.8 ps FF on
                                 2 scan inputs, 5      2 scan inputs, 5
                                 clock pins at 61.3 ps clock pins at 61.3 ps
                                 (lane-keyx-03)
Second ECO round                 PASS (lane-keyx-04)   stopped, see below
================================ ===================== =====================

The first ECO round found 217 hold endpoints and put in 216 hold buffers
and 2 clock leaf buffers (15 clock pins over 54 ps at TT), and routed every
signal net again to 0 violations. Sign-off's timing checks on its result::

    signoff run -j 4 signoff/spl_lane_keyx.toml -D result=keyx-eco \
        --only parasitics,slack,clocks,electrical --out build/signoff/lane-keyx-05-eco

passed parasitics and electrical and failed two checks, with the figures
of run lane-keyx-03 to the digit: slack on hold, -0.767 ps at FF from
``u_classify.key_data[250]`` into the scan input of ``key_data[252]`` (2
endpoints; setup +42.4 ps at SS), and clocks on 5 clock pins at 61.287 ps
of slew at TT (60 allowed). These are the misses that the second round
repaired in run lane-keyx-04.

2. Second round stopped
=======================

The second ECO round (``keyx-lane-eco2``: 43 hold buffers and one clock
leaf buffer on sign-off's extraction of the first) reached 13 violations
in its detailed route, 90% through its sixth iteration, when a memory
guard script stopped it at 01:01 UTC: the top's ECO round, which
routed beside it at 9 threads (25.3 GB against the lane's 17.7 GB), ended
its route at that moment and the free memory fell to 922 MB. The round,
the views and the keyx lane's sign-off were not run again in that session,
so the keyx lane has no sign-off verdict from the empty build. Its last
verdict is ``SIGNOFF PASS`` of run lane-keyx-04, which the same stages made
from the same inputs, and whose first round this run matched to the digit.
