.. ============================================================================
.. skew.rst
.. Skew reporter and host clock crossing
.. ============================================================================

=========================
Skew Reporter (spl_skew)
=========================

1. Design
=========

The skew reporter collects the skew events of the four lanes, sends each
skewed bucket once per pass to the host clock domain, and offers it on the
``skew_`` port. It implements section 7 and the skew part of section 8.2 of
the Euphonia-SPL Splitter Specification. It is instantiated in the top as
``u_skew``. Apart from the lane entry registers (section 3.1), it has three
parts.

============== ============== ===================================================
Instance       Clock          Contents
============== ============== ===================================================
u_maps         core_clk       event register, four 256-bit maps, pass number,
                              scanner, delivery status
u_fifo         both           eight report slots, pointers, synchronizers and the
                              reset handshake
u_port         host_clk       output register at the ``skew_valid`` and
                              ``skew_data`` pins
============== ============== ===================================================

A report is delivered only when the host takes it at the pin. The host
side counts taken entries and sends the count back to the core side, which
marks each taken bucket as delivered. Reports that are lost from the FIFO
or from the output register by a host reset are therefore sent again.

2. Ports
========

The ports are listed below. ``core_rst_n`` and ``host_rst_n`` are the third
stage of each domain's reset synchronizer and ``host_port_rst_n`` is the
second stage.

================ ===== ====== ========= ==========================================
Port             Dir   Width  Clock     Function
================ ===== ====== ========= ==========================================
core_clk         in    1      -         Core clock
core_rst_n       in    1      core_clk  Core logic reset, synchronous
host_clk         in    1      -         Host clock
host_rst_n       in    1      host_clk  Host logic reset, synchronous
host_port_rst_n  in    1      host_clk  Output register reset, clears skew_valid
event_valid      in    4      core_clk  Lane k raised a skew event
event_bucket     in    32     core_clk  Bucket of lane k in bits [8k+7:8k]
event_heavy      in    4      core_clk  Event of lane k came from a heavy key
all_delivered    out   1      core_clk  No skewed bucket is waiting for the host
clear_pass       in    1      core_clk  Pulse: clear the maps, pass number + 1
skew_valid       out   1      host_clk  Report offered (register at the pin)
skew_ready       in    1      host_clk  Report taken at this edge
skew_data        out   64     host_clk  Report (register at the pin)
scan_en          in    1      -         Test enable of the clock gates
================ ===== ====== ========= ==========================================

3. Core side
============

3.1 Maps
--------

Each lane event is first registered at the entry of the unit (``entry_valid``,
``entry_bucket`` and ``entry_heavy``), apart from the maps, so that placement
can put these flops part way along the wire from the lane. The events are
registered once more in the maps, as two one-hot halves of the bucket
number, so that no register bit drives the full 256-bit decode.
Four maps of 256 bits hold the state of each bucket in the pass.

========== ===================================== ===============================
Map        Set by                                Cleared by
========== ===================================== ===============================
skewed     an event of any lane                  core reset, clear_pass
heavy      an event with its heavy flag          core reset, clear_pass
sent       a report written to the FIFO          core reset, clear_pass, and
                                                 reloaded from delivered after
                                                 every handshake
delivered  the walk over taken entries           core reset, clear_pass
========== ===================================== ===============================

Up to four events are taken each cycle. Events of several lanes for one
bucket, in one cycle or in different cycles, give a single report. An event
that arrives in the same cycle as ``clear_pass`` belongs to the new pass.
The pass number is 16 bits wide, starts at 0 after a core reset and wraps.

3.2 Scanner
-----------

The scanner looks at one group of 16 buckets at a time through a one-hot
group pointer. It picks the lowest bucket of the group with skewed set and
sent clear, and writes it to the FIFO one cycle later, when sent is set.
The pick in the write stage is masked from the next search, so the scanner
can send one report per core cycle. The group pointer moves on when its
group has no unsent bucket. A pick is made only while the core side is
running and fewer than eight entries are outstanding (written and not yet
walked).

