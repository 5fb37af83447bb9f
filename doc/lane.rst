.. ============================================================================
.. lane.rst
.. Lane back end implementation
.. ============================================================================

=====================================
Euphonia-SPL Lane Back End
=====================================

1. Design
=========

The lane back end takes each classified word from the front end
(``u_classify``) and places every record in a staging row of its bucket.
It keeps the per-bucket count, fill and open row, emits closed rows as
64-byte lines, raises skew events, and throttles ``rec_ready``. It never
stalls the pipeline. Every record reaches its staging SRAM at edge 13, as
the Euphonia-SPL Splitter Specification, section 6.1, requires.

The back end is ``spl_lane_store`` (instance ``u_store``) and contains the
units below.

================== =============== ============================================
Module             Instance        Function
================== =============== ============================================
spl_bucket_state   u_state         State read-modify-write, forwarding, skew
spl_free_rows      u_free_rows     Free map of 256 rows and row supply
spl_staging        u_staging       Four staging SRAMs (u_bank0 to u_bank3)
spl_drain          u_drain         Drain queue, staging reads, line assembly
spl_lane_line_out  u_line_out      Three-entry line output buffer
spl_walker         u_walker        Flush and early close
================== =============== ============================================

The throttle, the flush control and the count of records in flight are in
``spl_lane_store`` itself.

2. Pipeline
===========

The front end registers a classified word at edge 9, counted with the lane
input register as edge 1. Only bit 0 of ``cls_bucket`` passes logic after
that edge, so the state file address leaves a flop almost directly. The
back end stages are listed below.

===== =================== ====================================================
Edge  Register            Content
===== =================== ====================================================
10    read stage          bucket, heavy flag and word, state file samples the row
11    modify stage        32-bit half of the state row, forwarding selects
12    update register     new state, close flag, staging write request, skew
13    staging write       SRAM ``(fill + row) mod 4`` written at address ``row``
===== =================== ====================================================

The update register also drives the state file write port, so the state
file holds the update of a record one edge after it is computed. A closed
row enters the drain queue from the update register at edge 13, the same
edge as the write of its fourth record.

3. Bucket state
===============

Bucket ``b`` is half ``b mod 2`` of row ``b div 2`` in the
``spl_rf_128x64``. Each record writes only its own half through the write
mask. A bucket whose valid bit is clear reads as count 0 and fill 0. The
256 valid bits are flops, set by every update and cleared by a reset and
at the end of a flush walk.

3.1 Forwarding
--------------

The register file returns the old word when it is read at the edge of a
write to the same row. A record therefore misses the updates of the three
records ahead of it. These are held in the update register and two history
registers and are matched on the full 8-bit bucket, so the other half of a
shared row is never forwarded.

The matches are compared in the read stage, one cycle early, against the
records that will occupy the update and history registers at the next edge.
The modify stage holds them as a one-hot select, and the modify cycle
starts with a four-input AND-OR.

============ ================= =======================================
Select       Source            Record
============ ================= =======================================
0            update register   one ahead
1            history 1         two ahead
2            history 2         three ahead
3            state file        none of these, and the valid bit is set
============ ================= =======================================

With no select set the state is zero (an empty bucket).

3.2 Update
----------

A record whose bucket has fill 0 takes the head of the row supply. Fill is
incremented modulo 4, and a record that finds fill 3 closes the row. The
count saturates at 3FFFFF (hex). Each of the four sources has its own
incrementer and threshold compare, and the select picks their results, so
the select is the last step before the update register. A skew event is raised when the count
before the update equals the threshold and the threshold is not 3FFFFF,
which is the same condition as passing the threshold by one. A THRESHOLD
word loads the threshold at the edge it leaves the modify stage, so the
next record uses the new value.

4. Free rows
============

The 256 staging rows are kept in 16 groups of 16. Each group has a 16-bit
free map, all ones after a reset, and one registered candidate, which is
its lowest free row taken out of the map. When the candidate is taken, the
group searches its map again in the same cycle and loads the next one, so
the loop through each map is a 16-bit search and even a single group gives
one row a cycle. Each cycle the lowest group with a candidate passes it to
a four-entry supply queue, and the update cycle reads the head of that
queue, a register, instead of searching 256 bits.

The refill into the supply does not wait for the allocation of the same
cycle, which is late in the modify stage, so the supply holds three rows
under a steady allocation of one a cycle. A row in a map, a candidate or
the supply counts as free. The free count (0 to 256) falls at each
allocation and rises when the drain releases a row.

5. Drain
========

5.1 Drain queue
---------------

The drain queue holds ``DRAIN_DEPTH`` entries of row, bucket and fill
(records less one) in flops. Closed rows from the pipeline and open rows
from the walker join it, and lines leave in queue order. The read and
write pointers are one-hot rings, so the head is read through an AND-OR
whose selects each drive one 18-bit entry.

5.2 Staging reads
-----------------

The read head holds the first queued row and the slots still to read.
Slot ``s`` of row ``r`` is in SRAM ``(s + r) mod 4``. Each cycle the head
reads every remaining slot whose SRAM the pipeline does not write in that
cycle, so a line takes one cycle when no record is written to its SRAMs
and two otherwise. A partial line reads only slots 0 to fill. The next
queued row is loaded at the edge of the last read, so back-to-back lines
are read on consecutive cycles.

