==============================
Tumen-MUP Engine Specification
==============================

1 Design
========

The engine translates mobile user-plane packets between GTP-U and SRv6 at line
rate in ASAP7 at 1.475 GHz (678 ps). It is one hardened partition,
``mup_pipe``, placed four times (``u_pipe0`` to ``u_pipe3``), and a top level,
``mup_engine``. The top holds the session sequencer, the session shadow, the
MBIST controller, the TAP, and the clock and reset distribution. Each pipe
carries one lane, and engine lane ``p`` (``rx<p>_*`` and ``tx<p>_*``) is lane 0
of ``u_pipe<p>``. A lane takes one 512-bit beat per cycle with a 64-bit
sideband and returns one beat per cycle. Ingress steers every session to the
pipe that holds it.

The lanes per pipe are the sizing parameter, ``LANES`` in ``mup_pkg``, planned
at 2 with 1 the lowest accepted. The first synthesis of the two-lane pipe gave
125,109 cells (34,127 registers, 32,980 um2 of standard-cell area at SS with
RVT, LVT and SLVT cells) against the planned 65,000. One pipe then exceeds the
110,000 synthesized cells that one sign-off run fits, and with the planned
growth from synthesis to placement (65,000 to 73,000) the four pipes alone
would place about 560,000 cells against about 315,000 for the whole engine.
``LANES`` is therefore 1, and the engine carries four lanes, where the
requirement's two-lane figures name eight lanes and 43 macros. Four lanes of
512 bits at 1.475 GHz carry 3.0 Tb/s an engine, half of the two-lane figure,
which the chip's integration must plan for.

Of the measured registers, each lane holds 16,044 and the pipe's shared logic
2,039, so one lane takes off half the lane logic, about 47% of the pipe, where
the requirement expects about 40%. The lane logic stays generated over
``LANES`` inside the pipe, and two lanes would need only the lane-1 port lists
(``rx1_*`` and ``tx1_*``) added back. Table 1 gives the planned sizes at
``LANES`` = 1, with the pipe's cells scaled from the two-lane synthesis by its
share of registers and grown to placement as above. The one-lane synthesis
and placement of run record R04 then measured 61,969 cells at synthesis and
74,569 after the clock tree for a pipe, and 341,241 placed cells for the
engine.

.. table:: Table 1. Planned sizes

   ==================  ======  ==================================  =================  ===============
   Level               Copies  Macros in each                      Cells, synthesis   Cells, placed
   ==================  ======  ==================================  =================  ===============
   ``mup_pipe``        4       4 ``fakeram_256x128``,              66,000             74,000
                               1 ``fakeram7_64x256``
   ``mup_engine`` own  1       3 ``fakeram7_2048x39``              22,000             24,000
   Engine                      23                                  286,000            320,000
   ==================  ======  ==================================  =================  ===============

Every port, packet format, command and status named here is defined to the bit
in Tumen-MUP Engine Interface. This document gives the structure behind them.

The RTL is frozen from run R16 on, at the sources of commit 4eac935. A
later RTL change needs a reason from a report, a review or a failing test, and its
commit names it. The outlines of section 8.1 are fixed with it.

2 Function
==========

A lane sorts each packet into one of four classes at its head beat. Table 2
lists them with the splice that the realigner applies at the L3 offset (14
bytes, or 18 behind one 802.1Q tag).

.. table:: Table 2. Packet classes

   ================  ============================================  =============  ================
   Class             Recognised by                                 Bytes removed  Bytes inserted
   ================  ============================================  =============  ================
   Uplink            IPv4 or IPv6, UDP port 2152, G-PDU with PDU   44 (IPv4),     64 (IPv6, SRH)
                     session container                             64 (IPv6)
   Downlink          IPv6 to a SID with function 0x0044 or         64 (SRH),      44 (IPv4),
                     0x0066, with or without a one-segment SRH     40 (none)      64 (IPv6)
   Configuration     EtherType 0x88B5 within the frame             whole packet   none
   Other             anything else                                 0              0
   ================  ============================================  =============  ================

An uplink packet is keyed by its TEID and outer source address and leaves as
IPv6 with a segment routing header whose SID carries the path row's locator and
function and the session's argument and QFI. A downlink packet is keyed by the
SID's argument and locator and leaves as IPv4 or IPv6, UDP and GTP-U to the
path row's peer with the session's TEID and QFI. The builder also rewrites the
EtherType in place when the outer family changes. A configuration packet is
consumed by its lane, which later sends the sequencer's acknowledgment packet
on the same lane. Every other packet, every miss and every uncorrectable table
word passes unchanged with a status code in the returned sideband.

3 Lane pipeline
===============

3.1 Stages
----------

Table 3 gives the lane pipeline in cycles after the head beat is admitted.
Payload beats follow the head in a delay line of the same depth, clock-gated by
stage valid.

.. table:: Table 3. Lane pipeline

   =====  ===========  ========================================================================
   Cycle  Unit         Work
   =====  ===========  ========================================================================
   0      rx           port register, two-entry skid, admission, configuration consumed,
                       acknowledgment beats injected
   1      parse        second beat joined, class, header offsets, key fields
   2      hash         CRC-32 and CRC-32C indexes, CRC-16 fingerprint, lookup request
   3      read         both ways of the uplink or downlink table, behind the collar's test mux
   4      check        syndromes, compare of TEID or argument and fingerprint
   5      select       correction, way select, path row address, write-back request
   6      row          path row read and registered, path row mark
   7      confirm      row syndromes, compare of the full peer (uplink) or locator (downlink)
   8-9    build        new header, EtherType, lengths, IPv4 header checksum
   10-11  realign      splice at the L3 offset, up to 64 bytes removed and 64 inserted
   12     tx           two-entry output skid loaded under the ``tx*_ready`` pin
   =====  ===========  ========================================================================

