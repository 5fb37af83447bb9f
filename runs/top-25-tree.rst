.. ============================================================================
.. top-25-tree.rst
.. The gate-tree cluster diameter on the placement of run top-25, and
.. the route that followed
.. ============================================================================

==========================================================================
Run top-25: gate clusters of 25 um, routed to 15 violations, stopped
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

3. The run with 25 um
=====================

Run top-25 was made again from synthesis with the 25 um setting (commit
a388ecf; the placement is the same, since the setting is read only by
the tree stage), at 11 threads. On the lane views of run lane-16's first
ECO round:

============================== ======================================
Stage                          Result
============================== ======================================
Tree                           top registers 552.3 ps at SS, lane
                               registers 558.9 ps after 1 delay
                               buffer on the lane trunk, 42 delay
                               buffers in the tree
Repair after the tree          318 hold buffers, worst hold -46.2 ps
                               left (RSZ-0064) on
                               ``u_line_out.read_entry[2]`` (scan
                               input)
Global route                   0 overflow, M7 as the top layer;
                               43 slew buffers, 241 hold buffers,
                               hold -11.3 ps left on
                               ``u_line_out.read_entry[10]`` (the
                               ``line_ready`` window) by the repair's
                               own timing; the stage's report reads
                               setup -14.9 ps (TNS -1,800 ps) at SS
                               and hold -57.1 ps at FF on a scan input
                               of ``u_skew``
Detailed route                 15 violations after 64 iterations,
                               unchanged from iteration 40 on
============================== ======================================

The 15 violations are metal spacing and end-of-line spacing on M4 and M6
at the lanes' west edge (x = 37.10 um), each between a top net and the
lane instance, at the lane pins. Run top-22, routed with M8 named as the
global router's top layer and without the lane shown to it as a cell,
ended its detailed route at 1 violation. The guides that the global
router now draws to the lane pins, while it takes the lane for a
standard cell, are the suspected cause; it was not confirmed. The run was
stopped in its finish stage, and no ECO round or sign-off ran on it.

The hold and setup figures after the tree come from clock nets that
leave the lane column through the 10.8 um channels between the lanes:
the net ``net4547``, driven from x = 77 um in the channel between lanes
1 and 2, feeds leaf buffers at x = 198 to 204 um in the east column,
among them the leaf of the line output's read pointer copies
(``clkbuf_leaf_151``, 73.6 ps at FF after the tree). The register tree
has no branch of its own for the east column.

4. Open
=======

- The builder's tree for the 32 gates changes with the placement: the
  same 50 um that gave 557.8 ps on the placement of run top-22 gave
  720.4 ps here. A new placement (new lane views) needs the tree stage
  checked again; the flow does not yet measure the gated and ungated
  balance itself or stop on it.
- Timing after repair, the ``line_ready`` window and port skew were not
  measured in the trial.
- The 15 route violations at the lanes' west pins (section 3).
- Run top-25 was built on the views of run lane-16's first ECO round.
  The lane's second round, added after it, routes every lane net again,
  so the top is to be made again on the second round's views.
