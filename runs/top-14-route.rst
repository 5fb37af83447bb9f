.. ============================================================================
.. top-14-route.rst
.. First routed top, GDS and full sign-off run
.. ============================================================================

=================================================
Run top-14: first routed top and its sign-off run
=================================================

The top was placed with the flow of commit 585399a (skew pins at the west
end, port buffers beside their pins, repair after the scan stitch) on the
placed-lane views of run lane-11 (trial clock tree), and taken to GDS on
8 threads with ``make -f flow/flow.mk top-route LANE_AS_BUILT=1
NUM_CORES=8`` and ``top-finish ... LANE_GDS=<lane-11 base GDS>`` (commit
270e52c, which gives the GDS merge the lane's GDS). Stage times: placement
about 12 minutes, clock tree 7, global route 8, detailed route 67, finish
and GDS 6.

Flow
----

::

    [INFO FLW-0990] top_port_buffers: 94 port buffers moved beside their pins, farthest 528.4 um away
    [INFO FLW-0962] lane_trunk: top registers 649.2 ps, lane registers 639.5 ps at SS after 3 delay buffers
    [INFO FLW-0941] port_leaves: 1614 port registers, 5 moved, 1 without a nearer leaf
        final |       1 |     436 |        8 |      1 |     8 |    +0.0% |  -17.712 |      -17.7 |     -232.2 |     34 | line_bucket[0]
    [INFO RSZ-0032] Inserted 11453 hold buffers.
    Total          9172648       1461825           15.94%             0 /  0 /  0

Placement read -24.7 ps WNS (line outputs behind the read_entry
multiplexer) and -444.1 ps TNS on estimated parasitics; global route
ended with no overflow and nothing above M7. The detailed router went
23,095, 4,120, 2,595, 154, 25, 5, 5 and 0 violations (run top-09, on a
congested global route: 27,230 after its first iteration).

.. image:: top-14-routed.png

Sign-off
--------

The routed lane's views (run lane-11, base result, one corner a session)
replaced the placed-lane views that the top was built with, and the full
run was made with ``signoff run signoff/spl_top.toml -D lane=base -j 8
--record`` (about 70 minutes, 51 of them in drc)::

    FAIL  macros       fail lef/spl_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ... and 7 more
    FAIL  electrical   fail slew/func/SS: 334 pins over; worst _43535_/A2 0.4639 ns (at most 0.32)
                       fail capacitance/func/SS: 3 pins over; worst _75383_/Y 63.51 fF (at most 46.08)
    FAIL  slack        fail setup/func/SS: -0.21733 ns (at least 0), u_sample.u_selector.load_valid$_SDFF_PN0_/QN to u_lane3/rec_data[102]; 102 of 21561 endpoints miss, by 6.004 ns in all
                       fail hold/func/SS: -0.05425 ns (at least 0), scan_in[1] to u_rec_in.slice[3].u_slice.slot_q[7]$_DFF_P_/SI; 5 of 21546 endpoints miss
                       fail hold/func/FF: -0.042048 ns (at least 0), u_lane3/line_data[14] to u_pair23.u_odd.u_held.bits[14]$_DFF_P_/D; 1580 of 21546 endpoints miss, by 26.39 ns in all
    FAIL  lvs          fail shorts: 3 shorts: _04689_ to net3731 to net3732 to net3744, net2687 to net2688 to net3336 to net3356, net3730 to net3735 to net3746 to the inside of u_lane1
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.075901 ns (at most 0.0476), u_rec_in.slice[2].u_slice.slot_q[38]$_DFF_P_/CLK at 0.514, mean 0.5899; 141 of 1593 port registers over
                       fail slew/func/TT: 66.054 ps (at most 60), u_sample.u_selector.read_index[9]$_DFFE_PP_/CLK; 9 of 10335 pins over
    PASS  drc          3 of 3 items passed, 3082 s
    FAIL  levels       fail spl_lane: no run of its own has judged this GDS
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL spl_top-base (not signed off): 22 passed; failed: macros, lvs, slack, clocks, electrical, levels; open: mutants

Figures (SRAM paths, power and IR drop rest on typical-only SRAM views and
are estimates): 45,729 synthesized and 65,027 placed cells, 72.6%
utilization, 843 mm of wire (102 mm on M7, none above), 0 router and 0
DRC violations, static IR drop 0.68% (supplies ideal at the M7 pin
shapes), 37.9 mW, clock latency 590 ps and skew 144 ps at SS, setup -217.3
ps and hold -54.3 ps; coverage 100% of lines and 99.1% of branches.

Causes
------

- macros, lvs, and most of slack: the top was built on the placed lane's
  views and signed off with the routed lane's. The routed lane's LEF
  blocks M1 to M6 from 0.043 um above its south edge, the placed lane's
  from 1.057 um, so top wires in that strip meet the lane's own metal
  (the short into ``u_lane1``, and the two shorts among top nets, which
  the lane's metal joins). The lane trunk was balanced to the trial
  tree's lane latency, so the lanes are now clocked about 400 ps before
  the top registers that feed them (``u_lane3/core_clk`` at 162 ps
  against ``load_valid`` at 559 ps): setup into the lanes' record pins
  misses and hold out of their line pins into the line pairs misses.
- electrical: the top skips repair after global route, and the line-pair
  and line-output registers in the east column drive their routed wires
  with up to 464 ps of slew.
- clocks: the record-input port registers arrive up to 76 ps before the
  mean (47.6 ps allowed), and 9 register clock pins see up to 66 ps of
  slew at TT (60 allowed).
- levels: the top's macro entry named no report of the lane's own run;
  it now names ``build/signoff/spl_lane-$lane/report.json``. With the
  lane's run OPEN, this check stays open until the lane passes.
- mutants: the tool row that stands in ``signoff/pending``.

Own checks
----------

``scripts/check_scan_shift.py`` on the run's final netlist, with the
lane-11 netlist in each lane: ``spl_top: 41 chains, lengths 48 to 1286,
200 bits each returned, run time 411 s``, ``SCAN SHIFT PASS``.

Next
----

Run top-15 rebuilds the top on the routed lane's views (the default for
``make signoff``), with slew and capacitance repair after global route
(``top_grt_repair.tcl``).
