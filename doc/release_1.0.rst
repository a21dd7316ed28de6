================================
Tumen-MUP Engine Release 1.0
================================

1 Release
=========

Release 1.0 of ``mup_engine`` is the build of run R14: both levels laid out
at full size from one clean checkout, each judged whole by the sign-off
command, and the hand-off views written from that build. The release run
read commit 65b226a, by which the release is named. Its verdict lines:

::

  SIGNOFF PASS mup_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mup_engine: 31 passed; not applicable: frozen, antenna, faults

Both reports read ``"release": true``, and ``signoff/pending`` holds no row.

2 What is handed over
=====================

Under ``handoff/`` (committed) and ``build/handoff/`` (written by
``make handoff`` from the routed build, listed with sizes and SHA-256
checksums in ``handoff/manifest.txt``):

- ``mup_engine.lef``, the abstract: M1 to M7 blocked over the whole engine,
  the M8 and M9 supply straps as VDD and VSS pins;
- ``mup_engine_ss.lib``, ``mup_engine_tt.lib``, ``mup_engine_ff.lib``, the
  functional-mode timing views, each written in a session of its own corner;
- ``mup_engine.v``, the routed netlist of the top, and the pipe's routed
  netlist under ``build/mup_pipe/final.v``;
- ``mup_engine_ss.spef`` and ``mup_engine_ff.spef``, the routed extraction
  (one RC set, so one file under two names);
- ``mup_engine.gds``, written without dates, and its plain SHA-256 in
  ``mup_engine_gds.sha256``;
- ``mup_engine_integration.sdc``, the chip-side budgets of every port in
  every mode;
- ``mup_engine_pins.csv``, every signal pin with its edge, layer and centre;
- ``scan/chain_00.txt`` to ``chain_23.txt``, every engine chain in shift
  order from ``scan_in`` to ``scan_out``.

The documents that go with them: Tumen-MUP Engine Specification,
Tumen-MUP Engine Interface, Tumen-MUP Engine Integration Note, Tumen-MUP
Engine Test Note, Tumen-MUP Engine Design Review and the table update
protocol model, with run record R14 for the figures of this build.

3 What was run to sign it off
=============================

All on the one build of run R14:

- Layout of both levels from an empty build in a clean checkout of commit
  03cbdac (10 minutes), with the GDS of each level written without dates.
- ``make signoff`` in a clean checkout of commit b441b49, start to end: the
  layouts found up to date, ``make handoff``, the pipe's whole sign-off run
  (``SIGNOFF PASS mup_pipe: 28 passed``) and then the engine's
  (``SIGNOFF PASS mup_engine: 30 passed``), both with ``--record``, with
  nothing written to the pipe between them; then the MBIST drop runs of both
  levels, the level checks (flat timing in every mode at SS and FF, clock
  insertion and skew at SS and FF, SLVT share, utilization and aspect, GDS
  without dates), the gate-level scan, reset, MBIST, MBIST-fault and TAP
  runs, and the summed drop: ``signoff: 0 of 5 steps failed``.
- ``make release`` at commit 65b226a, which adds only the record and
  the hand-off manifest to b441b49: each level whole again under the release
  bars.

  ``SIGNOFF PASS mup_pipe: 29 passed`` and ``SIGNOFF PASS mup_engine: 31
  passed``, each with its figures equal to the record (``record``, 21 of
  21 items).

- CI (``.ci/run``) from a fresh clone of b441b49 with an empty environment:
  18 of 18 steps in 37.0 minutes.
- The project's analyses of the build: ``make views-vs-flat``,
  ``make ready-trace``, ``make boundary-timing`` and ``make gds-repeat``
  (run record R14, sections 2 and 6 to 8).

4 Known limits
==============

- **Flat hold at FF on tx*_ready.** The project's flat check reads +1.4 ps
  (``tx0_ready``, mbist) on the flow's extraction. With sign-off's
  extraction of both levels, flat timing misses by 0.89 ps on ``tx1_ready``
  and 0.03 ps on ``tx0_ready``; sign-off, which times the engine by the
  pipe's views, passes them by 3.4 ps. The chip must keep ``tx*_ready``
  0.9 ps to 342.3 ps after the reference clock arrival (Tumen-MUP Engine
  Integration Note, section 4.2), so at least 1 ps later than the
  integration constraints' minimum of 0 ps.
- **The tx*_ready window** leaves 2.3 ps of setup at SS; the chip's clock to
  the engine may not lead the traffic manager's by more.
- **Timing views.** They agree with flat timing within 10 ps on every port
  class but the scan ports (18.7 ps at SS on the latch-launched
  ``scan_out``), and only when the chip derates the engine's cell arcs by
  5% as it does its own: their clock-to-output arcs carry no derate. They
  hold the functional mode only; scan wiring is timed flat (integration
  note, section 4.3). Flat timing needs the pipe's routed netlist and
  extraction (``build/mup_pipe/final.v`` and ``final.spef``), which
  ``make handoff`` does not yet copy.
- **Stuck-at coverage of the pipe is not known**, nor the engine's: no
  deterministic ATPG tool was available, and the open generator finished
  only unit by unit (Tumen-MUP Engine Test Note, section 5.4).
- **Surviving mutants.** Sign-off's mutation check passes its bars (engine
  26 of 30 and 19 of 20 in control, pipe 29 of 30 and 20 of 20), and the
  survivors stand on arguments, not proofs: pipe 24 (a collar's bypass data
  in scan mode), engine 1, 11, 21 and 98 (run record R12) and 29 (run record
  R13, the write-back wait count).
- **Sign-off's own limits, as its notes state them:** the engine's
  equivalence check rests 228 of 34,768 compare points (the shadow macros'
  write data) on 20,000 random cycles; DRC ran on 342 of the engine's 1,710
  windows and 61 of the pipe's 304; the crossings ``scan_in`` and ``trst_n``
  are listed with a reason, not verified; power and drop are estimates
  (Liberty's macro power, activity without cell delays).
- **Power cases.** The engine's MBIST figure takes each pipe at its workload
  power; the one-beat stream (design review finding L4) is not analysed for
  power or drop; no mirrored engine is analysed for drop.
- **Throughput.** 3.0 Tb/s an engine with one lane a pipe, half of the
  two-lane plan (integration note, section 7).
- A path row write under a one-beat stream holds two heads (Tumen-MUP
  Engine Specification, section 3.2).
