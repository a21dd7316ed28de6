=====================================================================
Run R15: Layout Timing Read as Sign-off Reads It, Spare Cells
=====================================================================

1 What ran
==========

Run R15 is the build of release 1.1. ``make signoff`` ran start to end in a
clean checkout of commit 85c9734 with an empty ``build/``: both levels were
synthesized and laid out, the hand-off views written, sign-off run whole on
the pipe and then on the engine, each with ``--record``, and the project's
own checks followed. The pipe gave SIGNOFF PASS. The engine's first whole run failed only
``rebuilt``, on the hand-off views committed from R14; with this build's
views committed (commit 1b58a65) its whole run gave SIGNOFF PASS. Every
own check passed on the same build.

Changes since R14, each for a cause that R14 left open:

- Both levels' parasitics, the ECO stage's input and the final ones, are
  OpenROAD's extraction of the level's DEF with the kit's rules
  (``flow/extract.tcl``), which equals sign-off's line for line (section 2).
- The top's registers are balanced to the pipes' mean flop arrival, not to
  the midpoint of the pipe's earliest and latest tree paths, and the pads at
  the root of the top's tree are sized to that mean (section 3).
- The engine's ECO leaves one buffer on each ``tx*_ready`` port and sizes it,
  with the pipe's clock tap, for the widest window (section 4). The pipe's
  transmit outputs are repaired in layout against 425 ps, 25 ps over their
  budget.
- Spare-cell groups at both levels (section 5).
- The integration constraints derate the engine's view, and ``make handoff``
  gives the pipe's routed netlist and extraction (section 8).
- ``make signoff``'s own checks read sign-off's parasitics of both levels,
  and ``make extraction-check`` holds the flow's extraction equal to them.

The RTL is the freeze of commit 23adfad, unchanged since R13.

2 Extraction
============

In R14 the flow's final extraction came from the router's own extractor,
and sign-off extracts with OpenROAD's. On R14's engine the two read the same
DEF differently: over the 51,054 nets that both name, the router's put
90.35 pF against OpenROAD's 83.02 pF (8.1% more) and 1.5% less resistance,
and on the 810 clock nets 5.99 pF against 5.52 pF. The router's figures put
the top's clock tree about 7 ps early against the pipes' (R14, section 7),
so the ECO, the pipe's views and flat timing read a clock that sign-off did
not.

Sign-off's extraction is OpenROAD's ``extract_parasitics`` with the kit's
one rule set and the platform's via resistances, on the DEF read with the
kit's LEFs. The project's own script does the same, and on R14's layouts it
gave both levels' sign-off extractions line for line, dates aside. Both
extractions of each level in the flow, the ECO stage's and the final one, now
come from it, and ``make extraction-check`` compares each level's final
extraction with its whole run's:

::

  PASS  mup_pipe: 4751809 lines equal to build/signoff/mup_pipe/parasitics/SS.spef
  PASS  mup_engine: 3010696 lines equal to build/signoff/mup_engine/parasitics/SS.spef
  CHECK PASS extraction: 2 of 2 equal

Its negative case, the router's own extraction of the pipe against
sign-off's, fails at the name map (line 17).

3 The budgets' origin
=====================

With the same extraction everywhere, ``tx*_ready`` still read 13.5 ps of
setup apart between sign-off's timer on the pipes' views and flat timing.
Both readings count the port budgets from the register nearest the mean
clock arrival, but over different registers: the top's alone with the views,
every flop of the engine in flat timing. The means stood 9.7 ps apart at SS
(568.7 ps with the views, 558.9 ps flat), because a root pad moves the top's
registers by a whole buffer, about 19 ps, and the ECO had stopped 10 ps
past the pipes.

Two changes bring the means together. The ECO now sizes each pad at the root
of the top's tree, one at a time, among ten SLVT buffers, to the master that
brings the top's mean nearest the pipes' mean. And the pipes' mean is taken
from the views with the pipe's own correction: the view gives the earliest
and latest tree paths, whose midpoint lies 2.0 ps after the mean of the
pipe's flops in this build (``mup_pipe_clock.txt``, written beside the
views). Table 1 gives the means at each step on the same layout.

