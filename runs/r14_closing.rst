=====================================================================
Run R14: Closing Build from One Clean Checkout, Release 1.0
=====================================================================

1 What ran
==========

Run R14 is the closing build. Both levels were laid out from an empty
``build/`` in a clean checkout of commit 03cbdac, and ``make signoff`` then
ran start to end in a clean checkout of commit b441b49, whose layout inputs
are 03cbdac's: the layouts were up to date, the hand-off views were written
again, sign-off ran whole on the pipe and then on the engine, each with
``--record``, and the project's own checks followed. Nothing wrote to the
pipe between its run and the engine's. Both levels give SIGNOFF PASS.
``make release`` then ran both levels whole again under the release bars at
commit 65b226a (section 10).

Changes since R13:

- The engine's ``tx3_ready`` input buffer is a BUFx3_SL (commit 0c0f69c),
  which R13's standing build did not carry.
- Each level's GDS is written again without dates (section 2).
- The pipe's timing views are replaced only when their content changes, so
  a later ``make`` no longer lays the engine out again from synthesis
  (section 3).
- ``make release`` runs each level whole under the release bars, in a folder
  of its own, after ``make signoff`` has recorded the figures.
- New own tools: ``make views-vs-flat`` (section 8), ``make ready-trace``
  (section 7), ``make boundary-timing`` (section 6) and ``make gds-repeat``
  and ``gds-check`` (section 2).

The RTL is the freeze of commit 23adfad, and the pipe's layout is R13's: the
pipe's whole run gave R13's figures to the last digit and left its rows of
``runs/signoff.csv`` unchanged.

2 Reproducible stream-out
=========================

The flow's stream-out stamps its write date into the BGNLIB and BGNSTR
records, so in R13 a second stream of the same pipe database gave a new
file, which voided the engine's levels check. ``flow/gds_stream.py`` now
reads each level's streamed GDS in KLayout and writes it again with the
writer's timestamps turned off, so every date field is zero, and an
unchanged file keeps its date. ``flow/gds_checksum.py`` fails on a date that
is not zero and prints the file's plain SHA-256, which the hand-off's
``mup_engine_gds.sha256`` and manifest now carry (one row, no second
checksum).

``make gds-repeat`` streamed the pipe's final DEF twice through the flow,
two seconds apart, and wrote each stream again without dates:

::

  3f63f19fb073e98341e50affc9b303875d1f344fb707b26221ee7a518815a1a7  flow_a.gds
  987fb5016c4fae9cb8e33047644d9865cf4c4c35562b3727149d9556af7231dc  flow_b.gds
  8b55624dd8b5c00687b68744f80d413f3a8bc1a6822e03409de63ee11e70ef39  undated_a.gds
  8b55624dd8b5c00687b68744f80d413f3a8bc1a6822e03409de63ee11e70ef39  undated_b.gds
  CHECK PASS gds-repeat: two streams of the pipe, one SHA-256 once undated

The undated checksum is also that of ``build/mup_pipe/final.gds``, the file
that both sign-off runs read. ``make gds-check`` (now part of
``make level-checks``) passes on both levels' GDS and fails on the flow's own
dated stream of the pipe (``make level-checks-negative``):

::

  CHECK FAIL gds checksum .../6_final.gds: dated BGNLIB record at byte 6

3 The closing build
===================

The layout of both levels from an empty ``build/`` took 10 minutes (pipe and
engine at 4 threads, routing and ECO at 8). The pipe's ECO read setup
+7.8 ps and hold -3.0 ps before repair and +1.0 ps and +4.1 ps after; the
engine's ECO set the four ``tx*_ready`` input buffers (BUFx2_L, BUFx2_L,
BUFx2_SL, BUFx3_SL) and read setup +3.6 ps and hold +0.5 ps after repair.
The flow's slack check passed every mode of both levels (engine setup
+3.3 ps at SS, hold +1.3 ps at FF in mbist and +1.5 ps in func).

