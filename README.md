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

The picture shows the routed engine of run R16, 945.9 x 172.8 um, with the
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

**Run R16** (build of commit 26906d8). The RTL, frozen at commit 4eac935,
mends seven faults that release 1.1 showed at the engine's ports, each with
a bench run that fails on the release RTL: a beat without sop outside a
packet, a configuration frame too short for its command, source addresses
that survived a reset, a march that mode 0 did not end, the input rate
behind a waiting acknowledgment, false 0x15 marks from path row writes, and
a march that ran under packets a lane still held. Each pipe registers
`mbist_mode` at its pin, and the switch is timed in every mode. `make
signoff` ran start to end at commit 0fbe7ed on this build. The pipe gave
SIGNOFF PASS (28 passed, setup +3.2 ps, hold +4.5 ps). The engine failed
only its mutation check (25 of 30 caught against 85%); the two bench
commits that answer its survivor and a pipe survivor followed, and the
engine's whole run at commit 9ba4a94 on the same build gave SIGNOFF PASS (30 passed, setup +7.7 ps, hold +5.5 ps, mutants 26 of 30).
The pipe's whole run was not repeated at that commit. Every own check of
`make signoff` passes but one: the pipe's routed utilization is 64.2%
against 63% within 1 point. R16 is not a
release; release 1.1 (commit 3a3213b, run R15) is the last, and its note is
[doc/release_1.1.rst](doc/release_1.1.rst). The run record is
[runs/r16_repairs.rst](runs/r16_repairs.rst). Both levels are routed to GDS
at full size with one lane per pipe (the sizing decision is in run record
R01).

Closed in R16: the seven faults above, each with its bench run among the
sign-off runs of both levels; the `mbist_mode` switch, which had no timing
check in any mode, is timed from the top's synchronizer to each pipe's pin
flop and on that flop's fan-out, and `make check-slack` fails where it is
not; the pipe's ECO closes the last few picoseconds on register paths by
threshold swaps.

Known limits:

- The engine's timing views agree with flat timing within 10 ps on every
  port class but the scan ports (21.6 ps at SS, latch-launched `scan_out`)
  and the TAP input `tdi` (11.8 ps at SS, not traced), with the integration
  constraints' derate and no setting of the chip's own (run record R16,
  section 6).
- The pipe's routed utilization is 64.2%, 0.2 points over the tolerance of
  its 63% target, because the repaired RTL adds about 120 um2 of cells to an
  outline fixed at RTL freeze (run record R16, section 6).
- Flat timing reads `tx*_ready` hold at +1.6 ps at FF, and sign-off +5.5 ps;
  each timer takes its own reference register (run record R15, section 3).
- The stuck-at coverage of the pipe and of the engine is not known (test
  note, section 5.4).
- Mutants survive on arguments: pipe 24; engine 1, 10, 21, 29 and 98
  (run records R12, R13 and R16).
- 3.0 Tb/s an engine with one lane a pipe; the one-beat stream is not
  analysed for power or drop.

Table 1 gives each target of the requirements against the latest measured
figure and the run or check that produced it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 678 ps at SS, every mode | pipe +3.2 ps, engine +7.7 ps by sign-off; flat +2.9 ps with sign-off's extraction | R16 |
| Engine size | about 315,000 placed cells | 395,004 cells in the engine (4 pipes and the top) as routed, 1,936 of them spare cells | R16 |
| Cells per level | about 110,000 synthesized at most | pipe 65,562, top 23,649 (sign-off's count: 65,064 and 23,632) | R16 |
| Transmit rate at peak load | at least 99% of beats per cycle | 99.22% at the requirements' peak load (minimum IPv4 uplinks, one beat in and two out, on every lane) and in the workload (79-byte frames) | bench peak (`make bench-peak`) and bench `workload`, R16 |
| Lane latency | at most 15 cycles | 15 at the peak load; 14 in the workload | bench peak and bench `workload`, R16 |
| MBIST length | under 25,000 cycles | 21,582 (upper bound, TAP polling), RTL and routed netlists | bench `mbist`, R16 gate-level run |
| Partition utilization | 63%, aspect about 1.2:1 | 64.2% routed (own check fails, target 63% within 1 point); aspect 1.23 | R16 |
| SLVT share | at most 32% of cells | 7.4% of the engine (pipe 6.7%, top 11.8%) | R16 |
| Insertion delay, skew | 650 ps, 120 ps through the hierarchy | 573.6 ps, 51.0 ps at SS; 391.1 ps, 29.8 ps at FF | R16 |
| Static IR drop | 3% at 1.25 times peak, 2.4% summed at the workload | pipe 0.20%; engine 1.81%; sum 2.005% at the workload, 1.995% in MBIST | R16 |
| Hold | met at SS and FF | pipe +4.5 ps, engine +5.5 ps by sign-off; flat +1.6 ps at FF with sign-off's extraction | R16 |
| Scan | 16 chains a pipe, 8 at the top, within 2% | pipe 1,120 to 1,121 flops, top 1,212 to 1,213 | R16 gate-level run |
| Mutants | 85% of all, 70% of control | pipe 93.3% and 100%; engine 86.7% and 95% (at 9ba4a94) | R16 |

## Building and testing

The tools the project needs are the sign-off command `signoff` and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), plus OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.
The run records' drop maps (`flow/drop_map.py`) need Python with numpy and
matplotlib (Debian `python3-matplotlib`); nothing else reads them.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it): function checks beside the layout, each level's early constraint check from its placement on, then the checks of the routed layouts; 19 steps in 22.3 minutes from a fresh clone of 9ba4a94 with an empty environment, beside a whole sign-off run, the function checks (867 s) the longest |
| `make unit` | unit testbenches under `tests/unit` |
| `make bench` | the engine testbench runs in the four-state simulator, one test a run |
| `make bench-peak` | the workload with minimum IPv4 uplinks on every lane, the requirements' peak load |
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
