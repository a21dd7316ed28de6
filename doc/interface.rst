==========================
Tumen-MUP Engine Interface
==========================

1 Conventions
=============

Every core port is sampled on the rising edge of ``core_clk``. A beat is 64
bytes, with byte 0 in ``data[511:504]`` and byte ``k`` in
``data[511-8k -: 8]``. ``mty`` is the number of empty bytes in the last beat of
a packet (0 to 63) and is meaningful only with ``eop``. Multi-byte fields in
packets are big-endian. Frames carry no FCS. The L3 offset ``off`` is 14, or
18 behind one 802.1Q tag (TPID 0x8100), and the EtherType stands at
``off - 2``. Each pipe carries one lane, and lane ``L`` of the engine (0 to 3)
is lane 0 of ``u_pipe<L>``.

2 Ports
=======

2.1 mup_engine
--------------

Table 1 lists the ports of ``mup_engine``. Names with ``{L}`` exist once per
lane. A reset value holds from the first edge at which the reset reaches the
port's register.

.. list-table:: Table 1. mup_engine ports
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 678 ps (10 ns in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, sampled on the rising edge of ``core_clk`` by
       a two-flop synchronizer. It must be low across at least two rising
       edges, and a shorter pulse may be lost
   * - ``rx{L}_valid``
     - in
     - 1
     - ``core_clk``
     -
     - Beat offered
   * - ``rx{L}_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - Lane takes the offered beat. From a flop, independent of ``rx{L}_valid``
   * - ``rx{L}_sop``, ``rx{L}_eop``
     - in
     - 1 each
     - ``core_clk``
     -
     - First and last beat of a packet
   * - ``rx{L}_mty``
     - in
     - 6
     - ``core_clk``
     -
     - Empty bytes in the last beat
   * - ``rx{L}_data``
     - in
     - 512
     - ``core_clk``
     -
     - Beat data
   * - ``rx{L}_side``
     - in
     - 64
     - ``core_clk``
     -
     - Sideband, sampled with the head beat. Bits 63:56 are ignored
   * - ``tx{L}_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - Beat offered
   * - ``tx{L}_ready``
     - in
     - 1
     - ``core_clk``
     -
     - Receiver takes the offered beat
   * - ``tx{L}_sop``, ``tx{L}_eop``
     - out
     - 1 each
     - ``core_clk``
     - 0
     - First and last beat of a packet
   * - ``tx{L}_mty``
     - out
     - 6
     - ``core_clk``
     - undefined
     - Empty bytes in the last beat, meaningful only with ``tx{L}_eop``
   * - ``tx{L}_data``
     - out
     - 512
     - ``core_clk``
     - undefined
     - Beat data
   * - ``tx{L}_side``
     - out
     - 64
     - ``core_clk``
     - undefined
     - Status in bits 63:56 and the packet's ``rx{L}_side[55:0]``, meaningful
       only with ``tx{L}_sop``
   * - ``scan_in``
     - in
     - 24
     - ``core_clk``
     -
     - Chain inputs, bits 15:0 through the pipes, 23:16 the top's chains
   * - ``scan_out``
     - out
     - 24
     - ``core_clk``
     - chain data
     - Chain outputs (0 in RTL, where the chains are not yet stitched)
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     -
     - Scan shift enable, 0 in functional operation
   * - ``tck``
     - in
     - 1
     -
     -
     - TAP clock, 20 ns, asynchronous to ``core_clk``
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck`` rising
     -
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - 0
     - TAP data out, updated only in Shift-IR and Shift-DR and held
       between them; no output enable, so the chip's TAP selects it only
       in those states
   * - ``trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, active low

2.2 mup_pipe
------------

Table 2 lists the ports of ``mup_pipe`` that differ from the engine's. Its
lane ports are ``rx0_*`` and ``tx0_*`` as in Table 1, and ``scan_in`` and
``scan_out`` are 16 bits. Every port of Table 2 but ``scan_mode`` has a flop
at both ends, and the top's end of ``mbist_mode`` is the second flop of its
synchronizer. The pipe has no TAP ports.

.. list-table:: Table 2. mup_pipe ports
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     -
     - Synchronized reset from the top, active low
   * - ``core_rst_done``
     - out
     - 1
     - ``core_clk``
     - 0
     - 1 once the pipe has left reset
   * - ``cfg_req_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - Configuration command word (5.2)
   * - ``cfg_req_last``
     - out
     - 1
     - ``core_clk``
     - 0
     - Last word of a command
   * - ``cfg_req_data``
     - out
     - 64
     - ``core_clk``
     - undefined
     - Command word
   * - ``cfg_req_ready``
     - in
     - 1
     - ``core_clk``
     -
     - Top has room. The pipe sends at most 4 more words after it falls
   * - ``tbl_wr_valid``
     - in
     - 1
     - ``core_clk``
     -
     - Table write word (5.3)
   * - ``tbl_wr_cmd``
     - in
     - 1
     - ``core_clk``
     -
     - 1 for a command word, 0 for a data word
   * - ``tbl_wr_data``
     - in
     - 64
     - ``core_clk``
     -
     - Table write word
   * - ``tbl_wr_done``
     - out
     - 1
     - ``core_clk``
     - 0
     - One-cycle pulse per command, once it has taken effect
   * - ``ack_valid``
     - in
     - 1
     - ``core_clk``
     -
     - Acknowledgment request, one cycle, no ready
   * - ``ack_data``
     - in
     - 32
     - ``core_clk``
     -
     - Acknowledgment (5.4)
   * - ``mbist_mode``
     - in
     - 1
     - ``core_clk``
     -
     - Collars own the macro ports and the lanes are closed. Registered at
       the pin
   * - ``mbist_valid``
     - in
     - 1
     - ``core_clk``
     -
     - One march operation this cycle
   * - ``mbist_write``
     - in
     - 1
     - ``core_clk``
     -
     - 1 write, 0 read and compare
   * - ``mbist_addr``
     - in
     - 11
     - ``core_clk``
     -
     - Word address. A collar acts only below its macro's depth
   * - ``mbist_data``
     - in
     - 1
     - ``core_clk``
     -
     - Background bit, every data bit equals it
   * - ``mbist_clear``
     - in
     - 1
     - ``core_clk``
     -
     - Clears the fail bits, at the start of a march
   * - ``mbist_fail``
     - out
     - 5
     - ``core_clk``
     - 0
     - Sticky fail bit per macro (6.3)
   * - ``mbist_idle``
     - out
     - 1
     - ``core_clk``
     - 0
     - 1 while the lane holds no beat before admission and no head up to its
       path row read, apart from a head whose second beat has not been taken
       (Table 16, case 7)
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - Scan test, macro outputs bypassed

3 Lane transfer
===============

3.1 Receive and transmit
------------------------

A beat moves on an edge where ``valid`` and ``ready`` are both 1. On receive,
the sender may raise ``rx*_valid`` at any time and may change or withdraw a
beat that has not been taken. On transmit, the engine keeps an offered beat and
``tx*_valid`` unchanged until the beat is taken, and ``tx*_ready`` may change
on every cycle. No beat is lost or sent twice.

The first beat of a packet has ``sop``, the last ``eop``, and a one-beat packet
both. Every beat without ``eop`` is full. A packet is open at a lane's receive
port from its ``sop`` beat until its ``eop`` beat, and no packet is open after
a core reset. A beat without ``sop`` that arrives while no packet is open is
taken like any other beat and then dropped, and nothing leaves for it. This
holds too for the rest of a packet that a core reset cut. Packets leave a lane
in the order in which they arrived, with acknowledgment packets between them,
and never change lanes.

``rx*_ready`` is 0 while the lane is closed (core reset, initialization sweep,
MBIST mode), while it counts four configuration commands, while its two-entry
command register is full (a command leaves it once its words are sent to the
sequencer), and while its two-entry receive skid is full. A lane counts a
command from the edge that takes its head until its acknowledgment beat
enters the lane pipeline, 12 cycles before that beat leaves with
``tx*_ready`` at 1. A command head taken on an edge counts in both limits from
that edge on. A head beat with EtherType 0x88B5, behind a tag too, counts so on
that edge even when its frame is too short to be a configuration packet (4.4),
and can then hold ``rx*_ready`` at 0 for one cycle.

The pipeline stalls once both entries of the lane's output skid are full, and
not before, so the lane goes on taking beats for some cycles after
``tx*_ready`` falls. A stall stops admission, and the receive skid then fills
with at most two beats.

``rx*_ready`` is also 0 in the second cycle after the edge that takes the eop
beat of a packet that gains a beat, one cycle later for each cycle that this
beat waited before admission, and for a cycle before a slot that admission
keeps for a reservation. Admission judges the gain from the head beat's
fields alone, behind a tag too. With EtherType 0x0800, IPv4 byte 0 equal to
0x45, protocol 17 and UDP destination port 2152 the gain is 20 bytes.
With EtherType 0x86DD and next header 4 or 41 it is 4 bytes for SID function
0x0044 and 24 bytes for 0x0066. A packet gains a beat when the ``mty`` of its
eop beat is below its gain. A frame that matches these fields but is no
candidate (an IPv4 fragment, other GTP-U fields, an IPv6 version other than 6)
also takes the extra output slot, and a miss leaves that slot idle.

3.2 Latency and throughput
--------------------------

A head beat taken at edge 0 leaves (``tx*_valid``, ``tx*_sop`` and
``tx*_ready`` sampled at 1) at edge 13 plus the cycles that it waits for
admission, provided its beats arrived on consecutive cycles and ``tx*_ready``
stayed 1. A head waits for a slot that admission keeps for a reservation and
for the extra output slot of a packet ahead of it that gains a beat, and never
more than two cycles, so it leaves by edge 15. A head taken on the edge after
the eop beat of a packet that gains a beat waits one cycle for that packet's
extra slot, and leaves at edge 14 unless it also waits for a reservation. A
packet's output beats follow each other on consecutive cycles unless its input
had a gap or ``tx*_ready`` fell.

An acknowledgment packet is admitted only between packets. One that returns
while a packet is open at admission waits for that packet's ``eop`` beat, and
the packet's beats are still taken one a cycle. When they are taken on
consecutive cycles, the packet gains no beat and ``tx*_ready`` stays 1, the
acknowledgment leaves 14 cycles after the ``eop`` beat is taken.

A gap inside a packet (``rx*_valid`` low between its ``sop`` and ``eop``) is
legal. The packet then leaves later by the length of the gap, with the same
content. The lane holds a head whose second beat has not arrived, and holds a
beat of a shrinking packet until the next beat arrives, while the packets ahead
of it keep moving.

A stream of translated 64-byte packets keeps one packet start per cycle except
where translation adds a beat. Each packet takes the larger of its beat counts
as a hit and as a miss, and a miss or a shrinking packet leaves an idle output
cycle in place of the beat it does not need.

4 Packets
=========

4.1 Classes
-----------

A lane sorts each packet at its head into uplink, downlink, configuration or
other. A packet is a candidate of a class only when every field of Table 3 or
Table 5 matches and the frame is at least ``off`` plus the class's header
length plus one byte long. A packet is a configuration packet only when its
first beat holds the whole EtherType 0x88B5 within the frame (4.4). Anything
else passes unchanged with status 0x00. The received IPv4 header checksum and
UDP checksum are not checked. Output length fields are computed modulo 65,536, and only a downlink packet with an inner
length above 65,491 exceeds 65,535 in one of them.

4.2 Uplink
----------

Table 3 gives the fields that make an uplink candidate, with offsets from
``off``. ``u`` is the UDP offset, 20 for IPv4 and 40 for IPv6, and ``g`` is
``u + 8``.

.. list-table:: Table 3. Uplink candidate
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - EtherType
     - 0x0800 (IPv4 outer) or 0x86DD (IPv6 outer)
   * - IPv4 bytes 0, 6 and 7, 9
     - 0x45, flags MF = 0 and fragment offset 0, protocol 17
   * - IPv6 byte 0 bits 7:4, byte 6
     - version 6, next header 17
   * - UDP destination port, bytes ``u+2`` to ``u+3``
     - 2152
   * - GTP-U bytes ``g``, ``g+1``
     - 0x34, 0xFF (G-PDU)
   * - GTP-U bytes ``g+11``, ``g+12``, ``g+15``
     - 0x85, 1, 0 (one PDU session container)

The header stack is 44 bytes with an IPv4 outer header and 64 with IPv6. The
key is the TEID (bytes ``g+4`` to ``g+7``) and the peer, the outer source
address as 128 bits with IPv4 as ``::ffff:a.b.c.d``. The received QFI is
ignored. The inner packet starts at ``off`` + 44 or ``off`` + 64, and its
first nibble must be 4 or 6, else the packet passes with status 0x14. The
inner length is the IPv4 total length less 44, or the IPv6 payload length less
24. A total length below 44 or a payload length below 24 passes with status
0x16.

A hit leaves with the Ethernet header unchanged up to ``off - 2``, EtherType
0x86DD, then the fields of Table 4, then the inner packet unchanged.

.. list-table:: Table 4. Uplink output headers
   :header-rows: 1
   :widths: 30 70

   * - Header
     - Fields
   * - IPv6, 40 bytes
     - version 6, traffic class 0, flow label 0, payload length 24 + inner
       length, next header 43, hop limit 64, source the engine's IPv6 source,
       destination the SID
   * - SRH, 24 bytes
     - next header 4 (inner IPv4) or 41 (inner IPv6), header extension length
       2, routing type 4, segments left 0, last entry 0, flags 0, tag 0,
       segment list entry 0 the SID
   * - SID, 16 bytes
     - bytes 0 to 7 the row's locator, 8 to 9 the row's uplink function, 10 to
       13 the entry's argument, byte 14 the entry's QFI in bits 7:2, byte 15
       zero

4.3 Downlink
------------

Table 5 gives the fields that make a downlink candidate.

.. list-table:: Table 5. Downlink candidate
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - EtherType, IPv6 version
     - 0x86DD, 6
   * - IPv6 next header
     - 43 with the SRH of the next row, or 4 or 41 without one
   * - SRH bytes 1, 2, 3
     - header extension length 2, routing type 4, segments left 0
   * - SID (IPv6 destination) bytes 8 to 9
     - function 0x0044 (IPv4 peer) or 0x0066 (IPv6 peer)

The headers removed are 64 bytes with an SRH and 40 without. The key is the
argument (SID bytes 10 to 13) and the locator (SID bytes 0 to 7). The inner
packet is not examined. The inner length is the IPv6 payload length less 24
with an SRH, or the payload length without one, and a payload length below 24
with an SRH passes with status 0x16. The path row's peer must be of the family
that the function names, else the packet passes with status 0x13.

A hit leaves with the Ethernet header unchanged up to ``off - 2``, EtherType
0x0800 (IPv4 peer) or 0x86DD (IPv6 peer), then the fields of Table 6, then the
inner packet unchanged.

.. list-table:: Table 6. Downlink output headers
   :header-rows: 1
   :widths: 30 70

   * - Header
     - Fields
   * - IPv4, 20 bytes
     - 0x45, DSCP and ECN 0, total length 44 + inner length, identification
       0, flags and offset 0x4000, TTL 64, protocol 17, header checksum
       computed, source the engine's IPv4 source, destination peer bits 31:0
   * - IPv6, 40 bytes
     - version 6, traffic class 0, flow label 0, payload length 24 + inner
       length, next header 17, hop limit 64, source the engine's IPv6 source,
       destination the peer
   * - UDP, 8 bytes
     - source and destination port 2152, length 24 + inner length, checksum 0
   * - GTP-U, 16 bytes
     - 0x34, 0xFF, length 8 + inner length, the entry's TEID, sequence 0 (2
       bytes), N-PDU 0, next extension 0x85, container length 1, 0x00, the
       entry's QFI in bits 5:0, next extension 0