The first attempt at ``make signoff`` (commit 34dd96b) asked for the
release bars and the record in one run, which sign-off refuses:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It had also rewritten the pipe's views with a new date, and the stock flow
had laid the engine out again from synthesis. That second layout gave the
same LEF, timing views, netlist, extraction, GDS, pin table and chain files
as the first, byte for byte (every SHA-256 of the two manifests agreed),
which shows the flow repeats at fixed thread counts. Commit b441b49 stops
the rewrite and makes the release a target of its own; its ``make signoff``
found both layouts up to date. The first attempt's own-check steps ran on
beside the second's sign-off runs on the same files; the second run's own
checks replaced their results.

.. figure:: images/r14_engine_layout.png

   The routed engine of run R14, 945.9 x 172.8 um (M8 and M9 straps left out)

.. figure:: images/r14_pipe_layout.png

   The routed pipe of run R14, 184.1 x 150.1 um

Both pictures are ``make doc-images`` of this build, as ``doc/images``
holds them.

4 Sign-off
==========

The pipe's whole run (42 minutes at ``-j 8``) passed every check, with
R13's figures:

::

  PASS  slack        72 of 72 items passed, 517 s
  PASS  ir           2 of 2 items passed, 1731 s
  PASS  mutants      2 of 2 items passed, 1671 s
  PASS  sdc          38 of 38 items passed, 2541 s
  figures: ... power_mw=80.393 period_ns=0.678 setup_slack_ns=0.013835 hold_slack_ns=0.004872 ...
  SIGNOFF PASS mup_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's whole run (47 minutes at ``-j 12``) passed every check,
``rebuilt`` and ``levels`` among them:

::

  PASS  rebuilt      28 of 28 items passed, 0 s
  PASS  slack        84 of 84 items passed, 332 s
  PASS  ir           2 of 2 items passed, 1138 s
  PASS  mutants      2 of 2 items passed, 2352 s
  PASS  drc          3 of 3 items passed, 2846 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=347.79 period_ns=0.678 setup_slack_ns=0.002325 hold_slack_ns=0.003361 ...
  SIGNOFF PASS mup_engine: 30 passed; not applicable: frozen, antenna, faults, record

Table 2 gives each level's worst slack by mode, from the
``setup_slack_*`` and ``hold_slack_*`` figures of its report.

.. table:: Table 2. Sign-off slack by mode (ps), run R14

   ========  =========  =======  =======  =========  =======  =======
   Level     Pipe                         Engine
   --------  ---------------------------  ---------------------------
   Mode      setup SS   hold SS  hold FF  setup SS   hold SS  hold FF
   ========  =========  =======  =======  =========  =======  =======
   func      +13.8      +33.5    +4.9     +2.3       +15.5    +4.1
   capture   +13.8      +33.5    +4.9     +2.3       +15.5    +4.1
   mbist     +13.8      +33.5    +4.9     +2.3       +15.5    +3.4
   shift     +775.1     +34.1    +13.2    +236.4     +23.8    +6.5
   ========  =========  =======  =======  =========  =======  =======

The engine's setup is bound by ``tx3_ready`` into ``u_pipe3`` (+2.3 ps,
section 7) and its hold by ``tx1_ready`` in mbist at FF (+3.4 ps). The
engine's power, 347.8 mW, now counts each pipe at the 80.4 mW of its own
run (``macro_power_mw`` 336.9 mW), and its drop is 1.79% (VDD) and 1.54%
(VSS) at ``u_pipe0`` (102.411, 86.232) against its share of 2.0%. In R13
the levels check had refused the pipe's run, so the engine's report counted
no pipe power and read 26.2 mW and a drop of 0.76%; those figures of R13
left the pipes' current out. The mutation check left R13's five survivors
(1, 11, 21, 29 and 98 in control), 26 of 30 and 19 of 20 caught, and R13's
reasons stand.