.. table:: Table 1. Mean clock arrival at SS seen by each reading (ps), func

   =======================================  ============  ==========
   Build                                    With views    Flat
   =======================================  ============  ==========
   Whole pads, midpoint of the tree paths   568.65        558.92
   Sized pads, midpoint                     561.50        558.14
   Sized pads, pipes' mean (R15)            555.08        553.77
   =======================================  ============  ==========

These are the means that the constraints' helper gives (``mean_clock_arrival``,
with drivers and derates set), from which the port budgets count. The clock
check's means in section 7 are taken midway between the derated early and
late arrivals of the top's registers and of the pipes' flops, and are not
the same figure.

At FF the last build reads 373.90 ps with the views and 370.92 ps flat,
since the top's tree and the pipes' scale a little differently between the
corners.

What remains is the reference register itself. Each reading takes the
register whose midpoint is nearest its mean, and the two registers' early
and late arrivals differ by their own derate spread: in flat timing at FF
the reference was a pipe flop (345.9 ps early) in func and a top register
(344.2 ps early) in mbist. This moves ``tx*_ready`` by 1 to 2 ps between the
readings and between modes, and no layout change can fix it, since each
timer picks its register anew.

4 tx*_ready
===========

After section 3 the window on each ``tx*_ready`` pin, setup at SS plus hold
at FF, was 6 to 8 ps by the views, and hold repair had put two buffers on the
west pipes' pins, which left setup at +0.04 ps. The ECO now keeps one buffer
on each port and tries every SLVT and LVT buffer of seven sizes with the
pipe's clock tap among eight SLVT sizes, and keeps the pair with the widest
smaller margin of setup less 2 ps and hold less 4 ps; the tap is changed
only where the design's worst setup and hold stay at least where they were
or at 1 ps. The allowances are what the readings were seen to differ by in
this build: sign-off reads setup in mbist up to 1.5 ps below the ECO's mode,
and flat timing reads hold up to 3.6 ps below the views.

::

  eco: tx0_ready buffer input2362 of 1, BUFx4_ASAP7_75t_L, tap BUFx4f_ASAP7_75t_SL, setup 3.9 ps, hold 5.9 ps
  eco: tx1_ready buffer input2363 of 1, BUFx4_ASAP7_75t_SL, tap BUFx6f_ASAP7_75t_SL, setup 7.9 ps, hold 5.5 ps
  eco: tx2_ready buffer hold13827 of 1, BUFx4_ASAP7_75t_L, tap BUFx4f_ASAP7_75t_SL, setup 4.1 ps, hold 5.1 ps
  eco: tx3_ready buffer hold13828 of 1, BUFx8_ASAP7_75t_SL, tap BUFx6f_ASAP7_75t_SL, setup 6.0 ps, hold 8.1 ps

With the spares in place the pipes' transmit outputs came out 20 ps slower
than in R14 at the engine, and the engine read -6.7 ps on ``tx1_mty[1]``: the
pipe's tree is 10 ps longer and its transmit paths 9 ps longer, while its
own check still passed with 14.7 ps. Their budget is now repaired in the
pipe's layout against 425 ps, as the EtherType bits and ``tx*_ready`` are.

Table 2 gives every pin in every mode by sign-off's timer (OpenROAD on the
engine with the pipes' views) and flat through both levels, each with
sign-off's extraction (``make ready-trace``); capture reads as func, and
shift has more than 8.8 ns of setup and no hold relation.

