.. ============================================================================
.. verification.rst
.. Top-level testbench, reference model and run list
.. ============================================================================

=====================================
Euphonia-SPL Verification
=====================================

1. Testbench
============

The testbench ``spl_tb`` drives ``spl_top`` through its ports alone and
checks every line and every skew report against a reference model. It is
written from the Euphonia-SPL Splitter Specification, without reference to
the RTL beyond its port list. The four lanes are tested where they stand,
so the lane configuration runs the same bench with ``dut.u_lane0`` as its
instance. The bench runs in Verilator (``--binary --timing``) and keeps to
the portable forms: it overrides no parameter, reaches into no instance
and writes no file.

The files are listed below.

=================================== ==========================================
File                                Contents
=================================== ==========================================
``model/spl_ref.sv``                Package ``spl_ref_pkg``: word formats and
                                    the class ``spl_ref``, which holds the
                                    model
``tb/spl_tb.sv``                    Clocks, resets, port drivers, monitors
                                    and runs
``design.json``                     Top design, RTL file list, clocks,
                                    resets, runs
``designs/spl_lane.json``           Lane design, tested through the top's
                                    bench
``tests/internal/spl_internal_tb``  Wrapper of ``spl_tb`` that sets state
                                    inside the design (section 4.2)
``tests/internal/run_internal.sh``  Runs outside the sign-off list
                                    (``make check-internal-runs``)
``scripts/check_throughput.sh``     Key orders of ``periodic`` judged at four
                                    records per cycle
                                    (``make check-throughput``)
``tests/mutants/prove_mutants.py``  Proofs for surviving mutants
                                    (``make check-mutant-proofs``, section 8)
=================================== ==========================================

1.1 Clocks and plusargs
-----------------------

``core_clk`` takes its period from ``+period_ns`` (0.952 ns by default).
``host_clk`` runs at 2.5 ns with an offset of 0.37 ns, so that the two
clocks drift against each other. The plusargs are listed below.

=============== ========= ==================================================
Plusarg         Default   Meaning
=============== ========= ==================================================
``+test=NAME``  workload  Run to perform (section 4)
``+seed=N``     1         Seed of ``$urandom``
``+period_ns``  0.952     Core clock period in ns
``+beats=N``    12000     Beats of each key order in ``periodic``
``+min_rate=R`` 0         Raises every key-order floor of ``periodic`` to R
                          records per cycle
=============== ========= ==================================================

1.2 Port handling
-----------------

All ports are driven and sampled on the falling edge, so that the bench
never races the design's registers. A record beat is accepted at a rising
edge when ``rec_valid`` and ``rec_ready`` are both 1 there, and only
accepted beats reach the model. Beats wait in a stimulus queue, and a run
adds to the queue while the driver empties it. Idle cycles carry random
data, keep and ``rec_cfg`` bits, which the design must ignore.

Every stopping word is followed by a trailer beat, which is the first
beat accepted after the word. It is normally offered in the next cycle.
Some runs leave that cycle empty, so that the trailer is taken only when
the operation is complete. The model never sees the trailer. The second
cycle after the word must show ``rec_ready`` low, and the operation
counts as complete at the first later cycle in which ``rec_ready`` is
high.

``line_ready`` follows a random run generator with a chance of being high
and a longest run length. ``skew_ready`` is held high, held low, raised
one cycle after ``skew_valid``, or random.

1.3 Resets
----------

The bench follows each reset pin through the synchronizer of the
specification (section 8.2). The core port registers clear from the
second stage, and the core logic enters and leaves reset one register
after the third stage. A rising edge is therefore in the core reset
window when the pin was low three or four edges earlier. In that window
``rec_ready`` and ``line_valid`` must be low, and no transfer may happen.
The host logic is in reset at every edge whose pin value three edges
earlier was low, and ``skew_valid`` must then be low. The model applies
a core reset at the first edge of the window. Lines taken before it are
checked against the old state, and records still in flight are then
forgotten. Checks start once each pin has been seen low for four edges
after power-up, so that nothing is judged before the reset has acted. Every bench variable has a start value, so the bench
also runs from random or all-ones state.

