=====================================
Tumen-MUP Table Update Protocol Model
=====================================

1 Models
========

The table update protocol is checked with two Murphi models in ``model/``,
verified with Rumur. Both are held at the smallest size at which requests
collide: one pipe with two lanes, one uplink slot and one downlink slot (one
slot pair), one path row that can hold two peers (P1 and P2, with the same
locator), and two sessions that compete for the slot pair. The engine's pipes
carry one lane each. That is the case in which the models' second lane never
takes a head or sends a command. The message model and the pipeline's safety
runs explore that case, while the pipeline's liveness runs saturate both
lanes.

``model/table_messages.m`` holds the messages between the sequencer and a pipe.
The lanes queue configuration commands and send them on ``cfg_req``. The
sequencer decides each command against its shadow, sends data and command words
on ``tbl_wr``, waits for ``tbl_wr_done`` and returns the acknowledgment. The
pipe's table control stages the data, applies each command to both lane copies
at once and pulses ``tbl_wr_done``. Core reset is asserted at the top and
reaches the pipe through registers, and ``core_rst_done`` returns the same way.
Each rule is one step of one side with free timing, so every interleaving of
the registered buses is explored. A message that its receiver does not expect
in its present state is an error.

``model/lane_pipeline.m`` holds the lookup pipeline of both lanes cycle by
cycle against the sequencer's writes. Each rule ``clock`` is one edge of
``core_clk``, with a free choice per lane of tx stall, offered head and the key
of the entry read. The entry read is on the edge from stage 2 into stage 3, the
check and correction follow in stages 4 and 5, and the path row read is on the
edge from stage 5 into stage 6, where the packet is checked. A packet that read
a correctable word requests a write-back as it leaves stage 5. The only stalls
and bypasses are the specified ones:

* Every macro port gives priority to a lookup read, then a sequencer write, then a write-back.
* A sequencer write waits for an edge that both lanes leave free, and holds admission in both lanes while it waits.
* A write-back is dropped if the sequencer writes its slot after the read.
* A write-back that has waited holds admission in its own lane.
* The tx stall freezes every stage register of its lane.
* A path row write turns the hit packets of that row between their entry read and their row read into misses (status 0x15).

2 Properties
============

Table 1 lists the properties and the model that checks each.

.. table:: Table 1. Checked properties

   =========  =========================================================================================  ========
   Class      Property                                                                                   Model
   =========  =========================================================================================  ========
   Ownership  A macro port serves one lookup read, sequencer write or write-back per edge                pipeline
   Ownership  No data or command word reaches the table control while a command waits                    messages
   Ownership  No table write word or acknowledgment is lost to a pipe reset once the top has left reset  messages
   Data       Both lane copies hold the same entries and row                                             pipeline
   Data       Every table copy equals what the sequencer last wrote (no write-back restores)             pipeline
   Data       A packet never translates with a path row written after its entry read                     pipeline
   Data       The tables equal the shadow whenever the sequencer is idle                                 messages
   Data       Every acknowledgment matches the oldest command in flight of its lane                      messages
   Order      A forward (uplink) entry is present only with its reverse (downlink) entry                 both
   Deadlock   From every state the sequencer can finish its write and every write-back can land          pipeline
   Deadlock   From every state every accepted command can be acknowledged                                messages
   Deadlock   From every state the top can return to operation after a reset                             messages
   =========  =========================================================================================  ========

An entry counts as used at its entry read. A packet that read a valid entry
before a delete and leaves after it is therefore correct, and the order
property holds because the forward entry is removed first.

The deadlock properties are Rumur liveness properties, which ask that a good
state stays reachable from every reached state. A stalled lane or a read of the
other table leaves a port free and would satisfy them trivially, so the
pipeline checks them in separate runs with an uplink head on every cycle that
admission allows and no tx stall. In those runs the sequencer starts a command
only while no write-back waits, since its write would otherwise empty the queue
by dropping the entry.

3 Decisions
===========

Writing the models settled the following rules. The engine specification
(Tumen-MUP Engine Specification) and the interface document (Tumen-MUP Engine
Interface) state them as requirements.

