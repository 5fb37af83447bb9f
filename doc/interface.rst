.. ============================================================================
.. interface.rst
.. Ports, configuration registers and ordering rules
.. ============================================================================

=====================================
Euphonia-SPL Interface Description
=====================================

1. Overview
===========

Euphonia-SPL takes beats of four 16-byte records on a 512-bit valid/ready
port at the west edge, classifies each record into one of 256 buckets, and
emits every bucket's records as 64-byte lines on a 512-bit valid/ready port
at the east edge. Configuration words travel on the record port in order
with the records. Buckets whose record count passes a threshold are
reported on a 64-bit valid/ready port in the host clock domain. The
Euphonia-SPL Splitter Specification is binding wherever this description
differs from it.

2. Ports
========

2.1 Top ports
-------------

The ports of ``spl_top`` are listed below. Budgets count from the mean
clock arrival at the port registers.

================ ===== ====== ========= ======= ==========================================
Port             Dir   Width  Clock     Budget  Function
================ ===== ====== ========= ======= ==========================================
core_clk         in    1      -         -       Core clock, 0.952 ns
core_rst_n       in    1      async     -       Core reset, active low
host_clk         in    1      -         -       Host clock, 2.5 ns, asynchronous to core_clk
host_rst_n       in    1      async     -       Host reset, active low
rec_valid        in    1      core_clk  430 ps  Beat offered
rec_ready        out   1      core_clk  430 ps  Beat accepted at the next edge
rec_data         in    512    core_clk  430 ps  Four record slots
rec_keep         in    4      core_clk  430 ps  Slot holds a record or word
rec_cfg          in    1      core_clk  430 ps  Beat is a configuration beat
line_valid       out   1      core_clk  620 ps  Line offered
line_ready       in    1      core_clk  620 ps  Line taken at the next edge
line_data        out   512    core_clk  620 ps  Four record slots of the line
line_bucket      out   8      core_clk  620 ps  Bucket of the line
line_lane        out   2      core_clk  620 ps  Lane that built the line
line_fill        out   2      core_clk  620 ps  Records in the line, less one
skew_valid       out   1      host_clk  1.25 ns Report offered
skew_ready       in    1      host_clk  1.25 ns Report taken at the next edge
skew_data        out   64     host_clk  1.25 ns Skew report (section 8)
scan_en          in    1      -         -       Scan shift enable
test_mode        in    1      -         -       Test mode
scan_in          in    41     -         -       Scan chain inputs
scan_out         out   41     -         -       Scan chain outputs
================ ===== ====== ========= ======= ==========================================

Every port with a budget is registered directly at the pin, except
``line_ready`` and ``skew_ready``. Each of these pops its own output buffer
in the cycle in which it is seen and reaches only that buffer's clock-gate
enables and valid logic.

2.2 Lane ports
--------------

The lane partition ``spl_lane`` is placed four times (``u_lane0`` to
``u_lane3``). Its ports are listed below. Only ``core_clk`` clocks it, and
``core_rst_n`` is synchronous.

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

The lane never stalls its input, and its ``rec_ready`` is a throttle. When
the lane clears its ``rec_ready`` register at edge ``t``, its input register
receives at most two more valid words, at edges ``t+1`` and ``t+2``.

2.3 Scan ports
--------------

The scan chains are assigned to the top scan ports as follows.

======================== ==========================
Bits                     Chains
======================== ==========================
scan_in[7:0]             Top core chains
scan_in[8]               Top host chain
scan_in[9+8k+7:9+8k]     Lane ``k`` chains (k = 0 to 3)
======================== ==========================

``scan_out`` uses the same numbering. In the functional mode ``scan_en`` and
``test_mode`` are 0, and in the shift mode both are 1.

Every scan flop of ASAP7 has an inverting output only, so each stage of a
chain inverts. A chain of odd length gives its input back inverted at
``scan_out``, and a chain of even length gives it back as it was. The chains
of one clock domain differ in length by at most one flop. The lengths are
set by the stitching after placement and are listed for each build in the
log of ``flow/scripts/scan_stitch.tcl``. A synchronizer's first stage is
always followed in its chain by its own second stage.

3. Handshakes
=============

A transfer happens at a rising edge at which both valid and ready are 1.
A valid output (``line_valid``, ``skew_valid``) stays asserted with
unchanged data until it is taken.

``rec_ready`` is a register, so it tells the source whether a beat offered
in the current cycle will be accepted at the next edge. The top never holds
an accepted beat. Back-pressure from ``line_ready`` reaches the source only
as a low ``rec_ready``.

``line_ready`` and ``skew_ready`` take the offered item at the edge at which
they are seen high, and a new item can be offered from the next cycle on, so
each port can transfer at every edge.

4. Records and buckets
======================

