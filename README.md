# Euphonia-SPL

Euphonia-SPL is a four-lane sample-sort splitter and record classifier in ASAP7 at 1.05 GHz, with 36 SRAMs in four hardened lane partitions under a top. It samples the keys of a pass, sorts the sample, picks 255 splitters and up to `HEAVY_KEYS` (4) heavy keys, and then writes every record of the stream into a 64-byte line of its bucket at four records per cycle.

![spl_top placement density, run top-04](runs/top-04-placed.png)

The picture is the placed top of run top-04 (four lanes stacked north to south, input and sampler column on the west, line arbiters on the east).

## Status

The design is not signed off. Only a `SIGNOFF PASS` from the `signoff` command at every level, together with a pass of every own check in `scripts/`, signs it off. Open items are listed in `signoff/pending`.

Both levels of the base revision are placed on the designed floorplan. The clock trees, routing, GDS, the hand-off views and a full `signoff run` of either level have not been run yet, and the late change (`keyx`) is specified but not built. The RTL is not frozen.

## Targets and results

All targets hold at the SS corner (0.63 V, 100 C) with OCV, and hold is also checked at FF. The table below gives each target against its measured result.

| Target | Value | Measured |
|---|---|---|
| Core clock | 1.05 GHz (0.952 ns), 30 ps setup and 8 ps hold uncertainty | lane +112.0 ps setup after placement (run lane-03); top -13.0 ps WNS, -19.4 ps TNS after placement with setup repair (run top-04), ideal clocks, estimate; no clock tree or hold repair yet |
| Host clock | 400 MHz (2.5 ns), 75 ps setup and 8 ps hold uncertainty | constrained; no host path among the worst of run top-04 |
| Scan shift clock | 100 MHz | constrained (shift-mode SDC); chains not yet stitched |
| Record port (west) | 430 ps input and output delay | constrained; timed with the functional SDC in run top-04 |
| Line port (east) | 620 ps input and output delay | constrained; timed with the functional SDC in run top-04 |
| Skew report port (north) | 1.25 ns input and output delay | constrained; timed with the functional SDC in run top-04 |
| Modes | functional and scan shift, full scan, clock gating | both SDC modes written; scan flops swapped in from the floorplan; 45 clock gates in the lane, 28 in the top |
| Lane outline | near square, 55% starting utilization, M1 to M6 | 150.12 um square, 51.4% at the floorplan, 54.1% placed (run lane-03) |
| Top | M1 to M7, channels between lanes at most 12 um | 218.3 x 656.6 um die, 10.8 um channels; global route with no overflow and no net above M7 (run top-05) |
| Cells | lane about 24,000, top about 15,000 (estimates) | lane 30,845 synthesized, 30,596 placed; top 52,646 synthesized, 56,194 placed (runs lane-03, top-04); the top is over its size ceiling |
| SLVT share | at most 35% of cells | lane 10.6%, top 10.0% of synthesized cells (`make check-vt` on the netlists of runs lane-03 and top-04) |
| Static IR drop | 3% per rail (1% lane, 2% top) | not yet measured |
| Latency | staging SRAM write within 15 cycles of acceptance | 13 edges for every record under back-pressure (`make check-latency`) |
| Throughput | 4.0 records per cycle | 4.00 for random keys with `line_ready` high, 3.55 for a periodic key order (bench runs `test=workload` and `test=periodic`, commit 12f048e) |

Figures of the top rest on the lane's placed views and the typical-only SRAM views, so they are estimates.

## Test

```
make ci
```

This runs the design, bench and mutant checks of `signoff` on both levels, the lane flow through global placement, the early constraint checks on each level, and the floorplan rules on the placed lane. It ends with a line of the form `N passed, N failed`. A run of `.ci/run` on a clean clone of commit d5be5cf took 19.5 minutes on this machine's 15 cores and ended with `4 passed, 0 failed`; the top's mutant draw is open (25 of 30) and listed. The own checks outside CI are run as below, and `make check-faults` runs each of them on a bad input and expects it to fail.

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
