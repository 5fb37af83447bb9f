.. ============================================================================
.. top.rst
.. Top input register, run control and line arbiters
.. ============================================================================

==========================================
Euphonia-SPL Top Units Implementation
==========================================

1. Input register
=================

The west input register (``u_rec_in``) holds four slices, one for each
128-bit record slot. Every slice registers its slot, ``rec_valid``,
``rec_cfg``, ``rec_keep[0]`` and its own ``rec_keep[p]`` straight from the
pins with no logic in front of the flops. Each slice owns a copy of the beat
control so that the select logic toward its lane has a short fan-out. The
control flops of each slice carry the ``keep`` attribute, because synthesis
would otherwise merge the four identical copies into one. For the same reason the sampler
sends ``load_valid`` as four equal registered copies, one for each slice,
which also carry ``keep``. The slices are
flattened with the rest of the top, so the data path of the slices is
optimized together with the logic around it.

A beat counts as accepted when ``rec_valid`` was 1 at the capturing edge and
``rec_ready`` was 1 in the cycle before that edge. Because ``rec_ready`` is
itself a register, each slice keeps a one-cycle delayed copy of it
(``ready_q``) and forms the accept flag after the register as
``valid_q & ready_q``. Every decision below is taken on accepted beats only.

1.1 Word to each lane
---------------------

The word for lane ``p`` is selected between the top input register (edge 0)
and the lane input register (edge 1). The table gives the selection in
priority order. Records in the sampling mode go to reservoir ``p`` of the
sampler (``key_valid[p]``, ``keys[64p+63:64p]``) instead of lane ``p``.

=========================================== ========== ======== ==================
Condition                                   lane_valid lane_cfg lane_data
=========================================== ========== ======== ==================
Sampler ``load_valid``                      1          1        ``load_word``
Configuration beat with ``rec_keep[0]``     1          1        slot 0
Record beat, ``rec_keep[p]``, classify mode 1          0        slot ``p``
Record beat, sampling mode                  0          -        -
Trailer, or any other beat                  0          -        -
=========================================== ========== ======== ==================

The sampler loads words only while the input is held, so a load word never
meets an accepted beat.

1.2 Trailer
-----------

After a stopping word (SAMPLE_START, SAMPLE_END or FLUSH in slot 0 of a
configuration beat with ``rec_keep[0]``) the run control sets a trailer flag.
The next accepted beat is dropped whatever it holds, and the flag is cleared
with it. Normally that beat arrives in the cycle after the stopping word,
while ``rec_ready`` is still 1. If the source leaves that cycle empty, the
first beat accepted after the input resumes is dropped instead, so a source
that sends its trailer late still loses nothing it needs. A stopping word
that arrives as a trailer is dropped and has no effect.

2. Run control
==============

The run control (``u_control``) holds the mode, the seed and the stop
sequencing. It decodes the opcode and value of the slot-0 word of every
accepted configuration beat that is not a trailer. A SEED word loads
``value[31:0]`` into the seed register in any state. After a core reset the
state is RUN, the mode is classify and the seed is 0.

2.1 States
----------

The table lists the states. Every stopping word is also forwarded to the
four lanes like any other configuration word.

====== ======================================== =========================================
State  Entered on                               Left when
====== ======================================== =========================================
RUN    Reset, or the end of any other state     A stopping word is decoded
HOLD   SAMPLE_END in the classify mode          After one cycle
FLUSH  FLUSH or SAMPLE_START                    Three cycles have passed, every lane's
                                                ``rec_ready`` is 1 and ``all_delivered``
                                                is 1
SELECT SAMPLE_END in the sampling mode          ``busy`` has risen and fallen, and every
                                                lane's ``rec_ready`` is 1
====== ======================================== =========================================

The three cycles at the start of FLUSH cover the lane latency. The lane sees
the word at edge 1 and clears its ``rec_ready`` at edge 2, so the ready
values seen before that are stale.

2.2 Pulses and mode changes
---------------------------

The pulses are registered and are 1 in the first cycle after the state
change, which is also the first cycle with ``rec_ready`` at 1. The table
lists them.

================ =========================================== ====================
Pulse            Condition                                   Mode after
================ =========================================== ====================
``clear_pass``   FLUSH completes (FLUSH or SAMPLE_START)     unchanged
``start``        FLUSH completes for a SAMPLE_START          sampling
``select_start`` SAMPLE_END decoded in the sampling mode     sampling until SELECT
                                                             completes, then
                                                             classify
================ =========================================== ====================

The pass number therefore advances at every completed flush, including the
one that SAMPLE_START performs. A further pulse, ``sample_prime``, is 1 in
the first cycle of the flush that SAMPLE_START begins and lets the sampler
load its generators while the input is held. A FLUSH in the sampling mode
leaves the mode unchanged, and a SAMPLE_START in the sampling mode restarts
the sampling pass.

2.3 Input ready
---------------