A beat carries four record slots. Slot ``p`` is ``rec_data[128p+127:128p]``
and holds a record when ``rec_keep[p]`` is 1. A record beat with
``rec_keep`` at 0000 carries no record. Within a slot, the key is bits
``[63:0]`` and the payload is bits ``[127:64]``. Slot ``p`` of every beat is
classified by lane ``p`` and, in a sampling pass, offered to reservoir ``p``.

In the base revision keys are compared as unsigned 64-bit numbers. With
splitters ``s[0]`` to ``s[254]``, the bucket of a key is::

    bucket(key) = count of k in 0..254 with s[k] < key

so a key equal to a splitter goes to that splitter's lower bucket. A key
equal to the key of a valid heavy-key entry goes to that entry's bucket
instead. Splitters that are not in order give an undefined bucket for some
keys, but every record still reaches exactly one line.

In the revision ``keyx`` the key is taken and normalized as set by KEYFMT
(section 5.4) before it is compared.

5. Configuration
================

5.1 Configuration beats
-----------------------

A beat with ``rec_cfg`` at 1 carries one configuration word in slot 0,
valid when ``rec_keep[0]`` is 1. Slots 1 to 3 are ignored, and a
configuration beat with ``rec_keep[0]`` at 0 is a no-operation. Every word
reaches all four lanes in order with the records, and each pipeline stage
applies its own writes as the word passes.

5.2 Word format
---------------

The fields of the 128-bit configuration word are listed below. Bits not
named are reserved. They must be written as 0 and are ignored.

============ ========= ===============================================
Field        Bits      Meaning
============ ========= ===============================================
opcode       127:124   Operation (section 5.3)
index        119:112   Splitter index 0 to 254, or heavy entry 0 to 15
valid        104       Heavy entry valid
bucket       103:96    Heavy entry bucket
value        63:0      Key, threshold, seed or key format
============ ========= ===============================================

5.3 Opcodes
-----------

The opcodes are listed below. Opcodes 9 to 15 are ignored.

====== ============ ===== ==================================================
Code   Name         Stops Action
====== ============ ===== ==================================================
0      NOP          no    None
1      SPLITTER     no    s[index] = value. Index 255 is ignored
2      HEAVY        no    Entry index = (valid, bucket, value). Index at or above HEAVY_KEYS is ignored
3      THRESHOLD    no    Skew threshold = value[21:0]
4      KEYFMT       no    Key format of the records behind the word. No effect in the base revision
5      SEED         no    Sampler seed = value[31:0]
6      SAMPLE_START yes   Flush, then start a sampling pass
7      SAMPLE_END   yes   End the sampling pass, sort, select, load the lanes
8      FLUSH        yes   Emit every open row, clear every bucket
====== ============ ===== ==================================================

5.4 Registers
-------------

The registers that configuration words write are listed below with their
state after a core reset. ``HEAVY_KEYS`` is 4 by default and can be 4 to 16.

============== ======================= ==================== ====================================
Register       Written by              After a core reset   Use
============== ======================= ==================== ====================================
s[0..254]      SPLITTER, SAMPLE_END    Unchanged (undefined Splitter tree of every lane
                                       after power-up)
heavy[e]       HEAVY, SAMPLE_END       Invalid              Heavy key, bucket and valid, per lane
threshold      THRESHOLD               3FFFFF (hex)         Skew threshold on each lane's own count
seed           SEED                    0                    Sampler generators at SAMPLE_START
key format     KEYFMT                  0                    Key stage (keyx only)
mode           SAMPLE_START,           Classify             Where records go (section 6.1)
               SAMPLE_END
pass           Each completed flush    0                    Pass field of skew reports
============== ======================= ==================== ====================================

The host must load the splitters before the first classify pass, because a
reset does not clear them, and again after a core reset during a splitter
load (section 10.1).

The KEYFMT fields are listed below. The key is bytes ``offset`` to
``offset+7`` of the record, that is ``record[8*offset+63:8*offset]``.

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
offset      3:0     Byte offset of the key, 0 to 8
type        5:4     0 unsigned, 1 signed two's complement, 2 IEEE double
descending  6       Invert the normalized key
=========== ======= ======================================================

Signed keys have their sign bit inverted. IEEE doubles have every bit
inverted when the sign is 1 and only the sign inverted otherwise, which
gives the IEEE total order. Offsets 9 to 15 and type 3 are reserved. An
offset above 8 reads bytes past the end of the record as 0, and type 3 is
read as unsigned. Splitters and heavy keys in configuration words are in
normalized form, and the key stage passes configuration words unchanged.

5.5 Stopping words and the trailer
----------------------------------

SAMPLE_START, SAMPLE_END and FLUSH stop the input. Because ``rec_ready`` is
registered, the top can accept one more beat at the edge after the one
that accepts a stopping word. That beat (the trailer) is discarded, whatever
it holds. A source must follow every stopping word with one beat that it
does not need, normally a NOP configuration beat. ``rec_ready`` then stays
low until the operation is complete.

