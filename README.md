# Euphonia-SPL

Euphonia-SPL is a four-lane sample-sort splitter and record classifier in ASAP7 at 1.05 GHz, with 36 SRAMs in four hardened lane partitions under a top. It samples the keys of a pass, sorts the sample, picks 255 splitters and up to `HEAVY_KEYS` (4) heavy keys, and then writes every record of the stream into a 64-byte line of its bucket at four records per cycle.

![spl_top closed, run top-32](runs/top-32-routed.png)

The picture is the placement density of run top-32's closed top (218.3 x 656.6 um), after both ECO rounds and the threshold-voltage swaps: the four lane partitions stacked in one column, the west column with the record input, sampler SRAMs and sorter, the east column with the line pairs and line output, and M7 the only layer that crosses the lanes. The clock nets of run top-32's finished top, with those that join the two columns through the channels between the lanes, are shown in `runs/top-32-clocks.png`. The routed lane is shown in `runs/lane-17-routed.png` (runs lane-18 and lane-19 repeat run lane-17 count for count).

## Status

The design is not signed off. `make signoff` builds the base lane, the closed base top on it (`make top-eco-vt`), both keyx levels and every own check, and it has not completed end to end; the hand-off (`make handoff`) delivers what it builds. The state of each level on the committed flow is below, and each miss stands in `signoff/pending` with its figure and cause.

The base lane is signed off: run lane-19, made from an empty build by `make lane-views` and `make signoff-lane` at commit d03cd4a, gave `SIGNOFF PASS` (29 checks): setup +43.7 ps at SS, hold +0.06 ps at FF, port skew 28.8 ps, clock pin slew 50.3 ps at TT, static IR drop 0.54%, 0 DRC violations (record `runs/lane-19-rebuild.rst`). Each of its figures equals those of runs lane-17 and lane-18 (`runs/lane-18-rebuild.rst`).

The base top is not signed off. Run top-32 is `make top-eco-vt` on the views of run lane-19, made again from the tree stage with commits 9f66262 to 1884670 and taken through both ECO rounds and the threshold-voltage swaps (record `runs/top-32-route.rst`). Against run top-31 the tree stage moves the distant loads of an upper tree buffer onto a buffer of their own (`flow/scripts/top_clock_split.tcl`), the global route's repair cuts wires to at most 100 um, the first ECO round keeps its route off a lane edge where the route stage met it (`flow/scripts/top_eco_keepouts.tcl`), and the second hangs late port-register leaves on a nearby leaf at the mean (`flow/scripts/top_eco_late_ports.tcl`) and buffers a net that the route stage shorted against a lane at its outer corner (`flow/scripts/top_eco_edge_nets.tcl`). Its full sign-off run (`make signoff-top`) gave `SIGNOFF FAIL`: setup +3.0 ps at SS, port skew 34.8 ps, clock pin slew 39.2 ps, electrical, routing, drc and lvs pass, but hold misses by 9.8 ps at FF on 11 endpoints (scan inputs of slice 3's record registers, whose launch and capture leaves come 84 ps apart), and the logic of sampler 3 differs from the RTL: the tree stage's scan reorder had moved the input of a repair buffer that fed both a scan-out port's buffer and a gate of the sampler, so equiv, rtl and the gate-level workload test fail, and power and IR drop, which run on that test, stop. Commit f6c5777 mends the reorder, and commit 5f125b7 moves the late-port and corner-buffer patches into the first ECO round beside the keep-outs (`flow/scripts/top_eco_round1.tcl`), so that the second round repairs hold on sign-off's extraction of the clock nets that they change. Run top-33 makes the top again from the tree stage with both (its tree stage passes equiv), and run lane-20 makes the lane again from the tree stage, where the mended reorder picks the same pins as before (record `runs/top-33-rebuild.rst`). Run top-33 is routed (1 M6 short at lane 1's west edge, which its first ECO round keeps clear and buffers round) and extracted; its ECO rounds, swaps and sign-off remain. Run lane-20 has repeated run lane-19's counts through its first ECO round; its second round and views remain.

Neither keyx level is signed off on the current flow. The keyx lane of run lane-keyx-08 was made in the floorplan of run lane-19 through global route at 3 threads and stopped in its detailed route, since the mended scan reorder (commit f6c5777) is an input of its tree stage (`runs/top-33-rebuild.rst`); the keyx lane was last signed off as run lane-keyx-06, on an earlier base lane. The keyx top has not been built on the current flow (its last build, run top-keyx-01, is in `signoff/pending`).

The misses that the design carries, besides the open sign-off of the top and of keyx, are listed below.