2. Reference model
==================

The model is driven with every accepted beat in order, and with the
completion of every stopping word. It contains the parts below.

====================== =====================================================
Part                   Behaviour
====================== =====================================================
Configuration          SPLITTER, HEAVY (entries below ``heavy_keys``),
                       THRESHOLD and SEED. Opcodes 9 to 15, reserved bits
                       and words without ``rec_keep[0]`` are ignored
Sampler                Four reservoirs with the 32-bit xorshift generator,
                       24-bit saturating count and slot rule, bit for bit
Sort and selection     Plain sort of the 1,024 entries with pads, splitter
                       ``k`` from ``floor((k+1)n/256) - 1``
Heavy keys             One candidate per run of equal splitters, the
                       ``heavy_keys`` longest kept, ties to the lower start,
                       entries filled in order of start
Classification         Count of splitters below the key, unless the key
                       matches a heavy entry (the lowest one wins)
Expected lines         One queue of records for each lane and bucket, in
                       the order the lane received them
Skew events            Per lane and bucket, a count that goes from at most
                       the threshold to above it, with the heavy flag of
                       the crossing record
Expected reports       One report per skewed bucket and pass, with its
                       heavy flag and pass number
====================== =====================================================

The number of heavy entries is not a bench parameter. The heavy run
measures it from the design (section 4) and sets the model to it.

3. Checks
=========

The checks made on every run are listed below.

====================== =====================================================
Port or event          Rule
====================== =====================================================
Line                   Records in slots 0 to ``line_fill`` equal the head of
                       the queue of (``line_lane``, ``line_bucket``), in
                       slot order, and come from one pass
Line                   Slots above ``line_fill`` are 0
Line port              ``line_valid`` stays high with unchanged data and
                       identifiers until the line is taken
Flush                  No record of an earlier pass is still missing. Lines
                       of the pass that ends can still leave after it
Report                 Bucket, heavy flag and pass match an expected report
                       that has not been taken, and bits 63:32 and 15:9 are 0
Report port            ``skew_valid`` and ``skew_data`` hold until taken,
                       except across a reset of either side
Flush                  Every expected report of the pass was taken before
                       ``rec_ready`` rose
Stopping word          ``rec_ready`` is low two cycles after the word
Classify pass          No partial line before FLUSH while keys are random
                       (runs workload and backpressure)
Reset                  No port offers or accepts a transfer while the logic
                       behind it is in reset
Run end                No record missing and no report offered
====================== =====================================================

After a core reset, a report of the reset pass that was not yet taken
may be taken once, up to four core cycles plus five host cycles after the
first rising edge at which the pin is low, or not at all. This window is
1,548 ps longer than the bound of the Euphonia-SPL Interface Description
(section 10.1). A later one fails, as does a second copy of any report,
or a report that no pass produced.

A failing check prints ``BENCH FAIL`` with the run, the cycle and the
expected and received values. Every run has a cycle limit, and every wait
has its own limit with a message that names what it waited for.

4. Runs
=======

The runs are listed below with the design-review findings that they
cover. Cycles are core cycles on the current RTL.

================ ============== ================================================ =========
Run              Findings       What it does and checks                          Cycles
================ ============== ================================================ =========
workload         DR-2, DR-13    SEED, sampling pass of 66,000 beats, so that     99,866
                                each count passes 16 bits, sort, then 3,000
                                beats of random keys with ``line_ready`` high,
                                a threshold of 16, and FLUSH. Fails below four
                                records per cycle, on a partial line before
                                FLUSH, and when one lane pair sends more than
                                16 lines in a row early in the flush. A pass
                                of probes on every splitter follows