6. Passes
=========

6.1 Modes
---------

In the classify mode, records go to the lanes. In the sampling mode,
records go to the sampler only, and the lanes receive configuration words
alone.

6.2 Flush
---------

FLUSH ends a classify pass. Each lane finishes the records in its
pipeline, emits every open staging row as a line (a partial line when it
holds one to three records), and clears every bucket's count and fill. The
flush is complete when every lane has drained its rows and its line output
and every bucket marked skewed during the pass has had its report taken by
the host. The skewed and reported maps are then cleared, the pass number is
incremented, and ``rec_ready`` rises. When ``rec_ready`` rises, up to ten
lines of the pass can still be in the top's arbiters and output buffer.
Each lane's lines leave in order, but lines of the next pass from other
lanes can leave before them. With random keys a flush takes about 800
cycles.

A change of splitters or heavy keys must be preceded by a flush. Without
one, records of two passes may share a line.

6.3 Pass sequences
------------------

A sampling pass followed by a classify pass is driven as below. Each
stopping word is followed by its trailer.

===== ================================== ===================================
Step  Source sends                        Block does
===== ================================== ===================================
1     SEED (optional), KEYFMT (keyx)      Stores the values
2     SAMPLE_START, trailer               Flushes, clears the reservoir counts,
                                          loads the generators, enters sampling
3     Record beats                        Offers slot ``p`` to reservoir ``p``
4     SAMPLE_END, trailer                 Sorts, selects, loads 255 SPLITTER and
                                          HEAVY_KEYS HEAVY words into every lane,
                                          returns to the classify mode
5     THRESHOLD (optional)                Stores the value
6     Record beats                        Classifies and emits lines
7     FLUSH, trailer                      Emits open rows, waits for reports
===== ================================== ===================================

Splitters can also be loaded directly with SPLITTER and HEAVY words after a
flush. In the classify mode SAMPLE_END only stops the input for the
trailer.

6.4 Reservoir sampling
----------------------

Reservoir ``p`` has a count ``n`` (24 bits, saturating at FFFFFF hex), a
32-bit xorshift generator ``x`` and 256 slots. At SAMPLE_START ``n`` is 0
and ``x`` is ``seed XOR C[p]``, or ``C[p]`` when that is 0, with ``C`` equal
to 9E3779B9, 3C6EF372, DAA66D2B and 78DDE6E4 (hex) for reservoirs 0 to 3.
Each offered key is handled in order as follows.

1. ``n = n + 1``, saturating.
2. ``x = x XOR (x << 13)``, then ``x = x XOR (x >> 17)``, then
   ``x = x XOR (x << 5)``, all on 32 bits.
3. ``u = x[31:8]`` and ``r = (u * n) >> 24``.
4. When ``n`` is at most 256 the key is written to slot ``n - 1``.
   Otherwise it is written to slot ``r`` when ``r`` is below 256.

6.5 Sort and selection
----------------------

Sample entry ``i`` is slot ``i div 4`` of reservoir ``i mod 4``, and it is
valid when that slot is below ``min(n, 256)`` of its reservoir. Invalid
entries are pads of value FFFF_FFFF_FFFF_FFFF. The 1,024 entries are sorted
into ascending order ``e[0..1023]``, and with ``n`` valid keys in all::

    s[k] = e[max(0, floor((k + 1) * n / 256) - 1)]     (n >= 1)
    s[k] = FFFF_FFFF_FFFF_FFFF                         (n = 0)

A run is a maximal sequence of equal splitters ``s[a]`` to ``s[b]`` with
``b > a``. Each run gives one heavy candidate with key ``s[a]``, bucket
``a+1`` and length ``b - a + 1``. The ``HEAVY_KEYS`` longest candidates are
kept, ties going to the lower ``a``, and they fill entries 0 upward in order
of ``a``. The remaining entries are invalid, and with ``n`` = 0 every entry
is invalid.

7. Lines
========

A lane gathers the records of each bucket in a pooled staging row of four
slots. The bucket's fourth record closes the row, which then leaves as a
full line. A flush, and an early close when the free rows run short, send
open rows as partial lines. The fields of a line are listed below.

=============== ==========================================================
Field           Content
=============== ==========================================================
line_data       Slot ``s`` (bits ``[128s+127:128s]``) holds the ``s``-th
                record of the row in arrival order. Slots at and above
                the record count are 0
line_bucket     Bucket of every record in the line
line_lane       Lane that built the line
line_fill       Records in the line, less one
=============== ==========================================================

The lines of one lane leave in the order in which their rows closed. For
each lane and bucket, the records of its lines, in line order and slot
order, are the records of that bucket in the order in which the lane
received them. An early close keeps the bucket counts.

