=====================
Tumen-MUP Layout Runs
=====================

1 Run table
===========

Each run that decided something has a record in this folder. Slack is the
worst setup slack at the SS corner in the named mode, from the flow's own
timing with placement parasitics and ideal clocks before the tree, or
propagated clocks after it, and global-route parasitics in R07. Hold is at SS
only, overflow is in tracks at global route. From R09 the engine's figures come
from sign-off's slack check with its own extraction. Table 1 lists the runs.

.. list-table:: Table 1. Runs
   :header-rows: 1
   :widths: 14 11 16 12 11 10 8 8 6 14

   * - Run
     - Level
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - pipe, two lanes
     - before f2ff792
     - tree, repaired
     - -5.3 (func)
     - -10
     - not run
     - not run
     - not run
     - 36,987
   * - R02
     - pipe, one lane
     - 66ab139
     - tree, repaired
     - +12.4 (func)
     - 0
     - not run
     - not run
     - not run
     - 18,858
   * - R03
     - engine
     - 66ab139
     - tree, repaired
     - -34.8 (func), -321.8 (shift)
     - -86 (func)
     - not run
     - not run
     - not run
     - 122,958
   * - R04
     - pipe, one lane
     - 34b540d
     - tree, repaired
     - +16.7 (func)
     - 0
     - +36.2 (SS)
     - not run
     - not run
     - 16,542 at synthesis
   * - R04
     - engine
     - 34b540d
     - tree, repaired
     - -45.9 (func), -57.5 (mbist)
     - -12,300 (func)
     - +8.1 (SS)
     - not run
     - not run
     - 14,578 at synthesis
   * - R05
     - pipe, one lane
     - 34b540d
     - tree, repaired
     - +10.3 (func)
     - 0
     - +35.6 (SS)
     - not run
     - not run
     - 16,542 at synthesis
   * - R05
     - engine
     - 34b540d
     - tree, repaired
     - +6.0 (func), +3.2 (mbist)
     - 0
     - +17.6 (SS)
     - not run
     - not run
     - 14,578 at synthesis
   * - R07
     - pipe, one lane
     - 3ce9901
     - global route
     - -9.6 (func)
     - -18.9
     - not run
     - 3,490
     - not run
     - 16,542 at synthesis
   * - R08
     - pipe, engine
     - c742503
     - routed, ECO
     - see record
     - see record
     - see record
     - 69 (pipe)
     - 0
     - see record
   * - R09
     - pipe, engine
     - 53ba498
     - routed, ECO, GDS
     - engine -113 (func, sign-off)
     - -59,250 (func, sign-off)
     - engine -20 at FF (sign-off)
     - 69 (pipe)
     - 0 (router)
     - see record
   * - R10
     - pipe, engine
     - 5088a78
     - routed, ECO, GDS, whole sign-off
     - engine -11.7 (func, sign-off); pipe +9.0
     - -12 (func, sign-off)
     - engine +8.5 at FF (sign-off); pipe +13.6
     - 69 (pipe), 699 (engine)
     - 0 (router)
     - see record
   * - R11
     - pipe, engine
     - ed5b74f
     - routed, ECO, GDS, whole sign-off
     - engine +5.7 (func, sign-off); pipe +9.0
     - 0 (func, sign-off)
     - engine +5.9 at FF (sign-off); pipe +13.6
     - 69 (pipe), 481 (engine)
     - 0 (router)
     - see record
   * - R12
     - pipe, engine
     - ed5b74f
     - routed, ECO, GDS, whole sign-off
     - engine -3.0 (func, sign-off); pipe +15.7; flat +9.1
     - -35 (func, sign-off)
     - engine +8.5 at FF (sign-off); pipe +4.9; flat +1.1
     - 23 (pipe), 78 (engine)
     - 0 (router)
     - pipe 27,635 die; engine 163,445 die
   * - R13
     - pipe, engine
     - 23adfad
     - routed, ECO, GDS, whole sign-off
     - engine -1.0 (func, sign-off); pipe +13.8; flat +7.1
     - -1.0 (func, sign-off)
     - engine +3.4 at FF (sign-off); pipe +4.9; flat +1.4
     - 50 (pipe), 11 (engine)
     - 0 (router)
     - pipe 27,635 die; engine 163,445 die
   * - R14
     - pipe, engine
     - 23adfad
     - closing build from a clean checkout, whole sign-off, release 1.0
     - engine +2.3 (func, sign-off); pipe +13.8; flat +7.1
     - 0 (sign-off)
     - engine +3.4 at FF (sign-off); pipe +4.9; flat +1.4
     - 50 (pipe), 11 (engine)
     - 0 (router)
     - pipe 27,635 die; engine 163,445 die
   * - R15
     - pipe, engine
     - 23adfad
     - extraction as sign-off's, clock balance to the pipes' mean, tx*_ready window, spare cells, whole sign-off and release bars
     - engine +2.5 (mbist, sign-off); pipe +8.9; flat +3.0 (func, capture)
     - 0 (sign-off)
     - engine +6.5 at FF (sign-off); pipe +3.5; flat +3.5 at FF (func, capture)
     - 58 (pipe), 271 (engine)
     - 0 (router)
     - pipe 27,635 die; engine 163,445 die
   * - R16
     - pipe, engine
     - 4eac935
     - RTL repairs, mbist_mode timed, pipe threshold swaps, whole sign-off
     - engine +7.7 (func, sign-off); pipe +3.2; flat +2.9 (func, capture, mbist)
     - 0 (sign-off)
     - engine +5.5 at FF (sign-off); pipe +4.5; flat +1.6 at FF
     - 53 (pipe), 24 (engine)
     - 0 (router)
     - pipe 27,635 die; engine 163,445 die

R02 and R03 were made from RTL with the staging-register fault and are
superseded by R04. R06 records the testbench runs and the mutation check,
which have no layout figures.

Area is the flow's design area, standard cells and macros (for the engine,
the four pipes as blocks). Each record gives the specification's utilization
beside it.

``signoff.csv`` in this folder holds the main figures of each level's last
whole sign-off run. Sign-off writes it with ``--record`` and compares later
runs against it, and it is committed as written.