An admitted head leaves 13 cycles after its acceptance when it waited no cycle
before admission, its beats arrived on consecutive cycles and ``tx*_ready``
stayed high. An accepted head waits at most two cycles before admission, so the
lane latency is at most 15 cycles. The pipeline stalls once both entries of
the output skid are full, from a flag registered with them, and until then
the lane goes on taking beats after ``tx*_ready`` falls. A stall freezes every
stage register of the lane.

3.2 Beat accounting and admission
---------------------------------

Every admitted input beat owns the output slot 13 cycles (plus its wait)
later. A packet that leaves with one beat more than it came with also owns the
slot after its eop beat, and admission holds its successor back by one cycle.
This is decided at the eop beat from its ``mty`` and from fields of the head
beat alone: the EtherType behind an optional tag, IPv4 byte 0, the protocol
and the UDP destination port, or the IPv6 next header and the SID function
(Tumen-MUP Engine Interface, section 3.1, gives the values). A frame that
matches these fields but is no candidate (an IPv4 fragment, other GTP-U
fields, an IPv6 version other than 6) also owns the extra slot and costs its
successor a cycle. Admission counts beats as if the packet hits, and a miss
leaves its extra slot idle. A packet that leaves shorter leaves an idle slot.
Each packet therefore owns the larger of its hit and miss beat counts, and
nothing admitted ever needs a slot that it does not own.

Admission also holds back one head in three cases: to give a sequencer write
an edge without the read that it competes with (4.5) when no free edge has
come within two edges, to give a write-back that has waited 16 cycles its
port, and to free an output slot for an acknowledgment beat. ``rx*_ready``
comes from a flop. It falls in the second cycle after the edge that takes
the eop beat of a packet that gains a beat, one cycle later for each cycle
that this beat waited before admission, and before each reserved slot, so
that an accepted head never waits more than two cycles in the skid. An
acknowledgment beat is admitted only between packets, so it reserves no slot
while a packet stays open at admission. The packet's beats go on at one a
cycle, and the acknowledgment takes the first free slot after its eop beat.

