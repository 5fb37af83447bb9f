.. ============================================================================
.. top-24-tree.rst
.. Why the top's register tree came out at 742 ps
.. ============================================================================

==========================================================================
Run top-24: the top's register tree insertion (trial on the tree stage)
==========================================================================

Runs top-17, top-21 and top-22 put 742 ps of insertion ahead of the top's
registers at SS, where runs top-16 and top-keyx-01 had 558 ps with the
same scripts. The trial below ran the tree stage alone on copies of the
placed top of run top-22, at one thread, with one change to the tree
builder's arguments at a time, and stopped before timing repair.

1. Cause
========

The tree builder gives the 32 clock gates of ``core_clk`` a tree of
their own and then balances the registers' tree against the gates' trees
with delay buffers. It chose a cluster diameter of 300.2 um for the gates
by itself (the flow sets none), which left the gates' tree with 610 um of
average sink wire, 20 repeaters from ``-repair_clock_nets`` and the gates'
clock pins at 527 to 652 ps at SS. On the path to the line output's gate
the tree runs north to y=486 um, west to x=27 um, back south and east to
x=200 um. The balance then put ``delaybuf_37`` to ``delaybuf_44`` (25.4 ps
each) on the register trunk, and the lane trunk took eight delay buffers
of its own to follow.

The long insertion is what the hold miss from ``line_ready`` into the
line output's read pointer copies comes from. The port budgets count from
one register near the mean arrival, so almost the whole tree is an
uncommon clock path of such a port path, and its derates take both the
setup and the hold window. Before timing repair, setup at SS plus hold
at FF on the narrowest read pointer copy is -26.5 ps, so no delay added to
the data path can meet both.

2. Variants
===========

The table gives each variant against the flow's arguments
(``-sink_clustering_enable -repair_clock_nets``). Register figures cover
the 10,302 core-clock registers; the skew is the mean of the gated
registers less that of the ungated ones.

=============================== ========== ========== =========== ============== ========== =============
Variant                         Delay      Top        Gate tree   Skew gated     Lane trunk line_ready
                                buffers    registers, depth, wire less ungated,  delay      setup + hold,
                                (trunk)    SS         a sink      SS / FF        buffers    narrowest
=============================== ========== ========== =========== ============== ========== =============
Flow                            45 (8)     742.4 ps   4, 610 um   +69.7 / +53.1  8          -26.5 ps
Gate clusters of at most 50 um  32 (1)     557.8 ps   3-4, 348 um -9.2 / -21.5   0          +6.3 ps
Without ``-repair_clock_nets``  57 (17)    1,017.3 ps 4, 610 um   -26.3 / +34.3  13         -53.8 ps
``-balance_levels``             45 (8)     742.4 ps   as the flow as the flow    8          as the flow
``-no_insertion_delay``         none       631.2 ps   8, 460 um   +194.4 /       2          -50.9 ps
                                                      (one tree)  +105.6
``-delay_buffer_derate 0``      45 (8)     742.4 ps   as the flow as the flow    8          as the flow
=============================== ========== ========== =========== ============== ========== =============

The gate clusters row is ``-macro_clustering_max_diameter 50``.

Gate clusters of at most 50 um bring the register insertion back to the
558 ps of the earlier builds, leave one delay buffer on the register
trunk and none on the lane trunk, and open the ``line_ready`` window to
+6.3 ps before repair.

3. Open
=======

The setting (``CTS_ARGS`` in the top's configuration, which must repeat
the stock arguments) was not in the flow that built run top-22, whose
tree stage had run by then. It changes the top's configuration, so the
top is made again from synthesis with it. Where the builder's 300.2 um
comes from was not found (the lane's own tree chose 168.0 um), nor
whether runs top-16 and top-keyx-01 got 50 um clusters, since their logs
are gone. Timing after repair and sign-off were not run on the variants,
and diameters other than 50 um were not tried.