8. Skew reports
===============

Each lane counts the records of every bucket in the pass, saturating at
3FFFFF (hex). A record that takes its lane's count from at most the
threshold to above it raises a skew event, flagged when the record matched a
heavy key. An event from any lane marks the bucket skewed, and every skewed
bucket is reported once per pass. A report counts as delivered only when the
host takes it. The fields of ``skew_data`` are listed below.

======== ======== ==============================================
Bits     Field    Meaning
======== ======== ==============================================
7:0      bucket   Skewed bucket
8        heavy    Bucket belongs to a heavy key and needs no re-split
15:9     -        0
31:16    pass     Pass number, counted from 0 after a core reset
63:32    -        0
======== ======== ==============================================

9. Meeting requests
===================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=================================== ============================================================
Case                                Outcome
=================================== ============================================================
Records to one bucket               Back-to-back records each see every earlier update of their
                                    bucket, since the three previous updates are forwarded. They
                                    take slots in arrival order, and the fourth closes the row
Two buckets of one state row        Each update writes only its own half of the row and sees the
                                    other half's earlier updates. The outcome equals that of two
                                    separate rows
Drain read against staging write    The staging write goes first. The drain reads only the SRAMs
                                    not written in that cycle and keeps partial reads until the
                                    missing slots can be read. Line content and order do not
                                    change, only the cycle in which a line leaves
Lanes at the line arbiters          The order of lines from different lanes is free. Lines of
                                    one lane keep their order (section 7)
One bucket skewed in several lanes  One report for the bucket in the pass. Its heavy flag is set
                                    when an event flagged as heavy came before the report was
                                    queued
Configuration word mid-pass         The word reaches every stage in order with the records.
                                    Records ahead of it see the old value and records behind it
                                    the new one, stage by stage
SPLITTER or HEAVY with no flush     Every record still reaches exactly one line, but lines may
                                    hold records of both passes
THRESHOLD mid-pass                  Applies to records behind the word. A count already above
                                    the new threshold raises no event, because an event needs a
                                    crossing
SEED mid-pass                       Used at the next SAMPLE_START
Beat after a stopping word          Discarded as the trailer, whatever it holds, including a
                                    record beat or another stopping word (section 5.5)
Stopping word while one runs        Cannot happen, because ``rec_ready`` stays low until the
                                    operation is complete
=================================== ============================================================

10. Resets
==========

10.1 Reset behaviour
--------------------

Each reset input enters a three-flop synchronizer in its own domain. Each
reset must be held low for at least two cycles of its clock. The port
registers (``rec_ready``, ``line_valid``, ``skew_valid``) are cleared from
the second stage and all other logic from the third, so no port accepts or
offers a transfer while the logic behind it is in reset. ``rec_ready`` and
``line_valid`` (core reset) and ``skew_valid`` (host reset) can still be 1
up to the third edge of their clock at which the reset is low, and are 0
from the fourth. A beat accepted at those edges is lost with the reset, and
a report taken then counts as delivered. In test mode the reset pin drives
the logic directly. The cases below cover each reset alone and the first
cycle after it.

=================================== ============================================================
Case                                Outcome
=================================== ============================================================
Core reset alone                    Clears the core logic. Records and lines in flight are lost.
                                    Every bucket reads empty, and the registers take their reset
                                    values (section 5.4). Reports offered before the reset can
                                    still be taken up to five core cycles plus four host cycles
                                    after the first ``core_clk`` edge at which ``core_rst_n`` is
                                    low, and none of the old pass after that. A SPLITTER word
                                    accepted in the ten cycles before ``core_rst_n`` falls, or
                                    during the reset, may or may not be written, and a reset
                                    during the load of SAMPLE_END leaves the splitters
                                    undefined. No other splitter changes
Host reset alone                    Clears the host side of the skew FIFO and ``skew_valid``.
                                    Reports not yet taken are sent again
Skew FIFO on either reset           The reset is stretched and sent across. Both sides hold
                                    their pointers at zero until each has seen the other's
                                    acknowledgement
First cycle after a core reset      A beat is accepted only at an edge at which ``rec_ready`` is
                                    1, and it is then handled as in any other cycle. A record to
                                    a bucket that was open before the reset starts a new row
First cycle after a host reset      ``skew_valid`` stays 0 until the crossing handshake is
                                    complete. The first report offered after it is a normal
                                    report
=================================== ============================================================

11. Latency
===========

Every accepted record reaches its staging SRAM at a fixed edge, whatever
the back-pressure on ``line_ready``. Counted from the edge that accepts the
beat (edge 0), the staging write is registered at edge 13 in the base
revision and at edge 14 in ``keyx``. The requirement is edge 15 or earlier
in both.
