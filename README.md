# Tumen-MUP engine

Tumen-MUP is the mobile user-plane interworking engine of a 12.8 Tb/s router
ASIC. It translates GTP-U tunnels to SRv6 and back at line rate: an uplink
packet loses its outer IP, UDP and GTP-U headers and gains IPv6 with a
one-segment routing header whose SID carries the session's locator and
argument, and a downlink packet takes the reverse path to IPv4 or IPv6 GTP-U.
Session tables with two hashed ways per direction, SEC-DED protected and
mirrored in a shadow at the top, are updated in band by configuration packets.
The engine is four instances of the pipe partition `mup_pipe` around the top
`mup_engine` (sequencer, session shadow, MBIST controller and TAP), in ASAP7
at 1.475 GHz (678 ps), with full scan.

![Engine layout](doc/images/engine_layout.png)

The picture shows the routed engine of run R11, 918.2 x 172.8 um, with the
four pipes and the top slot between `u_pipe1` and `u_pipe2`; the M8 and M9
supply straps, which cover the die, are left out, so the pipes show the
top's M7 supply grid over them. [The routed pipe](doc/images/pipe_layout.png)
is beside it; `make doc-images` makes both from the routed layouts.

The specification is [doc/plan.rst](doc/plan.rst), the ports and formats are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the table update protocol
model in [doc/protocol_model.rst](doc/protocol_model.rst). Layout runs are
recorded in [runs/](runs/index.rst).

## Status

Both levels are **signed off** by the sign-off command: its whole runs of
R11 end in SIGNOFF PASS for the pipe and for the engine. The project's own
flat timing and insertion checks still miss (below), so the engine is not
yet ready for release. Both levels are synthesized, placed, routed and
written to GDS at full size with one lane per pipe (the sizing decision is
in run record R01).

**RTL freeze** is declared from run R11 on, at the RTL of commit ed5b74f. A
later RTL change needs a reason from a report, a review or a failing test.
The outlines are fixed with it: the pipe 177.174 x 150.12 um (26,597 um2),
the engine 918.216 x 172.8 um (158,668 um2).

Closed: the specification, interface and review table, the protocol models,
the RTL and testbench, the constraints of every mode, synthesis, floorplan,
scan stitching, the clock trees, routing, the ECO stage, the power grid, GDS,
the pipe's hand-off views and CI. The pipe's whole sign-off run passed
(SIGNOFF PASS), and so did the engine's: setup +5.7 ps at SS, hold +5.9 ps,
static drop 1.55% on VDD and 1.47% on VSS against its 2.0% share, DRC, LVS,
crossings and gate-level runs clean. The project's own checks of skew through the
hierarchy, SLVT share, utilization and aspect, and the summed drop of both
levels pass, as do the gate-level scan, four-state reset, MBIST and TAP runs
on the routed netlists.

Open, each with its figure in `signoff/pending` (R11):

