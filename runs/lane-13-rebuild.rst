.. ============================================================================
.. lane-13-rebuild.rst
.. The base lane rebuilt from an empty build folder by make, signed off
.. ============================================================================

=================================================================
Run lane-13: base lane from an empty build by make, SIGNOFF PASS
=================================================================

The build folder of this machine was empty, so the base lane was made
again from the committed files (commit 48573b9, RTL of the base as frozen
plus the two changes the README names) by one command, at 12 threads::

    make signoff-lane NUM_CORES=12 SIGNOFF_CORES=12

It ran every lane stage of ``flow/flow.mk`` in turn: synthesis, floorplan,
placement, tree, route, finish, sign-off's extraction of the finished lane
(``lane-base-rc``), the ECO round (``lane-eco``), the views (``lane-views``)
and the full ``signoff run`` of ``signoff/spl_lane.toml``.

1. Stages
=========

=============================== ========================== =====================
Figure                          run lane-11/12 (6 threads) run lane-13 (12 threads)
=============================== ========================== =====================
Synthesized cells (sign-off)    30,845                     30,845
First detailed-route iteration  12,504 violations          12,504 violations
Detailed route                  0 violations, 58 min       0 violations, 27.4 min,
                                                           18.0 GB at the peak
ECO: clock leaf buffers         1                          1
ECO: hold endpoints, buffers    3, 3                       3, 3
ECO detailed route              0 violations, 57 min       0 violations, 29.5 min,
                                (12,427 first iteration)   (12,427 first iteration)
=============================== ========================== =====================

Synthesis to the end of the sign-off run took 1 h 35 min (20:07 to 21:44
UTC), 57 minutes of it in the two detailed routes.

2. Sign-off
===========

``SIGNOFF PASS spl_lane-base: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (out ``build/signoff/spl_lane-eco``), with the
figures of run lane-12 to the last digit:

========================= ================ ================
Figure                    run lane-12      run lane-13
========================= ================ ================
Setup, SS                 +40.794 ps       +40.794 ps
Hold                      +1.95 ps         +1.95 ps
Port skew, SS             22.2 ps          22.198 ps
Clock pin slew, TT        52.2 ps          52.218 ps
Static IR drop, VDD       0.54%            0.543%
DRC                       0                0
Cell area                 6,011 um2        6,011.4 um2
Wire                      229,448 um       229,448 um
Power (estimate)          62.8 mW          62.8 mW
========================= ================ ================

So the committed flow makes the lane of record again from nothing, and the
detailed router gave the same result at 12 threads as at 6.

3. Lane views
=============

The views of this run are the first written from a copy of the lane SDC
without its ``set_driving_cell`` lines (``flow/scripts/lane_abstract.tcl``,
commit 48573b9). The script of the earlier runs set ``set_drive 0`` on the
clock port to take its driving cell out of the model, which OpenSTA does
not do: ``set_drive`` leaves a driving cell in place. The fast view was
written once more from the same database with the earlier script (fast
corner only, outside the build folder), and the two were compared arc by
arc::

    542 arcs; old-new min cell_rise: min 20.19 mean 20.22 max 21.15 ps

Every clock-to-output arc of the earlier fast view was 20.2 ps too long.
That is the hold that flat timing of run top-20 read at FF from lane
outputs into the line pairs (-20.0 ps), where sign-off on those views
passed: the top's hold repair saw lane outputs 20 ps later than they come.
The top is now built on the corrected views (run top-21).

4. Own checks on this build
===========================

Run on the lane of this run and the RTL of commit 48573b9 (make targets,
each exit status 0): ``check-floorplan`` (placed lane), ``check-xprop``,
``check-latency``, ``check-internal-runs``, ``check-mutant-proofs`` and
``check-faults`` (every own check fails on its bad input, the new flat
timing case included, commit d73fac8). ``check-floorplan-top`` on the
placed top of run top-21 fails on its layers rule alone (the flow names M8
as the router's top layer with no capacity on it; a row of
``signoff/pending``). On the keyx copy: ``make keyx-bench`` (lock, design,
bench and coverage of ``signoff``) passed, and the latency script on the
patched RTL gave the staging write at edge 14 of the 15-cycle bound.
``check-vt``, ``check-scan-shift`` and ``check-flat-timing`` need the
closed top and were not run.
