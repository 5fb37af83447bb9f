.. ============================================================================
.. lane-14-scan.rst
.. Scan chains ordered by clock leaf, trial on the lane's tree stage
.. ============================================================================

=======================================================================
Run lane-14: scan chains ordered by clock leaf (trial, not in the flow)
=======================================================================

The lane's hold repair after the tree puts most of its buffers on scan
inputs, because placement stitches each chain before the tree is built
and chain neighbours then sit on different leaves. The new script
``flow/scripts/scan_leaf_order.tcl`` orders each chain again once the
tree exists: it keeps the chain's flops and ports, orders the chain's
leaves by a short path from the scan-in pin to the scan-out pin (nearest
neighbour, then 2-opt), and takes the flops of each leaf by nearest
neighbour. It stops with an error on a chain that already holds buffers
and on a synchronizer first stage, and it ends with its own check that
every leaf's flops stand together in their chain.

1. Trial
========

The tree stage of the base lane was run twice on copies of the placed
lane of this machine's build (commit 1f07564, the lane of run lane-13),
at 2 threads, with the ORFS ``do-cts`` target: once as the flow stands,
and once with a copy of ``cts_repair.tcl`` that sources the script just
before timing repair. Timing is on placement parasitics with the tree's
M5 wire model. The table gives the results.

========================================== ============== ===============
Figure                                     flow as is     leaf order
========================================== ============== ===============
Chain neighbours on different leaves       4,857          966 (the fewest
                                                          possible)
Endpoints under hold before repair         3,745          1,671
Hold buffers                               6,028          3,197
Hold buffers: scan, mixed, data, SRAM      3,174, 743,    580, 286,
                                           1,704, 407     1,924, 407
Worst hold after repair, FF                +4.57 ps       +4.99 ps
Worst setup after repair, SS               +22.4 ps       +22.4 ps
Chain wire, Manhattan estimate             13,642 um      19,733 um
========================================== ============== ===============

The chains of the ordered lane keep exactly their flop sets, scan-in and
scan-out ports, and all 8 chains shift through in simulation
(``scripts/check_scan_shift.py --lane`` on the netlist written after
repair, 200 bits a chain). The same check fails on that netlist with a
scan input held low (``--fault si-low``), and the script's own leaf check
fails on the stitched order and on a copy with chain 3 wired back to its
old order (FLW-0943).

2. Open
=======

- The script is not yet a step of the flow. Adding it changes the lane's
  tree stage and every stage after it, and the top is built on the lane's
  views, so it goes in with the next rebuild of both levels.
- The ordered lane was not routed, repaired by the ECO or signed off. The
  scan wire grows by about 45%, which was not weighed against congestion.
- The 580 scan-class buffers left sit at the 966 leaf changes, and an
  order by clock arrival was not tried. Why the data class grew from
  1,704 to 1,924 buffers was not looked into.
- The script serves the lane only. At the top the chains pass through
  the lane instances and the synchronizer chains, where it stops.
