=====================================================================
Run R16: Lane, Table and MBIST Repairs, mbist_mode Timed
=====================================================================

1 What ran
==========

Run R16 lays out the RTL frozen at commit 4eac935, which mends seven faults
that the engine showed at its ports on release 1.1 (commit 7964adb, RTL of
23adfad), and times the ``mbist_mode`` switch, which every mode had held
constant. Both levels were synthesized and laid out again, and
``make signoff`` ran start to end at commit 0fbe7ed on the build of commit
26906d8 (the commits between them change the bench and its run list only):
sign-off whole on the pipe and then on the engine, each with ``--record``,
and the project's own checks after them. The engine's run failed its
mutation check, and the engine was judged whole again at commit 9ba4a94,
whose two bench commits answer the survivors (section 5).

Each fault has a bench run that fails on the release RTL for the reason
that the fault gives and passes on R16's (section 2). The pipe needed
threshold swaps on three register paths after its repair (section 4).

2 RTL repairs
=============

Table 1 gives each fault, the unit that was mended and its bench run. Every
run is among the sign-off runs of both levels.

.. list-table:: Table 1. Repairs and their bench runs
   :header-rows: 1
   :widths: 30 22 16 32

   * - Fault at the ports
     - Mended in
     - Bench run
     - Release 1.1 (first failing line)
   * - Beat without sop outside a packet sent on tx
     - ``mup_lane_rx``
     - ``stray_beat``
     - ``lane 0: beat without sop``, sent on tx
   * - Configuration class and command capture ignore the frame's length
     - ``mup_lane_rx``, ``mup_cfg_queue``, ``mup_cfg_receiver``, ``mup_sequencer``
     - ``config_short``
     - cut source write acknowledged with status 0, not 5
   * - Source addresses survive a core reset and MBIST
     - ``mup_table_ctrl``
     - ``source_reset``
     - downlink packet leaves with the old IPv4 source
   * - Mode 0 does not end a march
     - ``mup_mbist_ctrl``
     - ``mbist_abort``
     - start reads 1 after the lanes reopen, done 16,094 cycles after a new start
   * - Input rate halves while an acknowledgment waits behind a packet
     - ``mup_lane_rx``
     - ``ack_behind_packet``
     - 141 beats of a 9,000-byte packet took 256 cycles
   * - Path row writes mark packets of other rows 0x15
     - ``mup_lookup``
     - ``row_write_mark``
     - packet of an untouched row leaves with status 0x15
   * - March runs under packets that a lane still holds
     - ``mup_test_bus``, ``mup_lane``, ``mup_pipe``
     - ``mbist_held``
     - held uplink packet leaves with status 0x11

``make bench`` passes all 21 runs on R16's RTL in the four-state simulator,
and sign-off's bench check passes them in Verilator (section 5). Each
repair's commit names its fault. The unit testbenches of the lane receive
side, the sequencer, the lookup and the table control gained directed cases
that fail on the release RTL.

``make bench-peak`` runs the workload with the smallest translated IPv4
uplink frame, one beat in and two out, on all eight lanes: 15 cycles of lane
latency and 99.22% transmit beats per cycle, the worst figures at the
requirements' peak load. The project's workload (``make
bench-run-workload``) gives 14 cycles and 99.22%.

3 The mbist_mode switch
=======================

Each pipe registers ``mbist_mode`` at its pin and drives its lanes, table
control and collars from that flop. The case analysis that held the pipes'
``mbist_mode`` and the top's synchronized copy constant in every mode, and
the pipe's false path on the port, are gone, so the path from the top's
synchronizer to each pipe's pin flop and that flop's fan-out have setup and
hold checks in every mode. The pipe's port takes the MBIST bus's half-cycle
budget. The crossing from the TAP's register into the synchronizer is
declared in the engine's sign-off configuration.

