=====================================================================
Run R13: RTL Faults C7 and C8 Fixed, New Freeze, Closing Build
=====================================================================

1 What ran
==========

Two faults that run R12's bench found in the frozen RTL were fixed (review
rows C7 and C8), together with the table write's admission hold, and the RTL
was frozen again at commit 23adfad. Both levels were then laid out again with
a new pipe grid, the platform's via resistances in the flow's extraction and
new budgets on the pipe's ``tx*_ready`` and EtherType pins. The engine that
stands was laid out at commit ea574f4 and the pipe at 7aceb23, whose layout
inputs differ from ea574f4's only in the engine's ECO settings and in
comments. The pipe was laid out again at 132225b, the commit that both
sign-off runs read, and gave the same DEF, netlist, extraction and
constraints byte for byte (the GDS, which carries its write date, was not
compared). Later commits change documents only. Sign-off ran whole on both
levels with ``--record``.

2 RTL fixes
===========

C7. ``rx*_ready`` is decided one edge before the beat it admits, and the beat
taken on that edge is still on the wires. The command and acknowledgment
bounds counted it as a command head, so with one command waiting ``rx*_ready``
fell on every other cycle. Its class is now read at the pins and selects
between two decisions made from the registers (commit 6b6e2ae). The new
bench run ``command_ready`` failed on every window of the R12 RTL:

::

  ERROR [cycle 2657] lane 1: rx_ready low on 8 of 53 edges from command 75 (op 1) at cycle 2605 to its acknowledgment, 3 allowed
  BENCH FAIL 32 errors in command_ready

With C7 fixed the workload read 97.66%. The rest came from the table write's
hold, which admission took at once for every write, even where a payload beat
left the next edge free. A write now asks for a hold only after two edges
without a free one (commit b199c4d).

C8. A lane had one write-back entry for its five macros. Each macro now has
its own (commit 23adfad), with the specification's drop and wait rules
unchanged, and ``writeback_queue`` joined the sign-off runs of both levels.

Table 1 gives the bench figures.

.. table:: Table 1. Bench figures before and after

   ==============================  ==========  ==========
   Figure                          R12 RTL     R13 RTL
   ==============================  ==========  ==========
   Transmit beats a cycle          94.53%      99.22%
   Lane latency, most cycles       14          14
   ``command_ready``               fails (32)  passes
   ``writeback_queue``             fails (4)   passes
   MBIST cycles                    21,582      21,582
   ==============================  ==========  ==========

3 The new freeze
================

Synthesis gives the pipe 64,789 cells and 16,829 um2 (61,969 and 16,542 um2
on the R12 RTL), of which 570 flops are the new write-back entries; the top's
synthesis (23,732 cells) is unchanged, since its RTL is. The routed pipe's
cell area rose by 375 um2 to 64.5% of the free core, so the core now reaches
within 1.08 um of the north and east die edges inside the same outline
(27,635 um2 against the ceiling of 27,800), and the routed pipe reads 62.9%.

Sign-off's mutation check on the new RTL left two survivors at the pipe that
ports can observe, 13 (a full write-back entry takes a new word) and 104 (the
table hold taken as served on the wrong edges). ``writeback_queue`` and
``onebeat`` were strengthened and catch both in sign-off's own mutant build:

::

  13:  ERROR [cycle 3482] lane 0: packet 217 (downlink argument 1e42d908): want status 02 got 12
  104: ERROR [cycle 4555] onebeat holds: lane 0 rx_ready low on 2 of 81 edges for one session add, want 1

