# Euphonia-SPL

Euphonia-SPL is a four-lane sample-sort splitter and record classifier in ASAP7 at 1.05 GHz, with 36 SRAMs in four hardened lane partitions under a top. It samples the keys of a pass, sorts the sample, picks 255 splitters and up to `HEAVY_KEYS` (4) heavy keys, and then writes every record of the stream into a 64-byte line of its bucket at four records per cycle.

![spl_top routed, run top-19 (run top-20 differs only in cell flavors)](runs/top-19-routed.png)

The picture is the placement density of the routed top of run top-19 (218.3 x 656.6 um): the four lane partitions stacked in one column, the west column with the record input, sampler SRAMs and sorter, the east column with the line pairs and line output, and M7 (vertical, pink) the only layer that crosses the lanes. The routed lane is shown in `runs/lane-07-routed.png`.

## Status

The base lane is signed off with the current flow: run lane-17, made from an empty build by `make signoff-lane` at commit 516e3f2, gave `SIGNOFF PASS` (29 checks): setup +43.7 ps at SS, hold +0.06 ps at FF, port skew 28.8 ps, clock pin slew 50.3 ps at TT, static IR drop 0.54%, 0 DRC violations, 3,578 hold buffers (record `runs/lane-17-eco2.rst`). The base top and both keyx levels are not signed off with the current flow. The keyx lane was last signed off as run lane-keyx-06, on the base lane of the flow before (lane-15); the base top of run top-22 (same flow) gave `SIGNOFF FAIL` on slack (setup -9.3 ps at SS, hold -6.2 ps at FF, 7 endpoints each) and port skew (52.5 ps at FF on 7 of 1,606 port registers), with every other check passing (`runs/top-22-rebuild.rst`). The top of run top-20, the only signed-off top, rests on lane views that were later found optimistic at FF.

The flow was changed at commits 091a122 to bc6bbc7, and both base levels were made again from synthesis with it (records `runs/top-25-tree.rst` and, for the lane, the run table in `runs/README.rst`):

