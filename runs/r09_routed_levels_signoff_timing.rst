==========================================================
Run R09: Both Levels Routed to GDS, Engine Sign-off Timing
==========================================================

1 What ran
==========

From a clean build folder, ``make synth-pipe final-pipe abstract-pipe
synth-engine final-engine`` on the commit after c742503 that adds the
engine's clock spine (53ba498): synthesis, floorplan, placement, clock tree,
global and detailed routing, fill, the ECO stage and GDS at both levels, and
the pipe's LEF and one Liberty view a corner. On the routed engine, sign-off
ran its slack check alone (``signoff run signoff/mup_engine.toml --only
slack``). No whole sign-off run of either level was made on this build, and
the project's own level checks and gate-level runs were not run on it.

2 Results
=========

Layout:

- Pipe: global route overflow 69 tracks on 68 gcell edges, detailed route
  with 0 violations before and after the ECO stage, 0 antenna violations.
- Engine: detailed route with 0 violations before and after the ECO stage.
  The ECO's clock rebalance took one pad off the taps of ``u_pipe0`` to
  ``u_pipe2``; by the flow's extraction the pipes' flops then stood at
  576.3, 568.3, 567.3 and 583.5 ps against 562.2 ps at the top's registers.
- The engine ECO's setup repair was taken back (worst -32.5 ps at its end):
  it timed the port budgets against a reference register chosen before the
  extraction was read (section 3).

Sign-off slack check of the engine (lines of its report):

::

  fail setup/func/SS: -0.11293 ns (at least 0), rx3_data[55] to u_pipe3/rx0_data[55]; 950 of 22476 endpoints miss
  fail setup/func/TT: -0.007008 ns (at least 0), tx3_ready to u_pipe3/tx0_ready; 1 of 22476 endpoints miss
  fail hold/func/FF: -0.020186 ns (at least 0), u_pipe2/cfg_req_last to u_sequencer.u_receiver2.word_last$_DFF_P_/D; 28 of 22376 endpoints miss
  fail output_hold/func/FF: -0.010863 ns (at least 0), u_pipe3/tx0_data[431] to tx3_data[431]; 616 of 2345 endpoints miss
  fail hold/shift/FF: -0.020186 ns (at least 0), u_pipe2/cfg_req_last to u_sequencer.u_receiver2.word_last$_DFF_P_/D; 28 of 20136 endpoints miss
  OPEN  slack        71 of 84 items passed, 653 s

Capture and mbist show the same setup and hold misses as func.

3 Diagnosis
===========

- Spine delay. In sign-off's path from ``rx3_data[55]``, the thirteen spine
  stages to ``u_pipe3``'s clock pin take 12 to 15 ps each, and the pin sees
  the clock at 182 ps. The flow's extraction of the same routed spine gives
  each stage 21 to 23 ps and the pin 292 ps. Each spine segment is a 70 um
  net with a double-width rule; sign-off's extraction shows about 820 ohm
  and 6.9 fF on such a net, and its driver sees 1.8 fF against 8.9 fF in the
  flow. The pads were set against the flow's figure, so by sign-off's the
  pipes' flops lead the top's registers by up to about 110 ps (``u_pipe3``
  has no pads), and inputs into the pipes miss setup while the pipes'
  outputs miss hold.
- Reference register. The port budgets take their reference register from
  the clock arrivals when the SDC is read. The flow's timing report and the
  ECO read the SDC before the extraction, so they took a register at 512 ps
  where sign-off takes one at 610 ps. Read after the extraction, the
  report's worst setup went from -22.0 to -15.6 ps on the same layout. The
  report, the ECO and the pipe abstract now read the extraction first and
  again after the SDC; the ECO and the abstract with this order have not
  been run yet.

4 What follows
==============

- Set the spine's pads by sign-off's extraction of the routed spine, or
  bring the flow's clock-net resistance and capacitance on the spine's
  layers to it, and run the ECO with the new read order.
- Then the whole sign-off of the pipe with ``--record``, then of the
  engine, the level checks, the gate-level runs on the routed netlists and
  the MBIST drop case.