resets           DR-4, DR-10,   Core reset of 20 cycles in mid-traffic with      31,254
                 DR-11          ``rec_valid`` high and lanes holding open rows
                                in bucket 7, whose next records are the first
                                beat after the reset. Core pulses of 2, 3 and
                                20 cycles after reports were taken and while
                                others wait. A core pulse of 2 cycles while
                                every lane and arbiter holds full lines
                                against ``line_ready`` low. Host resets of 6
                                and 2 cycles with reports pending and
                                records flowing. Then 56 cases of a reset
                                inside the handshake of another: six skewed
                                buckets queued with the host taking some, a
                                reset of 2 cycles and a second one of 2
                                cycles, 0 to 13 host cycles after the first,
                                in all four orders of host and core reset.
                                Two more buckets follow the resets, and a
                                FLUSH must end with every report of the pass
                                taken once
in_turn          DR-1, DR-13    Splitters ``4k+3`` and key = record index mod    39,358
                                1,024, so every lane visits every bucket in
                                turn: 1,280 beats, again with ``line_ready`` at
                                30% in long runs, then every bucket filled and
                                each closed and opened again at once. Six
                                passes end in FLUSH after 236 to 256 beats,
                                while the rows run short
backpressure     DR-2, DR-9     1,500 beats with 60% ``line_ready`` in short     13,631
                                runs and gaps in ``rec_valid``, then 1,500
                                beats with 20% in runs of up to 200 cycles
heavy            DR-3, DR-6     Measures the heavy entries with 16 probe         93,101
                                records, then one key in two entries.
                                Host-loaded runs of 2, 3 and 12 equal
                                splitters and 16 more, with 16 HEAVY words.
                                Sampling pass of 1,024 keys with duplicates
                                that give runs of 2, 3, 12 and nineteen of 2.
                                Threshold 4, so that heavy and plain buckets
                                report with their flags. Passes with three
                                runs (of 2, 3 and 3 in order of start, so the
                                selector must sort all three) and five runs,
                                after which the host drops entry 1 and the
                                last entry
skew             DR-5           ``skew_ready`` low for a pass of 100 skewed      5,662
                                buckets, FLUSH held for 1,500 cycles, then
                                released. One bucket over the threshold in all
                                four lanes. A host that answers one cycle after
                                ``skew_valid``, with the threshold changed in
                                mid-pass. A random host with threshold 1
sample_sizes     DR-7, DR-20    Sampling passes of 1,024, 600, 255, 2, 1 and     180,704
                                1,023 keys with 0 to 7 duplicated values,
                                partial last beats and trailers with records,
                                each followed by probes at ``s[k]-1``,
                                ``s[k]`` and ``s[k]+1``. A FLUSH in the middle
                                of the 600-key pass, which keeps the sampling
                                mode. The host then drops the last kept heavy
                                entry
two_passes       DR-12          Random splitters, 500 beats, FLUSH with a        4,530
                                record trailer, new splitters at once, 500
                                beats, FLUSH with a THRESHOLD 0 trailer, and a
                                pass that must give no report, then FLUSH
                                with a SAMPLE_START trailer. Then one
                                splitter of each tree level and one heavy
                                entry changed between records in mid-pass
periodic         DR-14          Key = record index times 2^56 with uniform       115,777
                                splitters, 2,500 beats. Prints the rate. Then
                                the four key orders of the throughput table
                                of the Euphonia-SPL Splitter Specification
                                (section 6.5), 12,000 beats each, with FLUSH
                                after each. Prints each order's rate and
                                partial lines before FLUSH, and fails below
                                0.91, 1.7, 2.7 and 3.4 records per cycle for
                                orders a to d
one_lane         DR-15          1,024 beats with records in slot 0 only, keys    2,567
                                that close 64 lines in bursts. Then lanes 1
                                to 3 with rows that never fill until FLUSH
partial_beats    DR-20          Passes ending in 1, 2 and 3 records, words that  1,634
                                must be ignored, SAMPLE_END in the classify
                                mode with bucket counts that pass the
                                threshold only across it, and a trailer that
                                is offered only after the operation
================ ============== ================================================ =========

All eleven runs take about 11 s of simulation together, against a limit
of 40 s. Probe records test the loaded splitters directly. A key equal to
``s[k]`` goes to bucket ``k`` unless an earlier splitter has the same
value, and a key one above goes to the next bucket, so one wrong splitter
moves at least one probe.