The pipe's whole run then caught 29 of 30 mutants and 20 of 20 in control.
The survivor, 24 (a collar's bypass data bit in scan mode), is the class of
R12's mutants 11 and 24, which change nothing that the specification
defines at a port. Section 7 gives the engine's.

4 Pipe drop
===========

R12's 0.713% sat on one rail, the top VDD rail of the last row under the
path table (M2 at y 99.09 um). The macro grid's halo of 2 um equalled the
rows' halo, so the 16 core M5 straps under the path table ended 0.3 um short
of that rail, and the grid generator warned about it:

::

  [WARNING PDN-0257] Rails beside macro u_lane0.u_lookup.u_path.u_macro have no via up over two pitches
  of the straps: VDD (1.0800, 99.0810) - (36.8520, 99.0990) on M2

The rail was fed along M1 and M2 from x 36.9 um. With the halo at 1 um the
next limit was the two 10 um lookup channels, whose rows hold only two straps
of each net with rail ends 1.7 to 2.0 um from a via, and clock buffers there
read 0.44%. Each channel now has a pair of M5 straps just inside its ends.
On the R12 netlist sign-off's check then read 0.246% and 0.242%, and on the
closing build 0.202% (VDD) and 0.172% (VSS).

.. figure:: images/r13_pipe_drop_r12.png

   Pipe drop of run R12 by 2 um tile, worst point marked

.. figure:: images/r13_pipe_drop.png

   Pipe drop of run R13, same scale

Both maps are made by ``flow/drop_map.py`` from sign-off's voltage files.
The layouts of this build are in ``doc/images`` (``engine_layout.png``,
``pipe_layout.png``).

5 Via resistance and the tx*_ready window
=========================================

The flow's final extraction now sets the platform's via resistances (V1 to
V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), as sign-off's
does. The flow's timing then read what sign-off had read, and the engine
missed setup on two classes of pipe pin. The receive EtherType bits, which
now also feed the ``rx*_ready`` decision, read -7.2 ps at the engine where
the pipe read +29.8 ps, and ``tx1_ready`` -6.6 ps where the pipe read
+12.1 ps. The engine's launch counts from the late arrival of a top register
that shares no clock path with the pipe, and the pipe's view hides its own
tree. The EtherType bits are now repaired against 375 ps in layout and pass
by 60 ps or more.

``tx*_ready`` has little room. The same transmit flops bound the pipe's hold
at FF and the engine's setup at SS, and delay added for one takes about 2.4
times as much from the other. Table 2 gives the builds that found the
window.

.. table:: Table 2. tx*_ready builds of run R13 (flow timing, ps)

   ==  ================================================  ==========  ========  ==========  ===========
   No  Change                                            Pipe setup  Pipe      Engine      Engine hold
                                                         at 400 ps   hold FF   setup SS    FF
   ==  ================================================  ==========  ========  ==========  ===========
   A   layout against 430 ps, min -21 ps                 +39.8       -7.3      +9.1        -4.4
   B   hold patches judged with the layout's margin      +11.5       +4.0      -16.9       not timed
       given back
   C   smaller patch buffer first                        +14.2       +3.5      -2.4        +6.5
   D   min -18 ps, ECO hold repair against 415 ps        +14.9       +3.5      not timed   not timed
   E   ECO against 425 ps                                +33.7       -0.4      not timed   not timed
   F   ECO against 420 ps, engine BUFx12f_SL inputs      +19.6       +3.6      +7.0        -1.0
   G   engine BUFx2_L west, BUFx2_SL east                +19.6       +3.6      +4.2        +1.5
   ==  ================================================  ==========  ========  ==========  ===========

Build C's engine used BUFx6f_SL inputs. Build G stands. At the engine its
``tx*_ready`` pins read setup +4.2 to +7.6 ps and hold +1.5 to +3.6 ps, and
the flow's slack check passes every mode of both levels (engine setup
+3.3 ps at SS, hold +1.3 ps at FF).

6 Sign-off
==========

The pipe's whole run (72 minutes at ``-j 8``) passed every check:

::

  PASS  slack        72 of 72 items passed, 1222 s
  PASS  ir           2 of 2 items passed, 1952 s
          pass drop/VDD: 0.20243 % (at most 0.4), 1.42 mV at _095732_ (38.637, 142.83)
  PASS  mutants      2 of 2 items passed, 2113 s
  SIGNOFF PASS mup_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +13.8 ps (func, SS), hold +4.9 ps, power 80.4 mW at the workload,
line coverage 99.8% and branch coverage 99.5%.

The engine's whole run (commit 132225b, ``-j 12``) passed every check it
reached but the slack check, which missed setup by 1.0 ps on one endpoint:

::

  FAIL  slack        81 of 84 items passed, 904 s
          fail setup/func/SS: -0.00099 ns (at least 0), tx3_ready to u_pipe3/tx0_ready; 1 of 22478 endpoints miss, by 0.00099 ns in all
  PASS  ir           2 of 2 items passed, 1708 s
  PASS  mutants      2 of 2 items passed, 3136 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail mup_pipe: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL mup_engine (not signed off): 28 passed; failed: slack, levels; not applicable: frozen, antenna, faults, record

Sign-off read setup on ``tx3_ready`` at -1.0 ps, ``tx0_ready`` +2.7 ps,
``tx1_ready`` +3.0 ps and ``tx2_ready`` +3.5 ps, and hold on them at FF from
+4.0 ps, 2.5 ps better than the layout's timer. It read ``tx3_ready``
6.4 ps worse than the layout's timer, where the reference register chosen
by the budgets sits behind a clock gate of the sequencer; the share of its
own extraction and of that register's choice in the difference was not
traced. With a BUFx3_SL input buffer on ``tx3_ready`` alone
(commit 0c0f69c), laid out again from the same routed database in a copy of
the build, sign-off's slack check passed every mode and corner:

::

  PASS  slack        84 of 84 items passed, 1082 s
  figures: period_ns=0.678 setup_slack_ns=0.002325 hold_slack_ns=0.003361

The standing build does not carry that change, and the engine's whole run
on it is the next step. The levels check failed because the pipe's GDS was
written again, with a new date, when the pipe was laid out at 132225b after
its whole run: the DEF, netlist, extraction and constraints were identical,
but the file that the pipe's run judged was replaced. The pipe must not be
written again between its whole run and the engine's. Hold at FF is +3.4 ps,
DRC, LVS, the bench, gate-level runs and the goals (transmit rate 99.22%)
pass. The engine's drop at the workload is 0.75% (VDD) and
0.76% (VSS) against its share of 2.0%.