Sign-off's notes that bear on the release: its equivalence check is not a
full proof at the engine (228 of 34,768 compare points, on the shadow
macros' write data, rest on 20,000 random cycles); DRC ran on 342 of the
engine's 1,710 windows and 61 of the pipe's 304, drawn at random; the
crossings ``scan_in`` and ``trst_n`` are listed with a reason and not
verified; and power and drop are estimates, since the macros' power is what
Liberty states and activity comes from runs without cell delays.

5 Own checks
============

``make signoff`` ran the project's own checks on the routed netlists and
extractions of this build after both whole runs, and all five steps passed
(``signoff: 0 of 5 steps failed``). Table 4 gives them.

.. table:: Table 4. Own checks of run R14

   ==================================  ==========================================  ======
   Check                               Figure                                      Result
   ==================================  ==========================================  ======
   Flat timing, setup at SS            +7.1 ps func and capture, +7.2 mbist,       pass
                                       +200.5 shift
   Flat timing, hold at FF             +1.7 ps func and capture, +1.4 mbist,       pass
                                       +7.3 shift
   Flat timing, hold at SS             +17.2 ps func and capture, +17.3 mbist,     pass
                                       +25.0 shift
   Insertion and skew at SS            577.5 ps, 43.3 ps                           pass
   Insertion and skew at FF            395.7 ps, 31.7 ps                           pass
   SLVT share                          8.6% of 383,122 cells (pipe 7.9%,           pass
                                       top 12.1%)
   Utilization and aspect              pipe 63.0%, 1.23; engine 5.47               pass
   GDS without dates                   both levels                                 pass
   MBIST drop runs                     pipe 0.20% / 0.18% at 61.6 mW; engine       pass
                                       1.78% / 1.53% at 344.9 mW
   Summed drop, workload and MBIST     1.988% and 1.982% against 2.4%              pass
   Gate-level scan run                 24 chains, 17,741 flops a pipe and 9,690    pass
                                       at the top, none unchained
   Gate-level reset                    lanes open 2,077 cycles after reset         pass
   Gate-level MBIST and TAP            MBIST done 21,582 cycles after its start    pass
   Gate-level MBIST fault runs         seeds 1, 3 and 5, each its macro alone      pass
   Flow slack                          every mode and corner of both levels        pass
   Views against flat, by class        6 of 7 classes within 10 ps; scan ports     FAIL
                                       18.7 ps (section 8)
   CI from a fresh clone               18 of 18 steps, 37.0 minutes (b441b49,      pass
                                       beside sign-off); 19.1 minutes (ef230de,
                                       machine idle)
   ==================================  ==========================================  ======

The flat checks read the flow's extraction of both levels; section 7 gives
what sign-off's extraction changes on ``tx*_ready``. The MBIST drop runs
count each pipe at its workload power in the engine (section 4). The
views-against-flat check is new in this run and not a step of
``make signoff``; its miss is explained in section 8 and stands as a known
limit.

The CI run took a fresh clone of commit b441b49 with an empty environment
and ran ``.ci/run`` at low priority while the pipe's whole sign-off ran at
``-j 8`` and own checks ran beside it. Its longest lane was the
layout, beside the function checks (1,619 s) and the two early checks
(1,345 s and 1,263 s). A second fresh clone, of commit ef230de, which adds
the documents and analyses of this record, ran alone after the release runs:
18 of 18 steps in 19.1 minutes, the engine's early check (818 s) the
longest step.

6 Worst path of each class
==========================

Table 2 gives each level's worst path by mode as sign-off read it. Table 3
gives the worst path of each pipe-boundary class of this build in every
mode, setup at SS and hold at FF (``make boundary-timing``): flat through
both levels, and on the engine with the pipes' views in the layout's timer
and in OpenROAD, all with the flow's extraction.

.. table:: Table 3. Worst slack of each pipe-boundary class (ps), run R14; capture reads as func

   ======================  =========  =======  =======  =========  =======  =======  =========
   Class                   Mode       Setup    Setup    Setup      Hold     Hold     Hold
                                      flat     views    OpenROAD   flat     views    OpenROAD
   ======================  =========  =======  =======  =========  =======  =======  =========
   ``rx*_data`` in         func       8.8      5.1      7.2        5.7      5.5      7.5
   ``rx*_data`` in         mbist      9.0      6.4      6.6        5.4      5.4      6.0
   ``rx*_data`` in         shift      8825.7   8996.1   8997.2     none     none     none
   ``rx*_ready`` out       func       45.0     12.4     97.0       50.6     27.6     81.5
   ``rx*_ready`` out       mbist      45.1     13.6     97.6       50.4     27.5     83.0
   ``rx*_ready`` out       shift      9430.8   9234.6   9234.7     none     none     none
   ``tx*_data`` out        func       39.8     3.3      87.8       39.5     16.6     70.5
   ``tx*_data`` out        mbist      39.9     4.5      88.4       39.3     16.5     72.0
   ``tx*_data`` out        shift      9424.6   9227.9   9227.9     none     none     none
   ``tx*_ready`` in        func       7.1      4.2      6.3        1.7      1.5      3.5
   ``tx*_ready`` in        mbist      7.2      5.5      5.7        1.4      1.3      1.9
   ``tx*_ready`` in        shift      8826.1   8995.2   8996.3     none     none     none
   buses into the pipes    func       67.2     62.0     62.0       42.9     42.8     42.8
   buses into the pipes    mbist      67.2     62.0     62.0       42.9     42.8     42.8
   buses into the pipes    shift      9389.2   9384.0   9384.0     42.9     42.8     42.8
   buses out of the pipes  func       55.0     54.7     54.8       28.3     28.1     28.1
   buses out of the pipes  mbist      55.0     54.7     54.8       28.3     28.1     28.1
   buses out of the pipes  shift      9377.0   9376.7   9376.8     28.3     28.1     28.1
   ======================  =========  =======  =======  =========  =======  =======  =========

The paths are those of R13's Table 4 in func, since only the ``tx3_ready``
buffer changed, and that pin is not the worst of its class. The layout's
timer reads the engine's outputs against the reference register's late
arrival, and OpenROAD counts them otherwise (run record R12), so the
output classes differ by 54 to 85 ps between the two; the inputs differ by
the reference register's choice (section 7). In shift the lane ports have no
hold relation (``none``). Flat hold at FF, +1.4 ps, is on ``tx0_ready`` in
mbist.

7 tx*_ready traced
==================

In R13 sign-off read ``tx3_ready`` 6.4 ps worse than the layout's timer. In
R14 the two read +2.3 ps and +8.7 ps (func, SS), 6.4 ps apart again.
``make ready-trace`` times each ``tx*_ready`` pin on the engine's DEF with
the pipes' views in the layout's timer and in OpenROAD, which sign-off
runs, with the flow's extraction or with the one that sign-off wrote
(``parasitics/SS.spef`` of each level's whole run, kept before the release
runs), and reports the budgets' reference register, its arrival and each
worst path arc by arc. Table 5 gives ``tx3_ready``.

.. table:: Table 5. tx3_ready setup at SS, func, by timer and extraction (ps)

   ======================  ==========  =============  =============  ============  ==========  =====
   Timer, extraction       Mean clock  Reference      Reference      Data, port    Capture     Slack
                           arrival     register       late arrival   to pipe pin   clock pin
   ======================  ==========  =============  =============  ============  ==========  =====
   layout, flow's          558.8       row 50 fp      602.07         25.98         1024.83     +8.70
   OpenROAD, flow's        558.9       ``code_q``     600.12         25.97         1024.90     +10.74
   layout, sign-off's      565.9       receiver 2     606.85         25.85         1024.89     +4.11
   OpenROAD, sign-off's    565.9       receiver 1     608.74         25.85         1025.00     +2.33
   ======================  ==========  =============  =============  ============  ==========  =====

The last row is sign-off's own figure: its report names the same reference
register, ``u_sequencer.u_receiver1.g_slot[1].g_word[1].word_q[36]``, and
the same slack. Two parts make the difference, and no other:

- The extraction. Sign-off's extraction of the engine puts the top's clock
  tree later: the mean arrival at the top's registers moves from 558.8 to
  565.9 ps, and the reference register's late arrival by 4.8 to 8.6 ps. The
  spine to the pipes' clock pins moves by less than 0.2 ps, and the data
  path from the port to the pipe pin by 0.1 ps, so the launch moves and the
  capture does not. This costs 4.6 ps in the layout's timer and 8.4 ps in
  OpenROAD.
- The timer. The port budgets count from the register nearest the mean
  (``at_mean_arrival``), and the layout's timer and OpenROAD pick different
  registers among those within a few picoseconds of it, whose late arrivals
  differ by 1.95 ps (flow's extraction) and 1.89 ps (sign-off's), in
  opposite directions: +2.0 ps and -1.8 ps of slack. Both
  timers give the same delay on every arc of the same path to 0.1 ps, once
  the port's wire is counted on the same side of the pin.

The derates, uncertainty and library setup time are the same in all four
readings. The flow cannot see the extraction's share, since it times with
its own extraction, which is why the engine's ECO keeps 10 ps of setup
margin on these pins and why sign-off, not the flow, gives the figures of
the integration note.

Table 6 gives every pin in every mode by sign-off's timer and extraction,
and flat through both levels with sign-off's extraction of each
(``make ready-trace`` with ``READY_SPEF`` and ``READY_PIPE_SPEF``; capture
reads as func, and shift has more than 8.8 ns of setup and no hold
relation).

.. list-table:: Table 6. tx*_ready margins in ps (func and capture / mbist), sign-off's extraction of both levels
   :header-rows: 1

   * - Pin
     - Setup at SS, sign-off's timer
     - Setup at SS, flat
     - Hold at FF, sign-off's timer
     - Hold at FF, flat
   * - ``tx0_ready``
     - +2.72 / +2.71
     - +9.44 / +8.22
     - +4.59 / +3.90
     - -0.03 / -0.34
   * - ``tx1_ready``
     - +2.98 / +2.97
     - +9.70 / +8.48
     - +4.05 / +3.36
     - -0.58 / -0.89
   * - ``tx2_ready``
     - +3.49 / +3.48
     - +10.18 / +8.96
     - +7.01 / +6.32
     - +2.41 / +2.10
   * - ``tx3_ready``
     - +2.33 / +2.33
     - +8.96 / +7.75
     - +9.71 / +9.02
     - +5.13 / +4.82

Flat timing with the flow's extractions, which the project's flat check
reads, gives hold at FF of +1.44 ps (``tx0_ready``, mbist) and more on
every pin. With sign-off's extractions it misses by 0.03 to 0.89 ps on
``tx0_ready`` and ``tx1_ready``. Flat timing picks its reference register
among the pipes' flops as well (``u_pipe2/u_lane0.u_lookup.s3_key[32]`` at
FF). With sign-off's extractions the worst path's transmit flop sees its
clock 7.6 ps later than the worst path's flop with the flow's, and the
reference register's early arrival is only 5.3 ps later (mbist, FF). Sign-off does not judge flat timing, and the engine's run
passes hold on these pins by 3.4 ps or more; the miss is a limit of this
build, which the integration note states as the window of 0.9 ps to
342.3 ps after the reference arrival.


