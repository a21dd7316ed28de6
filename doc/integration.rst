==================================
Tumen-MUP Engine Integration Note
==================================

1 Scope and outline
===================

This note is for the chip team that places ``mup_engine`` twice on the router
die. It gives the engine's outline, pins, clock entry, port budgets, the
``tx*_ready`` window, its timing views against flat timing, reset sequence,
throughput, power and supply grid as built, and the limits that the chip must
plan around. Every figure names the run it came from. The figures are those of
run R16, the build of commit 26906d8 laid out and judged whole by sign-off
(run record R16). It lays out the RTL frozen at commit 4eac935, in which each
pipe registers ``mbist_mode`` at its pin. R16 is not a release, and release
1.1 is run R15. A figure from another run names that run. Ports, packets and
registers are defined in Tumen-MUP Engine Interface, and the structure behind
them in Tumen-MUP Engine Specification.

The routed engine of run R16 (``handoff/mup_engine.lef``, and
``build/mup_engine/final.def`` that sign-off read) has a die area of 945.864 x
172.8 um (163,445 um2) and a core of 943.704 x 170.64 um, 1.08 um inside each
edge, against the engine's locked sign-off limit of 165,000 um2. From west to
east it holds a margin, ``u_pipe0``, ``u_pipe1``, the top slot with the three
shadow macros, ``u_pipe2`` and ``u_pipe3``, each pipe 184.086 x 150.12 um with
its south-west corner 11.328 um above the engine's south edge, at x 10.368,
203.904, 558.144 and 751.680 um. ``u_pipe2`` and ``u_pipe3`` are mirrored
(FN), so their lane pins run in the opposite order to those of ``u_pipe0`` and
``u_pipe1``. Signals route on layers up to M7, and M8 and M9 carry power only,
so the chip may route no signal over the engine on M8 or M9.

Both levels carry spare-cell groups for metal-only changes (Tumen-MUP Engine
Specification, section 8.5): 12 groups in each pipe (264 cells) and 40 at
the top (880 cells), 1,936 cells in the engine (run R16). A group holds 21
cells and a ``TIELOx1`` tie cell, and every output is open. Its two
``DFFHQNx1`` flops have clock and data on the group's tie net and are
outside the scan chains. A metal-only change may rewire M1 to M6 in a pipe
and M1 to M7 at the top, and leaves the placement and the power grid
unchanged.

The hand-off views are listed, with their sizes and SHA-256 checksums, in
``handoff/manifest.txt``. Beside the engine's own views they hold the pipe's
routed netlist and extraction (``mup_pipe.v``, ``mup_pipe.spef``), which flat
timing of the engine needs. The GDS carries no dates, so its checksum names the
layout: two streams of one database give the same file.

2 Pins
======

2.1 Pin map
-----------

The engine holds 4,746 pins: 4,744 signal pins and the two supply pins.
Table 1 gives each interface group with its edge, layer, count and the span
of its pin centres along the edge, measured from the engine's south-west
corner (``handoff/mup_engine_pins.csv``). Lane groups include their ``ready``
pin, which stands at the west end of the span for lanes 0 and 1 and at the
east end for the mirrored lanes 2 and 3. Each transmit pin stands at the same
x as the receive pin of the same name (``tx0_data[0]`` above ``rx0_data[0]``,
and so on). The lane, clock and supply pins of run R16 match those of
release 1.1 (run R15) line for line. The 55 west-edge pins stand 0.672 um
further south than in release 1.1.

.. table:: Table 1. Pin map of the routed engine (run R16)

   ==============================================  ========  =====  ==========  ==============================
   Group                                           Edge      Layer  Count       Span along the edge (um)
   ==============================================  ========  =====  ==========  ==============================
   ``rx0_*``, lane 0 receive                       south     M3     586         x 105.381 to 147.501
   ``rx1_*``, lane 1 receive                       south     M3     586         x 298.917 to 341.037
   ``rx2_*``, lane 2 receive                       south     M3     586         x 605.097 to 647.217
   ``rx3_*``, lane 3 receive                       south     M3     586         x 798.633 to 840.753
   ``tx0_*`` to ``tx3_*``, transmit                north     M3     4 x 586     as receive, lane by lane
   ``core_clk``                                    south     M7     1           x 5.968
   ``core_rst_n``                                  west      M4     1           y 61.116
   ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``  west      M4     5           y 61.212 to 61.596, in order
   ``scan_en``                                     west      M4     1           y 61.692
   ``scan_in[23:0]``                               west      M4     24          y 61.788 to 63.996
   ``scan_out[23:0]``                              west      M4     24          y 64.092 to 66.300
   ``VDD``                                         top face  M9     168 straps  x 4.88 to 940.08
   ``VSS``                                         top face  M9     169 straps  x 2.08 to 942.88
   ==============================================  ========  =====  ==========  ==============================

