# Euphonia-SPL

Euphonia-SPL is a four-lane sample-sort splitter and record classifier in ASAP7 at 1.05 GHz, with 36 SRAMs in four hardened lane partitions under a top. It samples the keys of a pass, sorts the sample, picks 255 splitters and up to `HEAVY_KEYS` (4) heavy keys, and then writes every record of the stream into a 64-byte line of its bucket at four records per cycle.

![spl_lane routed, run lane-05](runs/lane-05-routed.png)

The picture is the routed lane partition of run lane-05 (four staging SRAMs along the south edge, the tree SRAMs and the bucket-count register file along the north, classification logic between them). The placed top is shown in `runs/top-04-placed.png`.

## Status

The design is not signed off. Only a `SIGNOFF PASS` from the `signoff` command at every level, together with a pass of every own check in `scripts/`, signs it off. Open items are listed in `signoff/pending`.

The RTL of the base revision is frozen at commit e815bcf (specification, section 1.3). The lane has been taken to GDS and through a full `signoff run` (run lane-05): every check passed except electrical (seven scan outputs without a buffer), hold (-8.2 ps on 21 SRAM data inputs at FF), clock pin slew at TT (102.7 ps against 60 ps on nine pins) and static IR drop (1.96% against 1%). A scripted ECO stage on the routed lane (`flow/scripts/eco.tcl`, `make lane-eco`) is written for the first three (output buffers, own leaf buffers for the slow clock pins, hold repair on extracted parasitics); its first run (lane-06) stopped in detailed routing on a pin without an access point (DRT-1231) on an untouched net, so its effect is not yet measured. The IR drop needs a stronger grid over the lane's macros and a new lane run. The top (run top-08) has its clock tree, built with an own trunk to the lane clock pins, and a global route with no overflow, and its global-route repair was stopped at the end of the session; its full `signoff run` has not been made yet. A partial run on its clock-tree database passed placement, grid, equivalence, structure, crossings and size, and found the top floorplanned with the placed lane's LEF, which the routed lane replaced. The late change (`keyx`) is specified but not built.

## Targets and results

All targets hold at the SS corner (0.63 V, 100 C) with OCV, and hold is also checked at FF. The table below gives each target against its measured result. Lane figures are the sign-off command's own, from run lane-05 (the flow of commit 27949c2 with the final supply connection of commit 8940ad6, before the ECO).

| Target | Value | Measured |
|---|---|---|
| Core clock | 1.05 GHz (0.952 ns), 30 ps setup and 8 ps hold uncertainty | lane: setup +54.7 ps at SS, hold -8.2 ps at FF (21 SRAM inputs), clock latency 327 ps and skew 71 ps at SS (run lane-05); top: mean register arrival 582 ps at SS with the own lane trunk, against 1,005 ps when balanced to the lanes by the tree builder (run top-07); hold repaired after the tree with 10,464 buffers (run top-08), not yet signed off |
| Host clock | 400 MHz (2.5 ns), 75 ps setup and 8 ps hold uncertainty | constrained (functional and shift SDC); not yet timed on a routed top |
| Scan shift clock | 100 MHz | lane: setup +5,421 ps at SS in shift mode (run lane-05); 8 chains of 1,042 and 1,043 flops shift through in simulation (`make check-scan-shift` on the run lane-05 netlist); top: 8 core chains of 1,285 and 1,286 flops and a host chain of 48 (run top-08) |
| Record port (west) | 430 ps input and output delay | constrained with the specification's budget; not yet timed on a routed top |
| Line port (east) | 620 ps input and output delay | constrained with the specification's budget; not yet timed on a routed top |
| Skew report port (north) | 1.25 ns input and output delay | constrained with the specification's budget; not yet timed on a routed top |
| Modes | functional and scan shift, full scan, clock gating | both modes timed in the lane's sign-off run (run lane-05); every flop on a chain, chains never mix clocks; 45 clock gates in the lane, 33 in the top |
| Lane outline | near square, 55% starting utilization, M1 to M6 | 150.12 um square, 51.4% at the floorplan, 58.7% routed (run lane-05) |
| Top | M1 to M7, channels between lanes at most 12 um | 218.3 x 656.6 um die, 10.8 um channels; global route of run top-08 with no overflow and nothing above M7; not yet routed in detail |
| Cells | lane about 24,000, top about 15,000 (estimates) | lane 30,845 synthesized, 38,281 placed with 5,709 hold buffers (run lane-05); top 45,737 synthesized (commit e815bcf); the size check counts 45,729 and passes |
| SLVT share | at most 35% of cells | lane 6.2% of the routed netlist (`make check-vt`, run lane-05); top not yet routed |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 1.96% VDD, 1.91% VSS at the level-6 register file (run lane-05), over its 1%; top not yet routed |
| Latency | staging SRAM write within 15 cycles of acceptance | 13 edges for every record under back-pressure (`make check-latency`) |
| Throughput | 4.0 records per cycle | 4.00 for random keys with `line_ready` high, 3.55 for a periodic key order (bench runs `test=workload` and `test=periodic`, commit e815bcf) |