8 Engine views against flat timing
==================================

``make views-vs-flat`` times the engine's Liberty views at SS and FF and
flat timing of the same build under the integration constraints' clocks,
uncertainties and functional case values, with every port's budget left to
the chip and the engine's on-chip variation derates on both readings, and
compares each port's slack (``flow/port_timing.tcl``,
``tests/view_flat_compare.py``). The integration note, section 4.3, gives
the table. Lane inputs agree within 8.0 ps, lane outputs within 4.4 ps,
``tx*_ready`` within 1.5 ps, ``rx*_ready`` within 3.5 ps, the TAP ports
within 7.7 ps and ``core_rst_n`` within 2.1 ps, at both corners. The check
fails on one class:

::

  FAIL  SS scan setup: 48 ports, max difference 18.7 ps at scan_out[16], 0 one-sided (tolerance 10.0 ps)
  FAIL  SS scan hold: 24 ports, max difference 15.1 ps at scan_out[16], 0 one-sided (tolerance 10.0 ps)
  FAIL  FF scan setup: 48 ports, max difference 17.3 ps at scan_out[16], 0 one-sided (tolerance 10.0 ps)
  FAIL  FF scan hold: 24 ports, max difference 14.5 ps at scan_out[16], 0 one-sided (tolerance 10.0 ps)
  CHECK FAIL (4)