The west-edge pins stand on a 0.096 um pitch. Within ``scan_in`` and
``scan_out`` the bits stand in the name order of the DEF (bit 0, 10 to 19, 1,
20 to 23, 2 to 9), not in bit order. Each lane pin lies straight across the
south or north strip from its pipe pin, and the top adds only buffered wire
between them (Tumen-MUP Engine Specification, section 8.4). The M9 supply
straps are 1.8 um wide, 5.6 um apart on each rail, VDD and VSS alternating
every 2.8 um, and run the core's height, y 1.071 to 171.729 um; the abstract
also gives 30 VDD and 31 VSS straps on M8.

2.2 Placing two engines
-----------------------

The lane groups sit under and over their pipes, so the ingress pipeline should
abut the south edge and the traffic manager's wiring leave from the north
edge. The clock enters at the south-west corner and the test and TAP pins on
the west edge, 61.1 to 66.3 um from the south edge, so each engine's west
side needs a channel for its test wiring and its south-west corner for the
clock. Placing the second engine mirrored would move these pins to its east
edge, reverse the pin order and shift its M9 straps against the bump grid,
and no mirrored copy has been analysed for drop (section 8.2).

3 Clocks
========

3.1 core_clk
------------

``core_clk`` enters on M7 at the south edge, 5.968 um from the south-west
corner. A spine of buffers runs east in the south strip to a tap at each
pipe's clock pin, and the top's own tree hangs on the port's net beside it
(Tumen-MUP Engine Specification, section 10.3). The period is 678 ps in the
func, capture and mbist modes and 10 ns in scan shift.

Table 2 gives the project's clock check (``make clock-hierarchy``) on the
routed netlists of run R16 with sign-off's extraction of both levels, one
corner a session. Latency is midway between early and late arrival of the
rising edge, counted from the ``core_clk`` pin, over 81,421 sinks (23 of
them macro clock pins). The spare flops, whose clock is tied low, are
not sinks.

.. table:: Table 2. core_clk insertion and skew through the hierarchy, run R16

   =========================================  ==============  ==============
   Figure                                     SS              FF
   =========================================  ==============  ==============
   Minimum insertion delay                    522.6 ps        361.3 ps
   Maximum insertion delay                    573.6 ps        391.1 ps
   Skew through the hierarchy                 51.0 ps         29.8 ps
   Earliest early, latest late (derated)      485.7, 612.9    337.1, 416.3
   Pipe clock pins                            364.8 to 370.8  247.1 to 252.5
   Pipe pin to its latest sink                198.1 ps        130.9 ps
   Mean of the top's registers                552.9 ps        377.6 ps
   Mean of the pipes' flops                   554.1 ps        373.2 ps
   =========================================  ==============  ==============

Both corners are within the limits of 650 ps insertion and 120 ps skew
(Tumen-MUP Engine Specification, section 10.3).

3.2 tck
-------

``tck`` enters on M4 at the west edge, y 61.884 um. It is the TAP's clock,
20 ns and asynchronous to ``core_clk``. It has no balanced tree, and its port
budgets count from the pin. The chip's TAP drives it (Tumen-MUP Engine Test
Note, section 1). Every crossing between ``tck`` and ``core_clk`` goes through
a synchronizer or carries a static mode bit.

4 Port budgets
==============

4.1 Budgets
-----------

