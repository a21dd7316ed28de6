==============================
Tumen-MUP Engine Design Review
==============================

1 Findings
==========

The plan was reviewed against the requirements by readers who had no part in
it, and then reviewed again for hazards in its lane pipeline and tables. Each
finding below was shown with a failing case and has a fix in Tumen-MUP Engine
Specification. Rows R1 to R13 and M1 to M4 come from the first review, S1 to
S5 from the second, F1 from the first synthesis of the pipe, which set one
lane per pipe, F2 and F3 from the first global routes, and C1 to C8 from the
closure of run R12, which changed the engine's clock structure and was read
again against the requirements for them. Counts in the older rows are restated for one lane where the
lane count enters them (R7, R12), and R9 keeps the two-lane outline it was
found on. Table 1 gives each finding with the testbench run or flow run that
covers it. The faults that the protocol model found are kept in
Tumen-MUP Table Update Protocol Model.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 37 9 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two sessions share a TEID with different peers and a way-0 index. A
       packet of one matches TEID in both ways, takes the other's row, fails
       the confirm and misses. Downlink has the same case.
     - serious
     - 16-bit fingerprint of the whole key in each entry, selection on id and
       fingerprint, and the sequencer refuses a pair already present
     - bench ``config``
   * - R2
     - A one-beat downlink stream without SRH leaves as one beat to an IPv4
       peer and two to an IPv6 peer, known only at the row read, so the third
       packet leaves after 16 cycles.
     - serious
     - The SID function names the encapsulation, admission counts output
       beats at the rx stage, and admitted packets never stall without tx
       backpressure
     - bench ``onebeat``
   * - R3
     - A translated packet keeps an EtherType of the old outer family,
       because the splice starts after it.
     - serious
     - The builder rewrites the EtherType at offset 12, or 16 behind a tag
     - bench ``families``
   * - R4
     - With a registered ``tx*_ready``, a beat is overwritten when ready
       falls and sent twice when it rises.
     - serious
     - Two-entry output skid loaded under the ``tx*_ready`` pin, pipeline
       stalled from a registered copy
     - bench ``backpressure``
   * - R5
     - A downlink write, then an uplink write, each slip a packet by a cycle,
       and an acknowledgment takes a beat at a saturated tx, so a packet
       leaves after 16 cycles.
     - serious
     - Base latency of 13 cycles with the hash in the second parse cycle, and
       slots for writes, write-backs and acknowledgments reserved at
       admission
     - bench ``workload``
   * - R6
     - Two neighbouring cells of a shadow word upset together, the word is
       uncorrectable, and a later delete cannot find its session, whose
       forward entry keeps translating. Single shadow upsets were never
       written back.
     - serious
     - Three shadow codewords interleaved across the 117 columns of the three
       macros, and corrected shadow words written back
     - bench ``ecc``
   * - R7
     - Registering every top-to-pipe signal adds two flops to each lane path
       (16 cycles), 4,688 top flops, two cycles of lag on ``scan_en`` and an
       unlatched top flop in every chain.
     - serious
     - Only the configuration, acknowledgment, table write, MBIST and reset
       buses are registered at both ends
     - bench ``workload``, scan shift simulation
   * - R8
     - The top's sequencer leaves reset before the pipes and its first sweep
       writes are dropped. An MBIST start during a core reset is lost or runs
       over the sweep.
     - serious
     - The top leaves reset 16 cycles after the reset ends and once every
       pipe reports it has. The MBIST register shows a synchronized
       core-in-reset bit and ignores a start while it is set
     - bench ``resets``
   * - R9
     - Counting macros, 200 x 172 um reads 72%, 63% was undefined, and about
       8,000 hold buffers at the macro inputs were left out.
     - serious
     - Utilization is standard-cell area with repair and hold buffers over
       the core less the macros, and the outline is sized from the first
       placement
     - pipe placement
   * - R10
     - Top registers balanced to the pipes' clock pins lead the pipes' flops
       by 260 to 300 ps, past the 120 ps skew limit.
     - serious
     - Top registers balanced to the pipes' flop arrival from the pipe's
       timing model
     - flat timing
   * - R11
     - A clock route from the southwest corner to a central root and out to
       ``u_pipe0`` takes about 310 ps of top wire, 570 to 640 ps in all.
     - serious
     - Spine on M6 at double width along the south strip, padded near taps,
       340 ps for the top and 280 ps for the pipe
     - engine clock tree, flat timing
   * - R12
     - The control nets of ``u_pipe0`` and ``u_pipe3`` cross a whole pipe in
       10 um strips, about 935 to 1,420 signals against about 728 tracks.
     - serious
     - Narrow interfaces with staging in the pipe, 224 signals a pipe
     - engine global route
   * - R13
     - With VDD and VSS alternating on the bump grid, each rail has half the
       bumps, and the top's drop comes near 2.1% against a 1.8% share.
     - serious
     - Shares of 2.0% for the top and 0.4% for a pipe, bumps fed as points
       under each pad, wide M8 and M9 straps
     - sign-off drop at both levels
   * - M1
     - A lane port was counted as 585 pins, and its signals are 586.
     - minor
     - 586 pins per lane port
     - pipe placement
   * - M2
     - Rewriting a path row from one peer to another silently breaks every
       session on it.
     - minor
     - Sessions counted per row, and a write to a row in use refused
     - bench ``config``
   * - M3
     - A lane with a lookup every cycle never frees a cycle for a write-back.
     - minor
     - A write-back that has waited 16 cycles gets a reserved lookup cycle
     - bench ``ecc``
   * - M4
     - ``rx*_ready`` held to the receive figure of 270 ps would be easier than
       the 340 ps required of lane outputs.
     - minor
     - Both ready signals take 340 ps
     - sign-off port budgets
   * - S1
     - A packet stalled after its entry read outlives a delete of its session
       and a rewrite of its path row to a new peer with the same locator, and
       leaves for the new peer.
     - serious
     - A path row write turns every hit packet of that row between its
       entry read and its row read into a miss with status 0x15
     - bench ``inflight``
   * - S2
     - Two keys with equal TEID and fingerprint share only their way-1 slot,
       so after an add both ways match one of them.
     - serious
     - The way-1 index is the way-0 index XOR a CRC of id and fingerprint
     - bench ``config``
   * - S3
     - The 96 data bits of a shadow word leave 18 bits for the argument.
     - serious
     - Fingerprints dropped from the shadow and recomputed from per-row
       contributions, so a 32-bit argument fits
     - bench ``config``
   * - S4
     - Heads that wait in the receive skid behind packets that gain a beat
       leave after 15 or 16 cycles.
     - serious
     - ``rx*_ready`` falls after a head that gains a beat and before a
       reserved slot, so a head waits at most two cycles
     - bench ``onebeat``, ``workload``
   * - S5
     - A shrinking packet that misses needs one more output beat than
       reserved, and an acknowledgment given that slot collides with it.
     - serious
     - Each packet owns the larger of its hit and miss beat counts, and an
       acknowledgment only a slot outside it
     - bench ``onebeat``
   * - F1
     - The first synthesis of the two-lane pipe gives 125,109 cells against
       the planned 65,000, more than one sign-off run fits, and the engine
       would place nearly twice its planned cells.
     - serious, plan estimate off by a factor of two
     - ``LANES`` = 1, so each pipe carries one lane and five macros
     - pipe synthesis and placement run records
   * - F2
     - The path table stands directly above the way row. The downlink lookup
       channel ends under it, the lookup logic reaches the datapath only on
       M6 over the table, and global routing of the pipe overflows by 3,490
       tracks.
     - serious, the pipe does not route
     - The path table stands in the pipe's north-west corner, which leaves a
       13 um channel above the ways
     - runs R07 and R08, pipe global route without overflow
   * - F3
     - The top slot of 111 um leaves the top's logic 35 um beside the shadow
       macros for about 7,700 um2 of cells. Global placement spreads it into
       the strips, and the north strip overflows at global route.
     - serious, the engine does not route
     - A 150 um slot, which holds the top's logic at about 60%
     - run R08, engine global route

