.. ============================================================================
.. spec.rst
.. Euphonia-SPL block specification
.. ============================================================================

=====================================
Euphonia-SPL Splitter Specification
=====================================

1. Overview
===========

Euphonia-SPL splits a stream of 16-byte records into 256 buckets for a
sample sort. It accepts four records per cycle at 1.05 GHz (67.2 GB/s) on
a 512-bit valid/ready port, samples the keys of a first pass, sorts the
sample, picks 255 splitters and up to ``HEAVY_KEYS`` heavy keys, and in
the classify pass writes every record into a 64-byte line of its bucket.
Lines leave on one 512-bit port at the east edge. Buckets whose record
count passes a threshold are reported on a 64-bit port in the host clock
domain, so that the host can split them again.

The block is built in ASAP7 as two levels. The lane partition
``spl_lane`` classifies one record per cycle and is hardened once and
placed four times. The top ``spl_top`` holds the input register, the
sampler, the sorter, the selector, the line arbiters and the skew
reporter. The block holds 36 SRAM macros.

1.1 Revisions
-------------

Two revisions are delivered from one source tree. The base revision
compares keys as unsigned 64-bit values taken from bytes 0 to 7 of the
record. The revision ``keyx`` adds key extraction at a byte offset and
order-preserving normalization (section 9). Both revisions share the
outline, the pins and the configuration word format.

1.2 Parameters
--------------

The table lists the design parameters.

============= ======= ====== ==========================================
Parameter     Value   Range  Meaning
============= ======= ====== ==========================================
HEAVY_KEYS    4       4..16  Entries of the heavy-key table in each lane
============= ======= ====== ==========================================

``HEAVY_KEYS`` is set from the placed lane's cell count, to the value that
brings it nearest the estimate of 24,000 cells. The lane placed at 30,265
cells with 8 entries, so every legal value leaves it above the estimate
and the smallest is used. The value is the default of both ``spl_lane``
and ``spl_top``, because a hardened lane takes no parameter override.

1.3 RTL freeze
--------------

The RTL of the base revision is frozen at commit e815bcf. A later change
of the RTL needs a reason from a report, a review or a failing test, and
the late change ``keyx`` is applied as a patch to a copy of the frozen
RTL. The table gives the synthesized size of each level at the freeze, from
which the outlines are fixed.

========= ======== ===================== =====================
Level     Cells    Standard cells (um2)  With macros (um2)
========= ======== ===================== =====================
spl_lane  30,845   4,368                 11,096
spl_top   45,737   6,582                 9,332
========= ======== ===================== =====================

2. Records, keys and buckets
============================

A beat carries four record slots. Slot ``p`` (0 to 3) is
``rec_data[128p+127:128p]`` and is valid when ``rec_keep[p]`` is 1.
Within a slot, the key is bits ``[63:0]`` and the payload is bits
``[127:64]``. Slot ``p`` of every beat is classified by lane ``p`` and,
in a sampling pass, sampled into reservoir ``p``.

Keys are compared as unsigned 64-bit numbers. With splitters
``s[0]`` to ``s[254]`` in non-decreasing order, the bucket of a key is the
number of splitters strictly below it, so a key equal to a splitter goes
to that splitter's lower bucket::

    bucket(key) = count of k in 0..254 with s[k] < key

A heavy key overrides this. When the key equals the key of a valid
heavy-key entry, the record goes to that entry's bucket. The selector's
heavy keys are distinct (section 5.7), so at most one entry can match.
When the host loads one key into several entries, the lowest entry
wins. Splitters that
are not in order give an undefined bucket for some keys, but every
record still reaches exactly one line.

3. Ports
========

3.1 Top ports
-------------

The top ports are listed below. Budgets are counted from the mean clock
arrival at the port registers.