Every budget counts from the mean clock arrival at the top's registers, as the
engine's constraints set it. Sign-off of run R16 measured that arrival
(``clock_arrival_core_clk_func_*_ns`` in its report) as 553.0 ps at SS,
438.3 ps at TT and 377.6 ps at FF after the ``core_clk`` pin (release 1.1, run
R15: 568.4, 448.6 and 384.9 ps). The chip's flops that launch into or capture
from the engine's ports must therefore see ``core_clk`` at the same arrival,
that is the engine's pin must lead them by the engine's own insertion at each
corner. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.
Setup uncertainty is 20 ps and hold uncertainty 10 ps. Table 3 gives the
budgets that the outside of the engine may use, by mode;
``handoff/mup_engine_integration.sdc`` states them for the chip's timing.

.. list-table:: Table 3. Port budgets outside the engine
   :header-rows: 1
   :widths: 26 26 22 26

   * - Ports
     - func, capture, mbist (678 ps)
     - shift (10 ns)
     - Assumes
   * - ``rx*_valid``, ``_sop``, ``_eop``, ``_mty``, ``_data``, ``_side``
     - input at most 270 ps, at least 0 ps
     - one shift period, no hold check
     - the ingress pipeline abuts the south edge
   * - ``rx*_ready``
     - output 340 ps, at least 0 ps
     - one shift period, no hold check
     - the ingress pipeline's path from the pin to its flop
   * - ``tx*_valid``, ``_sop``, ``_eop``, ``_mty``, ``_data``, ``_side``
     - output 340 ps, at least 0 ps
     - one shift period, no hold check
     - the traffic manager is across the die
   * - ``tx*_ready``
     - input at most 340 ps, at least 0 ps (section 4.2)
     - one shift period, no hold check
     - the traffic manager's path back to the pin
   * - ``core_rst_n``
     - at most one core period to the synchronizer, no hold check
     - the same
     - sampled by the synchronizer, low across two or more rising edges
       (section 5)
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - bounded by one shift period; ``scan_en`` held at 0
     - 40% of the period, 4,000 ps, at least 0 ps
     - the chip's scan wiring (Tumen-MUP Engine Test Note, section 2)
   * - ``tms``, ``tdi``, ``tdo``
     - 40% of the ``tck`` period, 8,000 ps, against the ``tck`` pin
     - the same
     - the chip's TAP
   * - ``trst_n``
     - at most 8,000 ps to the TAP's reset pins, no hold check
     - the same
     - asynchronous TAP reset

The receive budget assumes that the ingress pipeline's last flop stands close
to the south edge, so that its clock-to-output and its wire to the pin take at
most 270 ps, and that it samples ``rx*_ready`` within 340 ps of the pin. The
transmit budget assumes a traffic manager across the die, with 340 ps of wire
and logic each way, on ``tx*_*`` outputs and on ``tx*_ready``. The minimum of
0 ps on every port means that the chip's hold check on these paths is met with
zero outside delay at the reference arrival above. Inside the engine, the
pipe's budgets allow 60 ps for the top's buffered wire on each lane port
(Tumen-MUP Engine Specification, section 10.2).

4.2 The tx*_ready window
------------------------

``tx*_ready`` has the least room of any port. The same transmit flops inside
each pipe bound the pipe's hold at FF and the engine's setup at SS, and delay
added for one takes about 2.4 times as much from the other (run record R13,
section 5). Table 4 gives the margin on each pin by sign-off's timer and
flat through both levels, each with sign-off's extraction of run R16
(``make ready-trace``), setup at SS and hold at FF.

.. list-table:: Table 4. tx*_ready margins in ps (func and capture / mbist), run R16, sign-off's extraction of both levels
   :header-rows: 1

   * - Pin
     - Setup at SS, sign-off's timer
     - Setup at SS, flat
     - Hold at FF, sign-off's timer
     - Hold at FF, flat
   * - ``tx0_ready``
     - +9.65 / +9.65
     - +7.32 / +7.32
     - +5.50 / +5.50
     - +1.56 / +1.56
   * - ``tx1_ready``
     - +8.70 / +8.70
     - +6.39 / +6.39
     - +5.75 / +5.75
     - +1.81 / +1.81
   * - ``tx2_ready``
     - +7.70 / +7.70
     - +5.39 / +5.39
     - +7.67 / +7.67
     - +3.75 / +3.75
   * - ``tx3_ready``
     - +9.94 / +9.94
     - +7.58 / +7.58
     - +7.70 / +7.70
     - +3.78 / +3.78