The SRAM model returns valid data only in the cycle after a read, so a
landing register records which slots are arriving and the assembly
register captures them at the next edge. The first landing of a line
clears the slots above its fill. The row is released to the free map at
the edge of its last landing.

5.3 Line output
---------------

The assembly register passes a complete line to the three-entry output
buffer (the output register and two skid entries, filled in that order).
The output register drives ``line_valid``, ``line_data``, ``line_bucket``
and ``line_fill`` and loads at an edge where it is empty or taken. With
``line_ready`` held at 1 the lane delivers one line a cycle.

``line_ready`` arrives late from a register in the top, so it reaches
only the output buffer, the valid flag of the assembly register and the
credit count. The drain read decision uses line credits instead. A line takes a credit at its
first staging read and returns it when it is taken at the port. Four
credits match the four places that can hold a finished line (the assembly
register and the three output entries), so the assembly register is
always free or moving on when the data of a new line lands. The credit
count is a register, and a new line starts its reads only while fewer
than four credits are taken.

The credit count follows the latency of a line through the lane, which is
listed below for a one-cycle line with ``line_ready`` held at 1.

====== ==========================================
Cycle  Step
====== ==========================================
c      first read issued, credit taken
c+1    data lands
c+2    assembly register holds the line
c+3    output register holds the line, taken
c+4    credit count lowered
====== ==========================================

Lines started in cycles c+1 to c+3 hold the other three credits, so a new
line can start in every cycle. With two output entries the read decision
would need the transfer of the current cycle.

6. Walker
=========

The walker reads the state of buckets 0 to 255 on the state file read
port, one a cycle, and two cycles later queues the open row (fill 1 to 3)
as a line with its fill. The valid bit is sampled with the read, and an
invalid bucket is seen as empty. The walker issues a read only while the
drain queue has room for every read in flight plus one, so a walk never
overflows the queue. A walk with room takes 259 cycles.

============ ============================================= ====================
Walk         Start                                         End
============ ============================================= ====================
Flush        stopping word has left the modify stage,      clears all 256 valid
             no record in flight                           bits
Early close  rows short, drain idle, no record in flight   writes fill 0 back,
                                                           keeps the count
============ ============================================= ====================

Both walks start only when the pipeline holds no record, and ``rec_ready``
stays low until they end, so the walker never meets a record at the state
file and needs no forwarding.

The early close answers keys that visit every bucket in turn (design review
finding DR-1). Rows are short when the free count is below the records that
the lane may still receive, which with an empty pipeline is four. With the
drain idle no row can come back, so every open row is queued as a partial
line and the walk frees all 256 rows.

7. Throttle
===========

7.1 Records ahead
-----------------

``rec_ready`` is registered and is set only when the free rows and the free
drain queue entries both cover every record that may still need one. A
record takes at most one row (fill 0) or closes at most one row (fill 3).

When the ready register is set at edge ``t``, the lane has counted the
words registered up to edge ``t-1``. Words at edges ``t`` and ``t+1`` can
arrive before a cleared ready takes effect, and the interface allows two
more at ``t+2`` and ``t+3``. The bound is listed below for the base
revision. The keyx revision adds one front-end stage, which is the only
change to ``CLASSIFY_LATENCY``.

============================================ ======= =======
Part                                         Base    keyx
============================================ ======= =======
Lane input register to front-end output      9       10
Read, modify and update registers            3       3
Words not yet seen (edges ``t`` to ``t+3``)  4       4
Records ahead (``CLASSIFY_LATENCY + 7``)     16      17
Drain queue depth (``32 + records ahead``)   48      49
============================================ ======= =======

The count of records in flight is kept from a flop on the lane port and
counts records only, so a configuration word never reserves a row. The
word at the port is always counted as one, so no port input feeds the
ready logic.

7.2 Holding the input
---------------------

``rec_ready`` is 0 in these cases:

- from the edge after a stopping word (FLUSH or SAMPLE_START) enters the
  lane input register until the flush is complete
- while a walk is active
- while the free rows or the free drain queue entries are fewer than the
  records ahead

The flush is complete when the walk is done, the drain queue, read head,
landing and assembly registers are empty, the output buffer is empty, and
all 256 rows are free. A walk waits until ``rec_ready`` has been low for
three cycles, because two words can still arrive after it falls.

8. Reset
========

``core_rst_n`` is synchronous. It clears the valid bits, the free map and
supply, the drain queue pointers, every stage valid flag, the walker, the
flush state, the threshold (to 3FFFFF hex), ``skew_valid``, ``line_valid``
and ``rec_ready``. Records and lines in flight are lost. The register file,
the staging SRAMs and the wide data registers are not reset, because the
valid bits and the stage flags mask them. ``rec_ready`` rises at the first
edge after the reset is released.

9. Clock gating
===============

Wide registers that load on an enable are clocked through
``spl_clock_gate`` with ``test_enable`` on ``scan_en``. The gates are listed
below.

=================== ============ ==============================================
Register            Width        Enable
=================== ============ ==============================================
read stage word     128          word from the front end
modify stage word   128          word in the read stage
staging write data  128          record in the modify stage
assembly slots      4 x 128      slot landing, or first landing of a line
first skid entry    522          line moves to the first skid entry
second skid entry   522          line moves to the second skid entry
output register     522          output register loads
=================== ============ ==============================================
