.. ============================================================================
.. top-25-tree.rst
.. The gate-tree cluster diameter on the placement of run top-25
.. ============================================================================

==========================================================================
Run top-25, tree stage: gate clusters of 50 um no longer served
==========================================================================

Run top-25 is the base top made again on the lane views of run lane-16
(first ECO round of that lane), with the flow of commit 091a122, whose
top configuration gives the tree builder gate clusters of at most 50 um
(``-macro_clustering_max_diameter 50``, chosen in run top-24 on the
placement of run top-22).

1. What the flow's tree gave
============================

The tree stage of run top-25 (``make top-eco-vt LANE_AS_BUILT=1
NUM_CORES=11``) reported::

    [INFO CTS-0036]  inserted 38 delay buffers
    [INFO FLW-0961] lane_trunk: top registers 728.6 ps, lane registers 552.2 ps at SS before balancing
    [INFO FLW-0962] lane_trunk: top registers 728.6 ps, lane registers 730.1 ps at SS after 7 delay buffers

and the hold repair after the tree ended with RSZ-0064 at -99.8 ps, 44
hold buffers in. A timing session on that tree (placement parasitics,
the stage's own SDC) showed why: the worst hold endpoint,
``u_sample.key_q[66]`` (scan input), is clocked through the gate
``u_sample.slot[1].u_gate_key`` at 534.6 ps at FF, and its chain
neighbour, an ungated register, at 364.2 ps. The gate's path holds
three long-wire repeaters (44.3, 64.1 and 48.2 ps at FF) and eight delay
buffers, and the register trunk eight delay buffers of its own, so the
two branches are balanced at neither corner and their difference grows at
FF, where the repeaters' wire delay does not shrink with the cells'.
The stage was stopped at global route.

2. Tree-stage trial
===================

The tree stage alone was run on copies of that placed top, at one
thread, with a measuring hook in place of ``cts_repair.tcl`` (not part of
the flow) that reads every core-clock register's clock arrival at SS
(late) and FF (early). Only the cluster diameter of the gates' tree
changed:

============================ =========== ========== ================ ============== ============
Gate cluster diameter        Registers,  Delay      Gated less       Gated          Lane trunk
                             mean at SS  buffers    ungated, SS / FF registers, SS  delay buffers
============================ =========== ========== ================ ============== ============
50 um (flow, commit 091a122) 720.4 ps    40         +66.0 / +54.0 ps 669.7-800.8 ps 7
100 um                       564.4 ps    27         +58.0 / +33.7 ps 487.3-655.7 ps 2
25 um                        530.4 ps    42         +14.4 / -0.3 ps  508.0-575.8 ps 1
============================ =========== ========== ================ ============== ============

On this placement 25 um gives the shortest insertion and gated and
ungated registers balanced within 15 ps at both corners. The setting is
now 25 um in the top's configuration, and run top-25 was started again
from synthesis with it.

3. Open
=======

- The builder's tree for the 32 gates changes with the placement: the
  same 50 um that gave 557.8 ps on the placement of run top-22 gave
  720.4 ps here. A new placement (new lane views) needs the tree stage
  checked again; the flow does not yet measure the gated and ungated
  balance itself or stop on it.
- Timing after repair, the ``line_ready`` window and port skew were not
  measured in the trial.