``rec_ready`` is a register cleared from the second synchronizer stage. Its
next value is 1 when the logic reset (third stage) is released, the next
state is RUN and every lane's ``rec_ready`` is 1. A stopping word therefore
clears ``rec_ready`` at the next edge.

When a lane clears its ``rec_ready`` at edge ``t``, the top clears its own at
edge ``t+1``. The beats accepted at edges ``t`` and ``t+1`` reach the lane
input register at edges ``t+1`` and ``t+2``, and no later beat is accepted.
This meets the lane contract of at most two more words.

3. Line arbiters and output buffer
==================================

Lines leave the lanes through two pair arbiters (``u_pair01`` for lanes 0
and 1, ``u_pair23`` for lanes 2 and 3) and a final arbiter with the output
buffer at the east pins (``u_line_out``). Every hop has a registered valid
and a registered ready. The bundle is 522 bits from a lane (data, bucket and
fill) and 524 bits after the pair arbiter adds the lane number.

3.1 Skid inputs
---------------

A registered ready lags the receiver by one cycle, so a receiver that wants
one line per cycle must have room for the line that arrives in the cycle in
which it runs full. Each input of an arbiter therefore has one skid entry,
and the arbiter output register is the second entry that each input can
use. The ready of an input is the registered inverse of its skid flag. A
line that arrives while the arbiter picks that input goes straight through,
and otherwise it parks in the skid. The skid always holds the older line of
its input, so the order of each lane is kept.

The pair arbiter decides its grant one cycle ahead and holds it in a
register (``sel_odd``), because the select of its 523-bit output register
would otherwise depend on the lane valid and fan out to every bit. It loads
its output register from the selected input when that input offers a line
and the register is empty or is taken at the same edge. A line of the other
input parks in its skid. The table gives the next grant.

=============== =============== ==================================
Even line left  Odd line left   Next ``sel_odd``
=============== =============== ==================================
no              no              unchanged
yes             no              0
no              yes             1
yes             yes             inverted if a line was loaded
=============== =============== ==================================

A line is left when its input offered it and it was not loaded. One input
alone passes one line per cycle, and two inputs share one line per cycle
between them. A change from one input to the other costs one idle cycle of
the pair output, which the final arbiter covers by taking the other pair.

The final arbiter grants round-robin between inputs that offer a line,
including a line that arrives in the same cycle, and alternates when both
offer. Its inputs come from registers in the pair arbiters.

3.2 Output buffer
-----------------

The output buffer is a two-entry queue in front of the pins. The two entries
are written in turn by the final arbiter and read in turn by the pins, and
the read pointer selects the entry that drives ``line_data``,
``line_bucket``, ``line_lane`` and ``line_fill``. ``head_valid`` (the pin
``line_valid``) marks one line held and ``spare_valid`` a second one behind
it. The final arbiter may push a line only while ``spare_valid`` is 0, and
that flag is a register. The arbiter and its skids therefore never see
``line_ready``.

The table gives the next state of the buffer. A push is only possible with
``spare_valid`` at 0.

=========== ========== ============ ================= =================
Head valid  line_ready Push         Head next         Spare next
=========== ========== ============ ================= =================
0           -          yes          pushed line       empty
1           1          yes          pushed line       empty
1           1          no           spare, if valid   empty
1           0          yes          unchanged         pushed line
1           0          no           unchanged         unchanged
=========== ========== ============ ================= =================

With ``line_ready`` held at 1 the spare stays empty and one line leaves in
every cycle. This carries 4.0 records per cycle when every line is full.

The two entries and the pair output registers hold their lines inverted.
The flops of the library have only an inverted output, so these registers
then drive the next hop without an inverter on each bit, and the inversion
at their inputs is taken up by the select logic in front of them.

3.3 line_ready path
-------------------

``line_ready`` pops the head in the cycle in which it is seen. It reaches
the next state of ``head_valid``, ``spare_valid`` and the read pointer, and
nothing else. It arrives 620 ps into the cycle, so it must not reach a
clock-gate enable, whose latch closes at the gate's own clock pin ahead of
the registers (run top-06 missed that check by 81 ps when the head entry
was loaded through a gate enabled by ``line_ready``). The entries are
clocked through ``spl_clock_gate`` with ``test_enable`` on ``scan_en``,
enabled by the push and the write pointer.

4. Resets
=========

Each reset input enters its own ``spl_reset_sync`` (``u_core_reset`` and
``u_host_reset``). The table lists where each output goes.

======================= ================================================
Output                  Loads
======================= ================================================
core stage 2            ``rec_ready``, ``line_valid`` (head valid)
core stage 3            Every other core register, the lanes' ``core_rst_n``,
                        the sampler and the core side of the skew unit
host stage 2            ``host_port_rst_n`` of the skew unit
host stage 3            ``host_rst_n`` of the skew unit
======================= ================================================

Wide data registers (input slots, skids, output entries) have no reset,
because their valid flags are reset instead.