.. list-table:: Table 2. tx*_ready margins in ps (func and capture / mbist), run R15
   :header-rows: 1

   * - Pin
     - Setup at SS, sign-off's timer
     - Setup at SS, flat
     - Hold at FF, sign-off's timer
     - Hold at FF, flat
   * - ``tx0_ready``
     - +4.39 / +2.94
     - +3.44 / +4.27
     - +7.38 / +6.86
     - +3.83 / +4.56
   * - ``tx1_ready``
     - +7.70 / +6.26
     - +6.78 / +7.61
     - +7.45 / +6.92
     - +3.86 / +4.60
   * - ``tx2_ready``
     - +3.90 / +2.46
     - +2.97 / +3.80
     - +7.01 / +6.49
     - +3.48 / +4.21
   * - ``tx3_ready``
     - +7.87 / +6.43
     - +6.95 / +7.78
     - +8.65 / +8.13
     - +5.09 / +5.82

Every pin holds at least +2.46 ps of setup and +3.48 ps of hold in every
reading, against R14's -0.89 ps of flat hold. The two readings agree within
0.9 to 1.4 ps on setup and differ by 2.3 to 3.6 ps on hold, which is the
reference register of section 3, not the item's 1 ps.

5 Spare cells
=============

Each level carries spare groups for metal-only changes (specification,
section 8.5): 21 RVT cells and a tie cell a group, 2.289 um2, placed after
the first global placement on a grid of at most 60 um, tied low on every
input, outputs open, dont_touch, off the clock tree and the chains. Table 3
gives the groups.

.. table:: Table 3. Spare groups of run R15

   ================  =======  ======  =====  ==========  ============  ===========
   Level             Grid     Groups  Cells  Area (um2)  Farthest row  Largest
                                                         point (um)    move (um)
   ================  =======  ======  =====  ==========  ============  ===========
   ``mup_pipe``      4 x 3    12      264    27.5        33.5          2.5
   ``mup_engine``    16 x 3   40      880    91.6        44.6          5.6
   ================  =======  ======  =====  ==========  ============  ===========

The check in ``make check-floorplan`` and ``make check-routed`` holds each
group's masters, place, ties, open outputs and dont_touch on the placed and
the routed layout, in the DEF and in the database. Its negative case, the
pipe's placed DEF without group 5, fails.

6 Sign-off
==========

Both levels ran whole with ``--record``, the pipe first. The pipe:

::

  PASS  slack        72 of 72 items passed, 685 s
  PASS  mutants      2 of 2 items passed, 1512 s
  PASS  ir           2 of 2 items passed, 1546 s
  figures: ... power_mw=80.83 ... setup_slack_ns=0.008941 hold_slack_ns=0.003518 ...
  SIGNOFF PASS mup_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's first run, at commit 85c9734, failed one check:

