.. ============================================================================
.. top-19-eco.rst
.. Second ECO round on the routed top
.. ============================================================================

==================================================
Run top-19: second ECO round on the routed top
==================================================

The ECO stage ran a second time on the result of run top-18, with
sign-off's extraction of that result (the parasitics of the run top-18
sign-off) and wider margins, since run top-18 came out 44 ps (setup) and
12 ps (hold) short of the estimates of its first round::

    make top-eco-run NUM_CORES=8 TOP_ECO_VARIANT=eco2 TOP_ECO_DB=<top-18 6_final.odb> \
      TOP_ECO_SDC=<top-18 6_final.sdc> TOP_ECO_SPEF_DIR=<top-18 sign-off parasitics> \
      TOP_ECO_REROUTE=all TOP_ECO_HOLD_MARGIN=8 TOP_ECO_SETUP_MARGIN=10 TOP_ECO_DESIGN_MARGIN=20

1. Repairs
==========

The first attempt stopped inside setup repair on GRT-0703 (no routing
segment at a pin position) in the router's incremental update, after a
buffer removal and a pin swap had reconnected routed nets. Setup repair
now resizes and buffers only (commit 0874978). The second
attempt::

    [INFO FLW-0971] eco: 2 clock pins over 54.0 ps at TT, 1 leaf buffers
    [INFO FLW-0978] eco: pass 1, 1595 port registers, farthest 37.2 ps from the mean, 57 early by more than 30 ps
    [INFO FLW-0979] eco: 9 port-register clock buffers
    [INFO FLW-0982] eco: 15 block input pins over 200 ps given a buffer, worst 294.8 ps before
    [INFO RSZ-0038] Inserted 313 buffers in 222 nets.
       0* | 0 |  0 | 0 | 0 | 0 | +0.0% | -52.422 | -94.0 | -248.7 | 41 | u_lane3/rec_data[96]
    final | 0 | 32 | 2 | 0 | 0 | +0.0% |  10.181 |   0.0 |    0.0 |  0 | u_lane0/rec_data[23]
        0 | 0 | 0 | 0 | +0.0% | -33.126 | -291.137 | u_pair23.u_even.u_held.bits[465]$_DFF_P_/SI
    final | 0 | 7 | 0 | +0.1% |   2.286 |    0.000 | u_line_out.read_entry[9]$_SDFFE_PN0P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every signal net was routed again from its guides: 29,777, 5,732, 4,110,
215, 12, 6, 6 and 0 violations, in about 70 minutes beside a lane route.

.. image:: top-19-routed.png

2. Sign-off
===========

``signoff run signoff/spl_top.toml -D result=eco2 -j 14 --record --out
build/signoff/spl_top-19`` (about 31 minutes) gave ``SIGNOFF FAIL`` with
27 checks passed and two failed, slack and levels. Electrical passed (31
slew misses in run top-18), and so did clocks, drc (258 rules), rtl,
equiv, gatesim, mutants, lvs, routing and ir. Levels failed because the
lane's own sign-off run (run lane-12) predates the RTL change of the line
output, a top file that the lane's run reads too::

    fail spl_lane build/signoff/spl_lane-eco/report.json says PASS, but changed since: rtl/top/spl_line_out.v

    FAIL  slack        29 of 36 items passed, 206 s
            fail setup/func/SS: -0.024014 ns (at least 0), u_sample.u_selector.load_valid$_SDFF_PN0_/QN to u_lane3/rec_data[112]; 4 of 21591 endpoints miss, by 0.05474 ns in all
            fail hold/func/FF: -0.004141 ns (at least 0), scan_in[6] to u_rec_in.slice[3].u_slice.slot_q[104]$_DFF_P_/SI; 1 of 21576 endpoints miss, by 0.004141 ns in all

The setup path runs through the lane-pin buffer of lane 3 (102 ps at its
input slew of 97 ps) after three long-wire buffers. The hold miss is a
scan input port into a record slot register whose clock the port
balance moved later, in func and shift mode at every corner (2.4 to 4.1
ps).

The table gives each class before and after the round.

=========================== ================== ==================
Class                       run top-18         run top-19
=========================== ================== ==================
Setup, SS                   -40.7 ps, 33 ends  -24.0 ps, 4 ends
Hold, FF                    -9.3 ps, 37 ends   -4.1 ps, 1 end
Slew, SS                    31 pins, 403.2 ps  passed
Port skew, clock pin slew   passed             passed
Drc                         not finished       passed
Flat timing setup, SS       -119.7 ps          -91.6 ps
Flat timing hold, FF        -28.8 ps           -21.5 ps
=========================== ================== ==================

Own checks on this result: SLVT share 5.9% of 75,079 cells, scan shift
through all 41 top chains, and flat timing at -91.6 ps setup at SS and
-29.9 ps hold at SS (func mode).