| Change | Reason | Result so far |
|---|---|---|
| Lane scan chains ordered by clock leaf after the tree (`flow/scripts/scan_leaf_order.tcl`) | 3,174 of the lane's 6,028 hold buffers sat on scan inputs of chains stitched before the tree (run lane-14) | run lane-16: 3,197 hold buffers after the tree, routed to 0 violations; its first ECO round missed hold by 0.6 ps at FF on 2 endpoints in sign-off (setup +47.9 ps, all else passed but the record check, whose area figure changed) |
| Base lane: a second ECO round on sign-off's extraction of the first, every net routed again | the 0.6 ps hold miss above | routed with only the changed nets' wires destroyed, the round ended at 352 clock-to-rail spacing violations; with every net routed again (the current flow), run lane-17: 21 hold buffers, 0 violations, `SIGNOFF PASS` |
| ECO rounds stop when their detailed route leaves violations | the round above went on to its views with 352 violations | `ECO_ROUTE_CHECK` in `flow/flow.mk`, seen to fail on that report |
| Top gate clusters of at most 25 um | 50 um gave 720 ps of register insertion and gated registers 54 ps later than ungated ones at FF on run top-25's placement; 25 um gave 530 ps and -0.3 ps | run top-25: 552 ps after the tree, global route without overflow with M7 as the top layer |
| M7 as the top's global-route top layer, the lane shown to the global router as a cell (`flow/scripts/top_fastroute.tcl`) | the router gave M7 no capacity over the lanes (run top-23) | run top-25's detailed route stopped at 15 spacing violations at the lanes' west pins, where run top-22 ended at 1 |
| Guides of lane-pin nets that cross a lane edge beside the pin widened by one routing cell away from the lane (`flow/scripts/top_detail_route.tcl`) | taken for a standard cell, the lane got via stacks from its M4 pins to M7 in the routing cell that straddles its edge, 54 nm outside its obstruction; the lane-pin nets alone routed to 3 M6 violations there, to 0 with the lanes as blocks (run top-26, section 1) | 0 violations in that trial; run top-29's whole route left no violation at a lane pin, but 4 M6 spacing violations at lane edges on two nets that are not lane-pin nets and have guides in the routing cell straddling the edge (run top-29, section 2) |
| Top scan chains ordered by clock leaf after the tree (`SPL_SCAN_LEAF_ORDER` for the top; `flow/scripts/scan_leaf_order.tcl` now skips chains into a lane, keeps a synchronizer's first stage ahead of its second, and removes link buffers left driving nothing) | 4,338 of the 8,733 hold buffers in run top-26's tree-stage database sat on scan inputs (run top-27, section 1) | tree-stage trial on run top-26's placement: neighbours on different leaves 5,112 -> 943 (the fewest possible), hold buffers after the tree 6,373 -> 3,835 (run top-27, trial 5); in run top-29 the order took the scan input's port buffer off chain 0, fixed at commit bc47f26 (tree stage only) |
| Leaves of the record-input and line-output port registers fed again from a tap of their branch near the mean (`flow/scripts/top_leaf_balance.tcl`) | the builder's wire repair leaves the ends of the west column and the read pointer copies late: 20 record-input and 18 line-output port registers beyond the 47.6 ps that sign-off allows at SS (run top-27, section 1) | same trial: every port register within 47.6 ps at SS and FF, hold buffers after the tree 2,613 (run top-27, trial 8); a balance of every leaf and clock gate raised them to 5,898 and was dropped; run top-29 (routed, no ECO round): port skew 48.5 ps at SS in sign-off, 5 of 1,608 registers over |

Run top-26 built the top again on the views of run lane-17 (record `runs/top-26-route.rst`): hold repair after the tree needed 6,373 buffers (run top-25: 318). Run top-27 found why (record `runs/top-27-tree.rst`): 4,338 of them sat on scan inputs of the top's chains, which were never ordered by clock leaf, and the tree builder's own repair of long clock wires left the leaves at the ends of the west column and the read pointer copies up to 70 ps after the mean. Run top-29 built the top with both fixes (record `runs/top-29-route.rst`, flow of commit 3e58233): after the tree every port register lay within 33.2 ps of the mean on the flow's estimate; its detailed route ended at 4 M6 spacing violations at the west edge of lanes 0 and 1, on two nets that are not lane-pin nets but have guides in the routing cell that straddles the lane edge. A partial sign-off of the finished top without any ECO round read port skew 48.5 ps at SS (47.6 allowed, 5 of 1,608 registers), setup -41.5 ps at SS, hold -34.4 ps at FF (110 endpoints) and 48 slew misses; its ECO rounds did not run. The keyx lane was made again on run lane-17 in this session as far as its ECO rounds, not signed off; the keyx top was not built.

Only a `SIGNOFF PASS` from the `signoff` command at every level, together with a pass of every own check in `scripts/`, signs the design off; flat timing is still open (`signoff/pending`). The figures below come from the runs named with them; the README and `runs/` were last brought up to date at the commit that carries them.

The RTL of the base revision was frozen at commit e815bcf (specification, section 1.3). Two changes followed, each with a failing report or test as its reason: the line output's read pointer is kept as 16 copies, one per slice of the line (commit 84c62aa, for the setup misses behind its fan-out), and the line output's head flag takes no line while the logic behind it is in reset (commit 7d64735, bench case `pulse_lines`). The top of record has the second change as a gate patched into its routed netlist, which sign-off's equivalence check proved against a new synthesis of the RTL.

### Earlier runs

The paragraphs below give the runs before the flow changes above, each with the flow of its time.

Lane: `spl_lane` was signed off. Run lane-11 rebuilt the lane from synthesis and routed it to 0 DRC violations, and run lane-12 repaired it by the scripted ECO stage (`make lane-eco`): three hold buffers and one clock leaf buffer, on sign-off's own extraction per corner, with every signal net routed again from its guides. Its full `signoff run` (flow of commit f69225f) gave `SIGNOFF PASS` (28 checks): setup +40.8 ps at SS, hold +1.95 ps at FF, port skew 22.2 ps, clock pin slew 52.2 ps at TT, static IR drop 0.54% and 0 DRC violations (record `runs/lane-12-eco.rst`). The release run of the same lane (`signoff run --release`, commit 977347b) also gave `SIGNOFF PASS`, 29 checks (record `runs/release-1.0.rst`). Run lane-13 made the same lane from an empty build folder by `make signoff-lane` (commit 48573b9) and gave `SIGNOFF PASS`, 29 checks, with the same figures.

Top: `spl_top` gave `SIGNOFF PASS` (29 checks) on run top-20, on the lane views whose fast corner had the clock port's driving cell in every clock-to-output arc (see above): setup +6.3 ps at SS, hold +1.4 ps, port skew 42.7 ps against 47.6 ps, clock pin slew 51.5 ps at TT, static IR drop 0.90%, 0 DRC violations (record `runs/top-20-vt.rst`). It was made from the routed top of run top-16 (flow of commit f69225f) by two rounds of the top's ECO stage (`make top-eco-run`, runs top-18 and top-19: the head-flag change as a patch that sign-off's equivalence check proved, 145 buffers at lane input pins whose slew reached 751 ps, clock-leaf splits, port-register balance, slew, setup and hold repair, every signal net routed again) and a threshold-voltage swap stage without a new route (`make top-eco-vt-run`, 73 cells and 2 clock buffers). The rounds are now make stages (`make top-eco-vt`: two ECO rounds, each on sign-off's extraction of the round before, then the swaps), with the settings of runs top-18 to top-20 but for the lane-pin buffers, which now keep every lane input under 80 ps of slew, inside the lane views' slew axis (92.16 ps), where run top-18 buffered only pins over 200 ps. A rebuild of the base top from synthesis with the current flow (run top-17) stopped at global route, where hold repair ran out of buffers after a port-register balance that has since been taken out; its register tree was 736.7 ps against 558.3 ps in run top-16. The keyx top, built from synthesis by the same flow (run top-keyx-01), came out at 558.0 ps and routed to 0 violations, so the flow itself reaches a routed top. The base top of record is still not made again by `make` from the committed files, and `make signoff` from a clean checkout was not run (records `runs/top-17-groute.rst`, `runs/top-keyx-01.rst`).

Revision `keyx` exists as a patch (`eco/keyx.patch`, `make keyx-src`) with its own bench run, which passes (`make keyx-bench`: 12 of 12 runs, mutants 26 of 30), and its staging write lands at edge 14 of the 15-cycle bound (`make check-latency-keyx`). Both levels are built by `make` from the base's own floorplans (`flow/keyx.mk`), and a line-by-line listing of die, rows, tracks, every pin, the macros, the taps, the blockages and the grid equals the base's at each level (106,459 lines for the lane, 163,889 for the top).

Lane `keyx`: signed off (run lane-keyx-04, and again as run lane-keyx-06 from an empty build). Run lane-keyx-01 synthesized it at 30,898 logic cells (base 28,593, +8.1%) and routed it; the first ECO round at the base lane's margins left -1.9 ps of hold and 35 slew misses (run lane-keyx-02), the round at its own margins -0.8 ps of hold and 5 clock pins at 61.3 ps (run lane-keyx-03), and a second round on sign-off's extraction of that result gave `SIGNOFF PASS` (29 checks): setup +41.2 ps at SS, hold +5.6 ps at FF, clock pin slew 50.1 ps at TT, IR drop 0.54%, 0 DRC violations (run lane-keyx-04, record `runs/lane-keyx-04.rst`).

Top `keyx`: not signed off. Run top-keyx-01 built it from synthesis (48,023 cells, base 45,543) on the base lane's views through placement, tree and route (0 DRC violations), and ran its first ECO round on the keyx lane's views. Its release run (`signoff run --release`, commit 297ea3e) gave `SIGNOFF FAIL`, 25 checks passed: setup -50.3 ps at SS (82 endpoints, sampler SRAM read data into the selector), hold -23.8 ps at FF (68 endpoints from `line_ready`), port skew 56.8 ps against 47.6 ps, 4 slew misses at up to 354 ps, and drc and lvs on a lane GDS of the previous keyx lane round, which passes lvs once merged again (record `runs/top-keyx-01.rst`; each miss is a row of `signoff/pending`). The second ECO round and the threshold-voltage swaps, which closed the base top, were not run on it.

## Targets and results

All targets hold at the SS corner (0.63 V, 100 C) with OCV, and hold is also checked at FF. The table below gives each target against its measured result. Figures are the sign-off command's own where a run's sign-off is named, and the flow's where it says so. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Value | Measured |
|---|---|---|
| Core clock | 1.05 GHz (0.952 ns), 30 ps setup and 8 ps hold uncertainty | lane: setup +40.8 ps at SS, hold +1.95 ps at FF, clock latency 327 ps and skew 90.5 ps at SS, clock pin slew 52.2 ps at TT (run lane-12, signed off, and run lane-13 from an empty build, the same figures); top: setup +6.3 ps at SS, hold +1.4 ps, clock latency 556 ps at SS, port skew 42.7 ps, clock pin slew 51.5 ps at TT (run top-20, signed off on the earlier lane views); top on the corrected views: setup -9.3 ps at SS, hold -6.2 ps at FF, register tree 742 ps at SS, port skew 52.5 ps at FF, not signed off (run top-22); flat timing of the hierarchy -89.4 ps setup at SS, +6.3 ps hold at SS and -20.0 ps at FF in func mode, -9.4 ps hold at SS in shift mode (`make check-flat-timing` on runs top-20 and lane-12, port budgets on the top's own registers) |
| Host clock | 400 MHz (2.5 ns), 75 ps setup and 8 ps hold uncertainty | top: host-clock port skew 3.6 ps at SS, and no host-clock path among the worst paths (run top-16 sign-off); the +830.8 ps setup figure of the worst host-clock path is from run top-14 |
| Scan shift clock | 100 MHz | lane: setup +5,389 ps at SS in shift mode (run lane-12); top: +5,271 ps (run top-16); every chain shifts through in simulation: 8 lane chains of 1,042 and 1,043 flops and 41 top chains of 48 to 1,288 flops with the lane netlist in each lane (`scripts/check_scan_shift.py` on the run top-20 and lane-12 netlists) |
| Record port (west) | 430 ps input and output delay | constrained with the specification's budget and met in the run top-19 sign-off but for one scan input, whose hold misses by 4.1 ps at FF |
| Line port (east) | 620 ps input and output delay | met at every corner in the run top-19 sign-off (output setup +13.4 ps and input setup from `line_ready` -16.4 ps at SS in run top-18) |
| Skew report port (north) | 1.25 ns input and output delay | `skew_ready` paths +830.8 ps at SS (run top-14 sign-off) |
| Modes | functional and scan shift, full scan, clock gating | both modes timed in the sign-off runs of both levels (runs lane-12 and top-19); every flop on a chain, chains never mix clocks; 45 clock gates in the lane, 33 in the top |
| Lane outline | near square, 55% starting utilization, M1 to M6 | 150.12 um square, 51.4% at the floorplan, 58.7% routed (run lane-11) |
| Top | M1 to M7, channels between lanes at most 12 um | 218.3 x 656.6 um die, 10.8 um channels, 71.4% utilization at placement, 852 mm of wire and none above M7, 0 DRC violations (run top-16); the flow names M7 as the global router's top layer from commit 091a122 (floorplan rules pass on the placed top of run top-22) |
| Cells | lane about 24,000, top about 15,000 (estimates) | lane 30,845 synthesized, 38,448 routed with its hold buffers (run lane-12); top 45,721 synthesized, 71,551 routed (run top-16) 73,436 after the first ECO round (run top-18) and 75,079 after the second (run top-19), 42,080 without buffers and ties by the sign-off size check |
| SLVT share | at most 35% of cells | lane 6.2% of 38,448 cells, top 5.9% of 75,079 (`scripts/check_vt.py` on the final netlists of runs lane-12 and top-20) |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.54% (run lane-12), top 0.90% with ideal supplies at its M7 pin shapes (run top-16; the ir check passed again on runs top-18 and top-19); estimates, since the SRAM powers are the specification's |
| Revision keyx | same outline, pins and targets | lane: setup +41.2 ps, hold +5.6 ps, clock pin slew 50.1 ps, IR 0.54%, 42,011 cells, `SIGNOFF PASS` (run lane-keyx-04); top: first ECO round only, setup -50.3 ps at SS, hold -23.8 ps at FF, port skew 56.8 ps (run top-keyx-01 release run), not signed off |
| Latency | staging SRAM write within 15 cycles of acceptance | base 13 edges, keyx 14 edges for every record under back-pressure (`make check-latency`, `make check-latency-keyx`) |
| Throughput | 4.0 records per cycle | 4.00 for random keys with `line_ready` high, 3.55 for a periodic key order (bench runs `test=workload` and `test=periodic`, commit e815bcf) |

Figures that rest on the SRAMs' typical-only views (their paths, power and IR drop) are estimates.

## Test

```
make ci
```

This runs the design, bench, coverage and mutant checks of `signoff` on both levels, the lane flow through global placement, the early constraint checks on each level, and the floorplan rules on the placed lane. It ends with a line of the form `N passed, N failed`. A run of `.ci/run` on a clean clone of commit bc47f26, with an empty HOME, took 18 minutes on this machine's 15 cores beside a 6-thread ECO round of the keyx lane, and ended with `4 passed, 0 failed` (a clean clone of commit 737f707 with nothing else running took 15 minutes). Beside an 8-thread detailed route of the top (21 GB), an earlier CI run was stopped by the kernel for lack of memory, so CI and a top route do not fit on this machine together. The own checks outside CI are run as below, and `make check-faults` runs each of them on a bad input and expects it to fail.

| Target | Check |
|---|---|
| `make check-floorplan` | Floorplan rules on the placed lane (also `check-floorplan-top`) |
| `make check-vt` | SLVT share of each level's netlist |
| `make check-xprop` | No unknown control output after both resets, in Icarus |
| `make check-latency` | Every record written to staging within 15 cycles under back-pressure |
| `make check-scan-shift` | A pattern shifted through every scan chain of the final netlists, in Icarus |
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
| `scripts/` | Own checks (floorplan rules, SLVT share, four-state reset, latency, scan shift, flat timing) |
| `tests/` | Benches of the own checks and their bad inputs under `tests/cases/` |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `.ci/run` | Continuous integration entry |