| Item | Figure | Cause |
|---|---|---|
| Throughput of periodic key orders | 0.915 to 3.505 records per cycle against 4 (`make check-throughput`, fails) | Each lane has 256 pooled staging rows for 256 buckets. When every bucket is visited in turn, the free rows run short, and the early close queues every open row as a partial line, so lines carry about one record each (specification, section 6.5) |
| Flat timing across the hierarchy | `make check-flat-timing` fails on any negative slack; on run top-32's closed top with run lane-19: setup -19.8 ps at SS from slice 3's `cfg_q` into lane 3's `word_data[102]`, hold -9.8 ps at FF in both modes, SS hold passing | The hold miss is the one that sign-off on the views reads (scan inputs of slice 3's record registers between leaves 84 ps apart at FF); the setup path is a record input into lane 3, which sign-off on the lane views reads at +3.0 ps or better. Run top-33 has not been timed flat |

The RTL of the base revision was frozen at commit e815bcf (specification, section 1.3). Three changes followed, each with a failing report or test as its reason: the line output's read pointer is kept as 16 copies, one per slice of the line (commit 84c62aa, for the setup misses behind its fan-out), the line output's head flag takes no line while the logic behind it is in reset (commit 7d64735), and the selector's `load_valid` is kept as four copies, one for each record slice (commit d03cd4a, for the setup miss behind its fan-out of about 520 loads that sign-off of every top since run top-22 read).

Revision `keyx` exists as a patch (`eco/keyx.patch`, `make keyx-src`) with its own bench run (`make keyx-bench`), and its staging write lands at edge 14 of the 15-cycle bound (`make check-latency-keyx`). Both keyx levels are built by `make` in the floorplans of the base's closed lane and top (`flow/keyx.mk`), and a line-by-line listing of die, rows, tracks, every pin, the macros, the taps, the blockages and the grid is compared with the base's at each level.

## Targets and results

All targets hold at the SS corner (0.63 V, 100 C) with OCV, and hold is also checked at FF. The table below gives each target against its latest measured result and the run that measured it. Figures are the sign-off command's own where a sign-off run is named, and the flow's where it says so. Figures that rest on the SRAMs' typical-only views (their paths, power and IR drop) are estimates.

| Target | Value | Measured | Run |
|---|---|---|---|
| Core clock | 1.05 GHz (0.952 ns), 30 ps setup and 8 ps hold uncertainty | lane: setup +43.7 ps at SS, hold +0.06 ps at FF, clock latency 328.7 ps and skew 93.6 ps at SS, port skew 28.8 ps, clock pin slew 50.3 ps at TT, signed off. Closed top: setup +3.0 ps at SS, hold -9.8 ps at FF (11 endpoints), clock latency 516.8 ps and skew 215.8 ps at SS, port skew 34.8 ps (47.6 allowed), clock pin slew 39.2 ps at TT, not signed off (its logic differs from the RTL, see Status) | lane-19 (sign-off); top-32 (sign-off of the closed top) |
| Flat timing | no negative slack flat across the hierarchy | fails: setup -19.8 ps at SS into lane 3's `word_data[102]`, hold -9.8 ps at FF in both modes | `make check-flat-timing` on the netlists and SPEF of runs top-32 (closed top) and lane-19 |
| Host clock | 400 MHz (2.5 ns), 75 ps setup and 8 ps hold uncertainty | clock latency 209.6 ps at SS; worst host-clock setup path +719.9 ps at SS | top-32 (sign-off of the closed top) |
| Scan shift clock | 100 MHz | setup +5,391.7 ps at SS in shift mode (lane), +5,200.7 ps (top); hold in shift mode as in func mode; every chain shifts through in simulation: 8 lane chains of 1,042 and 1,043 flops and 41 top chains of 48 to 1,289 flops with the lane netlist in each lane | lane-19, top-32 (sign-off of the closed top); `make check-scan-shift` on the netlists of run lane-19 and run top-32's finish stage (not run on its closed top) |
| Record port (west) | 430 ps input and output delay | constrained with the specification's budget; setup met on the closed top, which misses hold by 9.8 ps at FF on scan inputs of slice 3's record registers | top-32 (sign-off of the closed top) |
| Line port (east) | 620 ps input and output delay | constrained with the specification's budget; setup and hold met on the closed top | top-32 (sign-off of the closed top) |
| Skew report port (north) | 1.25 ns input and output delay | constrained with the specification's budget; setup and hold met on the closed top | top-32 (sign-off of the closed top) |
| Modes | functional and scan shift, full scan, clock gating | both modes timed by sign-off at both levels; every flop on a chain, chains never mix clocks; 45 clock gates in the lane, 33 in the top | lane-19, top-30 |
| Lane outline | near square, 55% starting utilization, M1 to M6 | 150.12 um square, 57.7% routed, 0 DRC violations | lane-19 (lane-18) |
| Top | M1 to M7, channels between lanes at most 12 um | 218.3 x 656.6 um die, 10.8 um channels, 849.1 mm of wire, 58.1 mm on M7 and none above; 0 routing violations, 0 DRC violations on 291 of 1,452 windows, lvs passes | top-32 (sign-off of the closed top) |
| Cells | lane about 24,000, top about 15,000 (estimates) | lane 30,845 synthesized, 35,488 placed; top 45,079 synthesized, 64,182 in the closed top's netlist | lane-19, top-32 |
| SLVT share | at most 35% of cells | lane 6.7% of 35,488 cells, top 8.8% of 64,182 | `check_vt.py` on the final netlists of runs lane-19 and top-32 (closed top) |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.54% (estimate, since the SRAM powers are the specification's); top not measured on the current flow (sign-off's drop analysis runs on the gate-level workload, which fails on run top-32) | lane-19 |
| Revision keyx | same outline, pins and targets | not signed off on the current flow (see Status) | lane-keyx-07 |
| Latency | staging SRAM write within 15 cycles of acceptance | base 13 edges, keyx 14 edges for every record under back-pressure | `make check-latency`, `make check-latency-keyx` |
| Throughput | 4.0 records per cycle | 4.00 for random keys with `line_ready` high; periodic key orders a to d 0.915, 1.764, 2.795 and 3.505 (base) and 0.915, 1.718, 2.798 and 3.413 (keyx), a miss | sign-off bench (lane-19); `make check-throughput` |

