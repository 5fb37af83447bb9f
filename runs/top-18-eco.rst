.. ============================================================================
.. top-18-eco.rst
.. First ECO round on the routed top of run top-16
.. ============================================================================

==============================================================
Run top-18: first ECO round on the routed top of run top-16
==============================================================

The ECO stage of the top (``flow/scripts/eco.tcl``, ``make top-eco-run``
at commit fc86173, 8 threads) was run on the routed database of run
top-16, with sign-off's own extraction of it (one SPEF a corner from the
run top-16 sign-off) and the functional SDC of sign-off::

    make top-eco-run NUM_CORES=8 TOP_ECO_VARIANT=eco TOP_ECO_DB=<top-16 6_final.odb> \
      TOP_ECO_SDC=<top-16 6_final.sdc> TOP_ECO_SPEF_DIR=<top-16 sign-off parasitics> \
      TOP_ECO_REROUTE=all TOP_ECO_PATCH=flow/scripts/top_head_flag_patch.tcl

The rebuild of run top-17 had stopped at global route, so the top of run
top-16 was taken instead. It predates the RTL change of commit 7d64735,
which ``top_head_flag_patch.tcl`` adds as one AND3 gate ahead of the head
flag's D input. The database of run top-16 is kept outside the build
tree, since the current flow would not make it again (run top-17).

1. Repairs
==========

An ECO trial on the same database, with the changed nets estimated from
wire-load models, had found the resizer falling back to them after its
first change (EST-0027) and a legalization that failed on resized cells
locked in place (DPL-0033). The stage now estimates changed nets from
placement, keeps the extracted values of the others, and legalizes
resized cells. The trial's detailed route of the touched nets alone
stopped on DRT-1231 and then rose to 11,602 violations in its next
attempt, so every signal net was routed again from its guides.

The repairs ran in this order::

    [INFO FLW-0984] head flag patch: D net7313, core logic reset net2836, line output reset line_out_rst_n
    [INFO FLW-0971] eco: 8 clock pins over 54.0 ps at TT, 2 leaf buffers
    [INFO FLW-0978] eco: pass 1, 1595 port registers, farthest 57.6 ps from the mean, 942 early by more than 30 ps
    [INFO FLW-0978] eco: pass 3, 1595 port registers, farthest 36.5 ps from the mean, 128 early by more than 30 ps
    [INFO FLW-0979] eco: 122 port-register clock buffers
    [INFO FLW-0982] eco: 145 block input pins over 200 ps given a buffer, worst 751.0 ps before
    [INFO RSZ-0038] Inserted 251 buffers in 208 nets.
    [INFO RSZ-0094] Found 77 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 386 hold buffers.
    worst slack max 3.4
    worst slack min 3.0

The port-register balance takes each register's arrival midway between
early and late, against the mean of all registers, at each corner, as
the SDC's port budgets do. Its first figure (57.6 ps) equals sign-off's
port skew of run top-16.

The lane input pins had gone unrepaired because the timer sets no slew
limit on a hardened block's pins. Run top-16 had 745 ps of slew at lane
0's record pins, from a 215 um wire. Flat timing of run top-16 showed the
lane's first buffer there taking 142 ps, and the lane view, read at that
slew, was about 180 ps optimistic against flat timing on that path.

The detailed router went 27,768, 5,194, 4,053, 332, 47, 16, 6, 6, 8 and
0 violations in about 80 minutes. No signal wire lies above M7 (the
routing section of the final DEF).

.. image:: top-18-routed.png

2. Sign-off
===========

``signoff run signoff/spl_top.toml -j 10 --record --out
build/signoff/spl_top-18`` was stopped after 18 minutes, once slack and
electrical had failed, so that the next ECO round could start while
memory allowed it. By then 22 checks had passed, among them clocks (port
skew and clock pin slew at every corner), equiv (the patched netlist
against the new synthesis of the RTL with the head-flag change), gatesim,
lvs, ir and sdc::

    FAIL  electrical   11 of 13 items passed, 376 s
            fail slew/func/SS: 31 pins over; worst eco_block_pin_buffer_9424938/A 0.4032 ns (at most 0.32), _58955_/Y 0.3904 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 552 s
            fail setup/func/SS: -0.040665 ns (at least 0), u_rec_in.u_slice0.slot_q[12]$_DFF_P_/QN to u_lane3/rec_data[12]; 33 of 21591 endpoints miss, by 0.3617 ns in all
            fail hold/func/FF: -0.009266 ns (at least 0), u_line_out.u_south.u_held.bits[514]$_DFF_P_/QN to u_pair01.u_out.bits[447]$_DFF_P_/SI; 37 of 21576 endpoints miss, by 0.06848 ns in all
    PASS  clocks       16 of 16 items passed, 1042 s
    PASS  lvs          7 of 7 items passed, 1056 s

Drc, routing, rtl, mutants, levels and goals had not finished and gave no
result. The remaining misses come from the new nets, which the stage
estimated from placement: the block-pin buffers sit at the lane edge, so
the long wire now ends at the buffer's input (403 ps), and setup into
lane 3 and hold on the line-pair scan inputs came out 44 ps and 12 ps
short of the stage's estimates.

Own checks on this result: SLVT share 5.8% of 73,436 cells (``make
check-vt``), scan shift through all 41 top chains (``make
check-scan-shift``), and flat timing at -119.7 ps setup at SS and -28.8
ps hold at FF (``make check-flat-timing``, from -242.9 ps and -41.8 ps on
run top-16).

The table gives each class before and after the round.

=========================== ================== ==================
Class                       run top-16         run top-18
=========================== ================== ==================
Setup, SS                   -79.4 ps, 44 ends  -40.7 ps, 33 ends
Hold, FF                    -33.2 ps, 264 ends -9.3 ps, 37 ends
Slew, SS                    83 pins, 394.7 ps  31 pins, 403.2 ps
Port skew, SS               57.6 ps            passed
Clock pin slew, TT          74.0 ps, 7 pins    passed
Slew at lane input pins     751.0 ps           buffered (145)
Flat timing setup, SS       -242.9 ps          -119.7 ps
Flat timing hold, FF        -41.8 ps           -28.8 ps
=========================== ================== ==================