3.3 Delivery
------------

The core side keeps a done pointer next to the write pointer. While the
synchronized take count differs from it, the bucket held in the slot under
the done pointer is marked delivered and the pointer advances, at most once
per core cycle. The FIFO storage is in the core domain, so this walk needs no
separate copy of the slots.

``all_delivered`` is a register. The 256-bit test of ``skewed & ~delivered``
is split over two edges, first into one flag per group of 16 buckets
(``group_open``) and then into ``all_delivered``. The table lists the
stages in which an event holds ``all_delivered`` at 0 one edge later.

==================== ============================================
Stage                Register holding the event
==================== ============================================
entry                ``entry_valid``
event register       ``event_valid_q``
map update           ``event_mapped``
group flags          ``group_open``, until the bucket is delivered
==================== ============================================

An event at the lane pins is therefore seen in ``all_delivered`` two core
cycles later, and a delivery three cycles later. A lane raises its last
event of a pass long before it raises ``rec_ready`` at the end of the flush,
so neither delay can end a flush early. ``clear_pass`` must only be pulsed
while ``all_delivered`` is 1.

4. FIFO and crossing
====================

The FIFO holds eight reports of 25 bits (bucket, heavy flag, pass number).
Each slot is a register behind its own clock gate on ``core_clk``. The write
pointer and the take count are 4-bit Gray counters. The host side reads a
slot only when the synchronized write pointer shows that it is filled, and
the data is sampled by the output register under that condition.

The signals that cross are listed below. Every synchronizer is the
two-flop ``spl_sync`` wrapper, and each crossing signal drives only its first
stage. The handshake chains have no reset, so that a reset of the receiving
side never shows a level that the other side does not drive.

=============================== ================================= ===============
Source register                 Destination                       Scheme
=============================== ================================= ===============
u_fifo.write_gray[3:0] (core)   u_fifo.u_write_sync (host)        synchronizer
u_fifo.core_req (core)          u_fifo.u_core_req_sync (host)     synchronizer
u_fifo.take_gray[3:0] (host)    u_fifo.u_take_sync (core)         synchronizer
u_fifo.host_ack (host)          u_fifo.u_host_state_sync (core)   synchronizer
u_fifo.host_need (host)         u_fifo.u_host_state_sync (core)   synchronizer
u_fifo.entry[0..7].data (core)  u_port.data_q (host)              qualified by
                                                                  u_write_sync
=============================== ================================= ===============

5. Output register
==================

``skew_valid`` and ``skew_data`` come directly from registers. The layout of
``skew_data`` is given in section 7 of the specification (bucket in bits 7:0,
heavy flag in bit 8, pass number in bits 31:16, zero elsewhere).

``skew_ready`` pops the register in the cycle in which it is seen. It reaches
the enable of the clock gate of the data register, the valid logic and the
increment of the take count. With ``skew_ready`` held high and several
reports queued, one report leaves per host cycle. A host that raises
``skew_ready`` one cycle after it sees ``skew_valid`` takes the report that is
still offered. ``skew_valid`` stays high with unchanged data until the report
is taken or the host side closes the port for a handshake.

6. Reset handshake
==================

6.1 Levels
----------

A reset that one side sees must reach the other side, however short it is. Both
sides must clear their pointers together, without one pointer jumping under
a side that is still running. The two sides therefore exchange the levels
below.

============ ========== ================================================
Level        Driven by  Meaning
============ ========== ================================================
host_need    host side  A host reset has occurred and a handshake is needed
core_req     core side  Request: the core side is held and asks the host
                        side to hold
host_ack     host side  Acknowledge: the host side is held with its port
                        closed
============ ========== ================================================

``core_req`` and ``host_ack`` form a four-phase pair. ``core_req`` rises only
while ``host_ack`` reads low and falls only after it reads high. ``host_ack``
rises only while ``core_req`` reads high and falls only after it reads low.
Neither register is reset, because dropping one of them at a reset would
end a handshake that the other side has not finished. From any start value
the pair completes its cycle, so the first handshake after power-up sets
them. A reset only starts a new handshake.

