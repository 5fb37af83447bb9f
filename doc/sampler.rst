.. ============================================================================
.. sampler.rst
.. Sampler, sorter and selector implementation
.. ============================================================================

===============================================
Euphonia-SPL Sampler, Sorter and Selector
===============================================

1. Design
=========

The unit ``spl_sample`` (instance ``u_sample`` in the top) holds the four
reservoir SRAMs (``spl_ram_256x64``, reservoir ``p`` in SRAM ``p``) and the
three engines that use them in turn. The samplers write keys during a
sampling pass, the sorter sorts the 1,024 entries in place, and the selector
reads the sorted entries back and streams the load words to the lanes. A
small sequencer hands the SRAM ports from one engine to the next.

The unit has the ports below.

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
clk            in    1      Core clock
rst_n          in    1      Synchronous reset, active low
scan_en        in    1      Test enable of the clock gates
seed           in    32     SEED register value
prime          in    1      Pulse, SAMPLE_START decoded
start          in    1      Pulse, starts a sampling pass
key_valid      in    4      Slot ``p`` offers a key (top input register)
keys           in    256    Key of slot ``p`` in ``keys[64p+63:64p]``
select_start   in    1      Pulse, sampling pass ended
load_valid     out   4      Load word for every lane (registered), one equal
                            copy for each record slice
load_word      out   128    Configuration word (registered)
busy           out   1      Drain, sort, selection or load in progress
============== ===== ====== ==================================================

The sequencer has four states. The table lists them with the owner of the
SRAM ports.

======== ================= ==================================================
State    SRAM owner        Leaves when
======== ================= ==================================================
IDLE     samplers          ``select_start`` is seen
DRAIN    samplers          no key is left in the input register or samplers
SORT     sorter            the last write of stage 55 is done
SELECT   selector          the last load word is on ``load_valid``
======== ================= ==================================================

``busy`` rises at the edge after ``select_start`` and falls at the edge
after the last load word. With an empty sampler pipeline it stays high for
about 28,436 + 2 ``HEAVY_KEYS`` cycles (28,452 with eight entries).

2. Sampler
==========

2.1 Key input register
----------------------

``key_valid`` and ``keys`` come straight from the top input register and
are registered once more in ``spl_sample``, with a clock gate for each slot
enabled by that slot's ``key_valid``. The register takes keys only in the
IDLE state. Keys offered in the cycle of ``select_start`` are still taken,
and keys offered later are dropped until the load is complete. In the
keyx revision the key stage ``spl_key_stage`` sits between the top input
register and this register, because it takes the key from the whole
record. It adds one edge before the samplers and needs no change to the
DRAIN state, because the last key of a pass still reaches this register
no later than the edge at which ``select_start`` rises.

2.2 Acceptance pipeline
-----------------------

Each reservoir has its own ``spl_sampler``, which holds the fill
``min(n, 256)`` of its reservoir and a generator with its own count and
xorshift state ``x``. The count and ``x`` do not depend on the key values,
so the generator runs three keys ahead of the reservoir and the product of
a key is formed before the key arrives. The generator and the three
product stages below advance together at every key taken, and also in any
cycle in which they are fewer than three keys ahead. Keys to one reservoir
stay in order, at up to one key a cycle.

======= ===============================================================
Stage   Content
======= ===============================================================
1       count and ``x`` of the key three ahead, both multiplier
        operands and the reject flag
2       the sixteen partial products of ``u * n`` reduced to two
        carry-save rows for each byte of the narrow operand
3       the four rows reduced to two, of which bits 39:16 are kept,
        and the carry out of bits 15:0
======= ===============================================================

The product stays in carry-save form through the stages, so the only
carry-propagate adders are the 16-bit one of stage 3 and a 24-bit one at
the write request. A key taken from the key input register at edge 1 has
bits 39:16 of its product, its acceptance and its slot formed from stage 3
and registered as a write request at that edge. Its value is loaded into
the row A write register of the sorter at the same edge (section 3.2), and
the SRAM write follows at edge 2. While the fill is below 256 the key is
written to slot ``fill`` without regard to the product.

Only the acceptance test ``u * n < 2^32`` and the value ``r`` are needed,
which allows a 24x16 multiply in place of 24x24. While ``n`` is below
``2^16`` it fits 16 bits and the product is ``u * n[15:0]``. Above that, a
kept key needs ``u < 2^16``, so the product is ``u[15:0] * n`` and a key
with any of ``u[23:16]`` set is rejected at once. The operands are
selected from the next values of the count and ``x`` and registered with
them, so the partial products start from flops and the select is not part
of the multiply path.

2.3 Pass start
--------------

``prime`` comes from the run control in the cycle after SAMPLE_START is
decoded. It loads the generator count with 0 and ``x`` with
``seed XOR C[p]`` (or ``C[p]`` when that is 0). The flush that follows
holds the input for at least four cycles, so the stages are three keys
ahead before the first key of the pass arrives. ``start`` then clears the
fill and drops a key that is in the key input register at the same edge.
``prime`` and ``start`` are ignored while ``busy`` is high. A reset clears
the fills and loads the generators with ``C[p]``, and the stages fill in
the idle cycles that follow, so a ``select_start`` after reset alone
selects from an empty sample.

The drain ends when no key is left in the key input register and none is
pending in a sampler. A taken key counts as pending for three cycles and
a kept key for four, which gives the drain, and with it ``busy``, a fixed
length after the last key.

3. Sorter
=========

3.1 Schedule
------------

