===================================================================
Run R10: Spine Nets Renamed, First Whole Sign-off of Both Levels
===================================================================

1 What ran
==========

Both levels were built from an empty build folder (``make synth-pipe
final-pipe abstract-pipe synth-engine final-engine``, 15 minutes) on commit
c569e4d. A clean build of commit f237f09 in a fresh clone gave the same
pipe, file for file (netlist, DEF, SPEF, LEF and Liberty). The engine was
then built three more times:

- A: from the clock tree, with the spine's nets renamed (19f531a).
- B: from the floorplan, with the engine's hold margin at 4 ps and the ECO
  settings of 27de51b and 5312f7f.
- C: from synthesis, with the MBIST busy bit registered before its
  synchronizer (5088a78) and one pad at the root of the top's tree taken
  in the ECO stage (0550c09).

Sign-off ran whole on the pipe with ``--record`` (125 minutes, ``-j 6``)
and on engine C with ``--record`` (``-j 10``), and its slack check alone on
the first engine build and on A and B. The MBIST drop runs (``make
mbist-drop``), the level checks, the gate-level runs, the routed checks and
the equivalence check ran on engine C.

2 Cause of the R09 miss
=======================

R09 put the engine's miss down to sign-off's extraction of the spine. The
two extractions agree within 1% net by net (``clock_spine_3``: 1,131 against
1,139 ohm, 8.7 against 8.1 fF). The difference was in the reading. Each
spine net carried the name of the buffer that drives it, and sign-off's
parasitics reader took the net's inner nodes for pins of that buffer:

::

  [WARNING STA-1652] .../parasitics/SS.spef line 849281, pin clock_spine_7:20 not found.

All thirteen segments were then timed with pin load alone, 12 ps a stage
instead of 21. With the nets named ``clock_spine_net_N``, sign-off reads
8.8 fF and 21 ps a stage, as the flow does. The gate-level simulator had
warned of the same names, and its summary line after the bench's verdict
failed the gate-level MBIST run in CI; the runs now read the bench's last
verdict line (2d98cb2).

The misses left after the renaming were input paths into ``u_pipe3`` and
``u_pipe2``, each with top-level hold cells before the pipe's own input hold
buffers (``rx3_data[186]``: an HB1xp67 and an input buffer sized to HB3xp67,
123 ps together, after 270 ps of outside delay). Flow and sign-off agree on
hold at the top within about 2 ps, so the engine's hold margin came down
from 10 to 4 ps.

3 Results
=========

Table 1 compares the engine by sign-off's slack check.

.. table:: Table 1. Engine slack by sign-off

   ==================  =================  ================  ================  ====================
   Item                R09                A                 B                 C (whole run)
   ==================  =================  ================  ================  ====================
   Setup, SS           -113 ps, 950 ends  -6.2 ps, 25 ends  -0.3 ps, 1 end    -11.7 ps, 1 end
   Setup, TT           -7 ps              met               +77.8 ps          +71.6 ps
   Hold, FF            -20 ps, 28 ends    +8.2 ps           +3.9 ps           +8.5 ps
   Output hold, FF     -11 ps, 616 ends   met               +44.4 ps          +46.7 ps
   ==================  =================  ================  ================  ====================

In C the one miss is ``tx3_ready`` into ``u_pipe3/tx0_ready`` in func,
capture and mbist. Routing and the ECO's rerouting were clean in every
build. The ECO's setup repair stops on the pipes' output ports, which the
flow times about 90 ps worse than sign-off (C: flow -16.4 ps at
``tx3_mty[4]``, sign-off +78 ps on the same port in B); the router's
settings in ``tools/eco_hook.tcl`` did not move it.

The pipe's whole run passed every check except ``record``, which failed only
because the pending list still held a row for it:

::

  PASS  slack        72 of 72 items passed, 2675 s
  PASS  ir           2 of 2 items passed, 2867 s
  PASS  drc          3 of 3 items passed, 3414 s
  PASS  mutants      2 of 2 items passed, 3651 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row mup_pipe:record: remove the row

