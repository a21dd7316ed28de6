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

The picture shows the routed engine of run R15, 945.9 x 172.8 um, with the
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

Releases are named by their commit.

| Release | Commit | Run | Release run |
|---|---|---|---|
| 1.0 | 65b226a | R14 | both levels SIGNOFF PASS under the release bars |
| 1.1 | 3a3213b | R15 | both levels SIGNOFF PASS under the release bars |

**Release 1.1** (commit 3a3213b, run R15). Both levels give SIGNOFF PASS
on one build, laid out from a clean checkout, and pass sign-off's release
bars; every own check of `make signoff` passes on the same build. `make
signoff` ran start to end in a clean checkout of commit 85c9734 with an
empty `build/`. The pipe gave SIGNOFF PASS. The engine's first whole run
failed one check, `rebuilt`, because the committed hand-off views were still
R14's; commit 1b58a65 adds the views of this build, and the engine's whole
run on the same build at that commit gave SIGNOFF PASS (30 passed, setup
+2.5 ps, hold +6.5 ps). The own checks cover flat timing through both levels
in every mode with sign-off's extraction (setup +3.0 ps at SS, hold +3.5 ps
at FF), the clock hierarchy, the SLVT share, utilization, the GDS without
dates, the flow's extraction against sign-off's, the MBIST drop runs, the
summed drop (2.001% at the workload, 1.996% in MBIST, against 2.4%) and the
gate-level scan, reset, MBIST and TAP runs. `make release` ran both levels
under the release bars at commit 3a3213b, which changes only tests and
documents after 1b58a65: SIGNOFF PASS for `mup_pipe` (29 passed) and
`mup_engine` (31 passed). The figures below come from those runs. The
release note is [doc/release_1.1.rst](doc/release_1.1.rst) and the run
record [runs/r15_release_1_1.rst](runs/r15_release_1_1.rst); release 1.0's
are [doc/release_1.0.rst](doc/release_1.0.rst) and
[runs/r14_closing.rst](runs/r14_closing.rst). Both levels are routed to GDS
at full size with one lane per pipe (the sizing decision is in run record
R01), and the RTL is the freeze of commit 23adfad (run R13).

Closed in R15: both levels' parasitics in the flow are OpenROAD's extraction
of the DEF, equal line for line to sign-off's, and the own checks read
sign-off's; the top's registers are balanced to the pipes' mean flop
arrival, so that the port budgets take nearly the same origin with the
pipes' views and flat; every `tx*_ready` pin holds at least +2.46 ps of setup
and +3.48 ps of hold at SS and FF by sign-off's timer and flat, in every
mode; spare-cell groups at both levels, held by the placement check in CI;
the integration constraints carry the derate of the engine's views, and
`make handoff` gives the pipe's routed netlist and extraction.

Known limits, each with its figure in the release note:

- The pipes' views and flat timing still differ by up to 1.4 ps of setup
  and 3.6 ps of hold on `tx*_ready`, by 5.2 ps on `rx*_data` in mbist, and
  by 14 to 66 ps on the two output classes, where the timers count an output
  budget's reference differently; read under the integration constraints
  those outputs agree within 4.4 ps (run record R15, sections 3, 8 and 10).
- The engine's timing views agree with flat timing within 10 ps on every
  port class but the scan ports (19.0 ps at SS, latch-launched `scan_out`),
  with the integration constraints' derate and no setting of the chip's
  own (run record R15, section 10).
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
| Clock | 678 ps at SS, every mode | pipe +8.9 ps, engine +2.5 ps by sign-off; flat +3.0 ps with sign-off's extraction | R15 |
| Engine size | about 315,000 placed cells | 391,351 cells in the engine (4 pipes and the top) as routed, 1,936 of them spare cells | R15 |
| Cells per level | about 110,000 synthesized at most | pipe 64,789, top 23,732 (sign-off's count: 64,784 and 23,725) | R13, and sign-off of R15; synthesis unchanged since R13 |
| Transmit rate at peak load | at least 99% of beats per cycle | 99.22% | bench `workload`, R15 |
| Lane latency | at most 15 cycles | 14 | bench `workload`, R15 |
| MBIST length | under 25,000 cycles | 21,582 (upper bound, TAP polling), RTL and routed netlists | bench `mbist`, R15 gate-level run |
| Partition utilization | 63%, aspect about 1.2:1 | 63.6% routed; aspect 1.23 | R15 |
| SLVT share | at most 32% of cells | 9.4% of the engine (pipe 9.1%, top 11.1%) | R15 |
| Insertion delay, skew | 650 ps, 120 ps through the hierarchy | 586.1 ps, 33.0 ps at SS; 403.6 ps, 37.6 ps at FF | R15 |
| Static IR drop | 3% at 1.25 times peak, 2.4% summed at the workload | pipe 0.21% (0.21% in MBIST); engine 1.80% (1.79% in MBIST); sum 2.00% (2.00% in MBIST) | R15 |
| Hold | met at SS and FF | pipe +3.5 ps, engine +6.5 ps by sign-off; flat +3.5 ps at FF with sign-off's extraction; `tx*_ready` at least +3.48 ps in every reading | R15 |
| Scan | 16 chains a pipe, 8 at the top, within 2% | pipe 1,108 to 1,109 flops, top 1,211 to 1,212 | R15 gate-level run |
| Mutants | 26 of 30, and 14 of 20 in control | engine 26 and 19; pipe 29 and 20 | R15 |

## Building and testing

The tools the project needs are the sign-off command `signoff` and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), plus OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.
The run records' drop maps (`flow/drop_map.py`) need Python with numpy and
matplotlib (Debian `python3-matplotlib`); nothing else reads them.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it): function checks beside the layout, each level's early constraint check from its placement on, then the checks of the routed layouts; 19 steps in 23.0 minutes from a fresh clone of 3a3213b (release 1.1) with an empty environment and the machine otherwise idle, the engine's early check (874 s) the longest |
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