``spl_sorter`` runs the 55 stages of the bitonic network on entry
``i = 4 row + column``, with ``column`` the SRAM. Stage ``(k, j)`` with
``k = 2^level`` and ``j = 2^step`` pairs row A with row B. For ``j`` of 4
and more, B is A plus ``j/4``, and unit ``c`` exchanges column ``c`` of A
with column ``c`` of B. For ``j`` of 1 and 2 the rows are ``2q`` and
``2q+1``, and units 0 and 1 work inside A while units 2 and 3 work inside
B. A pair is ascending when bit ``level`` of its lower entry index is 0.

A pair of rows occupies the SRAM ports for four cycles. The table gives
the phases of one period.

====== ======================== ============================================
Phase  SRAM port                Datapath
====== ======================== ============================================
0      read row A               compare of the previous pair completed,
                                four exchange flags registered
1      read row B               row A data into the operand registers,
                                exchange of the previous pair into the
                                write registers
2      write row A of previous  row B data into the operand registers,
                                exchange control registered
3      write row B of previous  compare of both 32-bit halves registered
====== ======================== ============================================

A stage therefore takes 128 pairs of 4 cycles, 512 cycles, and the sort
takes 55 x 512 = 28,160 cycles plus one period for the last writes. The
next stage can follow without a gap. Its first pair reads rows 0 and
``j/4`` while the last pair of the previous stage, which ends in row 255,
still waits to be written, and these rows never meet.

3.2 Pads and timing
-------------------

Entries at or above ``min(n, 256)`` of their reservoir are pads. They are
forced to FFFF_FFFF_FFFF_FFFF as they are read in the first stage, so no
clearing pass is needed and the SRAM content left by an earlier pass does
no harm.

SRAM read data is sorted into compare order as it is captured, so every
unit compares two operand registers without a multiplexer in front. Across
rows, unit ``c`` takes column ``c`` of A as its lower and column ``c`` of B
as its upper operand. Inside a row, units 0 and 1 take both operands from A
and units 2 and 3 from B. The upper operands of units 0 and 1 and the lower
operands of units 2 and 3 are therefore loaded with row A or with row B,
depending on the step, and have clock gates of their own.

The 64-bit compare is split at bit 32. In phase 3 each half is compared and
the results (upper half greater, upper half equal, lower half greater) are
registered. In phase 0 they are combined with the direction into the
exchange flag, and the exchange multiplexers run in phase 1. The write
registers are loaded at the end of phase 1, in the same edge that replaces
the row A operands, and are written in phases 2 and 3. The schedule is
unchanged at 512 cycles a stage. The operand and write registers are loaded
through clock gates, once a period.

Outside the sort the row A write register takes the key input register at
every edge at which a key is offered. The write requests of the samplers
use it as their data, so the samplers and the sorter share one SRAM write
data path and the SRAM data pins have no select.

4. Selector
===========

4.1 Splitters
-------------

``spl_selector`` keeps the accumulator ``(k+1) n``, where ``n`` is the sum
of ``min(n_p, 256)`` registered when the drain ends. Splitter ``k`` reads
entry ``max(0, floor((k+1) n / 256) - 1)``, which is bits 17:8 of the
accumulator less one. One read is issued a cycle, the read data is
registered, and the SPLITTER word for index ``k`` is on ``load_valid``
three cycles after its read. With ``n`` = 0 every entry is a pad, so every splitter reads as
FFFF_FFFF_FFFF_FFFF without a special case.

4.2 Heavy keys
--------------

Each splitter is compared with the one before it, which is still in the
load word register because the HEAVY words follow the last splitter. A run
that ends, or that reaches splitter 254, becomes a candidate (start ``a``,
length, entry index of ``s[a]``) when it is at least two long and ``n`` is
not 0. The run
table ``spl_heavy_runs`` holds ``HEAVY_KEYS`` candidates ordered by length,
longest first. A new candidate is placed behind every entry of equal or
greater length, because its start is higher than any start in the table,
and the last entry drops out when the table is full. This keeps the
longest runs with ties to the lower start.

After the last splitter the table is sorted by start in ``HEAVY_KEYS``
rounds of odd-even transposition, invalid entries last. It is then shifted
out one entry a cycle. The key of a valid entry is read back from the
sorted sample by its entry index, and the HEAVY word carries valid 1,
bucket ``a + 1`` and that key. An invalid entry gives a HEAVY word with
valid, bucket and value all 0.

4.3 Load stream
---------------

The stream to the lanes is 255 SPLITTER words (index 0 to 254) on
consecutive cycles, a gap of ``HEAVY_KEYS + 4`` cycles, and then
``HEAVY_KEYS`` HEAVY words (entry 0 upward) on consecutive cycles. Fields
follow the configuration word format, and all other bits are 0.

5. Size
=======

The synthesis step of the top's flow, run with ``SYNTH_HIERARCHICAL`` so
that every module is kept, gives the figures below with ``HEAVY_KEYS`` = 4.
They exclude the four SRAM macros. A kept module needs an inverter on
every flop output that leaves it, so the flattened netlist of the top is
smaller than the sum of these figures.

================================= ========= ====================================
Module                            Cells     Main content
================================= ========= ====================================
``spl_sampler`` (each of four)    2,670     generator, 24x16 carry-save multiply
``spl_sorter`` with four units    8,090     1,024 data flops, compare, exchange
``spl_selector``                  1,860     accumulator, read pipeline, runs
``spl_heavy_runs``                810       four 27-bit entries
``spl_sample`` (own logic)        870       key input register, SRAM port select
Total of ``spl_sample``           22,290    2,955 sequential cells
================================= ========= ====================================

The four samplers take about 48% of the cells and the sorter 36%.
