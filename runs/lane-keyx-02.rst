.. ============================================================================
.. lane-keyx-02.rst
.. keyx lane finished, first ECO, views and sign-off
.. ============================================================================

==========================================================
Run lane-keyx-02: keyx lane to GDS, first ECO and sign-off
==========================================================

The routed keyx lane of run lane-keyx-01 was taken on by ``make keyx-lane
NUM_CORES=8`` (commit 627df55): finish stage, sign-off's own extraction of
the finished lane (``--only parasitics``), the ECO stage with the base
lane's script and margins (``flow/scripts/eco.tcl``, hold margin 2 ps,
every signal net routed again from its guides), and the views, one corner
a session. Its sign-off run was::

    signoff run -j 4 signoff/spl_lane_keyx.toml --record --out build/signoff/spl_lane-keyx

1. Stages
=========

The finish stage and the extraction took minutes. The ECO found 14
endpoints with hold misses on the extraction, all of them scan inputs of
the classifier's key registers (-5.0 ps at FF, its own timing), put 14
hold buffers and 2 clock-leaf buffers (15 clock pins over 54 ps at TT) in,
and routed all 41,224 signal nets again: 0 violations after 40 minutes of
detailed route on 8 threads, at 18.4 GB. The floorplan listing of the ECO
result equals the base lane's in 106,459 lines. The keyx lane's LEF equals
the base lane's byte for byte; its clock insertion in the slow view is
411.3 ps (rise, late), against 395.4 ps in the base lane's.

2. Sign-off
===========

``SIGNOFF FAIL``: 27 checks passed, slack and electrical failed::

    fail hold/func/FF: -0.001945 ns (at least 0), u_classify.key_data[499]$_DFF_P_/QN to
         u_classify.key_data[510]$_DFF_P_/SI; 2 of 19112 endpoints miss, by 0.002781 ns in all
    fail slew/func/SS: 35 pins over; worst _44174_/A1 0.3319 ns (at most 0.32)

The ECO's own timing gave +2.1 ps of hold after its repair, on the
extraction of the lane before every net was routed again. The new routes
took 4 ps from the two scan inputs. The ECO repaired no slew, as the base
lane's ECO does not, and 35 pins at SS (46 at FF) lie 10 to 32 ps over the
320 ps limit.

The table compares the sign-off figures of the two revisions' lanes, the
base from its run of record (lane-12, run again this session).

========================= ============ ============ ===========
Figure                    base         keyx         Change
========================= ============ ============ ===========
Setup, SS                 +40.8 ps     +41.1 ps     +0.3 ps
Hold, FF                  +1.95 ps     -1.9 ps      -3.9 ps
Clock latency, SS         327 ps       330 ps       +3 ps
Clock skew, SS            90.5 ps      102.2 ps     +11.7 ps
Port skew                 22.2 ps      11.9 ps      -10.3 ps
Clock pin slew, TT        52.2 ps      50.5 ps      -1.7 ps
Static IR drop            0.54%        0.54%        0
Cell area                 6,011.4 um2  6,430.5 um2  +7.0%
Power (TT)                62.8 mW      65.4 mW      +4.2%
Synthesized cells         30,845       33,260       +7.8%
Logic cells               28,593       30,898       +8.1%
DRC violations            0            0            0
Frozen ports, pins, order held         held
and outline
========================= ============ ============ ===========

3. Result
=========

The first keyx ECO is not signed off. The keyx lane's ECO now has margins
of its own (hold 6 ps, slew and capacitance repaired to 20% below their
limits, ``KEYX_LANE_ECO_HOLD_MARGIN`` and ``KEYX_LANE_ECO_DESIGN_MARGIN``
in ``flow/keyx.mk``), and the stage runs again from the finished lane (run
lane-keyx-03). The base lane's ECO keeps its margins, since its sign-off
passed.

The stage stamps had the sign-off run's ``-j`` in their digest, so the
extraction ran again when the chain was started at another thread count.
``flow/stage.sh`` now leaves ``-j N`` out, as it leaves ``NUM_CORES=N``.