## Test

```
make ci
```

This runs the design, bench, coverage and mutant checks of `signoff` on both levels, the lane flow through global placement, the early constraint checks on each level, the floorplan rules on the placed lane, and the scan reorder's test (`make check-scan-order`). It ends with a line of the form `N passed, N failed`. A run of `.ci/run` on a clean clone of commit 191ed88, with an empty HOME, at low priority beside the top's detailed route at 12 threads (the lane's flow paused), took 13 minutes and ended with `5 passed, 0 failed` (one of commit 873350d beside the lane's detailed route and the top's global route took 15 minutes, with the same result); later commits change only the documents and run records. An earlier CI run beside an 8-thread detailed route of the top was stopped by the kernel for lack of memory. The own checks outside CI are run as below, and `make check-faults` runs each of them on a bad input and expects it to fail.

| Target | Check |
|---|---|
| `make check-floorplan` | Floorplan rules on the placed lane (also `check-floorplan-top`) |
| `make check-vt` | SLVT share of each level's netlist |
| `make check-xprop` | No unknown control output after both resets, in Icarus |
| `make check-latency` | Every record written to staging within 15 cycles under back-pressure |
| `make check-throughput` | Records per cycle of four periodic key orders against four (fails: a listed miss) |
| `make check-scan-shift` | A pattern shifted through every scan chain of the final netlists, in Icarus |
| `make check-scan-order` | The tree stage's scan reorder on a four-flop chain whose scan-out path shares a buffer with logic: the logic keeps its source and the chain traces in the new order (also in CI) |
| `make check-flat-timing` | The top with the lane netlists and SPEF in all four lanes, at SS and FF, in both modes |
| `make check-internal-runs` | Bench runs that force internal state: power-up handshake levels, count saturation, core reset pulses |
| `make check-mutant-proofs` | Equivalence proofs of the surviving mutants that change no port |

`make signoff` builds both levels of both revisions to GDS from the committed files (each flow stage again only where the content of its inputs changed; the top through its closure stages, `make top-eco-vt` and `make keyx-top-eco-vt`), runs the full `signoff run` of each lane and then of each top, and then every own check, and reports each. It takes many hours, runs outside CI, and has not been run end to end: the figures of record come from the stages run one by one, as each record in `runs/` says. `make handoff REVISION=base` (or `keyx`) writes the hand-off views of both levels under `build/handoff/REVISION` (`doc/integration.rst`). The release runs of release 1.0 are recorded in `runs/release-1.0.rst`.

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
| `scripts/` | Own checks (floorplan rules, SLVT share, four-state reset, latency, scan shift, scan reorder, flat timing) |
| `tests/` | Benches of the own checks and their bad inputs under `tests/cases/` |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `.ci/run` | Continuous integration entry |