The sign-off columns are OpenROAD on the engine with the pipes' views, as
sign-off reads it. The flat columns time both levels' netlists. The mbist mode
reads as func on every pin. In shift the pins have more than 8.8 ns of setup
and no hold relation. The two readings differ by up to 2.4 ps on setup and
3.9 ps on hold, because each counts the budget from the register nearest its
own mean clock arrival (the top's registers with the views, every flop flat),
and those registers differ in their early and late arrivals.

The window follows from the smaller margin of the two readings. Counted from
the reference arrival of section 4.1 at the same corner, ``tx*_ready`` may
arrive at the engine's pin as late as 345.3 ps (340 ps and 5.39 ps of setup at
SS, ``tx2_ready`` flat) and as early as -1.5 ps (1.56 ps of hold at FF,
``tx0_ready`` flat). The integration constraints' range, 0 ps to 340 ps, lies
inside it on every pin in every mode. A chip change costs picosecond for
picosecond:

- a later ``tx*_ready`` at the pin takes its delay from the setup margin,
  and an earlier one from the hold margin;
- a ``core_clk`` that reaches the engine's pin earlier, against the traffic
  manager's flops, moves the engine's registers earlier by the same amount,
  which costs setup and gives the same to hold;
- a ``core_clk`` that reaches the engine's pin later costs hold and gives
  setup.

So beyond the insertion that section 4.1 already counts, the engine's clock
may reach its registers at most 5.3 ps earlier and 1.5 ps later than the
traffic manager's flops assume, and any wire that the chip adds to
``tx*_ready`` beyond the 340 ps budget comes from the 5.3 ps setup margin.

4.3 Timing views against flat timing
------------------------------------

The Liberty views ``mup_engine_ss.lib`` and ``mup_engine_ff.lib`` were timed
as a chip reads them, under the integration constraints' clocks,
uncertainties, functional case values and derate of the engine's instance
(section 4.4), with no derate of the chip's own. They were compared with
flat timing of the same build through both levels' netlists and extractions,
which carries the engine's on-chip variation derates, 5% each way on cells
and nets (``make views-vs-flat``). Each port's budget was left to the chip,
so that each port's slack is the engine's own share, counted from an ideal
clock edge at the engine's ``core_clk`` or ``tck`` pin. Table 5 gives the
worst slack of each port class and the largest difference of any one port
between the two readings.

.. table:: Table 5. Engine views against flat timing, worst slack of each class and largest difference at one port (ps), build of run R16 read by the views under the integration constraints

   ================  ======  ========  ========  ========  ========  ========  ========
   Class             Check   SS view   SS flat   SS diff   FF view   FF flat   FF diff
   ================  ======  ========  ========  ========  ========  ========  ========
   lane inputs       setup   853.5     852.9     7.6       830.5     829.7     6.2
   lane inputs       hold    -435.4    -434.6    7.8       -328.2    -327.5    5.9
   lane outputs      setup   -126.5    -123.5    3.9       158.1     160.7     3.2
   lane outputs      hold    625.2     624.2     1.9       401.9     400.8     1.6
   ``tx*_ready``     setup   919.2     918.5     0.8       859.8     859.0     0.8
   ``tx*_ready``     hold    -470.7    -469.4    1.3       -335.3    -334.2    1.2
   ``rx*_ready``     setup   -122.3    -119.0    3.3       168.1     170.5     2.6
   ``rx*_ready``     hold    643.0     641.9     1.1       411.8     410.5     1.3
   scan ports        setup   -974.6    -967.2    21.6      -535.0    -528.1    20.1
   scan ports        hold    1161.2    1143.4    17.7      843.7     826.4     17.3
   TAP ports         setup   8986.4    8994.0    11.8      9431.9    9439.1    10.2
   TAP ports         hold    242.8     232.7     10.1      75.5      65.7      9.7
   ``core_rst_n``    setup   1118.2    1111.9    6.3       992.4     986.5     5.9
   ``core_rst_n``    hold    none      none      -         none      none      -
   ================  ======  ========  ========  ========  ========  ========  ========