#. The sequencer sends nothing to a pipe between a command word and that command's ``tbl_wr_done``. The staging register then never changes under a waiting command.
#. A lane holds each configuration command in its two-entry queue from acceptance until its acknowledgment packet has left. The pipe then never holds more than two acknowledgments per lane, and they return in the lane's command order.
#. A sequencer write to an entry slot, on the edge where it is applied, cancels the write-back request of every packet in stages 3 to 5 that read that slot and drops a queued write-back of it, in both lanes and whether the lane is stalled or not.
#. A path row write, on the edge where it is applied, marks every hit packet in stages 3 to 5 whose entry names that row, stalled or not. Each stage keeps the set of rows written since its entry read, written under stall. Stage 6 has read its row and is not marked.
#. A path row write waits for an edge with no row read in either lane (stage 5 empty or stalled), not for an edge without an entry read.
#. The top keeps its logic and the pipes' reset asserted for 16 cycles after ``core_rst_n`` rises at its synchronizer, then leaves reset once every ``core_rst_done`` is high. Every ``core_rst_done`` is then low at the release, because the reset's trip to the pipes and back is shorter than 16 cycles.
#. The top ignores ``tbl_wr_done`` and ``cfg_req`` while its logic is in reset. A core reset discards every command in flight without an acknowledgment.
#. A write-back queue holds one entry per macro. A correction found while it is full is not queued, because the word stays correctable and its next read asks again. The RTL had one entry for a lane's five macros until commit 23adfad (review row C8), which first follows this rule.

4 Counterexamples
=================

Every rule that the models rejected is kept in the model as a variant constant,
and ``make model`` checks that each variant still ends in its counterexample.
Each counterexample below is a testbench case, named with the bench run that
carries it.

4.1 Path row squash missed under stall
--------------------------------------

Variants ``pipeline_squash_during`` (packets in stages 4 to 6 in the cycle of
the write) and ``pipeline_squash_after`` (stages 4 to 6 in the cycle after it)
both fail. Row 5 holds P1 and locator L, and session S on row 5 is added. A
downlink packet of S on lane 0 reads its entry, and ``tx0_ready`` falls while
the packet is in stage 3. Through lane 1, S is deleted and row 5 is written
with P2 and the same locator. Both writes are applied while lane 0 is stalled.
When ``tx0_ready`` rises the packet reads row 5, passes the locator confirm and
leaves for P2. Decision 4 closes it.

Testbench case (run ``inflight``): hold ``tx0_ready`` low from each of the
three cycles after the packet's entry read in turn (stages 3, 4 and 5), apply
the delete and the row write through another lane, release ``tx0_ready``. The packet must leave
unchanged with status 0x15.

4.2 Path row write against a row read
-------------------------------------

Variant ``pipeline_path_port`` fails. While lane 1 carries hits, a bubble
reaches its stage 2 and the path row write is applied on that edge, while
lane 1's stage-5 packet reads its row on the same edge and the same port.
Either the write or the row read is lost. Decision 5 closes it.

Testbench case (run ``inflight``): one-beat downlink hits on rows other than
row 9 at full rate in the lane of one pipe, then a write of row 9 and the add
of a session on it. Every packet of the stream must translate with its own
row, and the first packets of the new session must translate with the new
row 9.

4.3 Write-back restores a deleted entry
---------------------------------------

Variant ``pipeline_queue_only`` (a write drops only the queued write-back)
fails. The uplink entry of session S in lane 0 has a single-bit upset. An
uplink packet reads it in the cycle before the delete's forward write, so the
write lands while the packet is in stage 3 or 4. The packet leaves stage 5,
queues the corrected word of S and writes it back after the delete, so S's
forward entry is live again without its reverse entry. Decision 3 closes it.

Testbench case (run ``ecc``): upset one bit of S's uplink entry in lane 0, send
uplink packets of S at full rate and delete S. Repeat with the delete's
configuration packet moved one cycle at a time over a window of 40 cycles
against the stream. After each delete a packet of S must miss with status
0x10, and a session added afterwards in the same slot must translate.

4.4 Data words under a waiting command
--------------------------------------

Variant ``messages_early_data`` (the next write's data sent before
``tbl_wr_done``) fails. The first write of a command waits for a free edge
under traffic, the next data word overwrites the staging register and the
waiting command writes the wrong word. Decision 1 closes it.

