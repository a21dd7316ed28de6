=====================================================================
Run R11: Engine Grid Rebuilt, Pipe Signed Off, RTL Freeze
=====================================================================

1 What ran
==========

The pipe's RTL checks were gated on a reset having been seen (5285861,
ed5b74f). They sit under ``MUP_CHECKS``, which only the benches define, so
synthesis reads none of them: the pipe's netlist stayed the same, file for
file. The pipe was laid out again from it, since its layout inputs had
changed since R10 (6 minutes), and came out with R10's figures.

Sign-off ran whole on the pipe with ``--record`` (-j 6, 01:57 to 03:53).
On the engine it ran its gate-level check alone on R10's netlists with the
gated checks, its power, drop and slack checks alone on build A below while
the pipe's run was still going, its slack check alone on build B, and then
the whole run on A with ``--record`` (-j 10). The MBIST drop runs, the level
checks and the gate-level runs ran on A.

A clean build of commit 339d046 in a fresh clone, with an empty
environment (``make synth-pipe final-pipe abstract-pipe synth-engine
final-engine``, 24 minutes), gave both levels' netlists, DEF, SPEF and SDC
and the pipe's LEF and Liberty file for file the same as the signed-off
ones; the GDS files differ only in the dates of their library and structure
records.

Engine builds, each from synthesis:

- A: the new grid (dbd0104), the ECO's setup repair held to the flow's
  cells (f68e9ab); built twice, the second time (a634a5a) file for file the
  same as the first.
- B: as A, with the top's root pad tried only where a pipe stands more than
  a pad from the registers (cecfee6, reverted by a634a5a).

2 Engine drop
=============

R10's drop (10.0% on VDD) was traced in ``ir/VDD.current.csv``: sign-off
enters each pipe's current at the middle of each of its 34 M6 supply pins
(34 segments start at x = 98.955 um for ``u_pipe0``, 1.9 to 3.5 mA each),
and the current then ran along an M6 pin of 1.3 ohm/um to the nearest M7
strap, 2.2 um away, and on through M7 to M9 straps of 1.6 um every 25 um,
0.4 ohm a square, to the bumps. The top's own cells saw 7.2 to 7.5%, so the
M8 and M9 mesh alone was already far over the 2.0% share.

Grid variants were compared on R10's routed database with the analysis
sign-off runs (the same solver, resistances, instance powers and bump
points, the grid replaced by pdngen), on VDD:

.. table:: Table 1. Grid variants on R10's database, VDD

   ========================================================  ======  ==============  ============
   Grid                                                      Drop    Pipes           Strips
   ========================================================  ======  ==============  ============
   R10: M8, M9 1.6 um every 25 um; M7 every 10.8 um          10.03%  to 10.03%       7.2 to 7.5%
   M8, M9 1.8 um, VDD and VSS every 2.8 um                   2.78%   2.11 to 2.78%   1.25, 1.42%
   and M7 everywhere every 2.688 um                          2.00%   0.74 to 2.00%   1.25, 1.30%
   M8, M9 as above; pipe grid M7 every 2.688 um, centred     1.75%   0.74 to 1.75%   1.25, 1.28%
   as above, top's M7 every 5.4 um                           1.75%   0.74 to 1.75%   1.26, 1.28%
   M8, M9 as above; pipe grid M7 every 1.344 um, centred     1.56%   0.64 to 1.56%   1.16, 1.15%
   ========================================================  ======  ==============  ============

The last is the engine's grid now (``flow/mup_engine/pdn.tcl``): a VDD strap
of each pipe's own M7 grid lies on the pipe's centre line, the VSS strap
0.672 um east of it. The top routes no signal on M7 over the pipes, so the
dense M7 there costs no tracks; in the strips M7 stays every 10.8 um. On
build A the same analysis, with the pipes' 73.3 mW each, gave 1.56% on VDD
and 1.49% on VSS. Sign-off's drop check run alone on A gave 0.93% and 0.92%,
but without the pipes' current, since the pipe's report was being rewritten
by its own run at the time (power 24.4 mW).

3 Engine slack
==============

In R10 the ECO's repair had turned ``tx3_ready``'s input buffer, a BUFx2
after routing, into an HB1xp67 delay cell (28 ps at FF, 57 ps at SS), which
cost the setup miss of 11.7 ps. The ECO ran with no barred cells. Its setup
repair now keeps to the flow's list, and its hold repair may still use the
HB delay cells.

.. table:: Table 2. Engine slack by sign-off

   =====================  =================  ==========================================
   Item                   A                  B
   =====================  =================  ==========================================
   Setup, SS              +5.7 ps            -2.6 ps, tx2_ready into u_pipe2/tx0_ready
   Hold, FF               +5.9 ps            -0.03 ps, tx3_ready into u_pipe3/tx0_ready
   Insertion, flat        657.5 ps           643.1 ps
   =====================  =================  ==========================================

