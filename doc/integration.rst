.. ============================================================================
.. integration.rst
.. Notes for chip integration
.. ============================================================================

=====================================
Euphonia-SPL Integration Notes
=====================================

1. Block
========

Euphonia-SPL is delivered as the hardened block ``spl_top``, which holds
four copies of the hardened lane partition ``spl_lane`` (``u_lane0`` to
``u_lane3``) and 36 SRAM macros of the ASAP7 PDK. It takes four records per
cycle on the core clock, which serves one DDR5-8400 channel. The behaviour
at the ports is given in the Euphonia-SPL Interface Description, and the
floorplan, clocking and constraints in the Euphonia-SPL Implementation.

The outlines and layers of the two levels are listed below.

=========== ===================== ============== ====================
Level       Die (um)              Signal layers  Supply pins
=========== ===================== ============== ====================
spl_top     218.268 x 656.64      M1 to M7       M7 straps
spl_lane    150.12 x 150.12       M1 to M6       M6 straps
=========== ===================== ============== ====================

The revision ``keyx`` keeps the outline and every pin of the base
revision at both levels. The delivered base revision is the lane of its
second ECO round (flow variant ``eco2``) and the closed top built on it
(``make top-eco-vt``, flow variant ``eco-vt``), whose GDS holds that lane's
GDS. The keyx revision is the lane variant ``keyx-eco2`` and the top
variant ``keyx-eco-vt``, in the floorplan of the base's closed top. The
figures in these notes name the run that made them. Section 10 lists what
is open.

2. Ports and budgets
====================

The top ports are grouped by interface below. A budget is the input or
output delay outside the block, counted from the mean clock arrival at the
port registers, with a minimum of 0. Every input is driven by a
BUFx2_ASAP7_75t_R and every output drives 5 fF in the constraints.

================================================ ====== ========= ========= ==========
Ports                                            Edge   Clock     Budget    Shift mode
================================================ ====== ========= ========= ==========
rec_valid, rec_data[511:0], rec_keep[3:0],       west   core_clk  430 ps    4 ns
rec_cfg, rec_ready
line_valid, line_data[511:0], line_bucket[7:0],  east   core_clk  620 ps    4 ns
line_lane[1:0], line_fill[1:0], line_ready
skew_valid, skew_data[63:0], skew_ready          north  host_clk  1,250 ps  4 ns
scan_in, scan_out, core chains (all but bit 8)   south  core_clk  50 ps     4 ns
scan_in[8], scan_out[8], host chain              north  host_clk  1,000 ps  4 ns
core_clk, core_rst_n                             west   -         -         -
host_clk, host_rst_n                             north  -         -         -
scan_en, test_mode                               south  -         -         -
================================================ ====== ========= ========= ==========

Every budgeted port is registered at the pin except ``line_ready`` and
``skew_ready``. Each of these pops its own output buffer in the cycle in
which it is seen and reaches only that buffer's valid logic, so its source
must meet the budget with that logic behind the pin. The scan ports carry
data only in the shift mode. Their functional budgets are nominal and keep
their hold checks.

Inside the top each lane port meets a register next to the lane, and the
register-to-register path of 922 ps is split between the two sides. The
lane SDC carries the outside part (Euphonia-SPL Implementation, section
5.3).

3. Clocks and latency
=====================

The two clocks are asynchronous to each other. Both run at 10 ns in the
shift mode.

========== ========= =================== ==================================
Clock      Period    Uncertainty         Pin
                     (setup, hold)
========== ========= =================== ==================================
core_clk   952 ps    30 ps, 8 ps         Middle of the west edge, at both
                                         levels
host_clk   2,500 ps  75 ps, 8 ps         North edge of the top
========== ========= =================== ==================================

The table below gives the mean clock arrival at the registers from the
clock pin, with the clock tree built, as the sign-off command measured it.
The port budgets count from this arrival, so an integrator who balances
the block against other logic should take it as the block's insertion
delay.

========== ========= ========= ========= ========= ============================
Level      Clock     SS        TT        FF        Run
========== ========= ========= ========= ========= ============================
spl_lane   core_clk  329 ps    245 ps    199 ps    lane-19
spl_top    core_clk  517 ps    401 ps    337 ps    top-32 (1)
spl_top    host_clk  210 ps    151 ps    118 ps    top-32 (1)
========== ========= ========= ========= ========= ============================

(1) The closed top of run top-32, whose logic differs from the RTL in one
sampler (section 10); run top-33, made with the mended scan reorder, has
not reached sign-off.

