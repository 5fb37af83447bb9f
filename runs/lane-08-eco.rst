.. ============================================================================
.. lane-08-eco.rst
.. ECO on the routed lane of run lane-07
.. ============================================================================

==================================================
Run lane-08: ECO on the routed lane of run lane-07
==================================================

``make lane-eco-run`` (6 threads) read the routed lane of run lane-07 with
the flow's extracted parasitics and, since commit 78122d3, the functional
sign-off constraints, which leave out the flow's extra SRAM hold margin.

A first attempt with a hold margin of 0 ps found one hold endpoint
(``scan_in[7]`` to a drain-slot flop, -0.1 ps on the flow's extraction)
but not ``scan_in[0]``, which sign-off had read at -4.0 ps. It was
stopped, and the margin is now 5 ps (``flow/flow.mk``)::

    [INFO FLW-0970] eco: 0 output ports given a buffer
    [INFO FLW-0971] eco: 1 clock pins over 54.0 ps at TT, 1 leaf buffers
    [INFO RSZ-0046] Found 75 endpoints with hold violations.
    final |  0 | 76 |  0 | +0.0% | 5.009 | 0.000 | u_classify.u_tree_flops.u_level4.g_node[10].splitter[46]$_DFF_P_/SI
    [INFO FLW-0974] eco: 154 nets touched, wires of 77 destroyed

The detailed router again stopped on a pin without an access point, on a
scan-enable pin the ECO did not touch::

    [ERROR DRT-1231] Pin u_classify.u_tree_flops.u_level4.g_node\[15\].splitter\[25\]$_DFF_P_/SE does not have access point

The script's retry did not run the first time, because the router's Tcl
error carries only the message ID; it now reads the pin from the run's
log. Padding of one site around the new cells did not prevent the error.
On the second attempt the retry destroyed the wires of the pin's net
(``net3969``), and the router went on without the error::

    [WARNING FLW-0973] eco: no access point on u_classify.u_tree_flops.u_level4.g_node\[15\].splitter\[25\]$_DFF_P_/SE, routing again without the wires of net3969
        Completing 50% with 174 violations.

The router revisited the whole lane at about 20 to 25 minutes an
iteration; its first iteration ended with 480 violations, and the run was
stopped at the end of the session in its second. Not measured: the lane after the ECO, its GDS, views and
sign-off run. The lane of record stays run lane-07.