4.4 Configuration packet
------------------------

A configuration packet has EtherType 0x88B5, and its frame holds that
EtherType whole, so it is at least 14 bytes long, or 18 bytes behind a tag. A
shorter frame is of class other, also when 0x8100 or 0x88B5 lies partly in the
empty bytes of its beat. The 44 command bytes (5.1) stand at ``off + 2`` to
``off + 45`` in the first beat, and bytes ``off`` and ``off + 1`` and every
later beat are ignored. Command bytes past the frame's end are read as 0. A
first beat that ends before ``off + 46`` (a frame below 60 bytes untagged, or
below 64 bytes tagged) is refused with status 5 (Table 9). The lane consumes
the packet, nothing leaves for it, and the acknowledgment packet of 5.1
follows on the same lane.

4.5 Returned status
-------------------

Table 7 lists the status that ``tx*_side[63:56]`` carries with each head beat.
A candidate takes the first status that applies in this order: 0x14, 0x16,
0x12 for its entry words, 0x10, then for a hit 0x15, 0x12 for its path row,
0x11 and 0x13. A miss or a passed packet leaves unchanged.

.. list-table:: Table 7. Returned status
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0x00
     - Not a candidate, passed unchanged
   * - 0x01
     - Uplink translated
   * - 0x02
     - Downlink translated
   * - 0x10
     - Lookup miss, no entry with that id and fingerprint
   * - 0x11
     - Confirm failed, the row's peer (uplink) or locator (downlink) differs or
       the row is not valid
   * - 0x12
     - No way matches and a candidate entry word is uncorrectable, or the path
       row word of a hit is uncorrectable
   * - 0x13
     - Downlink function and the row's peer family differ
   * - 0x14
     - Outer headers recognised, inner version not 4 or 6 (uplink)
   * - 0x15
     - The path row that the packet's entry names was rewritten while the
       packet was in flight (7, case 3)
   * - 0x16
     - IP length field shorter than the headers
   * - 0x20
     - Acknowledgment packet, with ``tx*_side[55:0]`` = 0

