.. ============================================================================
.. lane-00-macros.rst
.. Lane macro placement bring-up
.. ============================================================================

=====================================
Run lane-00: macro placement bring-up
=====================================

The first three floorplans of the lane stopped or left a macro outside the
core. None reached placement.

The macro script asked ``place_macro`` for each north-row macro with its top
edge on the top of the core. ``place_macro`` moves a macro up until its M4
pins sit on tracks, so level 6 was placed 16 nm above the requested spot
and ended above the core top of 149.04 um::

    [INFO MPL-0035] Macro u_classify.u_tree_sram.u_level6.u_macro placed. Bounding box (95.600um, 121.056um), (103.960um, 149.056um). Orientation R0

The script then placed such a macro a second time one track lower, which
``place_macro`` refused twice::

    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance u_classify.u_tree_sram.u_level6.u_macro
    [ERROR MPL-0041] Couldn't place u_classify.u_tree_sram.u_level6.u_macro. Found overlap with other macros: u_classify.u_tree_sram.u_level6.u_macro.

The first error comes from the lock that ``place_macro`` sets, and the
second from its overlap test, which counts the macro's own old position.
The script now reads the overshoot after ``place_macro`` and moves the
macro down in odb by whole M4 tracks (48 nm), so its pins stay on tracks.
The next floorplan placed every macro inside the core, as listed below.

=============== ============= ================ ==================
Macro           Requested y   First placement  After the fix
=============== ============= ================ ==================
level 5, 6      121.040       121.056 (out)    121.008
level 7         127.440       127.440          127.440
state file      115.440       115.440          115.440
=============== ============= ================ ==================

Not checked here: pin access of the moved macros, which waits for routing.
