.. ============================================================================
.. top-20-vt.rst
.. Threshold-voltage swaps on the routed top of run top-19
.. ============================================================================

============================================================
Run top-20: threshold-voltage swaps on the top of run top-19
============================================================

Run top-19 missed setup by 24.0 ps on four paths into lane 3 and hold by
4.1 ps on one scan input. A third ECO round with a new route would have
taken about two hours, so the last misses were fixed by swapping cells
to another threshold flavor of the same cell, whose footprint and pins
are the same in the kit, so that no wire changes and only the GDS is
written again (``flow/scripts/eco_vt.tcl``)::

    make top-eco-vt-run NUM_CORES=4 TOP_ECO_VT_VARIANT=eco6 TOP_ECO_VT_DB=<top-19 6_final.odb> \
      TOP_ECO_VT_SDC=<top-19 6_final.sdc> TOP_ECO_VT_SPEF_DIR=<top-19 sign-off parasitics>

The stage reads sign-off's extraction of run top-19 per corner. It moves
the data-path cells of every path under a 5 ps setup margin at SS to SL,
and those of every path under a 3 ps hold margin at any corner to R, and
takes back any swap that deepens a miss of the other kind. A hold miss
whose data path has no slower cell left is taken on its capture clock:
the buffer that drives the register's clock pin, where it drives a small
leaf, moves to SL.

1. Swaps
========

Three trials went before the run. The first crashed (signal 11) on the
path objects of ``find_timing_paths``, so the paths are now read from the
timer's own report. In the next two, the hold miss on ``scan_in[6]`` was
left at -3.2 ps, since every cell of its data path was already R, and the
capture-clock step did not read the end report's format. The run::

    [INFO FLW-0987] eco_vt: setup pass 1, worst setup -24.0 ps, worst hold -6.6 ps
    [INFO FLW-0987] eco_vt: setup pass 2, worst setup 6.2 ps, worst hold -6.6 ps
    [INFO FLW-0985] eco_vt: u_rec_in.slice[3].u_slice.slot_q[53]$_DFF_P_, clock buffer eco_port_clock_2824750 to SL
    [INFO FLW-0985] eco_vt: u_rec_in.slice[3].u_slice.slot_q[104]$_DFF_P_, clock buffer eco_port_clock_526616 to SL
    [INFO FLW-0988] eco_vt: 60 cells to SL for setup, 11 cells to R for hold; worst setup 6.2 ps, worst hold 0.1 ps

The two clock buffers are port-register balance buffers of the first ECO
round, which had moved these record slot registers later.

2. Sign-off
===========

The lane's own sign-off run was made again first, since run top-19's
levels check had found it older than a top RTL file that it reads:
``signoff run signoff/spl_lane.toml -j 8 --record --out
build/signoff/spl_lane-eco`` gave ``SIGNOFF PASS`` (28 checks) on the
unchanged lane of run lane-12, setup +40.8 ps and hold +1.95 ps.

``signoff run signoff/spl_top.toml -D result=eco6 -j 14 --record --out
build/signoff/spl_top-20`` (about 33 minutes) gave::

    PASS  slack        36 of 36 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 755 s
    PASS  drc          3 of 3 items passed, 1690 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS spl_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.3 ps at SS, hold +1.4 ps, port skew 42.7 ps (47.6 ps allowed),
clock pin slew 51.5 ps at TT, static IR drop 0.90%.

Own checks on this result: SLVT share 5.9% of 75,079 cells and scan shift
through all 41 top chains pass. Flat timing still reads -89.4 ps setup
at SS in func mode, which stays in the open list.

=========================== ================== ==================
Class                       run top-19         run top-20
=========================== ================== ==================
Setup, SS                   -24.0 ps, 4 ends   +6.3 ps
Hold                        -4.1 ps, 1 end     +1.4 ps
Levels                      failed             passed
Verdict                     SIGNOFF FAIL       SIGNOFF PASS
=========================== ================== ==================