5 Configuration
===============

5.1 Commands and acknowledgments
--------------------------------

Table 8 gives the 44 command bytes.

.. list-table:: Table 8. Command bytes
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Field
   * - 0
     - Operation: 1 session add, 2 session delete, 3 path row write, 4 source
       address write
   * - 1
     - Pipe (0 to 3), for operations 1 and 2
   * - 2 to 3
     - Tag, returned in the acknowledgment
   * - 4 to 7
     - TEID (1, 2)
   * - 8 to 11
     - Argument (1, 2)
   * - 12
     - Path row, 0 to 63 (1, 2, 3)
   * - 13
     - QFI in bits 5:0 (1). Bits 7:6 are ignored
   * - 14 to 15
     - Uplink function (3)
   * - 16 to 31
     - Peer address, IPv4 as ``::ffff:a.b.c.d`` (1, 2, 3), or the engine's
       IPv6 source (4)
   * - 32 to 39
     - Locator (1, 2, 3). For operation 4, bytes 32 to 35 are the engine's
       IPv4 source
   * - 40
     - Flags, bit 0 the peer is IPv4 (3). Bits 7:1 are ignored
   * - 41 to 43
     - Zero, not checked

Table 9 gives the sequencer statuses. A command is checked in the order of
the Checked column, and the first status that applies is returned. A refused
command writes nothing.

