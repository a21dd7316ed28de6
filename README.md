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

The picture shows the routed engine of run R14, 945.9 x 172.8 um, with the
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

**Release 1.0** (tag `v1.0`, commit 65b226a, run R14). Both levels give
SIGNOFF PASS on one build, laid out from a clean checkout, and pass
sign-off's release bars; every own check of `make signoff` passes on the
same build. The release note is [doc/release_1.0.rst](doc/release_1.0.rst),
and the run record [runs/r14_closing.rst](runs/r14_closing.rst). Both levels
are routed to GDS at full size with one lane per pipe (the sizing decision
is in run record R01).

The RTL is frozen at commit 23adfad (run R13). Run R14 laid both levels out
from an empty build at commit 03cbdac; `make signoff` ran start to end in a
clean checkout of commit b441b49, whose layout inputs are 03cbdac's, with
both whole runs recorded in `runs/signoff.csv`; `make release` ran both
levels under the release bars at commit 65b226a, which adds only that
record and the hand-off manifest. The figures below come from those runs.
Later commits change documents only.

Closed in R14: the engine's setup on `tx3_ready` (+2.3 ps by sign-off), the
levels check (each level's GDS is now written without dates, so two streams
of one layout are one file), the closing build from one clean commit, the
trace of `tx*_ready` between the layout's timer and sign-off, the engine's
views against flat timing, the hand-off views and the integration and test
notes from this build, and release 1.0. `signoff/pending` holds no row.

Known limits, each with its figure in the release note:

- `tx*_ready` has a window of 0.9 ps to 342.3 ps after the reference clock
  arrival: flat timing with sign-off's extraction of both levels misses
  hold at FF by 0.89 ps on `tx1_ready` (mbist) and 0.03 ps on `tx0_ready`,
  where the project's flat check, on the flow's extraction, reads +1.4 ps
  (integration note, section 4.2). Sign-off, which times the engine by the
  pipe's views, passes them by 3.4 ps.
- The engine's timing views agree with flat timing within 10 ps on every
  port class but the scan ports (18.7 ps, latch-launched `scan_out`), and
  only when the chip derates their cell arcs as its own (integration note,
  section 4.3).
- The stuck-at coverage of the pipe and of the engine is not known (test
  note, section 5.4).
- Mutants survive on arguments: pipe 24, engine 1, 11, 21, 29 and 98
  (run records R12 and R13).
- 3.0 Tb/s an engine with one lane a pipe; the one-beat stream is not
  analysed for power or drop.

Table 1 gives each target of the requirements against the latest measured
figure and the run or check that produced it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 678 ps at SS, every mode | pipe +13.8 ps, engine +2.3 ps by sign-off; flat +7.1 ps | R14 |
| Engine size | about 315,000 placed cells | 383,122 cells in the engine (4 pipes and the top) as routed | R14 |
| Cells per level | about 110,000 synthesized at most | pipe 64,789, top 23,732 | R14 |
| Transmit rate at peak load | at least 99% of beats per cycle | 99.22% | bench `workload`, R14 |
| Lane latency | at most 15 cycles | 14 | bench `workload`, R14 |
| MBIST length | under 25,000 cycles | 21,582 (upper bound, TAP polling), RTL and routed netlists | bench `mbist`, R14 gate-level run |
| Partition utilization | 63%, aspect about 1.2:1 | 63.0% routed; aspect 1.23 | R14 |
| SLVT share | at most 32% of cells | 8.6% of the engine (pipe 7.9%, top 12.1%) | R14 |
| Insertion delay, skew | 650 ps, 120 ps through the hierarchy | 577.5 ps, 43.3 ps at SS; 395.7 ps, 31.7 ps at FF | R14 |
| Static IR drop | 3% at 1.25 times peak, 2.4% summed at the workload | pipe 0.20% (0.20% in MBIST); engine 1.79% (1.78% in MBIST); sum 1.99% (1.98% in MBIST) | R14 |
| Hold | met at SS and FF | pipe +4.9 ps, engine +3.4 ps by sign-off; flat +1.4 ps at FF (flow's extraction; -0.9 ps on `tx1_ready` with sign-off's) | R14 |
| Scan | 16 chains a pipe, 8 at the top, within 2% | pipe 1,108 to 1,109 flops, top 1,211 to 1,212 | R14 gate-level run |
| Mutants | 26 of 30, and 14 of 20 in control | engine 26 and 19; pipe 29 and 20 | R14 |

## Building and testing

The tools the project needs are the sign-off command `signoff` and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), plus OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.
The run records' drop maps (`flow/drop_map.py`) need Python with numpy and
matplotlib (Debian `python3-matplotlib`); nothing else reads them.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it): function checks beside the layout, each level's early constraint check from its placement on, then the checks of the routed layouts; 18 steps in 19.1 minutes from a fresh clone of ef230de with an empty environment and the machine otherwise idle (37.0 minutes on b441b49 beside the pipe's sign-off, R14) |
| `make unit` | unit testbenches under `tests/unit` |
| `make bench` | the engine testbench runs in the four-state simulator |
| `make bench-misses` | the listed bench misses, each expected to fail (none listed since R13) |
| `make bench-verilator` | the same runs compiled, as sign-off runs them |
| `make synth` | synthesis of both levels |
| `make place-pipe abstract-pipe place-engine` | layout to placement and the pipe's views |
| `make signoff-function` | sign-off's lock, design and bench checks |
| `make signoff-early` | sign-off's constraint checks on the placed layouts |
| `make signoff` | both levels rebuilt, sign-off run whole on each and recorded, MBIST drop runs, the level checks, gate-level runs and summed drop |
| `make release` | both levels run whole again under sign-off's release bars, each in `build/signoff/release_LEVEL`, after `make signoff` has recorded |
| `make level-checks` | flat timing, clock hierarchy, SLVT share, utilization and aspect, GDS without dates |
| `make ready-trace`, `make boundary-timing` | `tx*_ready` and the pipe-boundary classes in every mode, by timer, extraction and flat (tables, not pass or fail) |
| `make views-vs-flat` | the engine's timing views against flat timing, port class by port class |
| `make gds-repeat` | the pipe streamed twice, one SHA-256 once undated |
| `make level-checks-negative` | each level check and the summed drop run on a broken input |
| `make check-spares-negative` | the spare check on the pipe's placed layout without one spare group |
| `make gate` | scan, four-state reset, MBIST and TAP runs on the routed netlists |
| `make handoff` | the engine's views for the chip under `build/handoff/`; `make handoff-commit` copies the small ones to `handoff/` |
| `make model` | the Murphi protocol models (outside CI) |

Build results go to `build/`, which is never committed.
