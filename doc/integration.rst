.. ============================================================================
.. integration.rst
.. Notes for chip integration
.. ============================================================================

=====================================
Euphonia-SPL Integration Notes
=====================================

1. Block
========

Euphonia-SPL is a hardened block (``spl_top``) that holds four copies of the
lane partition ``spl_lane`` and 36 SRAM macros of the ASAP7 PDK. It serves one
DDR5-8400 channel at four records per cycle on the core clock. The ports and
their behaviour are given in the Euphonia-SPL Interface Description. This
note covers what the surrounding chip must provide.

2. Ports and budgets
====================

The interfaces are grouped by edge as below. Budgets are input and output
delays, counted from the mean clock arrival at the port registers.

========== ====== ========= ======== =============================================
Prefix     Edge   Clock     Budget   Notes
========== ====== ========= ======== =============================================
rec\_      west   core_clk  430 ps   Registered at the pin
line\_     east   core_clk  620 ps   line_ready reaches the output buffer enables
skew\_     north  host_clk  1.25 ns  skew_ready reaches the output register enables
scan\_     south  -         -        Shift mode only, with test_mode
========== ====== ========= ======== =============================================

``line_ready`` and ``skew_ready`` are the only budgeted inputs with logic
between the pin and a register. The source of ``line_ready`` must meet the
620 ps budget with that logic in mind, because it pops the output buffer in
the cycle in which it is seen.

3. Clocks
=========

The block has two clocks, which are asynchronous to each other. The core
clock enters at mid-height on the west edge and the host clock on the north
edge.

========== ========= ============================ ===========================
Clock      Period    Uncertainty (setup, hold)    Shift mode
========== ========= ============================ ===========================
core_clk   0.952 ns  30 ps, 8 ps                  10 ns
host_clk   2.5 ns    75 ps, 8 ps                  10 ns
========== ========= ============================ ===========================

4. Resets
=========

``core_rst_n`` and ``host_rst_n`` are asynchronous, active-low inputs. Each
enters a three-flop synchronizer in its own domain, and either can be
asserted alone. A core reset loses the records and lines in flight and
returns the threshold, the seed and the heavy-key table to their reset
values, but keeps the splitters. A host reset alone loses no report, because
reports not yet taken are sent again.

5. Modes and scan
=================

The functional mode has ``scan_en`` and ``test_mode`` at 0, and the shift
mode has both at 1, with both clocks at 10 ns. In test mode the reset pins
drive the logic directly, so scan controls them. There are 41 chains, and no
chain mixes clock domains. The chains are mapped to the scan ports as below.

======================== ===============================
Scan ports               Chains
======================== ===============================
scan_in[7:0]             Top, core clock
scan_in[8]               Top, host clock
scan_in[9+8k+7:9+8k]     Lane ``k`` (k = 0 to 3)
======================== ===============================

6. Power
========

Static IR drop is limited to 3% on each rail. The limit is divided as 1%
inside a lane and 2% in the top, because the two drops add. The lanes route
on M1 to M6 and bring their supply pins out on M6 straps, and the top routes
on M1 to M7 and joins the lanes from M7 straps. Drop is computed with the
SRAM powers below.

=================== ======= ============
Macro               Count   Power each
=================== ======= ============
fakeram_256x128     16      3.0 mW
fakeram_256x64      4       1.5 mW
fakeram7_128x64     4       1.5 mW
fakeregfile_64x64   8       1.5 mW
fakeregfile_128x64  4       1.5 mW
=================== ======= ============

7. Hand-off views
=================

Every level is delivered in both revisions (``base`` and ``keyx``), which
share the outline and every pin. The views for each level are:

- GDS of the routed layout,
- LEF abstract,
- Liberty timing model at the slow and fast corners,
- gate-level netlist,
- SPEF at each corner,
- SDC for the functional and shift modes.

The SRAM timing views of the PDK are typical only, so every figure that rests
on them is an estimate.

8. Source obligations
=====================

The source of records and configuration words must keep the rules below.

- Follow every stopping word (SAMPLE_START, SAMPLE_END, FLUSH) with one beat
  that it does not need, normally a NOP configuration beat. The block
  discards that beat.
- Send a FLUSH before any change of splitters or heavy keys, and at the end
  of every classify pass.
- Load all 255 splitters after power-up, because a reset does not clear them.
- Write reserved bits of configuration words as 0.
- Take skew reports on the host side. A flush completes only when every
  skewed bucket of the pass has been delivered, so a host that never raises
  ``skew_ready`` stops the record input at the next flush.