- Flat timing through the pipes misses setup by 12.5 ps at SS (`u_pipe0`'s
  `tx0_data` outputs behind three of the top's hold buffers) and hold by
  14.3 ps at FF (`tx3_ready` into `u_pipe3`'s transmit flops), where the
  pipes' timing views pass both. A top-level fix of `tx3_ready` has no room;
  it needs delay inside the pipe.
- Insertion delay through the hierarchy is 657.5 ps against 650 ps, at the
  top's latest registers, behind a root pad that the ECO keeps. Without the
  pad it was 643.1 ps, but sign-off's slack then missed by 2.6 ps (R11, build
  B).
- The flow's own timing of the final engine misses setup by 15.8 ps at SS
  (`u_pipe0`'s `tx0_data` outputs) and hold by 2.2 ps at FF, where sign-off
  passes both; CI's flow slack check reads this row.
- CI runs in three lanes side by side since R11 and has not yet been timed
  so; in one lane it took 101 minutes (R10), against an aim of 30.

The known weaknesses are listed in the specification's review table and in
the run records. The flow's own timing of the pipes' output ports is about
85 ps more pessimistic than sign-off's (`tx0_data[312]`: flow -15.8 ps,
sign-off +72.0 ps), and flat timing agrees with the flow there, so sign-off's
engine passes on those ports rest on the pipe's timing view. Flat timing
counts the port budgets from the mean over every register, the pipes' flops
included, and sign-off at the engine from the top's own registers. The flat
runs report 545 drivers without parasitics, not traced. Seven pipe and
four engine mutants survive. Crossings of `scan_in` and `trst_n` are listed with a reason and not verified by
sign-off. The engine's MBIST drop case takes each pipe at its workload
power, the only power sign-off gives a hardened block.

Table 1 gives each target of the requirements against the latest measured
figure and the run or check that produced it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 678 ps at SS, every mode | pipe +9.0 ps; engine +5.7 ps, by sign-off; flat -12.5 ps | R11 |
| Engine size | about 315,000 placed cells | 381,728 cells in the engine (4 pipes and the top) as routed | R11 |
| Cells per level | about 110,000 synthesized at most | pipe 61,964, top 23,732 | R11 |
| Transmit rate at peak load | at least 99% of beats per cycle | 99.22% | bench `workload`, R11 |
| Lane latency | at most 15 cycles | 15 | bench `workload`, R11 |
| MBIST length | under 25,000 cycles | 21,582 (upper bound, TAP polling), RTL and routed netlists | bench `mbist`, R11 |
| Partition utilization | 63%, aspect about 1.2:1 | 66.8% routed; aspect 1.18 | R11 |
| SLVT share | at most 32% of cells | 6.4% of the engine (pipe 5.7%, top 10.7%) | R11 |
| Insertion delay, skew | 650 ps, 120 ps through the hierarchy | 657.5 ps, 87.5 ps | R11 |
| Static IR drop | 3% at 1.25 times peak, 2.4% summed at the workload | pipe 0.38% (0.30% in MBIST); engine 1.55% VDD, 1.47% VSS (the same in MBIST); summed 1.93% (1.85% in MBIST) | R11 |
| Hold | met at SS and FF | pipe +13.6 ps; engine +5.9 ps by sign-off; flat -14.3 ps at FF | R11 |
| Scan | 16 chains a pipe, 8 at the top, within 2% | pipe 1,073 to 1,074 flops, top 1,211 to 1,212 | R04, R11 |
| Mutants | 26 of 30, and 14 of 20 in control | engine 27 and 19; pipe 28 and 15 | R11 |

Layout and sign-off figures of R11 come from the pipe as built from commit
ed5b74f (its sign-off figures the same as R10's) and the
engine as built from commit a634a5a (build A). The bench figures come from
sign-off's bench check in R11, on the RTL of commit ed5b74f. The scan chain
lengths of R04 are unchanged in R11's gate-level scan run.

## Building and testing

The tools the project needs are the sign-off command `signoff` and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), plus OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it), in three lanes side by side: function checks, layout then early constraint checks, and the checks of the routed layouts; in one lane, from a fresh clone of commit f237f09, it took 101 minutes (R10) |
| `make unit` | unit testbenches under `tests/unit` |
| `make bench` | the engine testbench runs in the four-state simulator |
| `make bench-verilator` | the same runs compiled, as sign-off runs them |
| `make synth` | synthesis of both levels |
| `make place-pipe abstract-pipe place-engine` | layout to placement and the pipe's views |
| `make signoff-function` | sign-off's lock, design and bench checks |
| `make signoff-early` | sign-off's constraint checks on the placed layouts |
| `make signoff` | both levels rebuilt, sign-off run whole on each and recorded, MBIST drop runs, the level checks, gate-level runs and summed drop |
| `make level-checks` | flat timing, clock hierarchy, SLVT share, utilization and aspect |
| `make level-checks-negative` | each level check and the summed drop run on a broken input |
| `make gate` | scan, four-state reset, MBIST and TAP runs on the routed netlists |
| `make model` | the Murphi protocol models (outside CI) |

Build results go to `build/`, which is never committed.
