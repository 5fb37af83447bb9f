# Euphonia-SPL

Euphonia-SPL is a four-lane sample-sort splitter and record classifier in ASAP7 at 1.05 GHz, with 36 SRAMs in four hardened lane partitions under a top. It samples the keys of a pass, sorts the sample, picks 255 splitters and up to `HEAVY_KEYS` (4) heavy keys, and then writes every record of the stream into a 64-byte line of its bucket at four records per cycle.

![spl_top routed, run top-14](runs/top-14-routed.png)

The picture is the routed top of run top-14 (218.3 x 656.6 um): the four lane partitions stacked in one column, the west column with the record input, sampler SRAMs and sorter, the east column with the line pairs and line output, and M7 (vertical, pink) the only layer that crosses the lanes. The routed lane is shown in `runs/lane-07-routed.png`.

## Status

The design is not signed off. Only a `SIGNOFF PASS` from the `signoff` command at every level, together with a pass of every own check in `scripts/`, signs it off. Open items are listed in `signoff/pending`.

The RTL of the base revision is frozen at commit e815bcf (specification, section 1.3).

Lane: run lane-11 rebuilt the lane from synthesis and routed it to 0 DRC violations. Its full `signoff run` (base result, without the ECO stage) gave `SIGNOFF OPEN`: 26 checks passed and one item is open, hold -0.5 ps at FF on one scan-shift endpoint, with setup +40.1 ps, static IR drop 0.54% and 0 DRC violations. The scan-input hold miss of run lane-07 is gone. The scripted ECO stage (`make lane-eco`) repairs hold against the sign-off constraints, now at a 2 ps margin; on run lane-11 its detailed route stopped on a pin without an access point (DRT-1231) on nets it had not touched, so the lane of record is the unrepaired base result.

Top: run top-14 is the first routed top: placement with the skew pins at the west end of the north edge and the port buffers moved beside their pins, clock tree, global route with no overflow and nothing above M7, detailed route to 0 violations in 67 minutes, and GDS with the lane's GDS merged. Its full `signoff run` gave `SIGNOFF FAIL`: drc, routing, ir drop (0.68%), equivalence, gate simulation and 17 more passed; macros, lvs (3 shorts), slack (setup -217.3 ps, hold -54.3 ps), clocks (port skew and clock pin slew), electrical (334 slew misses) and levels failed, and mutants stands on its tool row. Most of these come from building the top on the placed lane's trial views and signing it off with the routed lane's (run record `runs/top-14-route.rst`). Run top-15 rebuilt the top on the routed lane's views (lane trunk balanced to the routed lane's latency, no global-route overflow); its detailed route was stopped by the kernel for lack of memory when a CI run started beside it, so it has no routed database yet. The late change (`keyx`) is specified but not built.

## Targets and results

All targets hold at the SS corner (0.63 V, 100 C) with OCV, and hold is also checked at FF. The table below gives each target against its measured result. Figures are the sign-off command's own where a run's sign-off is named, and the flow's where it says so. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Value | Measured |
|---|---|---|
| Core clock | 1.05 GHz (0.952 ns), 30 ps setup and 8 ps hold uncertainty | lane: setup +40.1 ps at SS, hold -0.5 ps at FF (one scan-shift endpoint), clock latency 327 ps and skew 56.5 ps at SS, clock pin slew 54.65 ps at TT (run lane-11, commit 585399a); top: setup -217.3 ps into the lanes' record pins, hold -54.3 ps at SS and -42.0 ps at FF, clock latency 590 ps and skew 144 ps at SS, clock pin slew 66.1 ps at TT (run top-14, commit 270e52c, on the routed lane's views while built on the placed lane's); flat timing of the hierarchy -342.4 ps setup, -106.3 ps hold (run top-14 with run lane-11) |
| Host clock | 400 MHz (2.5 ns), 75 ps setup and 8 ps hold uncertainty | top: setup +830.8 ps at SS on the worst host-clock path (`skew_ready` in), run top-14 sign-off |
| Scan shift clock | 100 MHz | lane: setup +5,388 ps at SS in shift mode (run lane-11); top: +5,188 ps (run top-14); every chain shifts through in simulation: 8 lane chains of 1,042 and 1,043 flops (run lane-07 netlist), and 41 top chains of 48 to 1,286 flops with the lane netlist in each lane (`scripts/check_scan_shift.py` on the run top-14 and lane-11 netlists, 411 s) |
| Record port (west) | 430 ps input and output delay | constrained with the specification's budget and timed in the run top-14 sign-off; the port paths were not read apart from the worst paths, which are internal |
| Line port (east) | 620 ps input and output delay | line outputs -17.7 ps at SS after the top's clock tree, flow estimate (run top-14); not read apart in sign-off |
| Skew report port (north) | 1.25 ns input and output delay | `skew_ready` paths +830.8 ps at SS (run top-14 sign-off) |
| Modes | functional and scan shift, full scan, clock gating | both modes timed in the sign-off runs of both levels (runs lane-11 and top-14); every flop on a chain, chains never mix clocks; 45 clock gates in the lane, 33 in the top |
| Lane outline | near square, 55% starting utilization, M1 to M6 | 150.12 um square, 51.4% at the floorplan, 58.7% routed (run lane-11) |
| Top | M1 to M7, channels between lanes at most 12 um | 218.3 x 656.6 um die, 10.8 um channels, 72.6% utilization routed, 843 mm of wire and none above M7, 0 DRC violations (run top-14) |
| Cells | lane about 24,000, top about 15,000 (estimates) | lane 30,845 synthesized, 38,444 placed with its hold buffers (run lane-11); top 45,729 synthesized, 65,027 placed with 11,453 hold buffers (run top-14) |
| SLVT share | at most 35% of cells | lane 6.2% of 38,444 cells, top 8.3% of 65,027 (`scripts/check_vt.py` on the final netlists of runs lane-11 and top-14) |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.54% (run lane-11), top 0.68% with ideal supplies at its M7 pin shapes (run top-14); estimates, since the SRAM powers are the specification's |
| Latency | staging SRAM write within 15 cycles of acceptance | 13 edges for every record under back-pressure (`make check-latency`) |
| Throughput | 4.0 records per cycle | 4.00 for random keys with `line_ready` high, 3.55 for a periodic key order (bench runs `test=workload` and `test=periodic`, commit e815bcf) |

Figures that rest on the SRAMs' typical-only views (their paths, power and IR drop) are estimates.

## Test

```
make ci
```

This runs the design, bench, coverage and mutant checks of `signoff` on both levels, the lane flow through global placement, the early constraint checks on each level, and the floorplan rules on the placed lane. It ends with a line of the form `N passed, N failed`. A run of `.ci/run` on a clean clone of commit 6c080bd took 16 minutes on this machine's 15 cores and ended with `4 passed, 0 failed`; the top's mutant draw is open (25 of 30) and listed. Beside it, an 8-thread detailed route of the top (21 GB) was stopped by the kernel for lack of memory, so CI and a top route do not fit on this machine together. The own checks outside CI are run as below, and `make check-faults` runs each of them on a bad input and expects it to fail.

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
