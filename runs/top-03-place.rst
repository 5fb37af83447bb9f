.. ============================================================================
.. top-03-place.rst
.. Top placement with setup repair, stopped
.. ============================================================================

=====================================
Run top-03: top setup repair
=====================================

Run top-03 repeated top-02 with setup repair after global placement and
with the flow SDC that frees ``scan_en`` alone (``test_mode`` held at 0).
Design repair built the scan enable tree, and setup repair then started
from the scan-enable pins of the pair arbiters and progressed slowly::

    Iter | Removed | Resized | Inserted | Cloned | Pin |  Area  |    WNS    |   StTNS  | Viol  | Worst
     240*|      27 |      88 |       36 |     90 |   0 | +0.0%  | -1457.738 | -13022.7 | 12015 | u_pair01.u_out.bits[398]/SE
     270*|      29 |      96 |       44 |    102 |   0 | +0.0%  | -1308.437 | -12873.4 | 12015 | u_pair01.u_even.u_held.bits[375]/SE

The run was stopped at that point. The flow SDC gave ``scan_en`` one
952 ps cycle with a 400 ps input delay, which the lane meets (run lane-02)
but the top cannot, since its tree spans the 650 um die to 11,000 scan
flops. The port only switches in shift mode, at 10 ns, so the top's flow
SDC now gives paths from ``scan_en`` ten core cycles for setup and keeps
their hold check on the launch edge. Sign-off is not affected, because its
modes hold ``scan_en`` by case analysis.

The table compares the starting points of the two repairs.

============================ ================= ===================
Figure                       top-01, 2nd try   top-03
============================ ================= ===================
Flow SDC frees               scan_en,          scan_en
                             test_mode
Worst endpoint               u_lane3           pair arbiter SE pins
                             core_rst_n
WNS in repair (ps)           -1,191.7          -1,457.7 to -1,308.4
Violating endpoints          12,921            12,015
============================ ================= ===================

Not run: the top with the multicycle scan enable, so the top has no
placement with setup repair yet. The placed top of run top-02 stands.