Figures that rest on the SRAMs' typical-only views (their paths, power and IR drop) are estimates.

## Test

```
make ci
```

This runs the design, bench, coverage and mutant checks of `signoff` on both levels, the lane flow through global placement, the early constraint checks on each level, and the floorplan rules on the placed lane. It ends with a line of the form `N passed, N failed`. A run of `.ci/run` on a clean clone of commit 122950a took 23 minutes on this machine's 15 cores and ended with `4 passed, 0 failed`; the top's mutant draw is open (25 of 30) and listed. The own checks outside CI are run as below, and `make check-faults` runs each of them on a bad input and expects it to fail.

| Target | Check |
|---|---|
| `make check-floorplan` | Floorplan rules on the placed lane (also `check-floorplan-top`) |
| `make check-vt` | SLVT share of each level's netlist |
| `make check-xprop` | No unknown control output after both resets, in Icarus |
| `make check-latency` | Every record written to staging within 15 cycles under back-pressure |
| `make check-scan-shift` | A pattern shifted through every scan chain of the final netlists, in Icarus |
| `make check-flat-timing` | The top with the lane netlists and SPEF in all four lanes, at SS and FF, in both modes |

`make signoff` builds both levels to GDS from the committed files (each flow stage again only where the content of its inputs changed), runs the full `signoff run` of the lane and then of the top, and then every own check, and reports each. It takes several hours and runs outside CI. `make handoff` gathers the GDS, netlist, SPEF and SDC of both levels and the lane's LEF and Liberty views under `build/handoff`.

## Tools

The project uses the installed tools below.

| Tool | Use |
|---|---|
| `signoff` | Sign-off of each level. Only `SIGNOFF PASS` is signed off |
| OpenROAD and OpenROAD-flow-scripts | Floorplan, placement, clock tree, routing, floorplan checks |
| Yosys with `read_slang` | Synthesis and elaboration for the own checks |
| Verilator | Testbench runs of `signoff` |
| Icarus Verilog | Four-state reset and latency simulations |
| KLayout | GDS, DRC and pictures |
| Python 3 | Own checks |

`.ci/run` installs any of Verilator, Yosys, Icarus Verilog, KLayout and Python 3 that is missing from the Debian packages, and stops with an error if OpenROAD or `signoff` is missing.

## Repository layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL: `common/` wrappers, `lane/`, `top/`, `macros/` SRAM models |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | Flow settings, hook scripts and `flow.mk` |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `scripts/` | Own checks (floorplan rules, SLVT share, four-state reset, latency, scan shift, flat timing) |
| `tests/` | Benches of the own checks and their bad inputs under `tests/cases/` |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `.ci/run` | Continuous integration entry |