Slack here counts from an ideal clock edge at the engine's pin with no
outside delay, so it is the engine's own share, not a budget's margin. An
input's setup slack is how late after that edge the chip may deliver it, and
a negative hold slack, such as -435.4 ps on the lane inputs at SS, is how
long after the edge the input must stay: the clock's insertion into the
engine, which the reference arrival of section 4.1 stands for. ``none``
marks a port without a hold relation.

Every class but the scan and TAP ports agrees within 10 ps at both corners,
and within 7.8 ps at most (``rx0_side[31]`` hold at SS). ``scan_out`` leaves
the lockup latch at the end of each chain, which opens while ``core_clk`` is
low. The views time these outputs up to 21.6 ps later than flat timing at SS
(``scan_out[16]``), at both bounds: pessimistic for setup and up to 17.7 ps
optimistic for hold, as in release 1.1 (run R15, 19.0 ps). In the functional
mode of the views, the integration constraints bound the scan ports by one
shift period and give them no hold relation, so neither reading binds there.
In shift the views do not apply, since they hold the functional mode only. The
chip should time its scan wiring flat, against the engine's netlist and
extraction (``mup_engine.v``, ``mup_engine_ss.spef``) with the pipe's
(``mup_pipe.v``, ``mup_pipe.spef``), whose extraction is read once for each of
``u_pipe0`` to ``u_pipe3``.

The TAP ports differ by up to 11.8 ps at SS and 10.2 ps at FF, both at
``tdi``, where the view gives less setup and up to 10.1 ps more hold than
flat timing. The chip should take flat timing's hold on ``tdi`` (232.7 ps
at SS, 65.7 ps at FF), not the view's.

The views carry no hold arc on ``scan_in``, ``core_rst_n`` and ``trst_n``,
which the engine's constraints and the integration constraints give no hold
relation; flat timing's figures for them stand in the table. Everywhere else
the views may be used for the chip's timing, with the integration
constraints read whole.

4.4 On-chip variation of the views
----------------------------------

The views' setup and hold checks carry the engine's derates, but their
clock-to-output arcs do not. This is a limit of the view writer of the
layout tool, which leaves ``set_timing_derate`` out of the output arcs. The
engine's constraints set the derates in the session that writes the views.
A view of run R14 at SS written with them and one written without them have
the same clock-to-output arcs, early and late, in every delay table, while
every setup and hold check moves by 17 to 77 ps (22 to 27 ps on
``rx0_data[0]``), which is the derate taken once.

The integration constraints therefore carry the derate. Where the engine is
read as its view, they set 0.95 early and 1.05 late on the cell delays of
the engine's instance, and 1.0 on its cell checks so that a check derate of
the chip's own does not scale the checks a second time. An instance derate
takes precedence over the chip's design-wide one for that instance alone,
in OpenROAD and OpenSTA alike, so the chip needs no setting of its own for
the views. Where the chip reads the engine's netlist, the instance is
hierarchical and the constraints set nothing, and the chip's own derates
reach the engine's cells and nets. Note that the layout tool applies an
instance derate on a hierarchical instance to every cell inside it, where
OpenROAD and OpenSTA apply none, which is why the constraints test for the
view.

Without the derate, every output of the views reads better than flat timing,
for setup and for hold alike. On R16's SS view
(``make views-vs-flat-negative``) the lane outputs differ by 34.3 ps (setup)
and 37.2 ps (hold), ``rx*_ready`` by 33.9 and 36.0 ps, ``tdo`` by 39.8 and
50.2 ps, and ``scan_out`` by up to 72.9 ps, whose paths are longer. R16's FF
view timed the same way reads 21.0 to 24.5 ps on the lane outputs and
``rx*_ready``. With the derate, the views give Table 5.

5 Reset and initialization
==========================

The core uses synchronous resets, so ``core_clk`` must run while
``core_rst_n`` is low. A two-flop synchronizer samples ``core_rst_n`` on the
rising edge of ``core_clk``, so ``core_rst_n`` must stay low across at least
two rising edges, and a shorter pulse may be lost. ``trst_n`` resets the TAP
alone, asynchronously, and the TAP's flops power up unknown, so the chip must
hold ``trst_n`` low at power-up (or walk the TAP to Test-Logic-Reset with five
``tck`` cycles of ``tms`` at 1). Until then ``scan_mode`` and ``mbist_mode`` are not known to be
0, and a ``mbist_mode`` at 1 keeps the lanes closed. Table 6 gives the
sequence, from Tumen-MUP Engine Specification, sections 5.4 and 6.2, and
Tumen-MUP Engine Interface, section 8, with the figures of run R16.

