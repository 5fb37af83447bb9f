.. ============================================================================
.. top-17-groute.rst
.. Top rebuilt with the head-flag change, stopped at global route
.. ============================================================================

==========================================================================
Run top-17: top rebuilt with the head-flag change, stopped at global route
==========================================================================

The top was rebuilt from synthesis by ``make top-finish LANE_AS_BUILT=1
NUM_CORES=8`` (commits 31c104a and eefc9db) on the ECO lane's views (run
lane-12), with the RTL of commit 7d64735, in which the line output's head
flag takes no line while its logic is in reset. The flow differed from
that of run top-16 in one point: the port-register lists of
``port_leaves.tcl`` and ``top_clock_balance.tcl`` now found every
register on a record or line port, where before they found only the
registers whose names carry no bus bracket. The run was stopped once its
global-route database was written, and its detailed route was not run.

1. Clock tree
=============

With all 1,628 port registers found, ``port_leaves.tcl`` moved 1,525 of
them onto other leaves. The leaves that took them ran late, and hold
repair after the tree stopped at its buffer limit::

    [INFO FLW-0941] port_leaves: 1628 port registers, 1525 moved, 85 without a nearer leaf
        final |  0 | 19162 | 0 | +1.6% | -209.830 | -65306.445 | u_line_out.u_entry0.bits[34]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

``port_leaves.tcl`` went back to its narrower register set (commit
eefc9db), and the stage was run again: 5 registers moved, and hold repair
after the tree ended at -74.2 ps with 25.0 ns of total negative slack and
8,612 buffers (run top-16: -80.2 ps and 10.6 ns). The tree builder's
register tree came out longer than in run top-16, for a cause that was not
found::

    [INFO FLW-0961] lane_trunk: top registers 736.7 ps, lane registers 603.9 ps at SS before balancing

against 558.3 ps and 576.0 ps in run top-16, from the same scripts and a
netlist that differs only in the head flag.

2. Global route
===============

Global route ended without overflow (960 mm). Hold repair on global-route
parasitics took hold to -48.6 ps. The port-register balance of
``top_clock_balance.tcl`` then ran for the first time with every port
register found. It measured 547 registers early and 1,048 late by more
than 20 ps, buffered 128 leaves in four passes, and the hold repair after
it stopped at its buffer limit::

    [INFO FLW-0991] top_clock_balance: pass 1, 1595 port registers, mean 774.9 ps, farthest 117.7 ps, 547 early and 1048 late by more than 20.0 ps
    [INFO FLW-0991] top_clock_balance: pass 4, 1595 port registers, mean 808.3 ps, farthest 39.7 ps, 92 early and 0 late by more than 20.0 ps
        final |  0 | 27649 | 0 | +1.9% | -152.258 | -75543.352 | u_pair23.u_out.bits[251]$_DFF_P_/D
    [WARNING FLW-0994] top_clock_balance: hold repair after the balance stopped: RSZ-0060

The port-register balance was taken out of the flow (commit fc4280e). The
ECO stage balances port registers on sign-off's extraction instead, by the
arrival measure that the SDC's port budgets use.

3. Result
=========

The run did not reach detailed routing. Its database has 27,649 more hold
buffers than it needs and is not used. The top of record was made instead
by the ECO stage on the routed database of run top-16 (run top-18), since
a second rebuild of the top from synthesis did not fit in the time left.

The table compares the stages of both runs.

================================ ================== ===================
Figure                           run top-16         run top-17
================================ ================== ===================
Top register insertion, SS, tree 558.3 ps           736.7 ps
Hold after the tree (WNS, TNS)   -80.2 ps, -10.6 ns -74.2 ps, -25.0 ns
Hold buffers after the tree      not recorded       8,612
Hold after global-route repair   -25.7 ps           -48.6 ps
Port registers balanced          7                  1,595 (128 buffers)
Hold after the balance           not repaired       -152.3 ps, RSZ-0060
Global-route overflow            0                  0
================================ ================== ===================