Every ``scan_out`` leaves a lockup latch that opens while the clock is low,
and the view times these outputs 5 to 19 ps later than flat timing at both
bounds. In the views' functional mode the integration constraints bound
the scan ports by one shift period with no hold relation, and the views do
not hold the shift mode, so the note tells the chip to time its scan wiring
flat. The views' output arcs carry no derate, while their input checks do:
with the view timed without one (``PORT_DERATE=0`` on the view, flat
unchanged), outputs read 34 to 37 ps better than flat at SS and 21 to 25 ps
at FF (lane outputs and ``rx*_ready``), and up to 71 ps on ``scan_out``,
while inputs stay within 8 ps. The note tells the chip to derate the
engine's cell arcs as its own. The views have no hold arc on ``scan_in``, ``core_rst_n`` and
``trst_n``, which no constraint gives a hold relation; the comparison lists
them and compares nothing there. ``make views-vs-flat-negative`` passed: the
comparison failed on a view with ``tx*_ready`` 25 ps off.

9 Hand-off
==========

``make handoff`` ran inside ``make signoff`` on this build. The committed
views under ``handoff/`` (LEF, integration constraints, pin table, GDS
checksum and the 24 chain files) equal the built ones: sign-off's rebuilt
check passed 28 of 28 items in the engine's whole run. The manifest names
commit b441b49 and run R14, and gives the GDS's plain SHA-256
(``e0c4f128...a392c``), the same in ``mup_engine_gds.sha256``. The
integration note and the test note are reissued with this build's figures:
clock arrival, budgets, the ``tx*_ready`` window, views against flat timing,
drop, power, chains and MBIST cycles. The test note's stuck-at section says
what is known: the unit figures of the trial run during R13, that the
coverage of the pipe and of the engine is not known, and why.