Testbench case (run ``config``): an add and then a delete of one key, back to
back, while the lane of the target pipe is saturated. Both acknowledgments
must be 0, and packets of the key must translate between them and miss after.

4.5 Stale core_rst_done after a short reset
-------------------------------------------

Variant ``messages_stale_done`` (the top runs once every ``core_rst_done`` is
high) fails. ``core_rst_n`` is low for one cycle. The top leaves reset while
``core_rst_done`` still shows the pipe's state from before the reset, and it
sends the sweep command. The reset then reaches the pipe, which drops the
sweep, so the top waits for a ``tbl_wr_done`` that never comes and the lanes
never open. Decision 6 closes it.

Variant ``messages_double_reset`` (the top runs once every ``core_rst_done``
was low and then high) also fails. Two short pulses within the round trip
let the low and high of the first pulse release the top while the second
assertion is still on its way to the pipe.

Testbench case (run ``resets``): a one-cycle ``core_rst_n`` pulse in mid
traffic, and two one-cycle pulses with gaps of 1 to 8 cycles. After each,
every ``rx*_ready`` must rise once the sweep has run, and a session added
afterwards must translate a packet sent in the first cycle of ``rx*_ready``.

5 Results
=========

Table 2 gives the runs of ``make model`` with 2 verifier threads, about three
minutes in all. The counterexample runs stop at their first error.

.. table:: Table 2. Model runs

   ========================  ==========================  ===========  ============  ==========
   Run                       Constants                   States       Rules fired   Time (s)
   ========================  ==========================  ===========  ============  ==========
   messages                                              2,263,399    9,234,417     28
   pipeline_rows             SCENARIO=0                  742,528      7,425,792     74
   pipeline_upsets           SCENARIO=1                  114,160      972,708       11
   pipeline_rows_live        SCENARIO=0 SATURATED=1      692          1,418         1
   pipeline_upsets_live      SCENARIO=1 SATURATED=1      1,306        2,921         under 1
   messages_early_data       SEQ_RULE=1                  error        error         under 1
   messages_stale_done       RESET_RULE=1                error        error         under 1
   messages_double_reset     RESET_RULE=2                error        error         under 1
   pipeline_squash_during    SQUASH_RULE=1               error        error         4
   pipeline_squash_after     SQUASH_RULE=2               error        error         6
   pipeline_path_port        PATH_FREE_RULE=1            error        error         under 1
   pipeline_queue_only       SCENARIO=1 DIRTY_RULE=1     error        error         under 1
   ========================  ==========================  ===========  ============  ==========

The checks were also seen to fail on three deliberate faults: an add that
writes the forward entry first, an admission that never holds, and a
write-back queue that is never served.

6 Limits
========

The first full pipeline model ran past five minutes and was cut down. The
following are left out, and the named bench runs cover them instead.

* Both models have one slot per direction, so the second way, the XOR-derived second index and the fingerprint select are not modelled (run ``config``).
* The pipeline keeps only stages 1 to 5, with stages 1 and 2 as occupancy. Builder, realigner, beat accounting and acknowledgment beats are absent, and every packet is one beat (runs ``workload`` and ``onebeat``).
* Lane 1 carries occupancy only. Its reads are taken to read the path row, it sees no upsets, and its data checks are those of lane 0 by symmetry.
* Row writes and upsets are checked in separate scenarios. Upsets are single and correctable, in entry words only, so uncorrectable words and path row write-backs are not modelled (run ``ecc``).
* The 16-cycle wait of a write-back is a free event, and the admission hold lasts for as long as a write is pending. The design holds one head per request and repeats the hold if the write is not applied, whose progress under stalls is left to run ``backpressure``.
* Liveness is checked only under saturated uplink traffic without tx stall.
* The message model has one pipe. Writes to all four pipes, acknowledgments to a lane of another pipe, source address writes, the word format and flow control of ``cfg_req``, shadow ECC and the 32-cycle budget are not modelled (runs ``config`` and ``workload``).
* Neither model contains MBIST or the TAP (runs ``mbist`` and ``resets``).

7 Running
=========

``make model`` runs every configuration of ``model/runs.txt`` outside CI and
needs the Debian package ``rumur``, which it does not install. Each verifier is
compiled with ``cc -O2 -mcx16`` and stopped after 300 seconds. Outputs and
counterexample traces are written to ``build/spec/model/``.
