.. ============================================================================
.. release-1.0.rst
.. Release runs of release 1.0
.. ============================================================================

=============================
Release 1.0: the release runs
=============================

Each level was judged by ``signoff run --release``, which applies the
release bars and allows nothing to be open, on the databases of record.

========= ========= ================================ ======== ========================
Revision  Level     Database (flow variant)          Commit   Verdict
========= ========= ================================ ======== ========================
base      spl_lane  run lane-12 (``eco``)            627df55  SIGNOFF PASS, 29 checks
base      spl_top   run top-20 (``eco6``)            4670195  SIGNOFF PASS, 30 checks
keyx      spl_lane  run lane-keyx-04 (``keyx-eco2``) 297ea3e  SIGNOFF PASS, 30 checks
keyx      spl_top   run top-keyx-01 (``keyx-eco``)   297ea3e  SIGNOFF FAIL, 25 passed,
                                                              6 failed
========= ========= ================================ ======== ========================

The commands were::

    signoff run -j 3 signoff/spl_lane.toml --release --out build/signoff/spl_lane-release
    signoff run -j 6 signoff/spl_top.toml -D result=eco6 --release --out build/signoff/spl_top-release
    signoff run -j 4 signoff/spl_lane_keyx.toml -D result=keyx-eco2 --release --out build/signoff/spl_lane-keyx-release
    signoff run -j 5 signoff/spl_top_keyx.toml -D result=keyx-eco -D lane_result=keyx-eco2 --release \
        --out build/signoff/spl_top-keyx

The base top's release run checked, beside the checks of its run of record
(top-20), the levels check against the lane's own sign-off run of the same
GDS, and recorded its figures: setup +6.3 ps, hold +1.4 ps, 45,535
synthesized cells, 10,158 um2 of cells, 864 mm of wire, 289.4 mW. A first
release run of the base top was stopped by the project's memory guard
while it ran beside the keyx top's detailed route, and was run again
alone.

The keyx top's run failed on slack, clocks, electrical, drc, lvs and
record (``runs/top-keyx-01.rst``, and each as a row of
``signoff/pending``).

The base revision is released signed off. The revision ``keyx`` is
released with its top not signed off, from its best routed database (the
first ECO round of run top-keyx-01), as the README says.
