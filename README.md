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

The picture shows the routed engine of run R10, 918.2 x 172.8 um, with the
four pipes and the top slot between `u_pipe1` and `u_pipe2`, and
[the routed pipe](doc/images/pipe_layout.png); `make doc-images` makes both
from the routed layouts.

The specification is [doc/plan.rst](doc/plan.rst), the ports and formats are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the table update protocol
model in [doc/protocol_model.rst](doc/protocol_model.rst). Layout runs are
recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. Both levels are synthesized, placed, routed
and written to GDS at full size with one lane per pipe (the sizing decision
is in run record R01), and sign-off has run whole on each level (R10).

Closed: the specification, interface and review table, the protocol models,
the RTL and testbench, the constraints of every mode, synthesis, floorplan,
scan stitching, the clock trees, routing, the ECO stage, GDS, the pipe's
hand-off views and CI. The pipe passes every sign-off check; its whole run
failed only on a stale row of the pending list, which is removed. The top's
RTL, which the pipe's bench reads, has changed since, and the run has not
been repeated. The project's own checks of insertion delay and skew through
the hierarchy, SLVT share, utilization and aspect pass, as do the gate-level
scan, four-state reset, MBIST and TAP runs on the routed netlists.

Open, each with its figure in `signoff/pending` (R10):

- Engine setup at SS misses by 11.7 ps on one port path (`tx3_ready` into
  `u_pipe3`) in func, capture and mbist.
- Engine static drop is 10.0% on VDD and 8.2% on VSS at the workload, against
  a 2.0% share, and the summed drop of both levels (10.4%) fails with it. Sign-off
  draws each pipe's current at the pipe's centre, where the drop is worst,
  and the top's own cells in the strips see 7.2 to 7.5%; the cause is not yet
  traced.
- Engine gate-level runs fail from random start states on an assertion in the
  pipe's RTL (`mup_table_ctrl`) that acts before reset has been seen.
- Flat timing through the pipes misses setup by 21.2 ps at SS and hold by
  6.6 ps at FF (`u_pipe3`'s clock pin arrives 6 to 16 ps after the others').
- The engine's level check waits for a passing whole run of the pipe.
- RTL freeze is not declared.

The known weaknesses are listed in the specification's review table and in
the run records. The flow's own timing of the pipes' output ports is about
90 ps more pessimistic than sign-off's, so the ECO's setup repair works on
paths that sign-off passes. Seven pipe and four engine mutants survive.
Crossings of `scan_in` and `trst_n` are listed with a reason and not verified
by sign-off.

Table 1 gives each target of the requirements against the latest measured
figure and the run or check that produced it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 678 ps at SS, every mode | pipe +9.0 ps; engine -11.7 ps (one port path), by sign-off; flat -21.2 ps | R10 |
| Engine size | about 315,000 placed cells | 385,475 cells in the engine (4 pipes and the top) as routed | R10 |
| Cells per level | about 110,000 synthesized at most | pipe 61,964, top 23,725 | R10 |
| Transmit rate at peak load | at least 99% of beats per cycle | 99.22% | bench `workload` |
| Lane latency | at most 15 cycles | 15 | bench `workload` |
| MBIST length | under 25,000 cycles | 21,582 (upper bound, TAP polling), RTL and routed netlists | bench `mbist`, R10 |
| Partition utilization | 63%, aspect about 1.2:1 | 66.8% routed; aspect 1.18 | R10 |
| SLVT share | at most 32% of cells | 6.7% of the engine (pipe 5.7%, top 12.2%) | R10 |
| Insertion delay, skew | 650 ps, 120 ps through the hierarchy | 617.8 ps, 58.3 ps | R10 |
| Static IR drop | 3% at 1.25 times peak, 2.4% summed at the workload | pipe 0.38% (0.31% in MBIST); engine 10.0% (10.0% in MBIST) | R10 |
| Hold | met at SS and FF | pipe +13.6 ps; engine +8.5 ps by sign-off; flat -6.6 ps at FF | R10 |
| Scan | 16 chains a pipe, 8 at the top, within 2% | pipe 1,073 to 1,074 flops, top 1,211 to 1,212 | R04, R10 |
| Mutants | 26 of 30, and 14 of 20 in control | engine 27 and 19; pipe 28 and 15 | R10 |

Layout and sign-off figures of R10 come from the pipe as built from commit
c569e4d and the engine as built from commit 0550c09; the scan chain lengths
of R04 are unchanged in R10's gate-level scan run. The bench figures come from
sign-off's bench check in R10, on the RTL of commit 5088a78.

## Building and testing

The tools the project needs are the sign-off command `signoff` and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), plus OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it); from a fresh clone of commit f237f09 it passed in 101 minutes on 15 cores shared with a sign-off run, 47 of them in `signoff-early` |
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
