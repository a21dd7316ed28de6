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

The picture shows the routed engine of run R13, 945.9 x 172.8 um, with the
four pipes and the top slot between `u_pipe1` and `u_pipe2`; the M8 and M9
supply straps are left out. [The routed pipe](doc/images/pipe_layout.png) is
beside it; `make doc-images` makes both from the routed layouts.

The specification is [doc/plan.rst](doc/plan.rst), the ports and formats are
in [doc/interface.rst](doc/interface.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst) and [doc/test.rst](doc/test.rst),
the review findings in
[doc/design_review.rst](doc/design_review.rst), and the table update protocol
model in [doc/protocol_model.rst](doc/protocol_model.rst). Layout runs are
recorded in [runs/](runs/index.rst).

## Status

The engine is **not signed off**. Run R13 laid both levels out again and ran
sign-off whole on each: the pipe gives SIGNOFF PASS, and the engine SIGNOFF
FAIL on two items, setup 1.0 ps short on one endpoint (`tx3_ready`) and the
levels check, because the pipe's GDS was written again after its run. Both
levels are routed to GDS at full size with one lane per pipe (the sizing
decision is in run record R01).

The RTL is frozen at commit 23adfad (run R13), which fixed the two faults of
review rows C7 and C8 and the table write's admission hold. The figures
below come from the layout built at commit ea574f4 (the pipe at 7aceb23,
and again at 132225b with the same DEF, netlist and extraction) and from the
sign-off runs of commit 132225b recorded in `runs/signoff.csv`. Later commits
change documents and the pending list, and commit 0c0f69c the `tx3_ready`
input buffer, which this build does not carry.

Closed in R13: the transmit rate (review row C7) and one write-back entry per
macro (row C8), the pipe's drop, via resistance in the flow's extraction, the
pipe's whole sign-off (SIGNOFF PASS), every own check of the layout, and CI
from a fresh clone in 39 minutes.

Open (the first two stand in `signoff/pending` with their figures, R13):

- Engine setup -1.0 ps at SS on `tx3_ready` into `u_pipe3` (one endpoint,
  func, capture and mbist). Commit 0c0f69c gives that pin a BUFx3_SL input
  buffer, with which sign-off's slack check passes on a copy of the build
  (+2.3 ps); the build here predates it, and the engine's whole run on it is
  the next step.
- Engine levels check: the pipe's GDS was written again (new date, same DEF,
  netlist and extraction) after the pipe's whole run, so no pipe run has
  judged that file.
- The stuck-at coverage of the pipe is not known: the test generator
  finished on nine units one at a time (test note, section 5.4).
- The integration note still gives the figures of runs R11 and R12, and the
  engine's timing views have not been timed against flat timing.

Engine mutant 29 survives on an argument in run record R13, beside four of
R12's. Flat hold at FF has 1.4 ps of margin.

Table 1 gives each target of the requirements against the latest measured
figure and the run or check that produced it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 678 ps at SS, every mode | pipe +13.8 ps; engine -1.0 ps (one endpoint) by sign-off; flat +7.1 ps | R13 |
| Engine size | about 315,000 placed cells | 383,122 cells in the engine (4 pipes and the top) as routed | R13 |
| Cells per level | about 110,000 synthesized at most | pipe 64,789, top 23,732 | R13 |
| Transmit rate at peak load | at least 99% of beats per cycle | 99.22% | bench `workload`, R13 |
| Lane latency | at most 15 cycles | 14 | bench `workload`, R13 |
| MBIST length | under 25,000 cycles | 21,582 (upper bound, TAP polling), RTL and routed netlists | bench `mbist`, R13 gate-level run |
| Partition utilization | 63%, aspect about 1.2:1 | 62.9% routed; aspect 1.23 | R13 |
| SLVT share | at most 32% of cells | 8.6% of the engine (pipe 7.9%, top 12.1%) | R13 |
| Insertion delay, skew | 650 ps, 120 ps through the hierarchy | 577.5 ps, 43.3 ps at SS; 395.7 ps, 31.7 ps at FF | R13 |
| Static IR drop | 3% at 1.25 times peak, 2.4% summed at the workload | pipe 0.20% (0.20% in MBIST); engine 0.76% (0.77% in MBIST); sum 0.96% (0.97% in MBIST) | R13 |
| Hold | met at SS and FF | pipe +4.9 ps; engine +3.4 ps by sign-off; flat +1.4 ps at FF | R13 |
| Scan | 16 chains a pipe, 8 at the top, within 2% | pipe 1,108 to 1,109 flops, top 1,211 to 1,212 | R13 gate-level run |
| Mutants | 26 of 30, and 14 of 20 in control | engine 26 and 19; pipe 29 and 20 | R13 |

## Building and testing

The tools the project needs are the sign-off command `signoff` and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), plus OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.
The run records' drop maps (`flow/drop_map.py`) need Python with numpy and
matplotlib (Debian `python3-matplotlib`); nothing else reads them.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it): function checks beside the layout, each level's early constraint check from its placement on, then the checks of the routed layouts; 18 steps in 38.9 minutes from a fresh clone of ea574f4 (R13), while the pipe's sign-off shared the machine |
| `make unit` | unit testbenches under `tests/unit` |
| `make bench` | the engine testbench runs in the four-state simulator |
| `make bench-misses` | the listed bench misses, each expected to fail (none listed since R13) |
| `make bench-verilator` | the same runs compiled, as sign-off runs them |
| `make synth` | synthesis of both levels |
| `make place-pipe abstract-pipe place-engine` | layout to placement and the pipe's views |
| `make signoff-function` | sign-off's lock, design and bench checks |
| `make signoff-early` | sign-off's constraint checks on the placed layouts |
| `make signoff` | both levels rebuilt, sign-off run whole on each and recorded, MBIST drop runs, the level checks, gate-level runs and summed drop |
| `make level-checks` | flat timing, clock hierarchy, SLVT share, utilization and aspect |
| `make level-checks-negative` | each level check and the summed drop run on a broken input |
| `make gate` | scan, four-state reset, MBIST and TAP runs on the routed netlists |
| `make handoff` | the engine's views for the chip under `build/handoff/`; `make handoff-commit` copies the small ones to `handoff/` |
| `make model` | the Murphi protocol models (outside CI) |

Build results go to `build/`, which is never committed.