.. list-table:: Table 6. Reset sequence
   :header-rows: 1
   :widths: 8 60 32

   * - Step
     - Event
     - Figure
   * - 1
     - ``trst_n`` and ``core_rst_n`` low, ``core_clk`` running. The TAP enters
       Test-Logic-Reset with IR = IDCODE, ``scan_mode`` and ``mbist_mode`` 0
     - asynchronous for the TAP, ``core_rst_n`` low across two or more
       ``core_clk`` rising edges
   * - 2
     - ``rx*_ready`` and ``tx*_valid`` fall
     - within 8 cycles of ``core_rst_n`` falling
   * - 3
     - ``trst_n`` rises while ``tck`` is stopped or ``tms`` is 1, because a
       release near a rising edge of ``tck`` with ``tms`` at 0 can leave the
       TAP out of step. The TAP is independent of the core reset and may be
       used at once
     - any time under that condition
   * - 4
     - ``core_rst_n`` rises. Two synchronizer stages, 16 cycles of held reset,
       two registers to each pipe and one inside it, then the top leaves reset
       once every pipe reports ``core_rst_done``
     - 16 cycles held, then as the pipes report
   * - 5
     - Initialization sweep: a zero codeword into each of the 2,048 shadow
       words, then each pipe's sweep command writes its tables (256 cycles)
       and the open command follows
     - 2,048 and 256 cycles
   * - 6
     - Every ``rx*_ready`` is 1
     - 2,077 cycles after ``core_rst_n`` rises; bound 2,500

The 2,077 cycles are the bench's figure in its ``resets``, ``workload``,
``mbist`` and ``tap`` runs on the RTL and in the engine's sign-off of run R16,
and the gate-level reset run on the routed netlists of R16 gave the same
(``reset_lanes_open_cycles``). The ``resets`` run measured it again after a
core reset in traffic. After MBIST the lanes reopen 2,042 cycles after the
update that clears ``mbist_mode`` (bench ``mbist``, run R16). The tables then
hold no session and no path row, and both source addresses are 0, so the
chip's control plane must reload them. A core reset leaves the TAP untouched,
and a TAP reset leaves traffic untouched unless ``mbist_mode`` was 1. The chip
must not tie ``trst_n`` to its core reset.

6 Lanes and configuration
=========================

The lane protocol, packets and configuration are defined in Tumen-MUP Engine
Interface. Table 7 lists where.

.. table:: Table 7. References in Tumen-MUP Engine Interface

   ===================================================================  ===================
   Subject                                                              Section
   ===================================================================  ===================
   Ports and reset values                                               2.1, Table 1
   Beat transfer: ``valid``, ``ready``, ``sop``, ``eop``, ``mty``       1 and 3.1
   Latency (13 to 15 cycles) and throughput                             3.2
   Packet classes, uplink and downlink headers                          4.1 to 4.3
   Configuration packet (EtherType 0x88B5)                              4.4
   Returned sideband status in ``tx*_side[63:56]``                      4.5, Table 7
   Command bytes, sequencer statuses, acknowledgment packet             5.1, Tables 8 to 10
   Requests that meet (ordering, MBIST, resets)                         7, Table 16
   Core and TAP resets                                                  8
   ===================================================================  ===================

``rx*_side[55:0]`` returns unchanged in ``tx*_side[55:0]`` with each head beat,
and ``rx*_side[63:56]`` is ignored. Configuration packets enter on any lane
and their acknowledgment packets (status 0x20 in the sideband) leave on the
same lane. Ingress must steer every session to the lane of the pipe that
holds it, named in byte 1 of its session add command. At the peak load with
minimum-size IPv4 uplinks on every lane (one beat in and two out), the lane
latency is at most 15 cycles (bench peak, ``make bench-peak``, run R16). The
project's workload (section 8.1) gives at most 14 cycles (bench
``workload``, run R16).

7 Throughput
============

