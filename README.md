# Euphonia-SPL

Euphonia-SPL is a four-lane sample-sort splitter and record classifier in ASAP7 at 1.05 GHz, with 36 SRAMs in four hardened lane partitions under a top. It samples the keys of a pass, sorts the sample, picks 255 splitters and up to `HEAVY_KEYS` (4) heavy keys, and then writes every record of the stream into a 64-byte line of its bucket at four records per cycle.

![spl_lane routed, run lane-07](runs/lane-07-routed.png)

The picture is the routed lane partition of run lane-07 (four staging SRAMs along the south edge, the tree SRAMs and the bucket-count register file along the north, classification logic between them). The top's cell density after its clock tree is shown in `runs/top-09-placed.png`.

## Status

The design is not signed off. Only a `SIGNOFF PASS` from the `signoff` command at every level, together with a pass of every own check in `scripts/`, signs it off. Open items are listed in `signoff/pending`.

The RTL of the base revision is frozen at commit e815bcf (specification, section 1.3).

The lane was rebuilt (run lane-07) with M5 straps 1.08 um apart over its SRAMs, a port buffer on every scan output, SRAM clock pins on the nearest leaf driver and more hold margin at the SRAMs in the flow. Its full `signoff run` passed every check of the four misses of run lane-05: static IR drop 0.54% (was 1.96%), clock pin slew 55.3 ps at TT (was 102.7), port buffers, and the SRAM hold paths. One real miss is left, hold of -4.0 ps at FF on two scan-input endpoints; the verdict was `SIGNOFF FAIL` also because three pending rows no longer matched a miss and `runs/signoff.csv` had no row. With those rows removed, a second run with `--record` gave `SIGNOFF OPEN` (26 passed, open: slack) and wrote the lane's figures to `runs/signoff.csv`. The scripted ECO stage (`make lane-eco`) repairs hold against the sign-off constraints with a 5 ps margin. Its run on lane-07 (run lane-08) inserted 76 hold buffers and one clock leaf buffer, got past a pin without an access point (DRT-1231) by routing that net again, and was stopped in detailed routing at the end of the session, so its effect is not measured and run lane-07 stays the lane of record.

The top was floorplanned again on the routed lane's views (run top-09) and taken through placement, its clock tree (own trunk to the lane clock pins) and global route. With the routed lane's abstract, which blocks M1 to M6 over each lane, global route kept 214 overflows at the lanes' east edges and in the channel between lanes 0 and 1, where the placer put the line-pair logic while the east column beside the lanes' line pins stayed nearly empty. The flow now passes that congestion to the detailed router, whose first iteration ended with 27,230 violations; the run was stopped in its second iteration at 11,969. The top has no routed database, GDS or full `signoff run` yet. A partial run on its global-route database passed size, structure, equivalence, grid, crossings, placement and macros (the routed lane's abstract). The late change (`keyx`) is specified but not built.

## Targets and results

All targets hold at the SS corner (0.63 V, 100 C) with OCV, and hold is also checked at FF. The table below gives each target against its measured result. Lane figures are the sign-off command's own, from run lane-07 (the flow of commit a9ea3f4, before the ECO stage).

| Target | Value | Measured |
|---|---|---|
| Core clock | 1.05 GHz (0.952 ns), 30 ps setup and 8 ps hold uncertainty | lane: setup +53.1 ps at SS, hold -4.0 ps at FF (2 scan inputs), clock latency 326 ps and skew 56 ps at SS, clock pin slew 55.3 ps at TT (run lane-07); top: mean register arrival 584 ps at SS with the own lane trunk, against 1,005 ps when balanced to the lanes by the tree builder (run top-07); after the tree setup -55.4 ps on a line output and hold -28.9 ps on one line-queue register fed by a late leaf, with 9,552 hold buffers (run top-09), not yet signed off |
| Host clock | 400 MHz (2.5 ns), 75 ps setup and 8 ps hold uncertainty | constrained (functional and shift SDC); not yet timed on a routed top |
| Scan shift clock | 100 MHz | lane: setup +5,401 ps at SS in shift mode (run lane-07); 8 chains of 1,042 and 1,043 flops shift through in simulation (`scripts/check_scan_shift.py --lane` on the run lane-07 netlist); top: 8 core chains of 1,285 and 1,286 flops and a host chain of 48 (run top-09), not yet simulated |
| Record port (west) | 430 ps input and output delay | constrained with the specification's budget; not yet timed on a routed top |
| Line port (east) | 620 ps input and output delay | constrained with the specification's budget; not yet timed on a routed top |
| Skew report port (north) | 1.25 ns input and output delay | constrained with the specification's budget; not yet timed on a routed top |
| Modes | functional and scan shift, full scan, clock gating | both modes timed in the lane's sign-off run (run lane-07); every flop on a chain, chains never mix clocks; 45 clock gates in the lane, 33 in the top |
| Lane outline | near square, 55% starting utilization, M1 to M6 | 150.12 um square, 51.4% at the floorplan, 58.7% routed (run lane-07) |
| Top | M1 to M7, channels between lanes at most 12 um | 218.3 x 656.6 um die, 10.8 um channels; global route of run top-09 on the routed lane's abstract with 214 overflows and nothing above M7, handed to the detailed router |
| Cells | lane about 24,000, top about 15,000 (estimates) | lane 30,845 synthesized, 38,428 placed with 6,017 hold buffers after the tree (run lane-07); top 45,737 synthesized (commit e815bcf); the size check counts 45,729 and passes |
| SLVT share | at most 35% of cells | lane 6.2% of the routed netlist (`scripts/check_vt.py`, run lane-07); top not yet routed |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.54% VDD, 0.52% VSS at the level-6 register file (run lane-07, estimate: SRAM powers from the specification); top not yet routed |
| Latency | staging SRAM write within 15 cycles of acceptance | 13 edges for every record under back-pressure (`make check-latency`) |
| Throughput | 4.0 records per cycle | 4.00 for random keys with `line_ready` high, 3.55 for a periodic key order (bench runs `test=workload` and `test=periodic`, commit e815bcf) |

Figures that rest on the SRAMs' typical-only views (their paths, power and IR drop) are estimates.

## Test

```
make ci
```

This runs the design, bench, coverage and mutant checks of `signoff` on both levels, the lane flow through global placement, the early constraint checks on each level, and the floorplan rules on the placed lane. It ends with a line of the form `N passed, N failed`. A run of `.ci/run` on a clean clone of commit 23b5744 took 23 minutes on this machine's 15 cores, beside a 6-thread flow run, and ended with `4 passed, 0 failed`; the top's mutant draw is open (25 of 30) and listed. The own checks outside CI are run as below, and `make check-faults` runs each of them on a bad input and expects it to fail.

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