The lane's clock skew is 93.6 ps and its port registers lie within 28.8 ps
of the mean at SS (run lane-19). The top's clock skew is 215.8 ps at SS,
and its port registers lie within 34.8 ps of the mean, against the 47.6 ps
allowed (run top-32's closed top, ``runs/top-32-route.rst``).
The lane trunk inside the
top is balanced against the lane views' insertion delay, so the lanes stay
on the top's tree and need no clock of their own.

4. Resets
=========

``core_rst_n`` and ``host_rst_n`` are active low and asynchronous to their
clocks. Each must be held low for at least two cycles of its clock. Each
enters a three-flop synchronizer in its own domain, and the logic behind it
is reset synchronously. The port registers (``rec_ready``, ``line_valid``,
``skew_valid``) are cleared from the second stage and all other logic from
the third, so no port accepts or offers a transfer while the logic behind
it is in reset. In test mode the reset pin drives the logic directly.

Either reset can be asserted alone. A core reset loses the records and
lines in flight and returns the threshold, the seed, the key format and the
heavy-key table to their reset values, but keeps the splitters, except a
splitter load in flight (Euphonia-SPL Interface Description, section 10.1).
Reports of the pass not yet taken are not sent again. A host reset alone
loses no report, because the reports not yet taken are sent again after
the handshake across the skew FIFO.

The constraints bound each reset pin to one period of its clock (952 ps
and 2,500 ps, 10 ns in the shift mode) with no hold check. The lane's
``core_rst_n`` is synchronous and comes from the top, with a 400 ps budget
outside the lane.

5. Scan
=======

In the functional mode ``scan_en`` and ``test_mode`` are 0, and in the
shift mode both are 1. Every flop is on a scan chain, every clock gate is
open while ``scan_en`` is 1, and no chain mixes the two clocks. The chains
are mapped to the scan ports as below, and ``scan_out`` has the same
numbering.

======================== ================== ==========
Scan ports               Chains             Clock
======================== ================== ==========
scan_in[7:0]             Top core chains    core_clk
scan_in[8]               Top host chain     host_clk
scan_in[9+8k+7:9+8k]     Lane ``k`` chains  core_clk
======================== ================== ==========

Every scan flop of ASAP7 has an inverting output, so each stage inverts. A
chain of odd length returns its input inverted at ``scan_out`` and a chain
of even length returns it unchanged. In run top-32 the top's nine chains
hold 1,288 or 1,289 core-clock flops and 48 host-clock flops, and each
lane's eight chains 1,042 or 1,043 (stitch step of runs top-31, whose
placement run top-32 kept, and lane-19), and a pattern shifted through
every one of the 41 chains in simulation on the finish-stage netlist of
run top-32 with the netlist of run lane-19 in each lane
(``make check-scan-shift``). The stitch step
prints the chain lengths of each build in its flow log.

6. Power
========

The block has one supply, ``VDD`` and ``VSS``. The top brings its supply
pins out on vertical M7 straps (0.544 um wide at a 10.8 um pitch), and the
lanes bring theirs out on M6 straps (0.288 um at 5.4 um) that the top's M7
straps join. The top's M5 and M6 straps stop at the lane edges, so only M7
crosses a lane.

The static IR-drop limit of 3% on each rail is divided between the levels,
because their drops add. The SRAM powers of the specification are used
(3 mW for each fakeram_256x128 and 1.5 mW for each other SRAM).

========== ======== ================= ================================
Level      Limit    Measured          Run
========== ======== ================= ================================
spl_lane   1%       0.54% (3.42 mV)   lane-19
spl_top    2%       0.90% (5.67 mV)   top-20 (an earlier top), VSS,
                                      with ideal supplies at its 20 M7
                                      pin shapes a rail; not measured on
                                      run top-31
Both       3%       1.44% (sum)
========== ======== ================= ================================

The top's figure takes ideal supplies at its M7 pins, so the drop of the
chip's grid up to those pins comes on top of it.

7. Hand-off views
=================

``make handoff REVISION=base`` (or ``keyx``) gathers the views of one
revision under ``build/handoff/REVISION``. It starts no flow stage and no
sign-off run. It stops before writing anything when an input is missing,
and lists every missing file. It also stops when the sign-off run that
supplies the SPEF did not read the same database, when a delivered file
differs from the one that run read, or when a lane view is older than the
lane database. The views and their sources are listed below.

============================== ==============================================
File (under spl_lane/ and      Source
spl_top/)
============================== ==============================================
LEVEL.gds                      Final GDS of the flow. The top's holds the
                               four lanes merged from the lane's GDS
spl_lane.lef                   Abstract of the routed lane
spl_lane_SS.lib, _TT, _FF      Timing model of the routed lane, one corner
                               a run, from its own parasitics
LEVEL.v                        Final netlist of the flow
LEVEL_SS.spef, _TT, _FF        Sign-off extraction of the final database
LEVEL_func.sdc, _shift.sdc     Sign-off constraints resolved at SS
timing/LEVEL_MODE_CORNER.rpt   OpenSTA reports at SS and FF in both modes
============================== ==============================================

Beside them, ``sources.txt`` names the origin of each view,
``timing_summary.txt`` gives the worst slack of every report, and
``SHA256SUMS`` holds a checksum of every file. Each revision takes the
lane and top named in section 1, with the sign-off runs that ``make
signoff`` writes (``build/signoff/spl_lane-eco2`` and
``build/signoff/spl_top-eco-vt`` for the base, ``build/signoff/spl_lane-keyx``
and ``build/signoff/spl_top-keyx`` for keyx). Another run can be named
with ``HANDOFF_LANE_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``.