``flow/report_timing.tcl`` reports these paths, and ``make check-slack``
fails on a group that is untimed or whose pins are missing. On the placed
pipe and the synthesized top with the release constraints it gave 48 fails,
one for every pipe and engine line of every mode and corner; with R16's
constraints it gave none. On R16's routed layouts at SS in func:

::

  mup_pipe:   mbist_mode pin to register: setup 109.1 ps hold 93.1 ps
  mup_pipe:   mbist_mode register fan-out: setup 240.8 ps hold 93.8 ps
  mup_engine: mbist_mode synchronizer fan-out: setup 60.2 ps hold 76.1 ps
  mup_engine: mbist_mode synchronizer to u_pipe3: setup 60.2 ps hold 347.4 ps

4 Pipe layout
=============

The repaired RTL synthesized to 65,562 cells at the pipe (64,789 in R13)
and 23,649 at the top (23,732). The first layout of the pipe missed setup
at SS by 1.2 ps on three register paths, the builder's checksum and the
hash sums, none of which the repairs touch. The router's setup repair in
the ECO stage reached +0.5 ps by its own estimate, but each of its moves,
timed in full, ended worse and was taken back. The same happened on the same
routed database with the speed price of the engine's hook and with a second
repair after the hold repair.

``flow/near_miss.tcl`` now follows the repair in the pipe's ECO stage. It
changes the slowest cell of each path within 3 ps of zero to the faster
threshold of the same footprint, one cell at a time, and keeps a swap only
where its endpoint gains, the worst setup slack does not fall and hold stays
at its margin. Its first version also swapped three cells on the transmit
flops' paths from ``tx*_ready``. The pipe then met timing, but its views
gave those pins a narrower window and the engine read -4.5 ps of setup and
-5.9 ps of hold on them, so cells between a port and a register are now
left alone. Table 2 gives the three layouts.

.. table:: Table 2. Pipe ECO and the engine's reading, func, flow timing with sign-off's extraction (ps)

   ======================================  ==========  =========  ==========  =========
   Pipe ECO                                Pipe setup  Pipe hold  Engine      Engine
                                           SS          FF         setup SS    hold FF
   ======================================  ==========  =========  ==========  =========
   Repair alone                            -1.2        4.1        3.6         4.0
   Swaps, port paths too (7 cells)         2.8         not read   -4.5        -5.9
   Swaps, register paths only (R16)        2.9         3.0        5.1         6.5
   ======================================  ==========  =========  ==========  =========

The swaps of R16's pipe, from its ECO log. The worst setup of +0.1 ps that
the log ends with is the ECO's estimate on a transmit flop's path from
``tx*_ready``, through hold buffers whose nets are not yet routed; the routed
layout reads every such path at +2.9 ps or more.

::

  near miss: _108367_ AO32x1_ASAP7_75t_L to AO32x1_ASAP7_75t_SL, u_lane0.u_builder.out_checksum[12]$_DFFE_PP_/D -1.2 to 6.3 ps
  near miss: _109531_ XOR2x1_ASAP7_75t_R to XOR2x1_ASAP7_75t_L, u_lane0.u_hash.low_sum[15]$_DFFE_PP_/D -0.9 to 10.9 ps
  near miss: _100979_ FAx1_ASAP7_75t_L to FAx1_ASAP7_75t_SL, u_lane0.u_builder.out_checksum[15]$_DFFE_PP_/D -0.8 to 7.5 ps
  near miss: _098512_ AO331x2_ASAP7_75t_L to AO331x2_ASAP7_75t_SL, u_lane0.u_hash.low_sum[27]$_DFFE_PP_/D 1.1 to 15.7 ps
  near miss: 4 swaps, worst setup 0.1 ps, worst hold 4.0 ps

5 Sign-off
==========

Sign-off takes twelve bench runs at most, and its design check failed on
the twenty runs first listed. A run's ``+test`` may name several tests,
separated by commas, each starting from a new bench state and its own core
reset, and the twelve sign-off runs carry all twenty tests. Both levels'
whole runs then gave, at commit 0fbe7ed:

::

  PASS  slack        72 of 72 items passed, 594 s
  PASS  mutants      2 of 2 items passed, 1340 s
          note: survivor 24 (all): rtl/common/mup_mbist_collar.sv:124: ... macro_wd[50] stuck at 0 ...
          note: survivor 26 (all): rtl/pipe/mup_lane_rx.sv:138: '~port_eop' stuck at 0, in the logic of u_lane0.u_rx.holds_ethertype
  SIGNOFF PASS mup_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  FAIL  mutants      1 of 2 items passed, 2096 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
          note: survivor 24 (all): rtl/pipe/mup_lane.sv:449: 'adm_sop & adm_eop' inverted, in the logic of u_pipe1.u_lane0.single_head
  SIGNOFF FAIL mup_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, faults, record

Two survivors sit in R16's new lane logic. Pipe mutant 26 treats every
head beat as a last beat in the configuration class, which no run showed,
since none sent a command whose head beat, without ``eop``, carried a large
``mty``; ``config_short`` now sends an untagged and a tagged two-beat
command with ``mty`` 63 on the head beat, and fails with the term stuck at 0
in either form. Engine mutant 24 inverts the one-beat head flag of the idle
report; no run closed a lane on a head whose second beat was not yet taken.
``mbist_held`` now holds such a head on lane 1 through the march, and with
the flag inverted the march never starts. Both answers were run against the
mutated RTL by hand. The engine's whole run at commit 9ba4a94 on the same
build gave:

::

  PASS  rebuilt      28 of 28 items passed, 0 s
  PASS  slack        84 of 84 items passed, 436 s
  PASS  mutants      2 of 2 items passed, 3082 s
          note: survivor 1 (all): rtl/top/mup_cfg_receiver.sv:115: bit 0 of a constant inverted ...
          note: survivor 10 (all): rtl/common/mup_mbist_collar.sv:128: ... bypass_q[123] stuck at 1 ...
          note: survivor 21 (all): rtl/top/mup_test_bus.sv:124: u_test_bus.mode_age[2] stuck at 1 ...
          note: survivor 29 (all): rtl/pipe/mup_write_back.sv:97: ... stuck at 1 ...
          note: survivor 98 (control): rtl/pipe/mup_table_port.sv:46: ... read stuck at 1 ...
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS mup_engine: 30 passed; not applicable: frozen, antenna, faults, record

Setup +7.7 ps at SS, hold +5.5 ps at FF, drop 1.81%, 351.8 mW. The
engine's survivors are of the kinds argued in run records R12 and R13
(engine 10, a collar's bypass register, as R12's 11). ``runs/signoff.csv``
holds the pipe's figures of its run at commit 0fbe7ed and the engine's of
its run at commit 9ba4a94.

The pipe's whole run was not repeated at commit 9ba4a94; its bench there
differs from the signed-off one by the two bench commits alone, which CI's
function checks (``--only lock,design,bench,mutants,coverage``) passed at
that commit for both levels.

Table 3 gives the main figures against run R15.

.. table:: Table 3. Run R16 against run R15

   ===========================================  ========================  ========================
   Figure                                       R15                       R16
   ===========================================  ========================  ========================
   Sign-off setup at SS, pipe / engine (ps)     +8.9 / +2.5               +3.2 / +7.7
   Sign-off hold at FF, pipe / engine (ps)      +3.5 / +6.5               +4.5 / +5.5
   Flat setup at SS / hold at FF (ps)           +3.0 / +3.5               +2.9 / +1.6
   Insertion / skew at SS (ps)                  586.1 / 33.0              573.6 / 51.0
   Insertion / skew at FF (ps)                  403.6 / 37.6              391.1 / 29.8
   Pipe utilization, aspect                     63.6%, 1.23               64.2%, 1.23
   Drop, pipe / engine / sum                    0.21% / 1.80% / 2.00%     0.20% / 1.81% / 2.005%
   Summed drop in MBIST                         1.996%                    1.995%
   Power, pipe / engine (mW)                    80.8 / 349.4              81.4 / 351.8
   Cells, engine                                391,351                   395,004
   SLVT share of the engine                     9.4%                      7.4%
   Synthesized cells, pipe / top                64,789 / 23,732           65,562 / 23,649
   ===========================================  ========================  ========================