4.1 Revision keyx
-----------------

The bench of the revision ``keyx`` is part of its patch (``eco/keyx.patch``)
and runs on the patched copy (``make keyx-bench``). The model keeps the key
format written by KEYFMT and normalizes the key of every record that it
samples or classifies. Three runs change. The workload run sets IEEE
doubles in descending order before its sampling pass, which maps random
keys to random keys, so its rate is still judged at four records per
cycle. Its splitter probes and heavy-key drops are turned back into raw
keys. The ``partial_beats`` run sends a KEYFMT word with only reserved
bits set, in place of the KEYFMT word that the base must ignore.

A twelfth run, ``keyx``, takes 256,262 cycles. Its parts are listed below.

================ ===========================================================
Part             What it does and checks
================ ===========================================================
Reset            KEYFMT 67 (hex), a core reset, and a sampling pass with no
                 KEYFMT, which must take the format of 0
Order passes     For each type in both orders, a sampling pass with 16
                 copies of each value of an ordered list, so each value
                 becomes a run of four splitters. The doubles include both
                 NaN signs, both infinities, both zeros and both smallest
                 subnormals. Probe records of the values must leave in
                 strictly rising buckets (falling when descending) in every
                 lane. This check does not use the model's transform
Byte offsets     Offsets 0 to 8 with the types and orders in turn, then the
                 reserved offset 12 with type 3. Each pass sends 4,096
                 random records, whose normalized keys give 255 splitters
                 and one heavy key, loaded by word before the records
Sampled offsets  Sampling passes at offset 7 (signed, descending) and 8
                 (double), which use every step of the byte shift of the
                 top's key stage
Words            A heavy key loaded by word under a normalizing format, and
                 a KEYFMT word between records of one pass, which applies
                 to the records behind it
================ ===========================================================

The latency script runs on the patched RTL with ``make check-latency-keyx``
and measured the staging write of every record at edge 14.

4.2 Runs outside the sign-off list
----------------------------------

The runs below are in ``spl_tb`` but not in ``design.json``.
``tests/internal/run_internal.sh`` runs them through the wrapper
``spl_internal_tb``, which instantiates the bench and reaches into the
design where the sign-off bench may not. The wrapper forces
``core_req`` and ``host_ack`` at time zero and releases them 0.1 ns later,
and it writes a count into a lane's state file when the bench asks for
it, while the lane is idle. The bench then sets the model's count to the
same value.

================ ========= ============================================== ==========
Run              Findings  What it does and checks                        Result
================ ========= ============================================== ==========
power_up         DR-10     Started with each of the four pairs of         8 of 8
                           ``core_req`` and ``host_ack`` levels, once     pass
                           with four heavy buckets over the threshold
                           straight after reset (``+queued``) and once
                           with none. Each report must arrive once, and
                           none without a skew event
saturation       DR-18     Counts of 3FFFFD (lanes 0 to 2) and 3FFFFC     pass
                           (lane 3). Lane 0 goes past 3FFFFF with records
                           back to back, lane 1 with records 7 cycles
                           apart. A threshold of 1 must then give no
                           event, and a threshold of 3FFFFE one report
                           each for lanes 2 and 3
pulse_lines      DR-11     Core pulses of 2 cycles while full lines       pass
                           leave at full rate
================ ========= ============================================== ==========

The script also builds the bench on a copy of the RTL in which the
count wraps instead of saturating, and the saturation run must fail
there. It does, on unexpected reports of buckets 90 and 91.

The head flag of the line output takes the core reset into its next
value (commit 7d64735), so that it cannot load a push that the input
skids still offer at the edge at which the line output logic is reset.
That push needs a core pulse of one cycle, below the specified minimum,
so ``pulse_lines`` does not fail with the gate taken out, and the gate
has no run that fails without it. The run stays outside the sign-off run
list, which holds at most 12 runs.

5. Figures
==========

