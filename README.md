# Euphonia-SPL

Euphonia-SPL is a four-lane sample-sort splitter and record classifier in ASAP7, running at 1.05 GHz with 36 SRAMs in about 111,000 cells. It samples the keys of a pass, sorts the sample, picks 255 splitters and up to eight heavy keys, and then writes every record of the stream into a 64-byte line of its bucket at four records per cycle.

<!-- ![spl_top layout](runs/spl_top_layout.png) -->
The layout picture will be added from `runs/` once the top is routed.

## Status

The design is not signed off. Only a `SIGNOFF PASS` from the `signoff` command at every level, together with a pass of every own check in `scripts/`, signs it off. Open items are listed in `signoff/pending`.

## Targets and results

All targets hold at the SS corner (0.63 V, 100 C) with OCV, and hold is also checked at FF. The table below gives each target against its measured result.

| Target | Value | Measured |
|---|---|---|
| Core clock | 1.05 GHz (0.952 ns), 30 ps setup and 8 ps hold uncertainty | not yet measured |
| Host clock | 400 MHz (2.5 ns), 75 ps setup and 8 ps hold uncertainty | not yet measured |
| Scan shift clock | 100 MHz | not yet measured |
| Record port (west) | 430 ps input and output delay | not yet measured |
| Line port (east) | 620 ps input and output delay | not yet measured |
| Skew report port (north) | 1.25 ns input and output delay | not yet measured |
| Modes | functional and scan shift, full scan, clock gating | not yet measured |
| Lane outline | near square, 55% starting utilization, M1 to M6 | not yet measured |
| Top | M1 to M7, channels between lanes at most 12 um | not yet measured |
| SLVT share | at most 35% of cells | not yet measured |
| Static IR drop | 3% per rail (1% lane, 2% top) | not yet measured |
| Latency | staging SRAM write within 15 cycles of acceptance | not yet measured |
| Throughput | 4.0 records per cycle | not yet measured |

## Test

```
make ci
```

This runs the design and bench checks of `signoff` on both levels, the lane flow through global placement, the early constraint checks on each level, and the floorplan rules on the placed lane. It ends with a line of the form `N passed, N failed`. The own checks outside CI are run as below, and `make check-faults` runs each of them on a bad input and expects it to fail.

| Target | Check |
|---|---|
| `make check-floorplan` | Floorplan rules on the placed lane (also `check-floorplan-top`) |
| `make check-vt` | SLVT share of each level's netlist |
| `make check-xprop` | No unknown control output after both resets, in Icarus |
| `make check-latency` | Every record written to staging within 15 cycles under back-pressure |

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
| `scripts/` | Own checks (floorplan rules, SLVT share, four-state reset, latency) |
| `tests/` | Benches of the own checks and their bad inputs under `tests/cases/` |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `.ci/run` | Continuous integration entry |