6 Own checks
============

``make signoff``'s own checks on this build:

::

  CHECK PASS extraction: 2 of 2 equal
  PASS  setup slack +2.9 ps in func at SS (at least 0)
  PASS  hold slack +1.6 ps in func at FF (at least 0)
  PASS  insertion delay 573.6 ps through the hierarchy at SS (at most 650 ps)
  PASS  skew 51.0 ps through the hierarchy at SS (at most 120 ps)
  INFO  top, core_clk to the latest pipe clock pin 370.8 ps, budget 340 ps, over
  INFO  top registers against the pipes' mean flop arrival 31.6 ps, budget 20 ps, over
  PASS  SLVT 7.4% of 395004 cells in the engine, 4 x mup_pipe + 1 x mup_engine (at most 32%)
  FAIL  utilization 64.2% of 19547 um2 free core in mup_pipe (target 63% within 1 points)
  CHECK PASS gds: 2 files without dates
  PASS workload: 2.005% of the supply, limit 2.4%
  PASS mbist: 1.995% of the supply, limit 2.4%

The gate-level scan (24 chains, pipe chains of 4,480 and 4,484 flops, 22.8
s), reset (lanes open after 2,077 cycles), MBIST (21,582 cycles), three
MBIST fault and TAP runs pass on the routed netlists, and both levels' MBIST
drop runs pass. The pipe's utilization misses its target by 0.2 points over
the tolerance: the repaired RTL and its layout add about 120 um2 of cells,
and the outline, fixed at RTL freeze, was not enlarged, since that would
mean laying out both levels again. The row stands in ``signoff/pending``.

``make views-vs-flat`` on this build: every class within 7.8 ps but the
scan ports, 21.6 ps at SS as in R15 (19.0 ps), and the TAP input ``tdi``,
11.8 ps of setup and 10.1 ps of hold at SS, which R15 read at 5.4 ps; its
cause was not traced.

::

  FAIL  SS scan setup: 48 ports, max difference 21.6 ps at scan_out[16], 0 one-sided (tolerance 10.0 ps)
  FAIL  SS tap setup: 4 ports, max difference 11.8 ps at tdi, 0 one-sided (tolerance 10.0 ps)
  FAIL  SS tap hold: 3 ports, max difference 10.1 ps at tdi, 0 one-sided (tolerance 10.0 ps)

CI (``.ci/run``) from a fresh clone of commit 9ba4a94 with an empty
environment, beside the engine's second sign-off run: 19 of 19 steps passed
in 22.3 minutes, and its layouts gave R16's GDS checksums (b7fe78b... for the
pipe, ba98a23... for the engine).

.. figure:: images/r16_engine_layout.png

   Routed engine of run R16, M8 and M9 left out.

.. figure:: images/r16_pipe_layout.png

   Routed pipe of run R16.


7 Not run or open
=================

- The pipe's routed utilization is 64.2% against 63% within 1 point
  (section 6).
- ``make views-vs-flat`` fails on the scan ports (21.6 ps) and on ``tdi``
  (11.8 ps); the ``tdi`` difference is not traced.
- The clock check reports, without judging, the top's part of the tree at
  370.8 ps at SS against the plan's 340 ps, and the top's registers 31.6 ps
  from the pipes' mean at SS against 20 ps.
- Flat hold on ``tx*_ready`` is +1.6 ps at FF (``tx0_ready``), against
  +3.5 ps in R15.
- The pipe's whole sign-off ran at commit 0fbe7ed, before the two bench
  commits of section 5.
- Stuck-at coverage is not known; the surviving mutants of section 5 not
  answered there are of the kinds argued in run records R12 and R13.
- ``make release`` was not run: R16 is not a release.