.. list-table:: Table 9. Sequencer statuses
   :header-rows: 1
   :widths: 8 16 56 20

   * - Status
     - Name
     - Condition
     - Checked for
   * - 5
     - bad command
     - Operation not 1 to 4, pipe above 3 (1, 2), row above 63 (1, 2, 3), or
       a first beat that ends before the last command byte (4.4)
     - all, first
   * - 7
     - shadow uncorrectable
     - A candidate shadow word is uncorrectable
     - 1, 2, second
   * - 1
     - duplicate
     - A valid uplink candidate holds the TEID and fingerprint, or a valid
       downlink candidate the argument and fingerprint
     - 1, third
   * - 2
     - bucket full
     - No free uplink or no free downlink candidate (way 0 taken first)
     - 1, fourth
   * - 6
     - row mismatch
     - The row is unwritten, or its peer's or locator's contribution to the
       fingerprint or to ``idx0`` differs from the command's
     - 1, fifth
   * - 3
     - not found
     - The uplink or the downlink slot (valid, id, fingerprint and row equal)
       is absent
     - 2, third
   * - 4
     - row in use
     - A session names the row
     - 3, second
   * - 0
     - ok
     - Done
     - all, last

A command whose first beat ends before its last command byte is acknowledged
with status 5 whatever its operation. Its acknowledgment packet carries the
operation and the tag as the frame holds them, with every byte past the
frame's end read as 0. An operation outside 1 to 4, including 0 from a frame
that ends before ``off + 3``, is returned as operation 0.