The figures printed by the runs are listed below. The rate counts the
accepted records from cycle 500 of the classify pass to the last record
beat before FLUSH, divided by the cycles in that window. The two times
bound that window, so that power can be taken over the classify pass
alone.

================================ ========== ===== ==============================
Figure                           Run        Value Window
================================ ========== ===== ==============================
``records_per_cycle``            workload   4.00  2,502 cycles, 10,008 records
``classify_start_ns``            workload   -     Start of the rate window
``classify_end_ns``              workload   -     Last record before FLUSH
``periodic_records_per_cycle``   periodic   3.55  2,290 cycles, 8,136 records
``cycles``                       every run  -     Whole run
================================ ========== ===== ==============================

6. Readings of the specification
================================

The bench takes these readings where the specification leaves a choice.

- A report taken at the edge at which the host port register is cleared
  (the second synchronizer stage) has been delivered and must not be sent
  again.
- A bucket that receives heavy and plain records in one pass is never
  made by the runs, so the heavy flag of its report is not judged.
- A SPLITTER or HEAVY word without a flush before it is applied in order
  with the records (section 4.1). Records before it use the old value and
  records after it the new one, and their lines may mix (section 5.2).
- During a flush with every lane holding more than 64 open rows, no lane
  pair sends more than 16 lines in a row. This bounds the round-robin
  rule of section 6.5 from outside, since the bench cannot see which
  lanes are waiting.

7. Not covered
==============

The findings and features below are not reached by this bench. The
others are checked by their own scripts or by sign-off.

======== ===================================================================
Finding  Reason
======== ===================================================================
DR-3     The assertion of at most one heavy match is inside the lane. The
         heavy run covers the rest of the finding
DR-8     Routing of the line bundles, checked at top placement and route
DR-9     The staging write edge under back-pressure is judged by the
         latency script. The bench checks only that no record is lost
DR-16    Cell counts, recorded in the run table
DR-17    Cell counts, recorded in the run table
DR-19    The key stage exists only in the ``keyx`` revision, whose run
         ``keyx`` covers it (section 4.1). The base ignores KEYFMT, which
         ``partial_beats`` checks
DR-21    Macro orientation, checked by the floorplan rules
======== ===================================================================

Sampling passes long enough to saturate the 24-bit sample count,
thresholds above 16 that are crossed, and the scan chains are not
exercised.

8. Results
==========

The sign-off checks of the testbench gave the results below on the RTL
with ``HEAVY_KEYS`` at 4. The top's figures come from ``signoff run
--only lock,design,bench,coverage,mutants`` on the base RTL with the
sixteen read-pointer copies of the line output, whose draw is the same
as before that change. The lane's bench was run again after the same
bench changes, and its coverage and mutant figures are from its earlier
run. Coverage and mutants also run in continuous integration.

========== ========= ============================================================
Level      Check     Result
========== ========= ============================================================
spl_top    bench     11 of 11 runs pass, about 11 s of simulation
spl_top    coverage  100% of 954 lines, 99.1% of 463 branches
spl_top    mutants   26 of 30 caught (85% needed), 18 of 20 in control logic
                     (70% needed)
spl_lane   bench     11 of 11 runs pass through ``dut.u_lane0`` to ``u_lane3``
spl_lane   coverage  100% of 332 lines, 100% of 127 branches
spl_lane   mutants   28 of 30 caught, 18 of 20 in control logic
========== ========= ============================================================

The uncovered branches of the top are the test-mode bypass of the reset
synchronizer and two branches of the sampler's pass start (a zero seed and
the saturation of the sample count). The survivors of the top and what
answers each are listed below. ``make check-mutant-proofs`` runs the two
proofs. Each copies the RTL of the mutated module twice, applies the
mutant to one copy, and proves with Yosys and ABC (signal correspondence,
then PDR) that the outputs agree from a start of zeros. Each module also
has an observable mutant, which the proof rejects with a counterexample.

