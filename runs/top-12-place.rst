.. ============================================================================
.. top-12-place.rst
.. Top placement read: long scan and skew nets, stitched nets unrepaired
.. ============================================================================

==============================================
Run top-12: the placed top's setup misses read
==============================================

The build folder was empty, so the lane was placed again (run lane-11)
and its placed-lane views written with ``make -f flow/flow.mk
lane-abstract NUM_CORES=2``. The top was then placed with ``make -f
flow/flow.mk top-place LANE_AS_BUILT=1 NUM_CORES=8`` on the flow of
commit 5458d1a, which is the flow of run top-11. The result equals run
top-11 (-135.18 ps WNS, -6,394.08 ps TNS in the flow's placement report)
and was read with ``make -f flow/flow.mk top-report`` (functional SDC,
SS for setup, FF for hold, estimated placement parasitics, typical-only
SRAM views, so the figures are estimates)::

    setup_wns_slow               -137.2 ps
    setup_tns_slow             -20278.6 ps
    hold_wns_fast                 -69.2 ps
    cells                         49654
    utilization                    71.3 %

Of the 400 worst endpoints, 279 are ``u_skew.u_maps`` registers, 114 line
outputs (-14.4 ps at worst) and 6 lane scan outputs.

Skew maps
---------

The worst path runs from a skew FIFO entry through the delivered-bucket
multiplexer and its 8-to-256 decoder into ``u_skew.u_maps.delivered``::

    u_skew.u_fifo.entry[7].data[4]$_DFF_P_/QN   38.1 fF  482.3 ps slew  222.9
    wire2353/Y (BUFx16f_ASAP7_75t_R)                     120.7          694.7
    u_skew.u_maps.delivered[157]$_SDFF_PP0_/D                          1036.3
    -137.2   slack (VIOLATED)

The placed cells of each unit, read from ``3_place.odb`` (coordinates in
um, medians in brackets)::

    u_skew.u_maps   1,235 cells  x 2..202 (25)   y 476..576 (10% to 90%)
    u_skew.u_fifo     254 cells  x 85..201 (194) y 630..654
    u_skew.u_port      27 cells  x 154..164      y 651..654

The skew port pins were centred on the north edge (``skew_ready`` at x
136.6 um), and the FIFO went to the north-east corner, about 170 um east
and 100 um north of the maps in the west column.

Unrepaired nets
---------------

A slew check on the placed database (``report_check_types -max_slew``,
320 ps limit, with the same limit set on the output ports) showed nets
that no repair had seen:

- ``test_mode``, from its south-edge pin to six loads at y 327 and
  652 um, unbuffered: 4,300.7 ps of slew. The flow holds it at 0 by case
  analysis, and port buffering and repair leave such a net alone.
- The lane scan outputs to their south-edge ports: 1,427 to 1,908 ps at
  the ports, the port buffer left beside the lane pin up to 600 um away.
  The ports had no slew limit, so repair did not see them.
- Chain ends from a flop to a scan-out port buffer up to 200 um away
  (``u_line_out.u_south.u_held.bits[396]``: 1,240.5 ps). The chains are
  stitched after detailed placement and the top skips repair after global
  route, so these nets reach routing as stitched.

A trial global route with ten rounds (``top-report``) ended with 526
overflows, all on M2 in gcells of no capacity over the lanes, on nets
that join the west and east columns straight across a lane: a scan
stitch from a sorter register (x 33.6 um) to a line-pair register (x 189.4
um) at y 237 um, and a repair buffer pair across lane 0 at y 573 to 592
um. Over a lane only M7 (vertical) is free, so such a net has to turn
into a channel.

Clock tree
----------

The clock-tree stage was started and stopped during its repair, at
-184.7 ps WNS and -104,000 ps TNS on 1,148 endpoints, with
``scan_out[9]`` the worst.

Changes for the next run
------------------------

- ``top_place_done.tcl`` runs repair_design after the stitch, with a 320
  ps slew limit on the output ports and ``test_mode`` free for the
  repair, then legalizes the new buffers.
- The north-edge pins move to its west end (x 5 to 65 um), above the west
  column that holds the skew maps.