The corners are those of the kit's Liberty, listed below.

======= ========= ============= ===========================================
Corner  Supply    Temperature   Used for
======= ========= ============= ===========================================
SS      0.63 V    100 C         Setup, the targets of the specification
TT      0.70 V    25 C          Clock pin slew, views only
FF      0.77 V    0 C           Hold
======= ========= ============= ===========================================

The SPEF files are taken from the sign-off run and are not extracted
again. The kit has one set of extraction rules, so the three files of a
level hold the same extraction. The top's SPEF covers the top's own nets,
and the lanes are annotated by the lane's SPEF, read once for each lane
instance, or by the lane's Liberty.

The hand-off SDC stands alone. The sign-off constraints place each port
delay against the mean clock arrival at the registers, which they measure
as they are read. The hand-off SDC is written with OpenSTA's ``write_sdc``
after those constraints were read on the delivered netlist with its SS
parasitics and propagated clocks, so every port delay is a number against
the clock pin of one register (``-reference_pin``) whose arrival at SS is
nearest the mean. Times are in ps and capacitance in fF, as in the kit's
Liberty. ``make handoff`` checks that the SDC reads no file and that it
gives the same report and the same slack at every endpoint at SS as the
sign-off constraints.

The timing reports come from one OpenSTA run for each level, mode and
corner, on the delivered netlist and SPEF of that corner and the sign-off
constraints. The top is timed with the lane's Liberty at the same corner.
The sign-off command reads the database in OpenROAD instead and can pick
another reference register for the port budgets, so its slack can differ
from these reports, on port paths most. The sign-off figures in sections
3, 6 and 10 are the figures of record.

The keyx top has not been built on the current flow, so ``make handoff
REVISION=keyx`` stops on its missing inputs.

No abstract (LEF or Liberty) of ``spl_top`` is delivered. The revision
``keyx`` takes its lane's second ECO round (run lane-keyx-04) and its
top's first ECO round (run top-keyx-01, not signed off).

8. Estimates
============

All SRAMs are the kit's fake memories, which have typical timing views
only. They are read at every corner with a 10% derate, twice that of the
cells. Every figure that rests on their timing is therefore an estimate:
the slack of paths to and from an SRAM, the lane Liberty arcs that pass
through one, and every timing figure of the top, which rests on the lane's
views. The IR-drop figures are estimates too, since they rest on the SRAM
powers of the specification rather than on a model.

9. Source obligations
=====================

The source of records and configuration words must keep the rules below.

- Follow every stopping word (SAMPLE_START, SAMPLE_END, FLUSH) with one beat
  that it does not need, normally a NOP configuration beat. The block
  discards that beat.
- Send a FLUSH before any change of splitters or heavy keys, and at the end
  of every classify pass.
- Load all 255 splitters after power-up, because a reset does not clear them,
  and again after a core reset during a splitter load.
- Write reserved bits of configuration words as 0.
- Take skew reports on the host side. A flush completes only when every
  skewed bucket of the pass has been delivered, so a host that never raises
  ``skew_ready`` stops the record input at the next flush.

10. Open items
==============

The items below stand in the project's open list and in the README, with
the figures of the latest run that measured each.

====================== =====================================================
Item                   State
====================== =====================================================
Base top               Run top-32 (``make top-eco-vt`` on the lane of run
                       lane-19, both ECO rounds and the swaps) read setup
                       +3.0 ps at SS, port skew 34.8 ps and 0 routing and
                       DRC violations in its sign-off run, which failed
                       on hold (-9.8 ps at FF on 11 scan inputs of slice
                       3) and on sampler 3's logic, changed by the tree
                       stage's scan reorder. Run top-33, with the reorder
                       mended, had not reached sign-off. The hand-off
                       views of the base top are those of that closure
                       once it completes
Flat timing            Fails on run top-32's closed top with run lane-19:
                       setup -19.8 ps at SS into lane 3's
                       ``word_data[102]``, hold -9.8 ps at FF (the scan
                       inputs above)
Shift-mode port hold   The hand-off timing reports (OpenSTA) of an earlier
                       top read hold misses of up to -7.3 ps at FF on input
                       ports in shift mode (``line_ready``, ``rec_data``),
                       where sign-off in OpenROAD passed; the two pick their
                       reference register for the port budgets apart. Not
                       read on the current layout
Throughput             Periodic key orders run at 0.9 to 3.5 records per
                       cycle, against four (Euphonia-SPL Specification,
                       section 6.5)
Revision keyx          The keyx lane was made in the floorplan of run
                       lane-19 as far as global route (run lane-keyx-08)
                       and is made again from its tree stage with the
                       mended scan reorder; the keyx top has not been
                       built on the current flow
====================== =====================================================