The flop decides one edge before the beat that it admits, while the beat
taken on the same edge is still on the wires. Its class is therefore read at
the pins (EtherType, behind a tag too, without the frame's length), and a
command head counts against the command register and the acknowledgment limit
from that edge on. The two decisions, with and without a command head
arriving, are made from the registers, and the pins only select between them.

A path row write under a one-beat downlink stream costs the lane two held
heads, five edges apart. Its free edge is the first held head's bubble when
it reaches the row read, and admission takes the write's standing request
again after three quiet cycles, before the bubble gets there. Entry writes
cost one held head. Path row writes are rare, so the second slot is left as
it is.

3.3 Elastic holds
-----------------

A gap in the middle of a packet (``rx*_valid`` low between its sop and eop
beats) is legal and absorbed in one of two places, while the stages ahead keep
moving.

* The parse stage holds a head until its second beat is admitted.
* The realigner holds a beat of a shrinking packet until the next beat arrives.

A gap slot is never given to an acknowledgment or a reservation. A packet with
a gap leaves later by the length of the gap.

4 Tables and error correction
=============================

4.1 Memories
------------

Table 4 lists the memories. A path row holds one peer and one locator, so one
row read serves the confirm and the build, and a session is a TEID, an
argument, a QFI and a path row.

.. table:: Table 4. Memories

   ===============  ======================  ============  =============================  =================
   Memory           Macro (wrapper)         Copies        Word                           Codewords
   ===============  ======================  ============  =============================  =================
   Uplink table     ``fakeram_256x128``     2 ways/pipe   valid, TEID, fingerprint,      2 of (64,57)
                    (``sram_256x128``)                    row, argument, QFI
   Downlink table   ``fakeram_256x128``     2 ways/pipe   valid, argument, fingerprint,  2 of (64,57)
                    (``sram_256x128``)                    row, TEID, QFI
   Path table       ``fakeram7_64x256``     1 per pipe    valid, peer, locator,          4 of (64,57)
                    (``sram_64x256``)                     uplink function, peer family
   Session shadow   ``fakeram7_2048x39``    3 at the top  both keys of a slot pair       3 of (39,32)
                    (``sram_2048x39``)
   ===============  ======================  ============  =============================  =================

Every table word carries SEC-DED check bits against the memory upsets that SEE
Mitigation Strategies for Digital Circuit Design Applicable to ASIC and FPGAs,
sections 1.2 and 2.2.4, describes for dense memories.

4.2 Codes and interleaving
--------------------------

Both codes are extended Hamming codes. Data bit ``j`` takes Hamming position
``p_j``, the ``j``-th integer of at least 3 that is not a power of two. Check
bit ``c[i]`` (``i`` from 0 to 5) is the XOR of the data bits whose position has
bit ``i`` set, and ``c[6]`` is the XOR of all data bits and ``c[5:0]``. A
codeword is ``{c[6:0], d[K-1:0]}``. On decode, ``s`` is the recomputed
``c[5:0]`` XOR the stored one and ``p`` the XOR of every codeword bit. Table 5
gives the outcome.

.. table:: Table 5. Decode

   ==============  ==========  =============================================================
   ``s``           ``p``       Outcome
   ==============  ==========  =============================================================
   0               0           clean
   any             1           single error, corrected (``s`` = 0 is ``c[6]``, a power of
                               two is that check bit, else the data bit at position ``s``)
   not 0           0           uncorrectable
   ==============  ==========  =============================================================

The all-zero codeword is valid with data 0, so the initialization sweep writes
zeros.

Macro word bit ``i`` belongs to codeword ``i mod N``, bit ``i div N`` of that
codeword, with ``N`` = 2 for a 256x128 word, 4 for a 64x256 word and 3 for the
117-bit shadow word (macro ``m`` holds word bits ``39m`` to ``39m+38``). Two
upset neighbouring cells then fall in different codewords and are both
corrected. This assumes that word bit order is column order, which the abstract
macro does not show.

4.3 Word contents
-----------------

Table 6 gives the data bits of each word. A session entry's codeword 0 holds
data bits 56 to 0 and codeword 1 bits 113 to 57. A path row's codeword ``k``
holds bits ``57k+56`` to ``57k``, and a shadow word's codeword ``k`` bits
``32k+31`` to ``32k``.

.. table:: Table 6. Data bits

   ===============  ===========  ==============================================================
   Word             Bits         Field
   ===============  ===========  ==============================================================
   Session entry    0            valid
   (114 bits)       32:1         id (TEID in the uplink table, argument in the downlink table)
   \                48:33        fingerprint
   \                54:49        path row
   \                86:55        other id (argument in uplink, TEID in downlink)
   \                92:87        QFI
   \                113:93       zero
   Path row         0            valid
   (228 bits)       128:1        peer, IPv4 as ``::ffff:a.b.c.d``
   \                192:129      locator
   \                208:193      uplink function
   \                209          peer is IPv4
   \                227:210      zero
   Shadow word      0            uplink slot valid
   (96 bits)        32:1         TEID
   \                38:33        uplink row
   \                39           downlink slot valid
   \                71:40        argument
   \                77:72        downlink row
   \                95:78        zero
   ===============  ===========  ==============================================================

4.4 Hash, fingerprint and second index
--------------------------------------

The key ``K`` is 160 bits: ``{TEID, peer}`` for uplink and
``{argument, 64'b0, locator}`` for downlink. Every CRC starts from 0, is fed
most significant bit first, and has no reflection and no final XOR.

* ``idx0`` is bits 7:0 of CRC-32 (polynomial 0x04C11DB7) of ``K``.
* The fingerprint ``fp`` is CRC-16 (polynomial 0x1021) of ``K``.
* ``idx1`` is ``idx0`` XOR bits 7:0 of CRC-32C (polynomial 0x1EDC6F41) of the 48-bit ``{id, fp}``.

Way 0 of each table is read and written at ``idx0``, and way 1 at ``idx1``.

The check stage selects a way on id and fingerprint together, and the
sequencer refuses a key whose candidate slots already hold that pair. Because
the second index depends on the first and on ``{id, fp}`` alone, two keys that
agree in id and fingerprint have either both candidates or neither in common,
so the sequencer's check is complete and at most one way matches. Two sessions
that share a TEID with different peers therefore coexist.

4.5 Table ports and write-back
------------------------------

Each macro port serves one lookup read, sequencer write or write-back in a
cycle, in that priority. A sequencer write to an entry is applied on an edge
without an entry read, and a path row write on an edge without a path row read
(stage 5 empty or stalled), because each write competes only with the read of
its own macros. A stalled lane reads nothing. The table control applies a
write to every lane that ``LANES`` generates on one edge, as the requirement
asks of the lane copies, and with one lane this holds trivially.

A lane uses corrected data at once and asks for the corrected word to be
written back into its own copy, one request for each way that it corrected.
Each macro has a write-back queue of one entry,
and a correction found while it is full is not queued, because the word stays
correctable and its next read asks again. A write-back that has waited 16
cycles makes admission hold back one head. On the edge where a sequencer write
to an entry slot is applied, the write-back requests of the packets in stages 3
to 5 that read that slot are cancelled and a queued write-back of that slot is
dropped, whether the lane is stalled or not. A write-back can
therefore never restore a deleted or replaced entry.

A path row write can find packets in flight whose session it no longer
serves. On the edge where it is applied, every hit packet in stages 3 to 5
whose entry names that row is marked, stalled or not, and leaves unchanged with
status 0x15. Packets of other rows are not marked. Because the row is known
only once stage 5 has selected the way, each of stages 3 to 5 keeps the set of
path rows written since its packet's entry read, one bit for each of the 64
rows, written under stall and passed on with the packet. Stage 5 reads the bit
of each way's row, and stage 6 turns a passed status into 0x15. A packet in
stage 6 has read its row and is not marked.

An uncorrectable table or path word is a miss with status 0x12, and nothing is
written back.

5 Sequencer and shadow
======================

5.1 Shadow
----------

The shadow is addressed by table slot, ``{pipe[1:0], way, index[7:0]}``, 2048
words. Each word mirrors one slot pair of the pipe's lane copy, the uplink
slot's TEID and row and the downlink slot's argument and row at that way and
index, each with a valid bit (Table 6).
Fingerprints are not stored. Because every CRC here is linear, the fingerprint
of a key is ``F(id) XOR G(rest)``, where ``F`` and ``G`` are the CRC-16 of the
key with the other part zero. The sequencer keeps for each path row its uplink
contribution ``G({peer})`` and its downlink contribution
``G({64'b0, locator})``, with the same parts' contributions to ``idx0``
beside them, and recomputes the fingerprint of a stored slot from its id and
its row. A command's row is checked against both contributions. A command's
own indexes and fingerprints are computed from the peer and locator that it
carries.

5.2 Commands
------------

Configuration commands come from the four lanes over ``cfg_req`` and are
served one at a time, round robin over the pipes, whole commands at a time.
One change completes within 32 cycles. A lane keeps up to two commands until
their words are sent, and counts up to four commands, each from the edge that
takes its head until its acknowledgment beat enters the lane pipeline, 12
cycles before that beat leaves with ``tx*_ready`` at 1. A lane's commands are
served in its own order, so its acknowledgments return in its command order,
while the order between lanes is free.

* A session add reads the two uplink and two downlink candidate shadow words, decides, writes the downlink (reverse) entry, then the uplink (forward) entry, updates both shadow halves and counts the row.
* A session delete finds both slots by key (valid, id and row equal), writes the forward entry to zero, then the reverse entry, updates the shadow and uncounts the row.
* A path row write is refused while sessions use the row, and otherwise goes to all four pipes. It records the row's contributions.
* A source address write goes to all four pipes.

A corrected shadow word is written back. An uncorrectable shadow word among the
candidates refuses the command with status 7. The order of the refusal checks
and every status are given in Tumen-MUP Engine Interface.

5.3 Table write path
--------------------

The sequencer sends each table write to a pipe as data words into a 256-bit
staging register followed by one command word, over ``tbl_wr``, and the pipe
answers with one ``tbl_wr_done`` pulse once the write has taken effect in the
lane's tables. The sequencer sends nothing to a pipe between a command word and its
``tbl_wr_done``, so the staging register never changes under a waiting write.
The top encodes every codeword, and the lookup interleaves it into the macro
word. The acknowledgment follows the last ``tbl_wr_done`` of the command (of
all four pipes for a path row or source write) and goes to the pipe of the
lane that sent the command.

5.4 Initialization sweep
------------------------

After a core reset and after MBIST, the top writes a zero codeword into every
shadow word (2048 cycles) and sends a sweep command to every pipe, which writes
zero codewords into every word of the lane's tables (256 cycles). The top then
sends the open command, and each pipe raises ``rx*_ready``. Every session and
path row is gone after a sweep, and the sweep command also clears both source
addresses.

6 Clocks, modes and resets
==========================

6.1 Clocks and modes
--------------------

Table 7 lists the clocks. Setup uncertainty is 20 ps and hold uncertainty
10 ps for both.

.. table:: Table 7. Clocks

   ============  ==============================  =============================  ======================
   Clock         Port                            Period                         Modes
   ============  ==============================  =============================  ======================
   ``core_clk``  ``core_clk``, southwest corner  678 ps                         func, capture, mbist
   ``core_clk``  same pin                        10 ns                          shift
   ``tck``       ``tck``, west edge              20 ns, asynchronous            all
   ============  ==============================  =============================  ======================

The modes are ``func``, ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1),
``capture`` (``scan_en`` = 0, ``scan_mode`` = 1) and ``mbist``
(``mbist_mode`` = 1). ``scan_mode`` and ``mbist_mode`` come from TAP
registers. ``scan_mode`` is static while a mode lasts, and the constraints
hold it in each mode. ``mbist_mode`` switches while traffic flows. The top
brings it and the MBIST start into ``core_clk`` through synchronizers, and
each pipe registers ``mbist_mode`` at its pin. The path from the synchronizer
to that register and the register's fan-out are timed in every mode, so the
constraints of ``func`` and ``mbist`` hold the same test controls. The
core-in-reset bit crosses into ``tck`` the same way, and so do done and the
fail bits. The fail bits are steady once done has risen, so they are read
after the synchronized done.

6.2 Core reset
--------------

Core logic uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``core_rst_n`` is sampled on the rising edge of
``core_clk`` by the top's two-flop synchronizer and reaches each pipe through
registered stages. It must be low across at least two rising edges, and a
shorter pulse may be lost. The top holds its own logic and the pipes' reset
asserted for 16 cycles after ``core_rst_n`` rises at its synchronizer, then
leaves reset once every ``core_rst_done`` is high. Sixteen cycles exceed the
reset's trip to the pipes and the return of ``core_rst_done``, so a short or
repeated pulse can never release the top against a stale ``core_rst_done``.

Until the reset has come through these stages, a pipe's registers hold their
power-up values. The assertions in the pipe's RTL, which only simulation
compiles (under ``MUP_CHECKS``, which the benches define), therefore start
once their module has seen its reset.

A core reset alone discards everything in flight. Lanes close and
``rx*_ready`` falls, packets partly received are dropped, a packet partly sent
stops without its eop beat, queued commands and the command in the sequencer
are dropped without acknowledgment, and every table is swept before the lanes
open again. Both source addresses are 0 from the reset on. The TAP is
untouched, so the IR, ``scan_mode``, ``mbist_mode`` and the MBIST register's
mode bit keep their values. The MBIST controller and the collars' fail bits
are core logic and are cleared.

6.3 TAP reset
-------------

``trst_n`` resets the TAP alone, asynchronously, and its flops stay off the scan
chains. A TAP reset puts the TAP in Test-Logic-Reset with IR = IDCODE, and
``scan_mode`` and ``mbist_mode`` fall. Traffic is not affected unless
``mbist_mode`` was set, in which case the fall ends MBIST as described in 7.2.

6.4 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset.
``rx*_ready``, ``tx*_valid``, ``cfg_req_valid``, ``tbl_wr_valid``,
``tbl_wr_done``, ``ack_valid`` and ``core_rst_done`` are 0 from the first edge
that the reset reaches their register, and the receiving side ignores them
while it is in reset itself. The top ignores ``tbl_wr_done`` and ``cfg_req``
until it leaves reset. The MBIST register ignores a start while the core is in
reset and shows that state in a synchronized bit.

7 Test
======

7.1 Scan
--------

Each pipe has 16 scan chains and the top 8, stitched by placement after global
placement and balanced within 2% of the longest chain at their level. Every
chain at both levels ends in a lockup latch (``DLLx1``) on its own level's
clock, which covers every crossing between a pipe and the top. Engine chain
``k`` (0 to 15) runs from ``scan_in[k]`` through chain ``k`` of ``u_pipe0`` to
``u_pipe3`` to ``scan_out[k]``. The top chains use ``scan_in[23:16]`` and
``scan_out[23:16]``. While ``scan_mode`` is 1, every macro wrapper returns a
register that captures its write data and address bits, so the logic around
each macro is controllable and observable.

7.2 MBIST
---------

The MBIST controller runs March C- at speed on every macro at once, one
operation a cycle, broadcast to the collars through registered stages. A
collar acts only below its macro's depth, compares each read with the
expected background and holds a sticky fail bit. Table 8 gives the march.

.. table:: Table 8. March C-

   =======  ===========  =================
   Element  Operations   Address order
   =======  ===========  =================
   1        w0           up
   2        r0, w1       up
   3        r1, w0       up
   4        r0, w1       down
   5        r1, w0       down
   6        r0           up
   =======  ===========  =================

The 2048-word macros set the length at 10 operations a word, 20,480 cycles,
within the limit of 25,000 with room for the broadcast stages and a start
delay. The controller waits before its first operation until no lane holds a
packet that can still read its tables, so that the packets already admitted
leave with their tables intact. Each lane registers that it is idle, and each
pipe returns the AND of its lanes as ``mbist_idle``. When ``mbist_mode``
falls, the march ends at once, and the top sweeps every table and opens the
lanes. The delays and the bound on ``done`` are given in Tumen-MUP Engine
Interface.

7.3 TAP
-------

The TAP is IEEE 1149.1 with a 4-bit IR and the instructions BYPASS, IDCODE
(the default), SCAN (which sets ``scan_mode``) and MBIST (a data register
with mode, start, done, core-in-reset and one fail bit per macro). The
manufacturer field of IDCODE is a parameter for the integrator.

8 Floorplan
===========

8.1 Outlines
------------

The outlines are sized by rule from the first placement of the one-lane pipe,
and the run record of that placement gives their figures. Table 9 gives the
rules.

.. table:: Table 9. Outline rules

   ================  ===========================================  ==============  =============================================
   Level             Sized from                                   Aspect (W:H)    Contents
   ================  ===========================================  ==============  =============================================
   ``mup_pipe``      placed cell area at 63% utilization plus     about 1.2:1     one lane and its five macros
                     the macros (10.1)
   ``mup_engine``    four pipe outlines in one row, the top       about 5:1       from west a margin, ``u_pipe0``,
                     slot, the channels and the strips, with                      ``u_pipe1``, the top slot (three shadow
                     the core as high as a shadow macro                           macros and top logic at about 60%),
                                                                                  ``u_pipe2``, ``u_pipe3``, a margin
   ================  ===========================================  ==============  =============================================

Channels between neighbours are 10 um. The strips along the engine's south and
north edges come to about 11 um, because the 166.6 um shadow macros set the
core's height and the pipes are shorter. ``u_pipe2`` and ``u_pipe3`` are mirrored (MY), so the control
edges of ``u_pipe1`` and ``u_pipe2`` face the top slot.

The outlines were fixed at RTL freeze (run R11), with the pipe at 177.174 x
150.12 um, sized from 63% at its first placement, which read 66.8% as routed.
Run R12 widened the pipe's core by four steps of 1.728 um, the top's placement
grid, so that mirrored copies keep their pins on the top's tracks: 184.086 x
150.12 um (27,635 um2, aspect 1.23) for the pipe, which reads 62.6% as routed,
and 945.864 x 172.8 um (163,445 um2) for the engine, within ceilings of
27,800 and 165,000 um2.

The top slot is 150 um wide, wider than the 100 um first planned. The top's
cells take about 7,700 um2 as placed, and the 75 um of the slot beside the
shadow macros holds them at about 60%. A 111 um slot left them only 35 um, so
global placement spread the top's logic into the strips, and the north strip
overflowed at global route (run R08). The lane buffers must stay in the
strips at their pins, so the slot is not fenced: soft placement blockages
over the pipes' columns moved those buffers to the slot's edge. The engine
outline is 945.9 x 172.8 um, an aspect of 5.5.

8.2 Pipe macros
---------------

The lane's four ways stand in one row along the pipe's south edge, from the
west uplink way 0, uplink way 1, downlink way 0 and downlink way 1, with a
channel for the lookup wiring beside each pin edge. Stacking two ways
(84 um each) would make a one-lane pipe at least 168 um high, an aspect of
about 0.9 at 63%, so the row replaces the plan's two columns. The path table
stands in the pipe's north-west corner, pins east toward the lane's confirm
and build logic, and the datapath fills the east part of the pipe between the
lane pins on the south and north edges. Standing directly above the row, the
path table closed the exits of the lookup channels and left the lookup logic
only M6 for its wiring east to the datapath, and global routing overflowed by
3,490 tracks (run R07). In the corner it leaves a 13 um channel above the
ways, and the pipe routes without overflow (run R08).

8.3 Layers and strips
---------------------

Pipes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. Over the pipes the top has only M7, which is vertical, so its east-west
wiring runs in the strips, about 360 tracks each on M4 and M6. The
configuration buses take the north strip, and the clock spine, reset, scan and
MBIST take the south strip. A pipe's control interface is 225 signals, of
which 167 are configuration signals (64-bit request and table write words and
a 32-bit acknowledgment) and 58 are reset, MBIST and scan signals. Only the
buses of ``u_pipe0`` and ``u_pipe3`` run along a strip past a neighbour, so the
north strip carries 167 signals over ``u_pipe1`` and ``u_pipe2``. Under each
pipe the south strip is crossed by its lane's 586 receive wires and the north
strip by its 586 transmit wires, half the two-lane count, each wire with one
buffer.

8.4 Pins
--------

Table 10 places the pins by interface.

.. table:: Table 10. Pins by edge

   ================  ====================================  ==================  ============================  ==============
   Interface         Pipe ports                            Pipe edge           Top ports                     Top edge
   ================  ====================================  ==================  ============================  ==============
   Lane receive      ``rx0_*`` (586)                       south, over the     ``rx0_*`` to ``rx3_*``        south, under
                                                           lane logic                                        the pipe lane
   Lane transmit     ``tx0_*`` (586)                       north, over the     ``tx0_*`` to ``tx3_*``        north, over
                                                           lane logic                                        the pipe lane
   Configuration     ``cfg_req_*``, ``tbl_wr_*``,          east, north end
                     ``ack_*``
   Test              ``scan_*``, ``mbist_*``               east, south end     ``scan_in``, ``scan_out``,    west
                                                                               ``scan_en``
   TAP                                                                         ``tck``, ``tms``, ``tdi``,    west
                                                                               ``tdo``, ``trst_n``
   Clock and reset   ``core_clk``, ``core_rst_n``,         south mid-width,    ``core_clk``, ``core_rst_n``  southwest
                     ``core_rst_done``                     east                                              corner, west
   ================  ====================================  ==================  ============================  ==============

Each engine lane pin takes the position of its pipe pin on the die edge, so
the top's lane wire runs straight across the strip. Lane signals, scan data and
``scan_en`` cross the top as buffered wires, since the pipe's own flop is the
flop at each lane pin. The configuration, acknowledgment, table write, MBIST
and reset buses have a flop at both ends.

8.5 Spare cells
---------------

Each level carries groups of spare cells for metal-only changes, spread over
its standard-cell area on a grid. A group holds 21 RVT cells and their own
tie cell, 2.289 um2 in all: two ``DFFHQNx1`` flops, four each of
``NAND2x1``, ``NOR2x1`` and ``INVx1``, two each of ``AOI21x1``, ``OAI21x1``
and ``BUFx2``, one ``XOR2x1`` and a ``TIELOx1``. The tie cell drives every
input, the flops' ``CLK`` included, so that no spare is clocked, timed or on
a scan chain, and every output is open. The cells and their tie net are
dont_touch from their placement on, which keeps repair, the clock tree and
the ECO stage off them. Instances are named ``spare_g<k>_<cell><i>``
(``spare_g<k>_tie`` for the tie cell), and the scan checks leave these names
out.

The core is cut into the fewest near-square cells of at most 60 um a side,
and a group stands at the centre of each. A centre inside a macro, a pipe or
its 2 um halo moves to the nearest row point, and one that then lands within
20 um of another group is dropped. Every row point lies within 50 um
(straight line) of a group, in the engine's strips, channels, margins and
slot too, and every cell of a group lies within 10 um of its grid point after
placement. Table 11 gives the grid and the groups at each level.

.. table:: Table 11. Spare groups by level

   ================  =======  ===========  ======  =====  ==========  ============
   Level             Grid     Pitch (um)   Groups  Cells  Area (um2)  Farthest row
                                                                      point (um)
   ================  =======  ===========  ======  =====  ==========  ============
   ``mup_pipe``      4 x 3    45.5 x 49.0  12      264    27.5        33.5
   ``mup_engine``    16 x 3   59.0 x 56.9  40      880    91.6        44.6
   ================  =======  ===========  ======  =====  ==========  ============

The engine holds 1,936 spare cells with its four pipes. A pipe's spares add
0.14 points to its utilization (10.1).

A metal-only change takes a cell from the nearest group. The tie net's wire
and via to each input that the change uses are cut at M1 and M2, the inputs
are wired to their new nets and the output is routed, while the cell's other
inputs stay tied. A spare flop's ``CLK`` joins the nearest leaf net of the
clock tree. A metal-only change may change signal wiring on M1 to M6 and
their vias in a pipe, and on M1 to M7 at the top. It leaves the cells'
placement, the power grid and every layer below M1 unchanged.

9 Power
=======

Bumps sit on a 50 um grid across the die, VDD and VSS alternating, so each
rail has half the bumps. Each bump enters the analysis as points on the M9
straps under its pad. The top grid uses M7 to M9. M8 and M9 straps are
1.8 um wide, VDD and VSS alternating every 2.8 um, the kit's widest straps
at its closest spacing, so that about three straps of each rail lie under a
pad. Over each pipe the top lays its own M7 grid, a VDD and VSS pair every
1.344 um, which joins the pipe's M6 supply pins; its VDD strap stands on the
pipe's centre line, where the drop analysis draws the pipe's current from
the middle of each M6 pin. With 1.6 um M8 and M9 straps every 25 um and M7
every 10.8 um over the pipes the engine's drop was 10.0% (run R10).

The static drop limit is 3% per rail at 1.25 times the peak load. Static drop
scales with current, so the limit at the peak workload's power is
3% / 1.25 = 2.4%. The drops of the two levels add, and the share is 2.0% for
the top, whose straps carry the current of all four pipes, and 0.4% inside a
pipe. A one-lane pipe draws about half the current of a two-lane pipe from
about half the area, so the current per bump, and with it the split, stays as
derived.

The peak workload is the heaviest minimum-size translated stream of each
direction, with a table change every 32 cycles. The smallest frame is 60
bytes, and a frame is translated only when it holds its whole header stack
and at least one byte behind it. Table 12 gives the smallest translated frame
of each kind, with the switching of the engine's RTL at full load on all four
lanes. Neither direction dominates, so the workload carries the 79-byte
uplink over IPv6 on lanes 0 and 2 and the 79-byte downlink with an SRH to
IPv6 peers on lanes 1 and 3, every packet translated. A head beat and a
payload beat alternate on every data path there, and the engine's logic
switches about twice as often as with 64-byte frames. All-macro MBIST is
analysed as a second case.

.. table:: Table 12. Minimum-size translated streams

   ===============================  ========  =====  =========  =====  ===========  ==============
   Stream                           Frame in  Beats  Frame out  Beats  Lookups a    Switched bits
                                    (bytes)   in     (bytes)    out    cycle        a cycle
   ===============================  ========  =====  =========  =====  ===========  ==============
   Uplink over IPv4                 60        1      80         2      0.5          135,000
   Uplink over IPv6                 79        2      79         2      0.5          430,600
   Downlink, no SRH, IPv4 peer      60        1      64         1      1            206,500
   Downlink, no SRH, IPv6 peer      60        1      84         2      0.5          198,000
   Downlink, SRH, IPv4 peer         79        2      59         1      0.5          387,400
   Downlink, SRH, IPv6 peer         79        2      79         2      0.5          416,100
   ===============================  ========  =====  =========  =====  ===========  ==============

Table 13 gives the SRAM power used in the analysis.

.. table:: Table 13. SRAM power

   ======================  ===========  ========
   Macro                   Power (mW)   Count
   ======================  ===========  ========
   ``fakeram_256x128``     2.4          16
   ``fakeram7_64x256``     1.2          4
   ``fakeram7_2048x39``    1.0          3
   ======================  ===========  ========

10 Derived budgets
==================

10.1 Utilization
----------------

Utilization is the standard-cell area (logic, flops, taps, clock tree, repair
and hold buffers, without fill or decap) over the core area less the macros.
A pipe's macros take 7,174 um2 (four 16.72 x 84.0 um ways and one
33.25 x 46.8 um path table), so its core area is the placed cell area divided
by 0.63 plus 7,174 um2. The routed pipe of run R12 holds 12,013 um2 of cells,
which gives 26,242 um2; with the rows' halos around the macros its core is
26,375 um2, and it reads 62.6%. The sign-off figure counts the macros as
placed area and reads higher for the same placement. It is given for
reference only.

10.2 Pipe port budgets
----------------------

Port budgets count from the mean clock arrival at the registers. The top adds
only buffered wire to a lane path. Each engine lane pin lies straight across
the 10 um strip from its pipe pin, and one buffer and that wire take about
25 ps at SS, so 60 ps is allowed for the top, which leaves room for a second
buffer. The buses with a flop at both ends share the cycle between the top's
flop and wire and the pipe's pin-to-flop path. The longest of them runs from
the top slot across ``u_pipe1`` to ``u_pipe0``, about 234 um of strip (a
one-lane pipe's width and two 10 um channels) plus the wire inside the slot,
so each side takes half a cycle. The MBIST bus includes ``mbist_mode``, whose
top end is the second flop of its synchronizer, and ``mbist_idle``.

Minimum budgets are 0 except on ``tx*_ready``. The engine's budget counts
from its own mean clock arrival, and at FF the early arrival of that
reference leads a pipe's late transmit flops by the derates on the engine's
whole latency, about 20 ps more than inside the pipe alone (run R12). The
top's wire to the pin is one buffer, and the top cannot delay one pin for
some of its flops alone, so ``tx*_ready`` may change 18 ps before the pipe's
mean arrival and the pipe places the hold delay on its late flops. The
engine, timed through the pipe's view, reads the path about 15 ps later than
the pipe alone once vias are extracted, because its launch counts from the
late arrival of a top register that shares no clock path with the pipe and
the view hides the pipe's own tree. The same transmit flops bound the pipe's
hold at FF and the engine's setup at SS, so the pipe's layout repairs setup
on ``tx*_ready`` against 430 ps and its ECO repairs hold against 420 ps, which
left 19.6 ps of setup at 400 ps and 3.6 ps of hold in run R13. For the same
reason the engine's ECO leaves one buffer on each ``tx*_ready`` port and
gives it the master, among the SLVT and LVT buffers of seven sizes, with the
widest smaller margin of setup at SS and hold at FF less 4 ps, since flat
timing reads these pins' hold up to 3 ps worse than the pipes' views do. It
may also resize the pipe's clock tap where that keeps the design's worst
setup and hold. Register paths that the pipe's repair leaves within 3 ps of
zero get cells of the faster threshold with the same footprint, one at a
time, and a cell between a port and a register is never changed, since the
engine reads those paths through the pipe's views. The
EtherType bytes of ``rx*_data`` (12, 13, 16 and 17) also feed the
``rx*_ready`` decision (3.2), and layout repairs them against 375 ps. Table 14
gives the pipe's budgets.

.. table:: Table 14. Pipe port budgets

   ============================================  ==========  ======================================
   Ports                                         Budget      Derivation
   ============================================  ==========  ======================================
   ``rx*_valid``, ``_sop``, ``_eop``, ``_mty``,  330 ps in   270 ps outside the engine plus 60 ps
   ``_data``, ``_side``                                      of top wire
   ``tx*_valid``, ``_sop``, ``_eop``, ``_mty``,  400 ps out  340 ps outside plus 60 ps
   ``_data``, ``_side``
   ``tx*_ready``                                 400 ps in,  340 ps, the stricter reading, plus 60 ps;
                                                 -18 ps min  minimum from the engine's hold at FF
   ``rx*_ready``                                 400 ps out  340 ps outside plus 60 ps
   ``cfg_req_*``, ``tbl_wr_*``, ``ack_*``,       339 ps      half of 678 ps, flop at both ends
   ``mbist_*``, ``core_rst_n``,
   ``core_rst_done``
   ``scan_in``, ``scan_out``, ``scan_en``,       40% of      as the engine's scan ports, the top
   ``scan_mode``                                 period      adds only wire
   ============================================  ==========  ======================================

10.3 Clock tree budgets
-----------------------

The clock enters at the southwest corner and runs east in the south strip as a
trunk with a double-width, double-spacing rule on M4 to M7, to the middle of
the four pipe clock pins (south edge, mid-width). There it splits into a west
and an east branch, and each branch splits again to its two pipes, so that
every pipe is fed through the same wire and the same buffers: a BUFx12f every
70 um and a BUFx6f tap at each pin. With one spine east and BUFx2 pads at the
nearer taps, the pads matched the pipes at SS only. At FF the pads speed up
and the far pipe's wire does not, and ``u_pipe3`` stood 33 ps behind
``u_pipe0`` against 12 ps at SS (run R12).

The top's own registers are balanced to the pipes' mean flop arrival, that
is the pin arrival plus the latency in the pipe's timing model, corrected by
the difference between the pipe's mean flop arrival and the midpoint of its
earliest and latest tree paths (about -2.7 ps), which the views are written
with. The port budgets count from the mean arrival of the registers that a
timer sees, which is the top's registers alone with the pipes' views and
every flop in flat timing, so the two readings take the same origin only
when the two means agree. The top's tree hangs
on the clock port's net behind hops of the trunk's kind, each a BUFx12f and
70 um of wire, so that its delay scales with the corner as the pipes' does;
with twelve BUFx2 pads in their place the top stood 15.5 ps early at FF.
Routing sets the top's tree 30 to 50 ps earlier than the placement estimate,
so the ECO stage adds BUFx2 pads at its root while each brings the pipes
closer, and then gives each pad, one at a time, the SLVT buffer among ten
sizes that brings the top's mean nearest the pipes' mean. A pad moves the
top by about 19 ps, and the sizes by 1 to 4 ps. The pipe's tree keeps to the same SLVT buffers as the top's, since
with RVT buffers the pipes drifted 24 ps against the top between SS and FF.

Table 15 gives the budgets, revised in run R12 to the tree as built: the
trunk and branches take 367 ps to the latest pipe pin and a pipe's own tree
198 ps, and the insertion delay through the hierarchy is 564 ps against the
limit of 650 ps, with 26 ps of skew at SS and FF.

.. table:: Table 15. Clock tree budgets

   ===================================================  ================  ==========
   Part                                                 Insertion         Skew
   ===================================================  ================  ==========
   Top, southwest corner to any pipe clock pin          380 ps at most    10 ps between pipes
   Pipe, clock pin to registers and macros              220 ps at most    30 ps
   Top registers against the pipes' mean flop arrival                     20 ps
   Engine, through the hierarchy                        650 ps limit      120 ps limit
   ===================================================  ================  ==========

11 Protocol model
=================

The table update protocol (the sequencer's order of writes, every lane copy
written on one edge, and the lanes' read, correct and write-back pipeline) was
model-checked in Murphi before its RTL was written, at one slot pair, two
lanes and two sessions. The one-lane pipe is the case in which the model's
second lane never takes a head, which the model explores. The rules of 4.5,
5.2, 5.3 and 6.2 came out of that work.
Tumen-MUP Table Update Protocol Model gives the models, their results, their
limits and the testbench cases taken from their counterexamples.