======== ============================================ ==========================
Mutant   Effect                                       Answer
======== ============================================ ==========================
14       The inverted clock of the level-4 node-11    Proved: with ``core_clk``
         splitter gate writes that splitter half a    toggling and the words
         cycle early, while only its own SPLITTER     moving through the
         word is in the middle stage. That word's     classify stages, both
         own level-5 node changes, and the tree       copies of
         reads and the bucket state use the node and  ``spl_tree_flops`` give
         bucket of records only                       the same level-5 node for
                                                      every record (2 to 5
                                                      minutes)
15       The round-robin bit of a pair arbiter loses  Survivor. The line order
         its reset                                    changes, which the
                                                      specification leaves free
16       One neighbour compare of the heavy-run       Caught by ``heavy``,
         ordering moves a valid run behind an empty   whose three runs now
         entry for two rounds, so three runs whose    reach the selector in the
         earliest start comes last stay unsorted      order that needs every
                                                      round
26       A staging SRAM is enabled in idle cycles,    Survivor. A proof on
         and its read data is then unused             ``spl_staging`` with its
                                                      four banks (263,000
                                                      registers in the two
                                                      copies) gave no answer in
                                                      20 minutes
29       The host logic keeps its state across a      Survivor. The report is
         host reset, so no handshake follows it and   offered again some host
         the report at the head of the FIFO is        cycles earlier, which the
         offered again at once                        specification allows
93       The line output leaves reset one cycle       Survivor (control). It is
         before the line pairs                        seen only in
                                                      ``pulse_lines`` with
                                                      pulses of one cycle,
                                                      below the specified
                                                      minimum (section 4.2)
99       The pass-start flag is written in every      Proved: ``spl_control``
         RUN cycle, and it is read only in the        is equal to the original
         flush that it was written for
======== ============================================ ==========================

The lane's two survivors in its general draw hold the flush's stop
condition and invert one staging address bit at every access, which
stores each row at another address of the same bank and reads it back
from there. Its two control survivors keep the early-close start and the
lane's ready open after a stopping word. The in_turn run sends FLUSH at
several points while the rows run short, and all four still pass it.
They are taken to be unobservable, because the top's own ready stops the
input at every stopping word and a bank that moves every row by the same
address still returns every record.

The revision ``keyx`` was run on its patched copy with ``make keyx-bench``
(mutants added) and with its lane configuration. The results are listed
below.

============== ========= ======================================================
Level          Check     Result
============== ========= ======================================================
spl_top-keyx   bench     12 of 12 runs pass, 10 to 13 s of simulation, 4.00
                         records per cycle
spl_top-keyx   coverage  100% of 969 lines, 99.1% of 470 branches
spl_top-keyx   mutants   26 of 30 caught, 18 of 20 in control logic
spl_lane-keyx  bench     12 of 12 runs pass through ``dut.u_lane0`` to ``u_lane3``
spl_lane-keyx  coverage  100% of 339 lines, 100% of 130 branches
============== ========= ======================================================

The uncovered branches are those of the base. Three of the drawn mutants
lie in the key logic (a key register bit of the top's key stage, the
double decode of a normalizer and the KEYFMT decode of a lane), and all
three are caught. The survivors are four of the five general survivors of
the base and its two control survivors. Three faults were also planted by
hand in a scratch copy, and the run ``keyx`` caught each: configuration
words normalized in the lane, the offset ignored in the top's key stage,
and IEEE doubles normalized by their sign alone in both the RTL and the
model, which only the order check saw.

A scratch unit bench of the skew unit, with a second reset nested inside
the reset handshake, reported a bucket as delivered without a take after
the lane events gained their entry register. The ``resets`` run now nests
a second reset in the handshake of a first one in 56 cases, and none
shows it: every report of each pass is taken once, and no report of a
pass cut short by a core reset arrives after its window. The 56 cases,
run alone before they joined ``resets``, also passed with seeds 2 to 25,
and with core periods from 0.9 to 3.1 ns for seeds 1 to 3. At the top
the lanes are reset together with the skew unit, so no lane event reaches
it during its reset, and none can arrive while a flush completes. The
unit case therefore remains unexplained.
