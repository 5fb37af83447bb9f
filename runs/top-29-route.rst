.. ============================================================================
.. top-29-route.rst
.. The top with the port-register leaf balance, routed and timed by sign-off
.. ============================================================================

=====================================================================
Run top-29: the top with its port-register leaves balanced, routed
=====================================================================

Run top-29 is the base top at commit 3e58233 (leaf balance of run top-27's
trial 8, scan chains by clock leaf), on the views of run lane-17 and the
placement of run top-28::

    make top-eco-vt NUM_CORES=8 LANE_AS_BUILT=1

It ran through the finish stage and sign-off's extraction. Its first ECO
round was stopped at the session's end, before its detailed route, so the
run has no ECO round and no full sign-off. The figures below are the
flow's stage reports and a partial sign-off run on the finished top::

    signoff run -j 6 signoff/spl_top.toml -D result=base \
        --only parasitics,slack,clocks,electrical --out build/signoff/top-29-timing

1. Tree stage
=============

* Leaf balance: 42 of 103 port-register leaves more than 15 ps off the
  mean at SS (worst 61.8 ps) -> 3 (worst 34.2 ps), with 101 feed buffers.
* Scan order: neighbours on different leaves 5,041 -> 941 (the fewest
  possible), chain wire 28.3 -> 34.2 mm, 58 link buffers removed.
* Hold repair after the tree: 1,635 endpoints, 4,499 buffers; then hold
  -6.7 ps and setup -17.0 ps (TNS -50.0 ps) on the flow's estimate.
* Port registers on the flow's estimate (clock wires on M5): record input
  -33.2 to +19.9 ps at SS and -16.4 to +31.6 ps at FF from the mean, line
  output -12.9 to +17.8 ps at SS; none beyond 47.6 ps (run top-26:
  +53.9 and +69.4 ps).

2. Global and detailed route
============================

Global route had no overflow; repair after it brought 1,932 hold
endpoints to +1.9 ps, and its stage report reads setup -27.6 ps (TNS
-357.9 ps) at SS. The detailed route took 1 h 49 min on 8 threads (21.2 GB
at its peak): 23,157 violations after the first iteration, 3,978 after the
second, and 4 at the end, all on M6 at the west edge of lanes 0 and 1
(x = 37.099 to 37.104 um, y = 380.5 and 509.8 um): a metal spacing and an
end-of-line spacing each, between the lane and the nets ``net4317`` (a
wire buffer's net) and ``_00814_`` (a logic net of ``u_skew.u_maps``).
Neither is a lane-pin net: the guides widened at the lane pins (run top-26)
left no violation at a pin, as in the trial. Both nets have guides in the
routing cell column x = 37.05 to 37.62 um, which straddles the lane edge
at 37.104 um, and the router put M6 wire in the 54 nm outside the lane's
obstruction. Widening every guide that straddles a lane edge on the
lane's layers, not only those of lane-pin nets, is the next step; it was
not made or tried. Wire 843.6 mm, 660,159 vias.

3. Partial sign-off of the finished top (no ECO round)
======================================================

================ ========================================================
Check            Result
================ ========================================================
parasitics       pass
clocks           15 of 16 pass; port skew 48.5 ps at SS (47.6 allowed) on
                 5 of 1,608 port registers, the earliest
                 ``u_rec_in.slice[3].u_slice.slot_q[96]`` at 464.2 ps
                 against a mean of 512.7 ps (run top-22 after its ECO
                 rounds: 52.5 ps at FF on 7); clock pin slew passes
slack            setup -41.5 ps at SS (22 endpoints, record slice 0 into
                 lane 0's ``rec_data``), output setup -0.1 ps (1,
                 ``line_data[57]``); hold -17.0 ps at SS (13, from
                 ``scan_in[0]``), -16.3 ps at TT (24), -34.4 ps at FF
                 (110, 0.725 ns in all)
electrical       48 pins over the 320 ps slew limit at SS (355.6 ps worst);
                 ``scan_in[0]`` without a port buffer
================ ========================================================

The missing port buffer and the 13 hold misses at ``scan_in[0]`` came from
the scan order, which tied the first flop of a chain to the port's own net
and then removed the port buffer as a link buffer that drove nothing;
commit bc47f26 starts each chain behind the port buffer (its tree-stage
trial is in section 4). The remaining slack, slew and port-skew misses are
the ECO rounds' work (``make top-eco-vt``), which did not run here.

4. Scan input fix, tree stage
=============================

The tree stage of run top-29's placement run again with commit bc47f26
in a separate build folder (``do-cts``, 2 threads) gave the same chains
(941 neighbours on different leaves, the fewest possible), removed 34 link
buffers instead of 58, and left every top ``scan_in`` port driving one
buffer (or a lane pin), read on its database; hold repair after the tree
again inserted 4,499 buffers. It was not routed.