6.2 Core side states
--------------------

The core side states are listed below. ``running`` enables the scanner and the
walk. ``aligned`` is set while both sides count entries from the same zero,
and enables the walk during the hold.

======== ======= ======== ======= ========================================== =========
State    running core_req cleared Leaves when                                Next
======== ======= ======== ======= ========================================== =========
Run      1       0        0       host_need reads high                       Wait
Wait     0       0        0       host_ack reads low (core_req rises)        Hold
Hold     0       1        0       host_ack reads high and, when aligned,     Release
                                  the walk has reached the take count
Release  0       0        1       host_ack reads low                         Run, or
                                                                             Wait when
                                                                             host_need
                                                                             is high
======== ======= ======== ======= ========================================== =========

On leaving Hold the core side clears its write and done pointers, clears
``aligned`` and loads sent from delivered, so that after a host reset every
report not taken by the host is sent again. A core reset clears ``running``,
``cleared``, ``aligned`` and the maps, and leaves ``core_req`` as it is. The
core side then continues in Wait or Hold.

6.3 Host side states
--------------------

The host side states are listed below. The port is open only when all three
conditions of the first row hold.

======== ========= ======== ================================ ===========================
State    host_need host_ack Leaves when                      Action
======== ========= ======== ================================ ===========================
Open     0         0        core_req reads high              Port closes at once
Need     1         0        core_req reads high              host_ack rises, need clears
Ack      -         1        core_req reads low               Take count cleared,
                                                             host_ack falls
======== ========= ======== ================================ ===========================

A host reset clears ``skew_valid`` through ``host_port_rst_n`` and sets
``host_need`` through ``host_rst_n``. It does not change ``host_ack`` or the
take count.

6.4 Sequence
------------

The table below gives the sequence for a host reset alone in mid-traffic.
A core reset alone starts at step 2 with the maps cleared and ``aligned``
low, so no walk takes place.

==== ============================================== ========================================== ========================
Step Core side                                      Host side                                  core_req, host_ack,
                                                                                               host_need
==== ============================================== ========================================== ========================
1    Running                                        Reset: skew_valid cleared, need set        0, 0, 1
2    Sees need: stops the scanner, raises core_req  Port closed                                1, 0, 1
     and walks the remaining taken entries
3    Held                                           Sees core_req: raises ack, clears need     1, 1, 0
4    Sees ack and the walk done: clears pointers,   Held                                       0, 1, 0
     sent = delivered, drops core_req
5    Held                                           Sees core_req low: clears take count,      0, 0, 0
                                                    drops ack, port opens
6    Sees ack low and need low: runs, reports are   Loads reports again                        0, 0, 0
     sent again
==== ============================================== ========================================== ========================

The host side leaves the hold one host cycle after it sees ``core_req`` low,
so its copy of the cleared write pointer has arrived. The core side starts
walking one core cycle after it sees ``host_ack`` low, so its copy of the
cleared take count has arrived.

6.5 Timing seen at the port
---------------------------

A core reset reaches the host side through ``core_req``, which rises at the
fifth ``core_clk`` edge after the first edge at which the pin ``core_rst_n`` is
low (three synchronizer stages, the unit's local reset register, then
``running`` clears). It crosses the two flops of ``u_core_req_sync``, and
``skew_valid`` falls at the next host edge, at which a take can still happen.
Reports offered before the reset can therefore be taken up to five core cycles
plus three host cycles after that first edge, and one host cycle later when the
synchronizer resolves late. No report of the old pass is offered after that,
and none is sent again, because the core reset clears the maps. A host reset
clears ``skew_valid`` at the first edge of ``host_port_rst_n``. The logic
behind the port leaves reset one cycle after the port register, and the port
opens only after the handshake.

7. Test mode
============

In shift mode both clocks run at 10 ns and the block needs nothing special.
The nine clock gates (one for each FIFO slot and one for the output register)
take ``scan_en`` as their test enable. Chains of the two domains must stay
separate.
