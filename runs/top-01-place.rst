.. ============================================================================
.. top-01-place.rst
.. First top placement attempts
.. ============================================================================

=====================================
Run top-01: first top placement
=====================================

The top RTL of the working tree at 14:16 was synthesized against the lane
Liberty view, which has no ``HEAVY_KEYS`` parameter, so the parameter
override on the four lane instances was taken out of a build copy of
``spl_top.v`` for this run. The flow has since read the lane RTL as a black
box instead (run top-02). The netlist was floorplanned at
218.268 x 656.64 um with the lane views of run lane-01. Two attempts at
placement stopped.

The first stopped in timing-driven global placement, while the resizer
buffered the scan enable, which at the top has 11,000 scan-flop loads and
the four lane pins::

    [INFO RSZ-0038] Inserted 3838 buffers in 1361 nets.
    [CRITICAL RSZ-2008] buffering pin input750/Y: wire step options empty

``input750`` is the port buffer of ``scan_en``. The same repair on the
placement without I/O ran to the end (4,632 buffers), so the top now uses
wire-length-driven global placement (``GPL_TIMING_DRIVEN = 0``) and
leaves the buffering to the repair after it.

The second attempt placed the top and started setup repair, which made no
progress over 870 iterations, and was stopped::

    Iter | Removed | Resized | Inserted | ... |    WNS    |   StTNS    | Viol  | Worst
     870 |      33 |     127 |       72 | ... | -1191.694 |   -18864.5 | 12921 | u_lane3/core_rst_n

The worst paths ran from the last stage of the core reset synchronizer
through the test-mode multiplexer of ``spl_reset_sync`` to every top flop
and every lane reset pin. The flow SDC of this run had freed
``test_mode`` as well as ``scan_en``, with a 400 ps input delay, so the
whole reset tree was timed from the ``test_mode`` pin. That is a fault of
the flow SDC, not of the design: ``test_mode`` never switches at speed.
The flow SDC now frees ``scan_en`` alone, and run top-02 placed the top
without setup repair to read the paths that remain.

Not checked in this run: any path that does not start at the reset, hold,
and congestion.
