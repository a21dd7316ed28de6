================================
Tumen-MUP Engine Release 1.1
================================

1 Release
=========

Release 1.1 of ``mup_engine`` is commit 3a3213b, the build of run R15:
both levels laid out at full size from an empty build in a clean checkout,
each judged whole by the sign-off command, and the hand-off views written
from that build and committed at 1b58a65. The commits after 1b58a65 change
tests and documents only. Release 1.1 changes the layout, not the RTL, which
is the freeze of commit 23adfad as in release 1.0 (commit 65b226a). Both
levels give SIGNOFF PASS on that build (``mup_pipe``: 28 passed;
``mup_engine``: 30 passed) and under sign-off's release bars at 3a3213b
(29 and 31 passed), and every own check of ``make signoff`` passes on it.

2 What changed since 1.0
========================

- **Extraction.** Every stage that times a routed level, the ECO stage, the
  pipe's views, the hand-off views and flat timing, reads OpenROAD's
  extraction of the level's DEF, which equals sign-off's line for line. The
  router's own extraction, which 1.0 used, read 8% more capacitance and put
  the top's clock tree about 7 ps early.
- **Clock balance.** The top's registers are balanced to the pipes' mean
  flop arrival, with the offset of that mean from the view's tree paths
  written beside the views, and the pads at the root of the top's tree are
  sized to it. The budgets' origin with the pipes' views and flat now lies
  1.3 ps apart at SS, against 9.7 ps.
- **tx*_ready.** The ECO leaves one buffer on each port and sizes it, with
  the pipe's clock tap, for the widest window. Every pin holds at least
  +2.46 ps of setup and +3.48 ps of hold in every mode, by sign-off's timer
  and flat (1.0: flat hold -0.89 ps). The pipe's transmit outputs are
  repaired in layout against 425 ps.
- **Spare cells.** 12 groups in each pipe and 40 at the top, 1,936 cells
  in the engine, each group 21 cells and a tie cell within 50 um of every
  row point (Tumen-MUP Engine Specification, section 8.5).
- **Hand-off.** The integration constraints derate the engine's instance
  where it is read as its view, since the view writer leaves the derate out
  of the output arcs (Tumen-MUP Engine Integration Note, section 4.4), and
  the hand-off adds the pipe's routed netlist and extraction
  (``mup_pipe.v``, ``mup_pipe.spef``) for the chip's flat timing.
- **Gate-level runs.** The simulation copies of the routed netlists leave
  out every idle spare group, whose pins are all on its tie net. With the
  tied spare flops in place the scan run took 390 s against 4.35 s, which had
  put CI over 30 minutes. A group with a cell in use stays whole.

3 What was run
==============

All on the one build of run R15:

- ``make signoff`` in a clean checkout of commit 85c9734, start to end from
  an empty build: synthesis and layout of both levels, ``make handoff``, the
  pipe's whole run (``SIGNOFF PASS mup_pipe: 28 passed``), the engine's
  whole run, which failed ``rebuilt`` on R14's committed views, then the
  MBIST drop runs, the level checks, the gate-level runs and the summed
  drop. The own checks all passed: flat setup +3.0 ps at SS and hold
  +3.5 ps at FF with sign-off's extraction of both levels, insertion and
  skew 586.1 / 33.0 ps at SS, summed drop 2.001% (limit 2.4%), and the
  gate-level runs.
- The engine's whole run again at commit 1b58a65, which adds the hand-off
  views of this build to 85c9734, with ``--record``. ``SIGNOFF PASS mup_engine: 30 passed`` (``rebuilt`` 28 of 28,
  setup +2.5 ps, hold +6.5 ps).
- ``make ready-trace`` and ``make boundary-timing`` on a build of the same
  layout inputs, whose DEFs equal R15's byte for byte (run record R15,
  sections 4 and 8).

- ``make views-vs-flat`` and its negative case on this build: every class
  within 10 ps but the scan ports (19.0 ps at SS). ``make
  level-checks-negative``: each of the ten level checks fails on its broken
  input, after the flat check's case was made to cut a net with a cell
  driver (commit d6c3bec), since with OpenROAD's extraction the first
  loaded net of the pipe is a port net, which flat timing annotates from the
  engine's side.

- ``make release`` at commit 3a3213b, on the same build, each level into its
  own folder:

  ::

    PASS  rebuilt      28 of 28 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mup_engine: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mup_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Both reports carry ``"release": true``; ``release: 0 of 2 levels failed``
  in 93.8 minutes.
- CI (``.ci/run``) from a fresh clone of 3a3213b with an empty environment
  and the machine otherwise idle: 19 of 19 steps passed in 23.0 minutes, the engine's early check (874 s) the longest step.

4 Known limits
==============

- **Views against flat timing.** On ``tx*_ready`` the two readings differ by
  up to 1.4 ps of setup and 3.6 ps of hold, since each counts the budget
  from the register nearest its own mean clock arrival, and those registers'
  derate spreads differ; on ``rx*_data`` in mbist by 5.2 ps; on the output
  classes by 14 to 66 ps, where the timers place an output budget's
  reference differently. Every reading passes every class.
- **Timing views.** Their clock-to-output arcs carry no derate, which the
  integration constraints apply. With them the views agree with flat
  timing within 7.9 ps on every port class but the scan ports, which differ
  by 19.0 ps at SS, so scan wiring is timed flat (integration note, sections
  4.3 and 4.4; run record R15, section 10).
- **Stuck-at coverage** of the pipe and of the engine is not known
  (Tumen-MUP Engine Test Note, section 5.4).
- **Surviving mutants** stand on arguments: pipe 24, engine 1, 11, 21, 29 and
  98.
- **Sign-off's own limits**, as its notes state them: the engine's
  equivalence check rests 224 of 34,768 compare points (registers of the
  sequencer and the shadow's read response) and the pipe's 322 of 54,703 on
  20,000 random cycles;
  DRC ran on a random sample of windows; the crossings ``scan_in`` and
  ``trst_n`` are listed with a reason, not verified; power and drop are
  estimates.
- **Power cases.** The engine's MBIST figure takes each pipe at its workload
  power; the one-beat stream is not analysed for power or drop.
- **Throughput.** 3.0 Tb/s an engine with one lane a pipe.