::

  FAIL  rebuilt      2 of 28 items passed, 0 s
  figures: ... setup_slack_ns=0.002455 hold_slack_ns=0.006488 ...
  SIGNOFF FAIL mup_engine (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record

``rebuilt`` compares the committed hand-off views under ``handoff/`` with the
ones ``make handoff`` wrote, and those were still R14's: the new layout
changes the abstract's text, the GDS checksum, the top's chain files and the
manifest. Commit 1b58a65 commits the views of this build (``make
handoff-commit``) and changes nothing else, and the engine ran whole again
on the same build at that commit:

::

  PASS  rebuilt      28 of 28 items passed, 0 s
  PASS  slack        84 of 84 items passed, 484 s
  PASS  mutants      2 of 2 items passed, 2846 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=349.4 period_ns=0.678 setup_slack_ns=0.002455 hold_slack_ns=0.006488 ...
  SIGNOFF PASS mup_engine: 30 passed; not applicable: frozen, antenna, faults, record

Its figures equal the first run's, since the build is the same.

Table 4 gives each level's worst slack by mode as sign-off read it.

.. table:: Table 4. Sign-off slack by mode (ps), run R15

   ========  =========  =======  =======  =========  =======  =======
   Level     Pipe                         Engine
   --------  ---------------------------  ---------------------------
   Mode      setup SS   hold SS  hold FF  setup SS   hold SS  hold FF
   ========  =========  =======  =======  =========  =======  =======
   func      +8.9       +26.8    +3.5     +3.9       +20.6    +6.9
   capture   +14.6      +26.8    +3.5     +3.9       +20.6    +6.9
   mbist     +8.9       +26.8    +3.5     +2.5       +19.2    +6.5
   shift     +786.1     +33.1    +12.8    +214.0     +21.4    +6.9
   ========  =========  =======  =======  =========  =======  =======

The engine's setup is bound by ``tx2_ready`` in mbist (+2.5 ps) and its hold
by mbist at FF (+6.5 ps). The engine's power is 349.4 mW with each pipe at
the 80.8 mW of its own run, and its drop 1.80% against its share of 2.0%.
The mutation check caught 29 of 30 and 20 of 20 in control at the pipe, and
26 of 30 and 19 of 20 at the engine, the survivors of R14.


7 Own checks
============

``make signoff`` ran its own checks after the whole runs, on the same build,
with sign-off's parasitics of both levels (``build/signoff/*/parasitics``).
All passed (``signoff: 1 of 5 steps failed``, the one being the engine's
first whole run of section 6). Table 6 gives their figures.

.. table:: Table 6. Own checks of ``make signoff``, run R15

   ====================================  ========================================  ======
   Check                                 Figure                                    Result
   ====================================  ========================================  ======
   Extraction against sign-off's         both levels equal line for line           pass
   Flat setup at SS                      +3.0 ps func and capture, +3.8 mbist,      pass
                                         +153.8 shift
   Flat hold at FF                       +3.5 ps func and capture, +4.2 mbist,      pass
                                         +6.9 shift
   Flat hold at SS                       +19.1 ps func, +19.9 mbist, +21.5 shift   pass
   Insertion / skew through the          586.1 / 33.0 ps at SS, 403.6 / 37.6 at    pass
   hierarchy                             FF (limits 650 / 120)
   SLVT share                            9.1% pipe, 11.1% top, 9.4% of the         pass
                                         engine's 391,351 cells (limit 32%)
   Utilization, aspect                   pipe 63.6% (63 within 1), 1.23; engine    pass
                                         outline 945.9 x 172.8 um, 5.47
   GDS without dates                     2 files                                   pass
   MBIST drop runs                       both levels, 2 of 2 items each            pass
   Summed drop                           2.001% at the workload, 1.996% in         pass
                                         MBIST (limit 2.4%)
   Gate-level runs                       scan (24 chains), reset, MBIST, three     pass
                                         MBIST faults, TAP
   ====================================  ========================================  ======

The clock check also reads the plan's budgets for each part of the tree,
which it reports and does not judge: the top's part, ``core_clk`` to the
latest pipe clock pin, takes 374.4 ps at SS against the plan's 340 ps
(366.9 ps in R12), and the top's registers stand 22.0 ps from the pipes'
mean flop arrival at FF against 20 ps (16.9 ps at SS). The pipes' part is
211.8 ps against 280 ps, and the spread between the pipe clock pins 5.4 ps
against 40 ps.

8 Worst path of each class
==========================

Table 5 gives the worst path of each pipe-boundary class, setup at SS and
hold at FF, flat through both levels and on the engine with the pipes' views
in the layout's timer and in OpenROAD, all with sign-off's extraction
(``make boundary-timing``; capture reads as func).

.. table:: Table 5. Worst slack of each pipe-boundary class (ps), run R15

   ======================  =====  ======  ======  ========  ======  ======  ========
   Class                   Mode   Setup   Setup   Setup     Hold    Hold    Hold
                                  flat    views   OpenROAD  flat    views   OpenROAD
   ======================  =====  ======  ======  ========  ======  ======  ========
   ``rx*_data`` in         func   10.7    10.3    11.6      11.8    14.9    15.5
   ``rx*_data`` in         mbist  15.3    11.4    10.1      12.6    15.6    15.0
   ``rx*_ready`` out       func   50.2    22.8    102.6     49.0    27.5    78.6
   ``rx*_ready`` out       mbist  51.0    24.1    104.1     48.2    28.1    79.1
   ``tx*_data`` out        func   36.1    8.7     88.6      35.1    15.2    66.3
   ``tx*_data`` out        mbist  37.0    9.9     90.1      40.2    15.8    66.9
   ``tx*_ready`` in        func   3.0     2.6     3.9       3.5     6.4     7.0
   ``tx*_ready`` in        mbist  3.8     3.8     2.5       4.2     7.1     6.5
   buses into the pipes    func   43.0    39.9    39.9      33.6    33.6    33.5
   buses into the pipes    mbist  43.0    39.9    39.9      33.6    33.6    33.5
   buses out of the pipes  func   40.6    40.3    40.2      24.9    24.9    25.0
   buses out of the pipes  mbist  40.6    40.3    40.2      24.9    24.9    25.0
   ======================  =====  ======  ======  ========  ======  ======  ========

The inputs agree within 1.3 ps on ``rx*_data`` in func (5.2 ps in mbist) and
on ``tx*_ready``, and the buses within 3.1 ps. The two output classes do not:
the engine's timers count an output budget from the reference register's
late arrival on both edges, and flat timing and OpenROAD each otherwise
(run record R12), so these classes differ by 14 to 66 ps between readings
in the same direction as in R14, and every reading passes them by 8.7 ps or
more. The engine's hand-off views, which are written from the engine timed
with the pipes' views, agree with flat timing on the same outputs within
4.4 ps (lane outputs) and 3.5 ps (``rx*_ready``) once both are read under
the integration constraints, with an ideal clock at the engine's pin and no
budget (section 10, Table 8). The pipes' views therefore give these paths
within a few picoseconds, and the 14 to 66 ps lie in how each timer counts a
budget from its reference register.

9 Before and after
==================

Table 7 sets R15 against R14. R14's flat figures read the flow's own
extraction, and its ``tx*_ready`` row the sign-off extraction of both levels
(R14, Table 6); all R15 figures read sign-off's extraction.

.. table:: Table 7. Run R15 against run R14

   ===========================================  ========================  ========================
   Figure                                       R14                       R15
   ===========================================  ========================  ========================
   Sign-off setup at SS, pipe / engine (ps)     +13.8 / +2.3              +8.9 / +2.5
   Sign-off hold at FF, pipe / engine (ps)      +4.9 / +3.4               +3.5 / +6.5
   Flat setup at SS / hold at FF (ps)           +7.1 / +1.4               +3.0 / +3.5
   ``tx*_ready`` setup, sign-off / flat (ps)    +2.33 / +7.75             +2.46 / +2.97
   ``tx*_ready`` hold, sign-off / flat (ps)     +3.36 / -0.89             +6.49 / +3.48
   Budget origin, views against flat, SS (ps)   9.7 apart                 1.3 apart
   Insertion / skew at SS (ps)                  577.5 / 43.3              586.1 / 33.0
   Pipe utilization, aspect                     63.0%, 1.23               63.6%, 1.23
   Drop, pipe / engine / sum                    0.20% / 1.79% / 1.99%     0.21% / 1.80% / 2.00%
   Power, pipe / engine (mW)                    80.4 / 347.8              80.8 / 349.4
   Cells, engine (spares)                       383,122                   391,351 (1,936)
   Cells, pipe / top (spares)                   81,746 / 56,138           83,215 (264) / 58,491 (880)
   SLVT share of the engine                     8.6%                      9.4%
   Global route overflow, pipe / engine         50 / 11                   58 / 271
   ===========================================  ========================  ========================

The engine's global route overflow rose from 11 to 271 tracks with the
spare groups in its 11 um strips; detailed routing cleared it, and the
router and sign-off's routing check report no violation.


10 Hand-off
===========

``make handoff`` ran inside ``make signoff`` on this build and wrote 37
views of run R15, now with the pipe's routed netlist and extraction
(``mup_pipe.v``, ``mup_pipe.spef``), each in the manifest with its SHA-256.
Its integration check passed in every mode with the derate of the engine's
instance in the integration constraints. The committed views under
``handoff/`` are those of this build (commit 1b58a65).

``make views-vs-flat`` times the engine's ports twice on this build with the
integration constraints alone, once on the hand-off views and once flat
through both routed netlists with their extraction. Table 8 gives the
largest difference at one port of each class. Every class but the scan
ports agrees within the 10 ps tolerance at both corners, with no setting of
the chip's own.

.. table:: Table 8. Engine views against flat timing, largest difference at one port (ps), run R15

   ===========  ==========  =========  ==========  =========  ======
   Class        Setup SS    Hold SS    Setup FF    Hold FF    R14
   ===========  ==========  =========  ==========  =========  ======
   lane in      4.7         4.3        4.1         3.6        8.0
   lane out     4.4         2.3        3.6         2.0        4.4
   tx_ready     1.1         1.6        1.1         1.4        1.5
   rx_ready     3.5         1.3        2.9         1.5        3.5
   TAP          5.4         3.6        4.8         3.4        7.7
   reset        7.9         none       7.2         none       2.1
   scan         19.0        15.0       17.7        14.4       18.7
   ===========  ==========  =========  ==========  =========  ======

::

  FAIL  SS scan setup: 48 ports, max difference 19.0 ps at scan_out[17], 0 one-sided (tolerance 10.0 ps)
  FAIL  SS scan hold: 24 ports, max difference 15.0 ps at scan_out[17], 0 one-sided (tolerance 10.0 ps)
  CHECK FAIL (4)

The scan class misses as in R14. Every ``scan_out`` leaves a lockup latch
that opens while the clock is low, and the view times these outputs later
than flat timing at both bounds; the integration constraints bound the scan
ports by one shift period in the views' functional mode, so the chip is told
to time its scan wiring flat (integration note, section 4.3). The
reset input has no hold relation. ``make views-vs-flat-negative`` fails as
it must, on ``tx*_ready`` setup moved by 25 ps and on the SS view timed
without the integration constraints' derate (26.1 to 34.2 ps off on
``tx_ready``, ``lane out`` and ``rx_ready``).