Each pipe carries one lane. The engine has four lanes of 512 bits at
1.475 GHz, about 3.0 Tb/s, and two engines carry about 6.0 Tb/s against the
router's 12.8 Tb/s. The requirement planned two lanes a pipe, and with them
6.0 Tb/s an engine. One lane a pipe was set because a two-lane pipe did not
fit one sign-off run (Tumen-MUP Engine Specification, section 1).

For the router this means that two engines cannot carry its full traffic. The
router needs either more engines (at 3.0 Tb/s an engine, 12.8 Tb/s needs
five) or ingress that splits its traffic so that the engines carry at most
6.0 Tb/s of mobile user-plane traffic, with every other packet passing around
them. The 3.0 Tb/s counts output beats. A packet that gains a beat in
translation owns the extra output slot, so at minimum-size IPv4 uplink
packets a lane accepts one packet every two cycles while it sends a beat
every cycle. At that load, with a table change every 32 cycles, the lanes
send a beat in 99.22% of their cycles (bench peak, ``make bench-peak``, run
R16). The project's workload (section 8.1) gives 99.22% (bench ``workload``,
run R16).

8 Power and supply
==================

8.1 Power
---------

Table 8 gives sign-off's power at the TT corner, at the workload and in
all-macro MBIST. The workload carries 79-byte uplinks over IPv6 on lanes 0
and 2 and 79-byte downlinks with an SRH to IPv6 peers on lanes 1 and 3, two
beats in and two out, every packet translated, with a table change every 32
cycles that rotates over the lanes (Tumen-MUP Engine Specification, section
9). The figure key is ``power_mw`` in each report of run R16, with
``macro_power_mw`` beside it. The engine's workload figure is that of its
whole run on the build of commit 26906d8.

.. table:: Table 8. Power at TT, run R16

   ==============  =========  =========  ====================================================
   Level           Workload   MBIST      Reports
   ==============  =========  =========  ====================================================
   ``mup_engine``  351.8 mW   348.6 mW   ``signoff/mup_engine``, ``signoff/mbist_mup_engine``
   ``mup_pipe``    81.38 mW   62.12 mW   ``signoff/mup_pipe``, ``signoff/mbist_mup_pipe``
   ==============  =========  =========  ====================================================

The engine's figures count each pipe as a macro at the 81.38 mW of its own
workload run, in MBIST too, since sign-off gives a hardened block its own
run's power alone. Of the engine's 351.8 mW at the workload, 340.8 mW is macro
power (``macro_power_mw``, the four pipes and the three shadow macros). With
each pipe at its MBIST power of 62.12 mW the engine would read about 77 mW
less in MBIST, and no run gives that figure. The activity comes from runs
without cell delays, so glitch power is left out, and macro power is what
Liberty and the SRAM powers of Tumen-MUP Engine Specification, section 9,
Table 13 state, so the figures are estimates.

8.2 Bump grid and supply drop
-----------------------------

The drop figures assume bumps on a 50 um grid over the engine, VDD and VSS
alternating in a checkerboard, so each rail has half the bumps, each bump
entering the analysis as points on its rail's M9 straps under its 16 um pad,
with ideal supplies at those points (``signoff/mup_engine_bumps.toml``, made
by ``make bump-sources`` from the final strap positions). Table 9 gives
sign-off's static drop against each level's share of the 2.4% limit at the
workload (3% at 1.25 times the peak), from the ir check of each report, and
the summed drop of ``make summed-drop``.

.. table:: Table 9. Static drop, run R16

   ====================  =====  ===============  ===============  ==========================
   Level                 Limit  Workload,        MBIST,           Worst point
                                VDD / VSS        VDD / VSS
   ====================  =====  ===============  ===============  ==========================
   ``mup_engine`` top    2.0%   1.81% / 1.56%    1.80% / 1.55%    ``u_pipe0``, (102.4, 86.2)
   ``mup_pipe``          0.4%   0.18% / 0.20%    0.18% / 0.19%    inside the pipe
   Summed                2.4%   2.005%           1.995%
   ====================  =====  ===============  ===============  ==========================

The engine's VDD drop is 12.7 mV at the workload (``ir_drop_mv``), at the pipe
``u_pipe0``'s power pins, which the top's grid feeds, and it counts the pipes'
current. The summed figure adds each level's worse rail (``ir_drop_pct``),
which in run R16 is VDD at the top and VSS in the pipe.