================ ===== ====== ========= ============ ==================================
Port             Dir   Width  Clock     Budget       Function
================ ===== ====== ========= ============ ==================================
core_clk         in    1      -         -            Core clock, 1.05 GHz (0.952 ns)
core_rst_n       in    1      async     -            Core reset, active low
host_clk         in    1      -         -            Host clock, 400 MHz (2.5 ns)
host_rst_n       in    1      async     -            Host reset, active low
rec_valid        in    1      core_clk  430 ps       Beat offered
rec_ready        out   1      core_clk  430 ps       Beat accepted at the next edge
rec_data         in    512    core_clk  430 ps       Four record slots
rec_keep         in    4      core_clk  430 ps       Slot holds a record or word
rec_cfg          in    1      core_clk  430 ps       Beat is a configuration beat
line_valid       out   1      core_clk  620 ps       Line offered
line_ready       in    1      core_clk  620 ps       Line taken at the next edge
line_data        out   512    core_clk  620 ps       Four record slots of the line
line_bucket      out   8      core_clk  620 ps       Bucket of the line
line_lane        out   2      core_clk  620 ps       Lane that built the line
line_fill        out   2      core_clk  620 ps       Records in the line, less one
skew_valid       out   1      host_clk  1.25 ns      Report offered
skew_ready       in    1      host_clk  1.25 ns      Report taken at the next edge
skew_data        out   64     host_clk  1.25 ns      Skew report (section 7)
scan_en          in    1      -         -            Scan shift enable
test_mode        in    1      -         -            Test mode
scan_in          in    41     -         -            Scan chain inputs
scan_out         out   41     -         -            Scan chain outputs
================ ===== ====== ========= ============ ==================================

Every port with a budget is registered directly at the pin, with two
exceptions. ``line_ready`` pops the two-entry line output buffer in the
cycle in which it is seen, and ``skew_ready`` pops the skew output
register in the cycle in which it is seen. Each reaches only the enables
of the clock gates and the valid logic of its own output buffer.

A transfer happens at a rising edge at which both valid and ready are 1.
A valid output stays asserted with unchanged data until it is taken. An
input beat that has not been taken may change or be withdrawn.

3.2 Lane ports
--------------

The lane partition has the ports below. Only ``core_clk`` clocks it,
and ``core_rst_n`` is synchronous.

============ ===== ====== =============================================
Port         Dir   Width  Function
============ ===== ====== =============================================
core_clk     in    1      Core clock
core_rst_n   in    1      Synchronous reset, active low
rec_valid    in    1      Word present (record or configuration word)
rec_cfg      in    1      Word is a configuration word
rec_data     in    128    Record or configuration word
rec_ready    out   1      Lane can take more words (registered)
line_valid   out   1      Line offered (registered)
line_ready   in    1      Line taken at the next edge (registered in the top)
line_data    out   512    Four record slots
line_bucket  out   8      Bucket of the line
line_fill    out   2      Records in the line, less one
skew_valid   out   1      Skew event, one cycle (registered)
skew_bucket  out   8      Bucket of the event
skew_heavy   out   1      Event came from a heavy-key match
scan_en      in    1      Scan shift enable
scan_in      in    8      Scan chain inputs
scan_out     out   8      Scan chain outputs
============ ===== ====== =============================================

The lane never stalls its input. ``rec_ready`` is a throttle. After the
lane clears its ``rec_ready`` register at edge ``t``, it receives at most
two more valid words, at edges ``t+1`` and ``t+2`` of its input
register. The lane must keep enough free staging rows and drain-queue
entries for every word that it may still receive.

4. Configuration
================

4.1 Configuration beats
-----------------------

A beat with ``rec_cfg`` at 1 is a configuration beat. It carries one
configuration word in slot 0, valid when ``rec_keep[0]`` is 1. Slots 1
to 3 are ignored. A configuration beat with ``rec_keep[0]`` at 0 is a
no-operation. Every configuration word is delivered to all four lanes in
order with the records, and each pipeline stage applies its own writes
as the word passes.

4.2 Word format
---------------

Fields of the 128-bit configuration word are listed below.

============ ========= ===============================================
Field        Bits      Meaning
============ ========= ===============================================
opcode       127:124   Operation (section 4.3)
index        119:112   Splitter index 0..254, or heavy entry 0..15
valid        104       Heavy entry valid
bucket       103:96    Heavy entry bucket
value        63:0      Key, threshold, seed or key format
============ ========= ===============================================

Bits not named are reserved and must be 0. They are ignored.

4.3 Opcodes
-----------

The opcodes are listed below. Opcodes 9 to 15 are ignored.