The row compare is on the peer's and the locator's contributions to the
16-bit fingerprint and to the 8-bit ``idx0`` (Tumen-MUP Engine Specification,
sections 4.4 and 5.1). A peer or locator that shares only its fingerprint
contribution with the row's is refused with status 6. One that shares both
contributions is accepted, and its packets then fail the confirm with status
0x11. A path row write and a source address write go to all four pipes.

Table 10 gives the acknowledgment packet, one beat of 64 bytes with ``mty`` 0
and sideband ``{8'h20, 56'b0}``. It is untagged.

.. list-table:: Table 10. Acknowledgment packet
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Content
   * - 0 to 5
     - ff:ff:ff:ff:ff:ff
   * - 6 to 11
     - 00:00:00:00:00:00
   * - 12 to 13
     - 0x88B5
   * - 14
     - 0x80 OR the operation (0 for a bad operation)
   * - 15
     - Status
   * - 16 to 17
     - Tag
   * - 18 to 63
     - Zero

5.2 cfg_req words
-----------------

A command crosses from the pipe to the top as 7 words of 64 bits, marked by
``cfg_req_valid``, with ``cfg_req_last`` on the seventh. Word 0 is
``{62'b0, short, lane in pipe}``. The lane bit is always 0, and ``short`` is 1
when the command's first beat ends before its last command byte, which the
sequencer refuses with status 5. Word ``n`` (1 to 6)
holds command bytes ``8n - 8`` to ``8n - 1``, the first in bits 63:56, and
word 6 ends in four zero bytes. The top takes every word with
``cfg_req_valid`` = 1, and after it lowers ``cfg_req_ready`` it must still
take up to 4 words.

5.3 tbl_wr words
----------------

A word with ``tbl_wr_cmd`` = 0 is a data word. The ``n``-th data word after a
command word or reset (``n`` = 1 to 4) is written into staging bits ``64n - 1`` to
``64n - 64``. A word with ``tbl_wr_cmd`` = 1 is a command word, which acts on
the staging register. Table 11 gives its fields.

.. list-table:: Table 11. tbl_wr command word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - Operation (Table 12)
   * - 59
     - Way
   * - 58:56
     - Zero
   * - 55:48
     - Index, or path row in bits 53:48
   * - 47:0
     - Zero

Table 12 gives the operations. Entry and path row data are codewords
``{c[6:0], d[56:0]}`` with codeword ``k`` in staging bits ``64k + 63`` to
``64k``, and the pipe interleaves them into the macro word.

.. list-table:: Table 12. tbl_wr operations
   :header-rows: 1
   :widths: 8 22 70

   * - Op
     - Name
     - Action
   * - 1
     - uplink entry
     - Write staging bits 127:0 (2 codewords) to uplink way and index
   * - 2
     - downlink entry
     - Write staging bits 127:0 to downlink way and index
   * - 3
     - path row
     - Write staging bits 255:0 (4 codewords) to the row
   * - 4
     - source addresses
     - Staging bits 127:0 become the IPv6 source and 159:128 the IPv4 source
   * - 5
     - sweep
     - Write zero codewords to every word of the lane's tables and clear
       both source addresses, 256 cycles, lane closed
   * - 6
     - open
     - The lane may raise ``rx*_ready``
   * - 7
     - close
     - The lane keeps ``rx*_ready`` at 0

``tbl_wr_done`` pulses once per command when it has taken effect in the
lane's tables. The top sends no word to a pipe between a command word and its
``tbl_wr_done``.

5.4 ack_data
------------

``ack_valid`` is a one-cycle request, which the pipe always takes, for a
command that its lane holds without an acknowledgment. Table 13 gives
``ack_data``.

.. list-table:: Table 13. ack_data
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - Lane in the pipe, always 0
   * - 30:28
     - Operation (0 for a bad operation)
   * - 27:24
     - Status (Table 9)
   * - 23:16
     - Zero
   * - 15:0
     - Tag

6 Test access
=============

6.1 TAP
-------

The IR is 4 bits and captures 0001. Table 14 gives the instructions.
``scan_mode`` is 1 from the Update-IR that loads SCAN until another
instruction is updated or the TAP is reset.

.. list-table:: Table 14. TAP instructions
   :header-rows: 1
   :widths: 15 12 73

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x14D50001 (version 1, part 0x4D50, manufacturer parameter
       ``MANUFACTURER`` at its default 0), selected after reset
   * - SCAN
     - 0010
     - 1 bypass bit, sets ``scan_mode``
   * - MBIST
     - 0011
     - 27 bits (Table 15)
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

6.2 MBIST register
------------------

Table 15 gives the MBIST register, shifted least significant bit first.
Capture-DR loads the status, and Update-DR writes the mode and start bits.

.. list-table:: Table 15. MBIST register
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Capture and update
   * - 0
     - mode
     - Reads ``mbist_mode``. A write sets ``mbist_mode``. Loading another
       instruction leaves ``mbist_mode`` as it is, and only an Update-DR with
       MBIST loaded or a TAP reset (``trst_n`` or Test-Logic-Reset) changes
       it
   * - 1
     - start
     - Reads 1 while a march runs. Writing 1 with mode 1 starts a march,
       ignored while the core is in reset or a march runs. A start waits as
       Table 16, case 7, gives, and the bit reads 0 until it is taken
   * - 2
     - done
     - Reads 1 once a march has run to its end, cleared when the next start
       is taken and by core reset. A march ended by mode 0 leaves it 0
   * - 3
     - core_in_reset
     - Reads the synchronized core reset state
   * - 26:4
     - fail
     - Reads fail bits 22 to 0, cleared when a start is taken and by core
       reset. After a march ended by mode 0 they keep the marks that the
       march made

A march is March C- over addresses 0 to 2047 (10 operations a word). Its
start is taken once ``mbist_mode`` has been 1 for 64 cycles and no lane holds
a packet that can still read its tables (Table 16, case 7), and ``done`` rises
at most 20,600 cycles after the later of the two. A lane that ``tx*_ready``
holds cannot move its packets, so it delays the start and the bound with it.
The fail bit of macro number ``m`` is bit ``m``. Pipe ``p`` gives ``5p`` plus
0 (uplink way 0), 1 (uplink way 1), 2 (downlink way 0), 3 (downlink way 1) or
4 (path table), and shadow bank ``k`` gives ``20 + k``.

Writing mode 0 ends a march at once. The start bit then reads 0 and ``done``
stays 0 for that march, and a later start with mode 1 runs a whole march.

6.3 MBIST bus
-------------

The controller drives ``mbist_valid``, ``mbist_write``, ``mbist_addr``,
``mbist_data`` and ``mbist_clear`` to every pipe through registers, one
operation a cycle, and each collar acts on an operation only when
``mbist_addr`` is below its macro's depth. A read compares every bit of the
word with ``mbist_data`` and sets the macro's sticky fail bit on a mismatch.
A pipe's ``mbist_fail`` holds its uplink way 0, uplink way 1, downlink way 0,
downlink way 1 and path table in bits 0 to 4. Each pipe returns
``mbist_idle`` on the same bus, and the first operation of a march waits for
it (Table 16, case 7).

7 Requests that meet
====================

Table 16 gives the outcome wherever requests can meet on one address or
resource, or states that the order is free.

.. list-table:: Table 16. Outcomes
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - 1. Lookup read, sequencer write and write-back on one slot
     - The lookup read goes first, then the sequencer write on an edge that
       the lane leaves free, then the write-back. A packet uses the table as
       it stands at its entry read, and the packets that see a change follow
       every packet of the lane that does not. Every packet
       accepted after the acknowledgment packet of a change has left sees it.
       Packets accepted between the configuration packet and its
       acknowledgment packet, and packets stalled across it, may see either
       state. During an add, downlink packets of the session may translate
       before uplink ones. During a delete, uplink packets stop first. A
       write-back is seen only as a corrected stored word, and never restores
       a deleted or replaced entry.
   * - 2. Add and delete of one key back to back
     - On one lane the commands are served in order, so both are
       acknowledged 0 when the key was absent before, and the key is absent
       after. From two lanes the order is free. Either the add and then the
       delete are acknowledged 0 (key absent after), or the delete is
       acknowledged 3 and the add 0 (key present after). Two adds of one key
       from two lanes give 0 and 1 in a free order.
   * - 3. Path row write against sessions and packets in flight
     - The write is refused with status 4 while any session acknowledged 0
       and not yet deleted names the row. A hit packet whose entry names the
       written row, whose entry read comes before the write and whose row
       read comes after it leaves unchanged with status 0x15, and a packet
       that read its row before leaves translated with the old row. A write
       marks no packet of another row. A testbench that does not track stage
       positions must accept either outcome for a packet whose row read is
       within 2 cycles of the write, and must never see a packet translated
       with a row written after its session was deleted. A source address
       write reaches packets in flight in a free order, and every packet
       accepted after its acknowledgment packet uses it.
   * - 4. Configuration packets on several lanes at once
     - Each lane keeps up to two commands until their words are sent to the
       sequencer, and counts up to four commands, each until its
       acknowledgment beat enters the lane pipeline, 12 cycles before that
       beat leaves with ``tx*_ready`` at 1. Its ``rx*_ready`` is 0 while
       either limit is reached. The sequencer
       serves one command at a time, round robin over the pipes. A lane's
       commands are served and acknowledged in its own order, and the order
       between lanes is free.
   * - 5. Acknowledgment against traffic on a saturated lane
     - The acknowledgment beat takes an output slot that admission keeps free
       between two packets, and no packet's latency exceeds 15 cycles. It
       leaves after every packet accepted before its configuration packet,
       and its place among later packets is free. Acknowledgment beats are
       admitted only between packets. With the sequencer idle and
       ``tx*_ready`` at 1 it leaves within 80 cycles of the later of two
       beats, its configuration packet's last beat and the last beat of the
       packet that the lane is receiving when the acknowledgment reaches it.
   * - 6. MBIST start against reset
     - A start written while the core is in reset is ignored. A core reset
       during a march ends it with ``done`` 0 and the fail bits cleared,
       while ``mbist_mode`` stays as the TAP holds it and the lanes stay
       closed until it falls.
   * - 7. MBIST against traffic
     - Every ``rx*_ready`` is 0 within 16 ``core_clk`` cycles of the
       Update-DR that sets ``mbist_mode``, which crosses two synchronizer
       flops, the pipe's pin register and the lane's register. The first
       march operation comes 64 cycles or more after ``mbist_mode`` rises,
       and only once no lane holds a beat before admission or a head up to
       its path row read. A lane that ``tx*_ready`` holds cannot move its
       packets, and the march waits for them. Packets already accepted
       therefore leave with their tables as they stood, except a packet of
       two or more beats whose second beat was not taken before the lane
       closed. That packet does not hold the march back. It waits in the lane
       through the march and the sweep, and is looked up when its second
       beat is taken after the lanes reopen, against the tables as they
       stand then. A packet whose first two beats were taken is looked up
       before the march, and its later beats follow after the lanes reopen.
       The sequencer finishes the command it is serving and takes no other
       until the lanes reopen, and commands queued in the lanes are served
       afterwards against the swept tables. Acknowledgment packets still
       leave on closed lanes, except that one queued behind a packet whose
       ``eop`` beat was not taken before the lane closed waits for that beat
       (3.2), which comes only after the lanes reopen. When ``mbist_mode``
       falls, the march ends at once, every table is swept and the lanes
       open with no session, no path row and both source addresses 0. Every
       ``rx*_ready`` rises within 2,500 cycles of the Update-DR that clears
       ``mbist_mode``.
   * - 8. Core reset in mid-packet
     - A packet partly received is dropped, a packet partly sent stops
       without its ``eop`` beat, and nothing accepted before the reset leaves
       after it. After the reset, a lane drops every beat before the next
       ``sop`` beat (3.1).
   * - 9. TAP reset in mid-packet
     - No effect on traffic unless ``mbist_mode`` was 1 (case 7).

8 Resets
========

8.1 Core reset alone
--------------------

Within 8 cycles of ``core_rst_n`` falling, every ``rx*_ready`` and
``tx*_valid`` is 0. Everything in flight is discarded, including the commands
in the lanes and in the sequencer, which get no acknowledgment. The TAP keeps
its state, and the MBIST register shows ``core_in_reset`` = 1 from at most three
``tck`` cycles after ``core_rst_n`` falls until the top leaves reset.

After ``core_rst_n`` rises, the top holds the reset for 16 cycles, waits for
every pipe, sweeps the shadow and the tables, and opens the lanes. Every
``rx*_ready`` rises within 2,500 cycles of ``core_rst_n`` rising unless
``mbist_mode`` is 1. The tables then hold no session and no path row, and
both source addresses are 0. A beat offered in the first cycle in which
``rx*_ready`` is 1 is taken and handled as any other (a beat without ``sop``
is dropped, 3.1), and a configuration packet taken then is served.

8.2 TAP reset alone
-------------------

``trst_n`` low puts the TAP in Test-Logic-Reset with IR = IDCODE, and
``scan_mode`` and ``mbist_mode`` fall. Traffic continues unchanged unless
``mbist_mode`` was 1 (Table 16, case 7). After ``trst_n`` rises, the first
Capture-DR shifts out IDCODE.

