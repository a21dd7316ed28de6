========================================
R08 First detailed routes of both levels
========================================

1 Pipe
======

The global route of R07 overflowed by 3,490 tracks, 2,147 of them on M6, in a
column just west of the path table and in the 4 um gap between the table and
the way row. The table stood above the downlink lookup channel, so that
channel had no exit, and the lookup logic reached the datapath only on M6
over the table. The table was moved to the pipe's north-west corner, which
leaves a 13 um channel above the ways. On the same netlist the global route
then overflowed by 21 tracks, and detailed routing ended with no violation
after six iterations in about ten seconds on 8 threads.

The first whole sign-off run of this pipe passed every check but three:

::

    FAIL  structure    16 unread inputs: ack_data[16] ... and 11 more
    FAIL  electrical   7 ports meet logic with no buffer: scan_out[10] ...
    OPEN  ir           drop/VDD: 0.75343 % (at most 0.4), 5.27 mV at
                       clkbuf_5_0__f_core_clk (67.878, 25.65)

The unread inputs are ``ack_data[23:16]`` and ``rx0_side[63:56]``, which the
interface defines as zero and ignored, and they are now listed with that
reason. The chains are stitched after the flow buffers its ports, so seven
``scan_out`` ports hung on their lockup latches; the stitch now adds a buffer
to each. The drop map showed 4 to 5 mV only in the lookup channels and the
channel under the path table, where the thin M2 rails ran up to 4.32 um
between M5 straps, so the M5 straps now stand every 2.16 um. These fixes are
judged in R09.

2 Engine
========

With the 111 um top slot, 35 um beside the shadow macros held the top's
7,700 um2 of cells, so global placement spread them into the strips, and the
north strip overflowed by 6,457 tracks near the slot. Soft placement
blockages over the pipes' columns then moved the lane port buffers to the
slot's edge, and every lane wire ran along a strip to them and back (391,830
tracks of overflow); they were dropped again. A 150 um slot holds the top's
logic at about 60%, and the global route overflowed by 357 tracks.

Detailed routing then stopped at two faults of the floorplan. The pipes'
``core_clk`` pin stood on M5, whose tracks do not map onto the top's in the
mirrored copies (DRT-0073, no access point for ``u_pipe2/core_clk``); the
pipes' south and north pins now use M3 alone. After that fix 101 violations
remained, 27 of them M6 shorts to VDD at the control edges of ``u_pipe0`` and
``u_pipe2``, where the top's M6 straps in the channels ended on the pipes' M6
signal pins. Aligning the straps with the pipes' own did not help, because
the pipes' pins also stand in line with their straps, so the top's straps now
stop 1 um short of the pipes' east and west edges (R10).

3 Figures
=========

Table 1 gives the figures of the runs.

.. list-table:: Table 1. First routes
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pipe global-route overflow
     - 3,490 tracks (R07)
     - 21 tracks
   * - Pipe router violations
     - not routed
     - 0
   * - Pipe worst setup slack, flow constraints, extracted
     - -9.6 ps at global route (R07)
     - +7.1 ps
   * - Engine global-route overflow
     - 6,457 tracks (111 um slot)
     - 357 tracks (150 um slot)
   * - Engine router violations
     - not routed
     - 101 (M6 at the pipes' control edges)

The engine's clock is judged in R10, where the spine replaces the stock tree.