The chip needs the pipe's routed netlist and extraction as well for flat
timing (``build/mup_pipe/final.v`` and ``final.spef``, which the build
holds); ``make handoff`` does not yet copy them under ``build/handoff/``.

10 Release
==========

``make release`` ran at commit 65b226a, which adds to b441b49 only the
record of section 4 and the hand-off manifest, on the same build. Each
level ran whole again under the release bars, with nothing open, and
compared its figures with the record:

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mup_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  rebuilt      28 of 28 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mup_engine: 31 passed; not applicable: frozen, antenna, faults
  release: 0 of 2 levels failed

The two release runs took 87 minutes together, one after the
other, in ``build/signoff/release_mup_pipe`` and ``release_mup_engine``.

Both reports read ``"release": true``. Commit 65b226a is tagged ``v1.0``.
Tumen-MUP Engine Release 1.0 lists what is handed over, what
was run and the known limits.

11 Not run or open
==================

- Flat hold at FF on ``tx0_ready`` and ``tx1_ready`` misses by up to
  0.89 ps when both levels are read with sign-off's extraction (section 7);
  the project's flat check reads the flow's extraction (+1.4 ps). The
  integration note narrows the window to 0.9 ps to 342.3 ps. A layout fix
  would take hold delay from a setup margin of 2.7 to 3.0 ps on those pins,
  and was not tried.
- The views-against-flat check fails on the scan ports (18.7 ps, section 8).
- The stuck-at coverage of the pipe and of the engine is not known (test
  note, section 5.4).
- Mutants survive on arguments (pipe 24; engine 1, 11, 21, 29 and 98).
- ``make handoff`` does not copy the pipe's routed netlist and extraction,
  which flat timing at the chip needs.
- The one-beat stream is not analysed for power or drop, and the engine's
  MBIST figure takes the pipes at their workload power.
- A path row write under a one-beat stream holds two heads (specification,
  section 3.2).
