.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

=====================================
Euphonia-SPL Design Review
=====================================

1. Findings
===========

Before design work began, the architecture plan was checked by working
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the hazards of the pipeline. Each fault below comes with the case
that shows it, and the plan was fixed before the RTL was written. Rows DR-1
to DR-21 are the first set of cases, and rows R2-1 to R2-6 a second set
worked through the specification. Section numbers refer to the Euphonia-SPL
Splitter Specification.

A serious finding breaks function, throughput or a limit of the statement
of work. A minor one costs rate or margin, or leaves a rule unstated. Bench
runs are named as the top-level testbench names them (``test=workload``),
and scripts are the project's own checks in ``scripts/``. An entry marked
planned has no test yet.

The findings and their coverage are listed below.

+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| No.     | Failing case                                 | Severity  | Fix or reason for none                   | Covered by                         |
+=========+==============================================+===========+==========================================+====================================+
| DR-1    | Keys that visit every bucket in turn (record | serious   | A walker closes open rows early as       | test=in_turn, which must finish    |
|         | index as key) open about 241 rows per lane   |           | partial lines when free rows run short,  | and flush                          |
|         | and fill none. Ready falls at the in-flight  |           | and the same walker performs the flush   |                                    |
|         | margin, the last rows go to records in       |           | (section 6.6).                           |                                    |
|         | flight, no row can ever close, and the input |           |                                          |                                    |
|         | stops for good, the flush included.          |           |                                          |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-2    | With line_ready registered at the pin, the   | serious   | line_ready pops the two-entry output     | test=workload at 4.0 records per   |
|         | output loads a new line only every other     |           | buffer in the cycle it is seen, through  | cycle, test=backpressure, the      |
|         | cycle, so the block reaches 2.0 records per  |           | clock-gate enables only (section 3.1).   | line_ready paths in runs lane-03   |
|         | cycle.                                       |           |                                          | and top-04                         |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-3    | With 5% of keys equal to 0, splitters 50 to  | serious   | One heavy candidate per run of equal     | test=heavy with runs of 2, 3 and   |
|         | 61 are all 0. An equal-neighbour rule fills  |           | splitters (bucket a+1), the HEAVY_KEYS   | 12 and more runs than entries      |
|         | all heavy entries with key 0, several        |           | longest kept, so heavy keys are distinct |                                    |
|         | entries match, and the ORed bucket breaks    |           | (section 5.7).                           |                                    |
|         | the order.                                   |           |                                          |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-4    | A core reset alone leaves a bucket's state   | serious   | A valid bit per bucket in flops, cleared | test=resets (core reset in mid-    |
|         | (fill 2, row 40) in the register file while  |           | by reset and by the flush. A bucket with | traffic with open rows),           |
|         | the free map holds row 40 as free, so two    |           | its bit clear reads as empty (section    | check_xprop.sh                     |
|         | buckets share a row. After power-up the file |           | 6.3).                                    |                                    |
|         | reads X.                                     |           |                                          |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-5    | With skew_ready low for a whole pass, 80     | serious   | Threshold on each lane's own count,      | test=skew with skew_ready low for  |
|         | lane events overflow any FIFO and are lost.  |           | skewed and reported maps of 256 bits,    | a pass and one bucket skewed in    |
|         | A bucket over the threshold in four lanes is |           | one report per bucket per pass,          | every lane                         |
|         | reported four times, and a lane count held   |           | delivered only when taken (section 7).   |                                    |
|         | against a total threshold may report         |           |                                          |                                    |
|         | nothing.                                     |           |                                          |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-6    | A heavy key's bucket passes every threshold  | serious   | The report carries a heavy flag, and     | test=heavy checks the flag         |
|         | and is reported. Its re-split makes the same |           | such a bucket needs no re-split (section |                                    |
|         | single key heavy again, without end.         |           | 7).                                      |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-7    | A 600-record pass fills 150 slots per        | serious   | Valid keys are counted, unfilled entries | test=sample_sizes with passes of   |
|         | reservoir. Sorting all 1,024 entries draws   |           | are pads that sort last, and splitter k  | 1, 2, 255, 600, 1,023 and 1,024    |
|         | about 106 splitters from stale or unknown    |           | is sorted key max(0, floor((k+1)n/256) - | keys                               |
|         | slots.                                       |           | 1) (sections 5.5, 5.6).                  |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-8    | The lines of lanes 0 and 3 need 1,048 wires  | serious   | Lanes mirrored in pairs with line pins   | top global route with no overflow  |
|         | through a 12 um channel of about 580 usable  |           | facing the pair's channel, pair arbiters | and no net above M7 (run top-05),  |
|         | tracks, and M7 cannot turn over a lane.      |           | there, bundles in an east column, die    | picture of run top-04              |
|         |                                              |           | about 210 um wide.                       |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-9    | With line_ready low for 40 cycles, beats     | serious   | An accepted beat is never held. Lane     | check_latency.sh under heavy back- |
|         | held in the top input registers reach the    |           | ready margins count the top registers    | pressure, both revisions,          |
|         | staging SRAM at edge 53 instead of 13.       |           | and the ready lag (sections 3.2, 6.7).   | test=backpressure                  |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-10   | A 2 ns core reset pulse takes the skew FIFO  | serious   | Reset handshake across the FIFO. Pulses  | test=resets with core pulses of 2, |
|         | write pointer from gray(5) to 0. The host    |           | are stretched and both sides are cleared | 3 and 20 cycles on pending         |
|         | side misses the pulse and shows three stale  |           | together (section 8.2).                  | reports, and a host reset alone;   |
|         | reports.                                     |           |                                          | a second reset inside the          |
|         |                                              |           |                                          | handshake of the first;            |
|         |                                              |           |                                          | test=power_up from every start of  |
|         |                                              |           |                                          | the handshake levels               |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-11   | rec_ready clears at the same edge as the     | serious   | Port registers clear from an earlier     | test=resets with rec_valid high    |
|         | input register, so a beat offered in the     |           | synchronizer stage than the logic behind | through reset and traffic straight |
|         | first reset cycle is accepted and lost.      |           | them (section 8.2).                      | after each reset                   |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-12   | Splitters loaded straight after pass A put   | serious   | A change of splitters or the end of a    | test=two_passes, back to back on   |
|         | pass-B records into a row that pass A left   |           | pass is preceded by a flush, with the    | different splitters, every record  |
|         | open, so one line mixes two key ranges.      |           | input stopped (section 5.2).             | checked against the model          |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-13   | The drain waits while the pipeline keeps     | minor     | Slot s of row r is held in SRAM (s + r)  | test=workload, test=in_turn        |
|         | writing the SRAM that holds the missing      |           | mod 4, and partial reads are kept until  |                                    |
|         | slot, up to 128 cycles in a periodic         |           | the slot is free (sections 6.4, 6.5).    |                                    |
|         | pattern.                                     |           |                                          |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-14   | Keys in periodic order close lines in bursts | minor     | None in the design. The 4.0 records per  | test=periodic prints its rate      |
|         | and give 2.7 to 2.8 records per cycle.       |           | cycle hold for random keys, and the      |                                    |
|         |                                              |           | periodic rate is recorded.               |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-15   | With a registered ready between lane and     | minor     | Full rate with registered signals both   | test=one_lane, in which only one   |
|         | top, a lane shows line A again in the cycle  |           | ways (a two-entry buffer in the lane, or | lane closes lines                  |
|         | after it was taken.                          |           | a grant answered in the next cycle).     |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-16   | Setting HEAVY_KEYS from a synthesis count of | minor     | The count is compared as placed. The     | cell counts at synthesis and       |
|         | 17,500 cells always picks 16.                |           | range is the customer's, and the         | placement in runs lane-03, top-04  |
|         |                                              |           | selector fills every entry.              |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-17   | The locked cell limit is twice each level's  | minor     | None. It is a ceiling, because synthesis | cell counts in runs lane-03,       |
|         | estimate.                                    |           | settings alone move the count by half.   | top-04 and the README              |
|         |                                              |           | The estimate is held by HEAVY_KEYS and   |                                    |
|         |                                              |           | reported.                                |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-18   | A 22-bit count wraps at 4.2 million records  | minor     | Counts saturate at 3FFFFF, and the       | test=saturation, from counts of    |
|         | per lane and bucket.                         |           | threshold field has the width of the     | 3FFFFC and 3FFFFD loaded into the  |
|         |                                              |           | count (section 6.3).                     | state file                         |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-19   | NaN and negative zero normalize to           | minor     | The key stage gives the IEEE total order | test=keyx of the keyx bench: order |
|         | unexpected places.                           |           | (section 9).                             | passes with both NaN signs, both   |
|         |                                              |           |                                          | infinities and both zeros,         |
|         |                                              |           |                                          | ascending and descending           |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-20   | A pass that ends in a beat with one record   | minor     | rec_keep[3:0] on the west port marks the | test=partial_beats with passes     |
|         | classifies three empty slots.                |           | slots that hold a record (section 2).    | ending in 1, 2 and 3 records       |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| DR-21   | The north-row macros cannot face south,      | minor     | Macros placed R0 or MY (MX or R180 in    | check_floorplan.tcl in CI,         |
|         | because all their signal pins are on the     |           | mirrored lanes), in mirrored pairs       | orientation and pin-edge rules     |
|         | west edge and a FinFET macro cannot turn by  |           | across vertical channels.                |                                    |
|         | 90 degrees.                                  |           |                                          |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R2-1    | A beat accepted right behind a stopping word | serious   | The trailer rule discards that beat,     | test=two_passes with a record beat |
|         | enters a pass that has ended.                |           | whatever it holds (section 4.4).         | and a THRESHOLD word as trailers   |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R2-2    | skew_ready registered at the pin repeats or  | serious   | skew_ready pops the skew output register | test=skew with a random host and   |
|         | loses reports.                               |           | in the cycle it is seen (section 3.1).   | one that answers a cycle late      |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R2-3    | Reports still pending at the end of a pass   | serious   | The flush waits until every skewed       | test=skew with skew_ready low      |
|         | are cleared with the maps.                   |           | bucket has been delivered (sections 5.2, | across a flush                     |
|         |                                              |           | 7).                                      |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R2-4    | Port registers reset from a metastable first | serious   | Three-flop synchronizers, port registers | test=resets, crossings check of    |
|         | synchronizer stage.                          |           | from stage 2 and the logic from stage 3  | signoff                            |
|         |                                              |           | (section 8.2).                           |                                    |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R2-5    | Splitter index -1 for fewer than 256 sampled | serious   | Index max(0, floor((k+1)n/256) - 1)      | test=sample_sizes with passes of   |
|         | keys.                                        |           | (section 5.6).                           | 1, 2 and 255 keys                  |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R2-6    | keyx splitters can be read as raw or as      | minor     | Splitters and heavy keys in              | test=keyx of the keyx bench: byte  |
|         | normalized keys.                             |           | configuration words are normalized       | offset passes with splitters and a |
|         |                                              |           | (section 9).                             | heavy key loaded by word           |
+---------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