====== ============ ========= ==========================================
Code   Name         Stops     Action
====== ============ ========= ==========================================
0      NOP          no        None
1      SPLITTER     no        s[index] = value. Index 255 is ignored
2      HEAVY        no        Entry index = (valid, bucket, value[63:0])
3      THRESHOLD    no        Skew threshold = value[21:0]
4      KEYFMT       no        Key format (section 9). No effect in base
5      SEED         no        Sampler seed = value[31:0]
6      SAMPLE_START yes       Flush, then start a sampling pass
7      SAMPLE_END   yes       End the sampling pass, sort, select, load
8      FLUSH        yes       Emit every open row, clear every bucket
====== ============ ========= ==========================================

Heavy entries with an index at or above ``HEAVY_KEYS`` are ignored.
After a core reset the threshold is 3FFFFF (hex), the seed is 0, the key
format is 0 (unsigned, offset 0, ascending), every heavy entry is
invalid, and the top is in the classify mode. Splitter
storage is not cleared by a reset and is undefined after power-up, so the
host must load splitters before the first classify pass. A splitter load
in flight at a core reset is covered by the Euphonia-SPL Interface
Description (section 10.1).

4.4 Stopping words
------------------

SAMPLE_START, SAMPLE_END and FLUSH stop the input. Because
``rec_ready`` is registered, the top can accept one more beat in the
cycle after it accepts a stopping word. The first beat accepted after a
stopping word (the trailer) is therefore discarded whatever it holds.
Normally this is the beat of the next cycle. When the source leaves that
cycle empty, it is the first beat accepted after the operation. A source
must follow every stopping word with one beat that it does not need,
normally a NOP configuration beat. ``rec_ready`` stays low from the
cycle after the trailer until the operation is complete. A stopping word
that arrives as a trailer has no effect.

5. Passes
=========

5.1 Modes
---------

The top is in one of two modes. In the classify mode, records go to the
lanes. In the sampling mode, records go to the sampler only and the
lanes receive configuration words alone.

5.2 Flush
---------

FLUSH ends a classify pass. Each lane finishes the records in its
pipeline, emits every open staging row as a line (a partial line when it
holds one to three records), and clears every bucket's count and fill.
The flush is complete when every lane has drained its rows and its line
output, and every bucket that was marked skewed during the pass has had
its report taken by the host (section 7). The skewed and reported maps
are then cleared, the pass number is incremented, and ``rec_ready``
rises. The pass number therefore counts completed flushes since the last
core reset, including the flush that SAMPLE_START performs. A FLUSH in
the sampling mode leaves the mode unchanged. A flush with random keys takes about 800 cycles, limited by the
line port.

A change of splitters or heavy keys must be preceded by a flush.
Without one, records of two passes may share a line.

5.3 Sampling pass
-----------------

SAMPLE_START performs a flush, clears the four reservoir counts,
loads the generators from the seed, and enters the sampling mode. Each
record slot ``p`` with ``rec_keep[p]`` at 1 offers its key to reservoir
``p``. SAMPLE_END, in the sampling mode, holds the input while the
sorter and the selector run, loads the new splitters and heavy keys into
every lane, and returns to the classify mode. In the classify mode
SAMPLE_END only stops the input for the trailer.

5.4 Reservoir sampling
----------------------

Reservoir ``p`` has a count ``n`` (24 bits, saturating at FFFFFF hex), a
32-bit xorshift generator ``x``, and 256 slots in its SRAM. At
SAMPLE_START, ``n`` is 0 and ``x`` is ``seed XOR C[p]``, or ``C[p]`` when
that is 0, with ``C`` = 9E3779B9, 3C6EF372, DAA66D2B and 78DDE6E4 (hex)
for reservoirs 0 to 3. For each offered key, in order:

1. ``n = n + 1`` (saturating).
2. ``x = x XOR (x << 13)``, then ``x = x XOR (x >> 17)``, then
   ``x = x XOR (x << 5)``, all on 32 bits.
3. ``u = x[31:8]`` (24 bits) and ``r = (u * n) >> 24``.
4. When ``n`` is at most 256, the key is written to slot ``n - 1``.
   Otherwise, when ``r`` is below 256, it is written to slot ``r``.

Keys offered after SAMPLE_END are not sampled. Each key beyond the first
256 is kept with probability within 0.4% of
256/n up to the saturation of ``n``, which allows passes of 67 million
records. Later keys of a longer pass are kept with probability
256/16,777,215.

5.5 Sort
--------