Five mutants survive at the engine, 26 of 30 caught and 19 of 20 in control,
above the bars. Four are R12's and keep that record's reasons (1 in
``cfg_receiver``'s free-word count, 11 in a collar's bypass register, 21 in
``mode_age``, 98 a way port's read enable stuck at 1, R12's 99). Mutant 29 is
new: the wait count of a write-back entry keeps counting past 16, so the
entry's hold request becomes a one-cycle pulse at 16 cycles, repeated every
32, in place of a level. Admission takes a hold request once either way and
holds one head. The two differ only when a sequencer write to the same macro
takes the freed edge, after which the original asks again three cycles later
and the mutant 32 cycles later. The specification asks for one held head
after 16 cycles and no repeat interval, so no port outcome that it defines
changes. This is an argument, not an equivalence run.

7 Own checks
============

The project's own checks ran on the routed netlists and extractions of this
build. Table 3 gives them.

.. table:: Table 3. Own checks of run R13

   ==================================  ==========================================  ======
   Check                               Figure                                      Result
   ==================================  ==========================================  ======
   Flat timing, setup at SS            +7.1 ps func and capture, +7.2 mbist,       pass
                                       +200.5 shift
   Flat timing, hold at FF             +1.7 ps func and capture, +1.4 mbist,       pass
                                       +7.3 shift
   Insertion and skew at SS            577.5 ps, 43.3 ps                           pass
   Insertion and skew at FF            395.7 ps, 31.7 ps                           pass
   SLVT share                          8.6% of 383,122 cells (pipe 7.9%,           pass
                                       top 12.1%)
   Utilization and aspect              pipe 62.9%, 1.23; engine 5.47               pass
   Gate-level scan run                 24 chains, 17,741 flops a pipe and 9,690    pass
                                       at the top, none unchained
   Gate-level reset, MBIST, TAP        MBIST done 21,582 cycles after its start    pass
   Gate-level MBIST fault runs         seeds 1, 3 and 5                            pass
   Flow slack against the pending      every mode and corner of both levels        pass
   list
   Summed drop, workload and MBIST     0.961% and 0.968% against 2.4%              pass
   CI from a fresh clone               18 of 18 steps, 38.9 minutes                pass
   ==================================  ==========================================  ======

The MBIST drop runs gave 0.202% (VDD) and 0.176% (VSS) in the pipe at
61.6 mW, and 0.766% and 0.756% at the engine; the summed drop script reads
0.968% in MBIST against 2.4%. At the workload the script reads 0.961% (pipe 0.202%, engine 0.759%).

The CI run took a fresh clone of commit ea574f4 with an empty environment and
ran ``.ci/run`` at low priority while the pipe's whole sign-off ran at
``-j 8``. Its longest lane was the layout, where the engine's early check
(1,513 s) and the function checks (1,285 s) ran beside it.

8 Boundary timing
=================

Table 4 gives the worst path of each pipe-boundary class of this build
(``flow/boundary_timing.tcl``, mode func, setup at SS and hold at FF) flat,
through the pipes' views in the layout's timer, and through the views in
sign-off's timer with the flow's extraction.

.. table:: Table 4. Worst slack of each class (ps)

   ====================  ======  ======  ========  ======  ======  ========
   Class                 Setup   Setup   Setup     Hold    Hold    Hold
                         flat    views   sign-off  flat    views   sign-off
                                         timer                     timer
   ====================  ======  ======  ========  ======  ======  ========
   ``rx*_data`` in       8.8     5.1     7.2       5.7     5.5     7.5
   ``tx*_ready`` in      7.1     4.2     6.3       1.7     1.5     3.5
   ``tx*_data`` out      39.8    3.3     87.8      39.5    16.6    70.5
   ``rx*_ready`` out     45.0    12.4    97.0      50.6    27.6    81.5
   buses into the pipes  67.2    62.0    62.0      42.9    42.8    42.8
   buses out of pipes    55.0    54.7    54.8      28.3    28.1    28.1
   ====================  ======  ======  ========  ======  ======  ========

The two timers now differ by 2.0 to 2.1 ps on the inputs (0.1 ps in R12),
and on the outputs by the reference semantics of R12's record. Sign-off's
own run, with its own extraction, read ``tx3_ready`` 6.4 ps worse than the
layout's timer and ``tx0_ready`` to ``tx2_ready`` 1.2 to 4.1 ps worse, so
the flow's final timing is within 3 ps of sign-off's on ``rx*_data`` and on
three of the four ``tx*_ready`` pins, but not on ``tx3_ready``.

9 Not run or open
=================

- The engine is not signed off: its whole run on this build failed the slack
  check by 1.0 ps on ``tx3_ready`` and the levels check on the rewritten
  pipe GDS. The engine's whole run on commit 0c0f69c, after the pipe's, is
  the next step.
- The flow reads ``tx3_ready`` 6.4 ps better than sign-off; the cause was
  not traced.
- Mutant 29 of the engine rests on an argument.
- The engine's timing views against flat timing, the integration note's
  figures and the release were not done. The integration note still gives
  the figures of runs R11 and R12.
- The stuck-at coverage of the pipe is not known (test note, section 5.4).
- A path row write under a one-beat stream holds two heads (specification,
  section 3.2).