11 Release
==========

``make release`` ran both levels whole again under sign-off's release bars
at commit 3a3213b, on the same build, each into its own folder. The commits
after 1b58a65 change tests and documents only, and the release runs compare
their figures with the recorded ones of section 6:

::

  PASS  slack        72 of 72 items passed, 650 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mup_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  rebuilt      28 of 28 items passed, 0 s
  PASS  slack        84 of 84 items passed, 547 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mup_engine: 31 passed; not applicable: frozen, antenna, faults
  release: 0 of 2 levels failed

Both reports carry ``"release": true``. Release 1.1 is commit 3a3213b.

CI (``.ci/run``) from a fresh clone of 3a3213b with an empty environment
and the machine otherwise idle: 19 of 19 steps passed in 23.0 minutes, the
engine's early check (874 s) the longest step. Its fresh build gave both
levels' GDS with R15's checksums (1f93756... for the pipe, 507ed8e... for
the engine), and its ``make gate``, with the 52 idle spare groups of the two
netlists left out of the simulation copies, passed in 44 s (scan run 4.35 s,
against 395.9 s with the groups in ``make signoff``).

12 Not run or open
==================

- ``make views-vs-flat`` fails on the scan ports, 19.0 ps at SS against
  10 ps (section 10), as in R14; the row stands in ``signoff/pending``.
- The views and flat timing differ by up to 1.4 ps of setup and 3.6 ps of
  hold on ``tx*_ready``, not the 1 ps aimed for, and by 14 to 66 ps on the
  output classes (sections 3 and 8).
- Stuck-at coverage is not known; mutants survive on arguments (pipe 24;
  engine 1, 11, 21, 29 and 98); the one-beat stream is not analysed for power
  or drop; a path row write under a one-beat stream holds two heads.