The sample holds 1,024 entries. Entry ``i`` is slot ``i div 4`` of
reservoir ``i mod 4``. Slot ``s`` of reservoir ``p`` is filled when ``s``
is below ``min(n, 256)`` of that reservoir. Unfilled entries are pads
with the value FFFF_FFFF_FFFF_FFFF and sort last. The number of valid
keys is the sum of ``min(n, 256)`` over the reservoirs.

The sorter sorts the 1,024 entries in place into ascending order with
the bitonic network of 55 compare-exchange stages, using four
compare-exchange units. A stage with partner distance 1 or 2 works
within one row of the four SRAMs, and a larger distance pairs row ``r``
with row ``r + d/4``. Each row is read and written once a stage, so a
stage takes 512 cycles and the sort about 28,200 cycles.

5.6 Splitter selection
----------------------

With ``n`` valid keys and the sorted entries ``e[0..1023]``, splitter
``k`` (0 to 254) is::

    s[k] = e[max(0, floor((k + 1) * n / 256) - 1)]     (n >= 1)
    s[k] = FFFF_FFFF_FFFF_FFFF                         (n = 0)

Splitters are therefore in non-decreasing order, and all come from valid
keys. With ``n`` below 256, some splitters repeat.

5.7 Heavy keys
--------------

A run is a maximal sequence of equal splitters ``s[a]`` to ``s[b]`` with
``b > a``. It leaves buckets ``a+1`` to ``b`` empty. The selector makes
one candidate for each run, with key ``s[a]``, bucket ``a+1`` and length
``b - a + 1``, and keeps the ``HEAVY_KEYS`` longest candidates, ties to
the lower ``a``. Kept candidates fill entries 0 upward in order of ``a``.
Remaining entries are invalid and are loaded as HEAVY words with valid,
bucket and value 0. With ``n`` = 0 every entry is invalid.
Because each run gives one candidate, heavy keys are distinct.

The selector loads the lanes with 255 SPLITTER words for indices 0 to 254
and then ``HEAVY_KEYS`` HEAVY words for entries 0 upward.

6. Lane
=======

6.1 Pipeline
------------

Every accepted record reaches its staging SRAM at a fixed edge. The table
gives the edge at which each step is registered, counted from the edge
at which the top accepts the beat (edge 0). The requirement is the
staging write at edge 15 or earlier in both revisions.

===== ================================================ ===================
Edge  Base revision                                    keyx
===== ================================================ ===================
0     Top input register                               same
1     Lane input register                              same
2     Tree levels 0 and 1                              key stage
3     Tree levels 2 and 3                              levels 0 and 1
4     Level 4 compare, level-5 RF samples address      levels 2 and 3
5     Level-5 read data register                       level 4, L5 address
6     Compare, level-6 RF samples address              L5 data
7     Level-6 read data register                       L6 address
8     Compare, level-7 SRAM samples address            L6 data
9     Level-7 read data register                       L7 address
10    Compare, heavy override, state RF address        L7 data
11    State read data register                         state address
12    State update, staging write request register     state data
13    Staging SRAM write                               write request
14    -                                                staging write
===== ================================================ ===================

6.2 Splitter tree
-----------------

The tree has eight levels. Level ``L`` holds ``2^L`` nodes, and node
``j`` of level ``L`` holds splitter ``(2j + 1) * 2^(7-L) - 1``. A key
goes right (bit 1) when it is greater than the node's splitter. After
level ``L`` the path bits give the node of level ``L+1``, and after level
7 they give the bucket. Levels 0 to 4 (31 splitters) are in flops. Level
5 is in rows 0 to 31 of a 64x64 register file, level 6 in a 64x64
register file, and level 7 in a 128x64 SRAM, each addressed by the node
index.

6.3 Bucket state
----------------

The state register file holds two buckets in each 64-bit row: bucket
``b`` is row ``b div 2``, half ``b mod 2`` (bits ``[32h+31:32h]``). Each
half holds the fields below. A valid bit per bucket is kept in flops.
A bucket whose valid bit is clear reads as count 0 and fill 0.

======= ====== ================================================
Field   Bits   Meaning
======= ====== ================================================
count   21:0   Records in the pass, saturating at 3FFFFF (hex)
fill    23:22  Records in the open staging row (0 to 3)
row     31:24  Open staging row, when fill is not 0
======= ====== ================================================

