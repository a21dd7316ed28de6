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

The picture shows the routed engine of run R09, 918.2 x 172.8 um, with the
four pipes and the top slot between `u_pipe1` and `u_pipe2`, and
[the routed pipe](doc/images/pipe_layout.png); `make doc-images` makes both
from the routed layouts.

The specification is [doc/plan.rst](doc/plan.rst), the ports and formats are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the table update protocol
model in [doc/protocol_model.rst](doc/protocol_model.rst). Layout runs are
recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. Both levels are synthesized, placed and
routed at full size with one lane per pipe (the sizing decision is in run
record R01) and written to GDS, with no router DRC violation at either level
(R09). The testbench passes all eleven runs, and the mutation check passes at
both levels (R06). Closed so far: the specification, interface and review
table, the protocol models, the RTL and testbench, the constraints of every
mode, synthesis, floorplan, scan stitching, the clock trees, routing, the ECO
stage, GDS and the pipe's hand-off views, and CI. Open: the engine's timing
by sign-off (R09: setup at SS -113 ps into the pipes, hold at FF -20 ps,
since the spine's pads were set by the flow's extraction, which times the
spine about 110 ps slower than sign-off's), the whole recorded sign-off run
of each level, the drop analysis of the engine and of all-macro MBIST, flat
timing across the hierarchy, gate-level and scan simulations on the routed
netlists, and RTL freeze; every such item stands in `signoff/pending`.

The known weaknesses are listed in the specification's review table and in
the run records: the engine misses timing by sign-off (R09), the flow's own
extraction disagrees with sign-off's on the double-width spine nets, the
ECO stage and the pipe abstract with the extraction read before the
constraints have not been run, and seven pipe and four engine mutants
survive.

Table 1 gives each target of the requirements against the latest measured
figure and the run or check that produced it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 678 ps at SS, every mode | engine -113 ps (func, capture, mbist), routed, sign-off's slack check; pipe not rerun on this build | R09 |
| Engine size | about 315,000 placed cells | 341,241 placed cells after the tree with one lane per pipe, 23 macros | R01, R04 |
| Cells per level | about 110,000 synthesized at most | pipe 61,969, top 23,692 | R04 |
| Transmit rate at peak load | at least 99% of beats per cycle | 99.22% | bench `workload` |
| Lane latency | at most 15 cycles | 15 | bench `workload` |
| MBIST length | under 25,000 cycles | 21,582 (upper bound, TAP polling) | bench `mbist` |
| Partition utilization | 63%, aspect about 1.2:1 | 61.1% placed, 64.9% after the tree; aspect 1.18 | R04 |
| SLVT share | at most 32% of cells | pipe 7.1%, top 11.0% after the tree | R04 |
| Insertion delay, skew | 650 ps, 120 ps through the hierarchy | not measured | |
| Static IR drop | 3% at 1.25 times peak | not measured | |
| Hold | met at SS and FF | engine -20 ps at FF (every mode), output hold -11 ps at FF, routed, sign-off's slack check | R09 |
| Scan | 16 chains a pipe, 8 at the top, within 2% | pipe 1,073 to 1,074 flops, top 1,211 to 1,212 | R04 |
| Mutants | 26 of 30, and 14 of 20 in control | engine 27 and 19; pipe 28 and 15 | R06 |

Layout figures come from the runs named: R04 on commit 34b540d, R05 with
the layout settings of commit 79bab60, R09 on commit 53ba498. The bench figures come from the
compiled testbench runs, and the mutation figures from sign-off's mutation
check, on the commit that carries this README.

## Building and testing

The tools the project needs are the sign-off command `signoff` and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), plus OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it; about 40 minutes on 15 cores) |
| `make unit` | unit testbenches under `tests/unit` |
| `make bench` | the engine testbench runs in the four-state simulator |
| `make bench-verilator` | the same runs compiled, as sign-off runs them |
| `make synth` | synthesis of both levels |
| `make place-pipe abstract-pipe place-engine` | layout to placement and the pipe's views |
| `make signoff-function` | sign-off's lock, design and bench checks |
| `make signoff-early` | sign-off's constraint checks on the placed layouts |
| `make model` | the Murphi protocol models (outside CI) |

Build results go to `build/`, which is never committed.