It wrote the pipe's figures to ``runs/signoff.csv``: setup +9.0 ps, hold
+13.6 ps, 73.3 mW, drop 0.378% against its 0.4% share, coverage 99.8% of
lines and 99.5% of branches, mutants 93.3% and 75.0% in control. The MBIST
drop run gave the pipe 62.4 mW and 0.305% over the march (1,610 to
16,852 ns of the bench's run).

The engine's whole run (C) found, beside the slack miss:

::

  fail drop/VDD: 10.027 % (at most 2), 70.2 mV at u_pipe0 (98.955, 86.232)
  fail drop/VSS: 8.214 % (at most 2), 57.5 mV at u_pipe2 (632.907, 85.848)
  fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: mup_table_ctrl.sv:163: Assertion failed

The engine's run took 108 minutes. Equivalence, the RTL check, structure,
crossings, placement, macros, grid, routing, antenna, power, DRC, LVS,
corners, parasitics, clocks and electrical failed only on rows of the pending
list that had stood for the unrun checks; those rows are removed. Coverage is
99.5% of lines and 98.5% of branches, mutants 90.0% and 95.0% in control, and
power 317.4 mW. The level check waits for the pipe's run:

::

  fail mup_pipe: build/signoff/mup_pipe/report.json says FAIL, but changed since: rtl/top/mup_test_bus.sv

The summed drop (``make summed-drop``) is 10.4% at the workload and 10.3% in
MBIST, against 2.4%.

- Drop. Sign-off draws each pipe's current at the pipe's centre on M1
  (``ir/VDD.voltage.csv``), where the drop is worst, and the top's own cells
  see 7.5% in the north strip, 7.2% in the south strip and 5.3% in the slot.
  The MBIST case gives 10.0% at 315.9 mW. The cause has not been traced.
- Gate-level runs. With the pipes simulated as RTL, the assertion in
  ``mup_table_ctrl`` is evaluated from the first cycle of a random start,
  since its ``disable iff`` takes a random ``rst_n`` of 1 as out of reset.
  The pipe's own gate-level runs, on its netlist, pass.
- Crossings. The first engine run found 96 unlisted crossings. The busy bit
  of the MBIST controller, an OR of its run flag and drain counter, went
  straight into the status synchronizer into ``tck``; it is now registered
  first. The other crossings are listed with their reasons.

Own checks on engine C:

::

  PASS  insertion delay 617.8 ps through the hierarchy (at most 650 ps)
  PASS  skew 58.3 ps through the hierarchy (at most 120 ps)
  PASS  SLVT 6.7% of 385475 cells in the engine, 4 x mup_pipe + 1 x mup_engine (at most 32%)
  PASS  utilization 66.8% of 18343 um2 free core in mup_pipe (target 63% within 5 points)
  FAIL  setup slack -21.2 ps in func at SS (at least 0)
  FAIL  hold slack -6.6 ps in func at FF (at least 0)
  GATE scan PASS, GATE reset PASS, GATE mbist PASS (21,582 cycles), GATE tap PASS

Flat timing misses where the pipe's Liberty view passes: the worst setup
paths run from ``rx3_data`` through top-level and pipe hold cells into
``u_pipe3``, whose clock pin arrives at 312 ps against 297 to 306 ps at the
others'. The flat runs report 373 drivers without parasitics, which has not
been traced. ``make level-checks-negative`` saw every level check fail on
limits no layout meets, and the summed drop fail on a report without a drop
figure and on a limit of 0.001%.

4 What follows
==============

- Trace the engine's drop: where sign-off injects the pipes' current, and
  the path from the bumps to the strips' rails.
- Gate the pipe's assertions on a reset having been seen, so that random
  starts are not judged.
- Close ``tx3_ready`` into ``u_pipe3`` and the flat misses: bring
  ``u_pipe3``'s clock pin level with the other pipes', and keep the top's
  hold cells off inputs that the pipe already pads.
- Repeat the pipe's whole run without the stale row, then the engine's.