B was meant to bring the insertion through the hierarchy under its 650 ps
limit: in A the ECO keeps a root pad for the top's tree that narrows the
pipes' distance from the top's registers by 0.1 ps (10.1 to 10.0 ps) and
delays every top register by 15 ps. Without it sign-off missed by 2.6 ps on
the transmit ready inputs, so A stands and the insertion miss is listed.

4 Results
=========

The pipe's whole run passed:

::

  PASS  slack        72 of 72 items passed, 2196 s
  PASS  ir           2 of 2 items passed, 2577 s
  PASS  mutants      2 of 2 items passed, 4032 s
  SIGNOFF PASS mup_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are R10's (setup +9.0 ps, hold +13.6 ps, 73.3 mW, drop 0.378%,
coverage 99.8% and 99.5%, mutants 93.3% and 75.0% in control); the record
added only the bench's MBIST window. The MBIST drop run gave the pipe
62.4 mW and again under its share.

The engine's whole run on A (-j 10, 03:55 to 05:27) passed:

::

  PASS  slack        84 of 84 items passed, 982 s
  PASS  gatesim      22 of 22 items passed, 1118 s
  PASS  ir           2 of 2 items passed, 1773 s
  PASS  mutants      2 of 2 items passed, 4247 s
  PASS  drc          3 of 3 items passed, 5280 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the engine's figures to ``runs/signoff.csv``: setup +5.7 ps at SS
(func and capture; +6.1 ps in mbist), TT +72.4 ps, hold +5.9 ps, power
317.6 mW, drop 1.55% on VDD (10.9 mV) and 1.47% on VSS against 2.0%,
coverage 99.5% of lines and 98.5% of branches, mutants 90.0% and 95.0% in
control. The DRC deck ran on 332 of the die's 1,656 windows, as sign-off
draws them, and its 892,327 markers lie in the 16 rules that stock blocks
break too. The MBIST drop run gave 316.1 mW and the same 1.55% and 1.47%;
sign-off takes each pipe there at its workload power, 73.3 mW, since it
gives a hardened block its own run's power alone.

Own checks on A:

::

  FAIL  insertion delay 657.5 ps through the hierarchy (at most 650 ps)
  PASS  skew 87.5 ps through the hierarchy (at most 120 ps)
  PASS  SLVT 6.4% of 381728 cells in the engine, 4 x mup_pipe + 1 x mup_engine (at most 32%)
  PASS  utilization 66.8% of 18343 um2 free core in mup_pipe (target 63% within 5 points)
  PASS  outline 918.2 x 172.8 um, aspect 5.31 in mup_engine (target 5.0 within 15%)
  FAIL  setup slack -12.5 ps in func at SS (at least 0)
  FAIL  hold slack -14.3 ps in func at FF (at least 0)
  GATE scan PASS, GATE reset PASS, GATE mbist PASS (21,582 cycles), GATE mbist_fault PASS (3 seeds), GATE tap PASS

The summed drop (``make summed-drop``) is 1.930% at the workload and 1.854%
in MBIST, against 2.4%.

The flow's own timing of the final stage misses setup by 15.8 ps at SS on
``u_pipe0``'s ``tx0_data`` outputs (sign-off: +72.0 ps on ``tx0_data[312]``)
and hold by 2.2 ps at FF, where sign-off passes both; the pending list names
it for CI's flow slack check.

Flat timing misses where the pipes' timing views pass. Setup at SS fails on
``u_pipe0``'s ``tx0_data`` outputs, each behind three BUFx2 hold buffers of
the top (about 100 ps at SS) that the flow's hold repair added against the
output's zero minimum delay. Hold at FF fails on ``tx3_ready`` into
``u_pipe3``'s transmit flops: the pipe's own path from the pin to those flops
is 56 ps at FF against a clock that reaches them 67 ps after the budgets'
reference. Flat timing counts the budgets from the mean over every register,
the pipes' flops included, and the engine's sign-off from the top's own
registers. A top-level fix for ``tx3_ready`` has no room: the 14.3 ps of
delay that flat hold asks at FF is about 30 ps at SS, and sign-off's setup
slack on that port is +18.0 ps. The flat runs report 545 drivers without
parasitics, which has not been traced.

5 What follows
==============

- ``tx*_ready`` into the pipes: delay inside the pipe on the path to the
  transmit flops, so that the top's window opens, which needs the pipe laid
  out and signed off again.
- The top's tree: bound its skew (87.5 ps through the hierarchy now), so
  that the latest register comes under 650 ps without the root pad rule's
  trade.
- The top's hold buffers on the pipes' transmit outputs: fewer where the
  fast view leaves hold margin.
- Time CI in its three lanes from a fresh clone.
