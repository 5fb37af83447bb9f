.. ============================================================================
.. lane-01-abstract.rst
.. Lane views for the top from the placed lane
.. ============================================================================

=====================================
Lane views from run lane-01
=====================================

The top places against a LEF and two Liberty views (slow, fast) of the
placed lane, written by ``make lane-abstract`` in one session per corner.

The first views came straight from the placed database. Without a clock
tree, the lane's clock is one net of about 8,000 sinks, and
``write_timing_model`` took its wire delay for the clock insertion of the
model::

    timing_type : min_clock_tree_path;   values("5043.16992");
    timing_type : max_clock_tree_path;   values("9448.45312");

The top would then see every path into a lane miss by several
nanoseconds. Setting the clock network ideal (``set_ideal_network``, zero
clock latency, zero clock wire RC) left the model unchanged. The abstract script now builds a trial clock
tree in its own session (nothing is written back) and times the model with
propagated clocks. The table gives the clock insertion that the views
carry.

=========== =============== ================ ===============
View        Before (ps)     Trial tree (ps)  Corner
=========== =============== ================ ===============
min         5,043.2         341.1            slow
max         9,448.5         424.8            slow
min                         197.9            fast
max                         258.5            fast
=========== =============== ================ ===============

Removing the driving cell of the clock port (``set_drive 0``) changed no
arc of a model with ideal clocks. Whether it removes the 25 ps that a built
tree adds was not checked. Every figure of the top that rests on these
views is an estimate, as is every figure that rests on the typical-only
SRAM views.