A record to bucket ``b`` with state (count, fill, row) is handled as
follows. When fill is 0, a free row is taken from the free map and the
record is written to slot 0 of it. Otherwise the record is written to
slot ``fill`` of ``row``. Fill is incremented, and when it reaches 4 the
row is closed: it joins the drain queue with its bucket and fill 4, and
the bucket's fill returns to 0. The count is incremented. A record that
takes the count above the threshold, from at most the threshold to above
it, raises a skew event with its bucket and a flag that tells whether it
matched a heavy key.

Updates of the three previous records are forwarded, so back-to-back
records to one bucket and records to the two buckets of one row see
every earlier update. Each update writes only its own half of the row.

6.4 Staging rows
----------------

The staging store has 256 rows of four 128-bit slots. Slot ``s`` of row
``r`` is held in SRAM ``(s + r) mod 4`` at address ``r``. Rows are
pooled: a bucket owns one open row while it holds one to three records,
and a free map of 256 bits gives rows to buckets.

6.5 Drain and line output
-------------------------

The drain queue holds closed rows in order. The drain reads the first
queued row's slots from the SRAMs that the pipeline does not write in
that cycle, keeps partial reads in an assembly register, and passes the
complete line to the lane's line output. The row then returns to the
free map. In a line, slot ``s`` holds the ``s``-th record of the row in
arrival order. Slots at and above the fill are 0.

The lines of one lane leave in drain-queue order. At the top, a
round-robin arbiter joins lanes 0 and 1, another joins lanes 2 and 3, and
a third round-robin arbiter joins the two pairs, so the order of lines
from different lanes is free and a busy lane waits at most three lines
of the others.

With keys in random order and ``line_ready`` held at 1, the block takes
four records per cycle. Periodic key orders give less. The table below
gives the rate of four such orders, each of 12,000 full beats (48,000
records) followed by FLUSH, with splitters ``s[k] = (k+1) * 2^56 - 1``
(the bucket is the top byte of the key), the threshold and heavy entries
at their reset values, ``line_ready`` and ``skew_ready`` at 1, and a beat
offered in every cycle. Slot ``p`` of beat ``i`` holds record
``j = 4i + p``. The rate counts the records accepted from the first
record to the last beat before FLUSH, divided by the cycles between
them. Partial lines are those that leave before FLUSH.

===== ================================= ========= ===== ===== =============
Order Key of slot ``p`` in beat ``i``   Buckets   Rate  Rate  Partial lines
                                                  base  keyx  (base)
===== ================================= ========= ===== ===== =============
a     ``(i mod 256) * 2^56 + p``        256       0.91  0.91  47,774
b     ``(i mod 248) * 2^56 + p``        248       1.76  1.72  0
c     ``(i mod 128) * 2^57 + p``        128       2.79  2.80  0
d     ``j * floor((2^62 - 1) / 12000)`` 256, once 3.50  3.41  1,012
===== ================================= ========= ===== ===== =============

The rates are the same with ``HEAVY_KEYS`` at 4 and at 16, and the
partial-line counts of the keyx revision differ from the base by at most
four. Order a is the worst case, in which every lane visits every bucket
in turn and nearly every line holds one record. Each lane's 256 pooled
staging rows serve 256 buckets. When nearly every bucket holds an open
row, the free rows run short, and the early close of section 6.6 queues
every open row as a partial line. Every bucket then starts again with
one record in a new row, and the rows run short again one rotation
later. Lines therefore carry one record each, and the line port, which
takes one line per cycle for all four lanes, carries about one record
per cycle. In orders b to d the rows of the four lanes close in bursts,
and the lanes hold ``rec_ready`` low while their free rows or drain-queue
entries are short (section 6.7).

For each lane and bucket, the records of its lines, in line order and
slot order, are the records of that bucket in the order in which the
lane received them.

6.6 Walker
----------

The walker reads state rows on the idle read port of the state file. It
performs the flush: it visits every bucket, queues every open row as a
line, and clears every valid bit. It also closes rows early when the
free rows run short and no full line remains to free one (keys that
visit every bucket in turn). Early close queues every open row as a
partial line and keeps the counts, and the lane holds ``rec_ready`` low
until that walk is done. Either walk starts only when no record remains
in the lane's pipeline. Early close happens only while the free rows are
below the lane's margin and no closed row is queued, so random keys never
cause it. When it happens is not part of the interface, but the order of
each bucket's records is kept.

6.7 Throttle
------------