The chip's grid must give what the analysis assumed: bumps at 50 um pitch,
VDD and VSS alternating, in phase with the engine's M9 straps so that each
bump has about three straps of its rail under its pad, and each bump at the
ideal supply. The shares split the whole 2.4% between the top (2.0%) and the
pipe (0.4%), so any drop in the chip's grid and package above the bumps is
outside this budget and must come from the margin that the summed figure
leaves. A bump grid in another phase, or a mirrored engine, needs the drop
analysis run again.

9 Known limitations
===================

On the build of run R16 both levels give SIGNOFF PASS, the pipe at commit
0fbe7ed and the engine at commit 9ba4a94, which adds two bench cases, and
every own check of ``make signoff`` passes except the pipe's utilization
(64.2% of its free core against 63% within one point).
R16 has not been judged under sign-off's release bars. Table 10 gives what the
chip must still plan around.

.. list-table:: Table 10. Known limitations, run R16
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Figure
     - Effect on the chip
   * - ``tx*_ready`` window
     - sign-off: setup +7.70 ps at SS (``tx2_ready``) and hold +5.50 ps at
       FF (``tx0_ready``); flat: setup +5.39 ps at SS (``tx2_ready``) and
       hold +1.56 ps at FF (``tx0_ready``), each in func and mbist alike
     - earliest arrival 1.5 ps before, latest 345.3 ps after the reference
       arrival (section 4.2)
   * - Pipes' views against flat timing
     - the engine timed with the pipes' views and flat timing differ by up to
       2.4 ps of setup and 3.9 ps of hold on ``tx*_ready``, by 5.4 ps on
       ``rx*_data`` (hold at FF), and by 20.9 to 77.7 ps on the
       ``rx*_ready`` and ``tx*_data`` output classes, where the timers count
       an output budget's reference differently (run record R15, sections 3
       and 8)
     - every reading passes every class; section 4.2 takes the smaller margin
       of the two readings
   * - Timing views
     - clock-to-output arcs without derate, which the view writer cannot add,
       and which the integration constraints give the engine's instance;
       ``scan_out`` up to 21.6 ps later than flat (``scan_out[16]`` at SS, run
       R16), ``tdi`` up to 11.8 ps apart (SS), every other port class within
       10 ps; functional mode only
     - read the integration constraints whole; time scan wiring flat with the
       pipe's netlist and extraction, and take ``tdi`` hold from flat timing
       (sections 4.3 and 4.4)
   * - Throughput
     - 3.0 Tb/s an engine, half of the two-lane plan
     - section 7
   * - MBIST power
     - each pipe taken at its workload power, 81.38 mW, in the engine's MBIST
       figure
     - section 8.1
   * - Second power case
     - the one-beat stream (60-byte downlink packets, a lookup every cycle)
       is not analysed for power or drop (Tumen-MUP Engine Design Review,
       section 2, finding L4)
     - power and drop above cover the 79-byte workload and MBIST only
   * - Mirrored engine
     - no mirrored copy analysed for drop
     - section 2.2
   * - Crossings
     - ``scan_in`` and ``trst_n`` listed with a reason, not verified by
       sign-off
     - the chip's crossing check should cover them
   * - Equivalence
     - 201 of 34,804 compare points at the engine (registers of the
       sequencer and the shadow's read response) and 320 of 55,247 at the
       pipe rest on 20,000 random cycles, not a proof
     - none expected; a full proof is open
   * - Stuck-at coverage
     - not known for either level (Tumen-MUP Engine Test Note, section 5.4)
     - the production test program needs its own ATPG run
   * - Surviving mutants
     - pipe 24 and 26 at commit 0fbe7ed, engine 1, 10, 21, 29 and control
       mutant 98 at commit 9ba4a94 (26 of 30 caught against sign-off's
       85%), run R16. Engine survivors 1, 10, 21, 29 and 98 and pipe
       survivor 24 are of the classes argued in run records R12 and R13
       (engine 10 a collar's bypass register, as R12's 11). Pipe survivor 26
       fails bench run ``config_short`` since commit 482f326, which the
       pipe's whole run has not repeated
     - none for the chip