2 Review of the one-lane plan
=============================

The plan with one lane per pipe was reviewed again against the requirements by
a reader who had no part in it. Table 2 gives each finding, the fix or the
reason for none, and what covers it. Where the RTL already behaved as the fix
asks, only the specification was corrected.

.. list-table:: Table 2. Findings on the one-lane plan
   :header-rows: 1
   :widths: 5 37 9 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A lane that held each command until its acknowledgment left would be
       closed 24 of every 32 cycles when its own pipe's changes arrive on it
       every 32 cycles.
     - serious
     - A command leaves the lane's register once its words are sent, and
       the lane counts up to four commands that wait for acknowledgment
       (the RTL already worked so; the interface was corrected)
     - bench ``workload``
   * - L2
     - A packet stalled after its row read finds a correctable path row,
       while the row is rewritten, and its write-back restores the old row.
     - serious
     - The lookup marks packets in stages 6 and 7 whose row is written,
       under stall too, and a marked packet requests no write-back
     - lookup unit test of the drop rule; no engine bench case yet
   * - L3
     - With the collars owning the macros while ``mbist_mode`` is 1, a packet
       admitted just before the lanes closed reads through the collar and
       misses, and the sequencer's last write is lost.
     - serious
     - A collar takes its macro only for its own operations, and the march
       starts once ``mbist_mode`` has been set 64 cycles and every pipe
       reports ``mbist_idle``
     - bench ``mbist``, ``mbist_held``
   * - L4
     - The smallest frame on the lane is 60 bytes, and a 60-byte downlink
       packet to an IPv4 peer stays one beat, so it loads the lookup every
       cycle, while the 64-byte workload admits one head every two cycles.
     - serious
     - None yet. The workload keeps the plan's 64-byte packets; the
       one-beat stream of the ``onebeat`` run is the higher lookup rate and
       is to become the second power case
     - bench ``onebeat`` (throughput only)
   * - L5
     - A top slot of 100 um leaves 39 um beside the standing shadow macros
       for about 6,300 um2 of top cells.
     - serious
     - The slot is sized by rule from its macros, their halos and the top's
       placed cells at 63%
     - engine placement
   * - L6
     - MBIST done crosses into ``tck`` without a synchronizer.
     - serious
     - Done, core-in-reset and the fail bits cross through synchronizers,
       and the fail bits are read after the synchronized done (as built)
     - bench ``mbist``; sign-off crossings
   * - L7
     - The specification's utilization (cells only) and sign-off's (with
       macros) give 63% and 70% for one placement.
     - minor
     - The 63% target is the specification's figure; sign-off's is reported
       beside it
     - floorplan check script
   * - L8
     - With ``tx*_ready`` held at 0, packets never drain and a march that
       waited for them would never end.
     - minor
     - The march no longer waits for packets to drain, since the collars
       take the macros only for their own operations
     - bench ``mbist``
   * - L9
     - Lane ports have no minimum delay, so hold at FF is checked against
       the maximum arrival.
     - minor
     - Every port budget gives a minimum of 0 ps, as the locked limits do
     - sign-off ``sdc`` check
   * - L10
     - At one lane the lane field of ``cfg_req`` word 0 and ``ack_data[31]``
       are constant.
     - minor
     - None. The formats stay those of two lanes, and synthesis removes the
       constant bits
     - none
   * - L11
     - The bus length for the registered buses was stated for two-lane pipes.
     - minor
     - Restated as about 234 um of strip plus the wire inside the slot
     - engine placement
   * - C1
     - The pipe's tree used RVT buffers and the top's SLVT buffers. Balanced
       at SS, the top's registers stood 24 ps late at FF, the engine
       over-buffered hold on the transmit outputs, and flat setup missed by
       12.5 ps on ``tx0_data``.
     - serious
     - The pipe's tree keeps to the top's SLVT buffers
     - flat timing and the clock check at SS and FF, run R12
   * - C2
     - One spine east with BUFx2 pads at the near taps: the pads speed up at
       FF and the far pipe's wire does not, so ``u_pipe3`` stood 33 ps
       behind ``u_pipe0`` at FF against 12 ps at SS, and flat hold missed by
       9.8 ps on ``tx3_ready``.
     - serious
     - The spine splits at the middle of the pipe pins into a west and an
       east branch, each splitting again, so that every pipe is fed through
       the same wire and buffers; the top's tree hangs behind hops of the
       same buffered wire
     - clock check at SS and FF, flat hold, run R12
   * - C3
     - ``tx*_ready`` had a minimum budget of 0 at the pipe. The engine's
       budget counts from the mean over the whole engine, whose early
       arrival at FF leads a pipe's late transmit flops, and the top cannot
       delay the one pin per flop, so flat hold missed by 14.3 ps.
     - serious
     - Minimum budget for ``tx*_ready`` at the pipe (-21 ps in run R12,
       -18 ps from run R13), so that the pipe places the hold delay on its
       late flops, and setup repaired against more in layout (412 ps, then
       430 ps with 420 ps in the ECO's hold repair)
     - flat hold at FF and the pipe's sign-off, run R12
   * - C4
     - The two timers read the budget's reference register differently on
       output ports: sign-off takes its late arrival for setup and its early
       arrival for hold, the layout's timer the reverse. On R11's layout
       ``tx0_data[312]`` read +72.0 ps in sign-off and -13.6 ps in the
       layout's timer, 85.6 ps apart, the reference's spread at SS.
     - serious
     - None in the design. Flat timing and the flow's own timing, which take
       the stricter reading, are closed as well as sign-off
     - correlation table of run record R12
   * - C5
     - Scan stitching renamed the tied scan-out net with the bus bit's
       brackets, which the extraction writes unescaped, so one loaded net a
       pipe had no parasitics in flat timing.
     - minor
     - The net takes a name without brackets, and flat timing fails on any
       loaded net without parasitics
     - flat timing and its negative run, run R12
   * - C6
     - ``tdo`` holds its last shifted bit outside Shift-IR and Shift-DR and
       has no enable, where the interface gave 0.
     - minor
     - The interface states the behaviour, and the chip's TAP selects
       ``tdo`` only in those states
     - none; the bench's TAP run does not check ``tdo`` outside shifting
   * - C7
     - With one command waiting in a lane's two-entry command register,
       ``rx*_ready`` rises only every other cycle, where the interface lowers
       it only when the register is full. Under the peak workload each lane
       loses 7 of every 128 input slots, and the transmit rate is 94.53%
       against the goal of 99%.
     - serious
     - The class of the beat taken on the deciding edge is read at the pins,
       so only a second command lowers ``rx*_ready`` (commit 6b6e2ae). A table
       write holds a head only when no free edge comes within two (commit
       b199c4d)
     - bench ``command_ready`` (fails on the R12 RTL), ``workload`` 99.22%,
       run R13
   * - C8
     - A lane has one write-back entry for its five macros, where the
       specification gives one per macro. A correction found while another
       macro's write-back waits is dropped, and a second upset in that
       codeword is then uncorrectable.
     - serious
     - One entry for each macro, with the rules unchanged (commit 23adfad)
     - bench ``writeback_queue``, a sign-off run from run R13
