.. ============================================================================
.. top-06-cts.rst
.. Trial top clock tree on the placed lane views
.. ============================================================================

=====================================
Run top-06: trial top clock tree
=====================================

The placed database of run top-04 went through the clock tree and global
route with the hooks of run lane-04, on 6 threads, with the lane views of
run lane-03 (trial tree inside the placed lane). Figures are estimates.

The tree builder balances the registers of the top against the lanes'
insertion delay from their views (328 to 439 ps at SS, 192 to 255 ps at
FF). It put 16 delay buffers ahead of the register tree and as many ahead
of the clock gates. The mean late arrival at SS, per branch, was:

=================================== ========= =============
Branch                              Sinks     Mean at SS
=================================== ========= =============
host_clk tree                       23        256 ps
lane clock pins (4)                 1 each    426 to 468 ps
free core_clk register tree         4,736     881 ps (820 to 1,041)
gated core_clk branches (27)        25 to 524 865 to 941 ps
=================================== ========= =============

A lane's registers therefore sit at about 760 to 900 ps, close to the
top's, but every top register carries about 900 ps of insertion, and the
free tree's leaves spread over 220 ps. Repair after the tree ended at::

    final |  3 | 101 |  40 | 0 | 11 | +0.0% | -81.208 | -11724.7 | -81.2 | 1 | u_line_out.u_head.u_gate.u_icg/ENA
    [INFO RSZ-0046] Found 4519 endpoints with hold violations.
        0 |  0 |     0 | 0 | +0.0% | -144.003 | -89186.711 | u_rec_in.u_slice0/slot_q[122]$_DFF_P_/D
    final |  0 | 12263 | 0 | +0.9% |  -18.633 |    -26.710 | u_line_out.spare_valid$_SDFF_PN0_/D

The setup miss is the clock-gating check of the line head gate, whose
clock pin is reached about 90 ps before the registers that make its
enable. The hold misses are mostly port registers whose leaf is late
against the mean arrival to which the port budgets count (for example
``line_ready`` into ``u_line_out.spare_valid``, whose leaf buffer adds
69.5 ps at FF).

Open after this run: the port registers must be held near the mean
arrival, and the 12,263 hold buffers come from that spread. The real top
run uses the views of the routed lane.