The lane clears ``rec_ready`` while fewer free rows or drain-queue
entries remain than the records that it may still receive, and while a
flush is in progress. It clears ``rec_ready`` at the edge after a FLUSH
or SAMPLE_START word enters its input register, and sets it again when
the flush is complete. SAMPLE_END has no effect in the lane.

7. Skew reports
===============

The threshold applies to each lane's own count. An event from any lane
sets the bucket's bit in the skewed map, and its heavy flag in the heavy
map. A scanner sends every skewed bucket once per pass through an
asynchronous FIFO to the host clock domain. A report counts as delivered
only when the host takes it from ``skew_data``. Reports that are lost
from the FIFO by a host reset are sent again. A flush waits
for every skewed bucket to be delivered.

The fields of ``skew_data`` are listed below.

======== ======== ==============================================
Bits     Field    Meaning
======== ======== ==============================================
7:0      bucket   Skewed bucket
8        heavy    Bucket belongs to a heavy key: no re-split needed
15:9     -        0
31:16    pass     Pass number, counted from 0 after a core reset
63:32    -        0
======== ======== ==============================================

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks are listed below.

========== ========= ============= ==================================
Clock      Period    Uncertainty   Use
========== ========= ============= ==================================
core_clk   0.952 ns  30 ps, 8 ps   Records, lines, lanes, sampler
host_clk   2.5 ns    75 ps, 8 ps   Skew report port
========== ========= ============= ==================================

The two clocks are asynchronous. In the shift mode both run at 10 ns.

8.2 Resets
----------

Each reset input enters a three-flop synchronizer in its own domain.
The port registers (``rec_ready``, ``line_valid``, ``skew_valid``) are
cleared from the second stage and all other logic from the third, so no
port accepts or offers a transfer while the logic behind it is in reset.
The core logic reset reaches every unit and every lane through one more
register, placed near that unit's loads, so the core logic enters and
leaves reset one cycle after the third stage. The port registers take
the second stage directly.
In test mode the synchronizer output is the reset pin itself. Resets are
synchronous inside the block.

Each reset must be held low for at least two cycles of its clock,
because the pin enters the first synchronizer flop as data at a rising
edge, with no asynchronous clear, and a pulse of one period can be
missed. A core reset alone clears the core logic and loses the records
and lines in flight, and with them the skew state of the pass. Reports
offered before it can still be taken for a few cycles (Euphonia-SPL
Interface Description, section 10.1), and none of the old pass is sent
again. A host reset alone clears the host side of the skew FIFO and
``skew_valid``. Either reset starts a handshake across the skew FIFO, in
which the reset is stretched and sent across and both sides hold their
pointers at zero until each has seen the other's acknowledgement. After
a host reset, reports not yet taken are sent again.

8.3 Modes
---------

In the functional mode ``scan_en`` and ``test_mode`` are 0. In the shift
mode both are 1. Every flop is on a scan chain and chains never mix
clock domains. The top has 8 core chains (``scan_in[7:0]``), one host
chain (``scan_in[8]``), and eight chains for each lane ``k``
(``scan_in[9+8k+7:9+8k]``).

9. Late change (keyx)
=====================

The KEYFMT word sets the key format for the records that follow it. It
is normally sent after a flush. Its fields are
``value[3:0]`` (byte offset 0 to 8), ``value[5:4]`` (0 unsigned, 1
signed two's complement, 2 IEEE double) and ``value[6]`` (descending).
The key is bytes ``offset`` to ``offset+7`` of the record, that is
``record[8*offset+63:8*offset]``. Signed keys have their sign bit
inverted. IEEE doubles have every bit inverted when the sign is 1 and
only the sign inverted otherwise, which gives the IEEE total order: a
negative NaN sorts below negative infinity (the larger its payload, the
lower), negative zero below positive zero, and a positive NaN above
positive infinity. Descending order inverts the normalized key, which
reverses all of these. Offsets 9 to 15 and type 3 are reserved. The key
stage reads bytes past the end of the record as 0 and type 3 as
unsigned.

The key stage is the lane's edge 2 (section 6.1), and in the top it
registers the keys of a sampling pass ahead of the sampler, so the
sample, the splitters and the heavy keys of the selector are normalized
keys. Splitters and heavy keys in configuration words are in normalized
form too, and the key stage passes configuration words unchanged. The
records in the lines are never changed. A core reset sets the format to
0 in both places.
