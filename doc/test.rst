===========================
Tumen-MUP Engine Test Note
===========================

1 Test access port
==================

1.1 Instructions and registers
------------------------------

This note is for the test team that writes the production program of
``mup_engine``. Every figure names the run it came from, and run R16 is the
build read here: the build of commit 26906d8, laid out and judged whole by
sign-off (run record R16). R16 is not a release, and release 1.1 is run R15.
The test ports and registers are defined in Tumen-MUP Engine Interface,
sections 2.1, 6 and 8, and the test structure in Tumen-MUP Engine
Specification, section 7.

The TAP (``u_tap``) follows IEEE 1149.1 with a 4-bit instruction register
that captures 0001. TMS and TDI are sampled on the rising edge of ``tck``,
and TDO changes on the falling edge. Instructions load at the falling edge of
``tck`` in Update-IR. ``trst_n`` puts the TAP in Test-Logic-Reset with
IR = IDCODE, and so does Test-Logic-Reset reached through TMS. Table 1 gives
the instructions and their data registers.

.. table:: Table 1. Instructions

   ===========  =========================  =====  ===========================================
   Instruction  Code                       Bits   Data register
   ===========  =========================  =====  ===========================================
   IDCODE       0001                       32     0x14D50001, selected after reset
   SCAN         0010                       1      bypass bit, captures 0; sets ``scan_mode``
   MBIST        0011                       27     mode, start, done, core-in-reset, 23 fails
   BYPASS       1111 and every other code  1      bypass bit, captures 0
   ===========  =========================  =====  ===========================================

The IDCODE is ``{version, part, manufacturer, 1}``: version 0x1 in bits
31:28, part 0x4D50 in bits 27:12, the manufacturer field in bits 11:1 and a 1
in bit 0. The manufacturer field is the 11-bit parameter ``MANUFACTURER`` of
``mup_tap``, 0 by default, which gives 0x14D50001. ``mup_engine`` instantiates
the TAP without overriding it, so the netlists of run R16 carry 0, and the
gate-level TAP run on them reads 0x14D50001. The integrator sets the field by
overriding ``MANUFACTURER`` at ``u_tap``, which changes the top's RTL after
its freeze and needs the top synthesized and signed off again. The register
then reads ``0x14D50001 | (MANUFACTURER << 1)``.

All data registers share one 32-bit shift register. BYPASS and SCAN use its
bit 0, IDCODE bits 31:0 and MBIST bits 26:0, and each shifts least
significant bit first from TDI toward TDO. Table 2 gives the MBIST register
(Tumen-MUP Engine Interface, section 6.2). Capture-DR loads the status, and
Update-DR writes bits 0 and 1.

.. table:: Table 2. MBIST register

   =====  ================  ==========================================================
   Bits   Name              Capture and update
   =====  ================  ==========================================================
   0      mode              reads ``mbist_mode``; every update writes it
   1      start             reads 1 while a march runs; 1 with mode 1 starts a march
   2      done              reads 1 once a march has run to its end
   3      core_in_reset     reads the synchronized core reset state
   26:4   fail[22:0]        sticky fail bit per macro (Table 8)
   =====  ================  ==========================================================

``tdo`` keeps the last bit it shifted while the TAP is outside Shift-IR and
Shift-DR (Tumen-MUP Engine Interface, section 2.1), and the TAP has no output
enable for ``tdo``. The chip's TAP must
therefore take ``tdo`` only while it shifts this TAP.

1.2 No boundary scan
--------------------

The TAP has no boundary-scan register and no EXTEST, SAMPLE/PRELOAD, INTEST,
CLAMP or HIGHZ instruction, and the engine has no boundary cells on its lane,
clock, reset or scan ports. Boundary scan of the router's pins is left to the
chip's own TAP. The chip's TAP must reach this TAP, for example by
daisy-chaining it behind the chip's instruction and data registers or by a
TAP-select register that links it in, and it must keep this TAP's ``trst_n``
behaviour: ``trst_n`` resets this TAP alone, asynchronously, at power-up and
at every TAP reset of the chip, and is never tied to the core reset.
A TAP reset ends scan and MBIST modes (Tumen-MUP Engine Interface, section
8.2), and a core reset leaves the TAP untouched (section 8.1 there).

1.3 TAP sequences
-----------------

Table 3 gives the TMS and TDI values, one per rising edge of ``tck``, to load
an instruction from Test-Logic-Reset and to scan the MBIST register from
Run-Test/Idle. TDI bits go least significant first. The same IR sequence
starts from Run-Test/Idle without its first step.

.. table:: Table 3. TMS and TDI per tck cycle

   ==================  ==============================  ===============================
   Sequence            TMS                             TDI
   ==================  ==============================  ===============================
   Load SCAN (0010)    0 1 1 0 0, 0 0 0 1, 1 0         x x x x x, 0 1 0 0, x x
   Load MBIST (0011)   0 1 1 0 0, 0 0 0 1, 1 0         x x x x x, 1 1 0 0, x x
   MBIST DR scan       1 0 0, 26 times 0 then 1, 1 0   x x x, bits 0 to 26, x x
   ==================  ==============================  ===============================

In the IR sequences the first five cycles walk Run-Test/Idle, Select-DR-Scan,
Select-IR-Scan, Capture-IR and Shift-IR, the next four shift the code (TDO
returns the captured 0001) and the fourth enters Exit1-IR, and the last two
enter Update-IR and Run-Test/Idle. In the DR sequence Capture-DR loads the status on the third
cycle, the next 27 shift it out on TDO while the new bits shift in, and
Update-DR writes mode and start at the falling edge of ``tck`` in that state.

2 Scan
======

2.1 Entering scan
-----------------

``scan_mode`` comes from the TAP. It rises at the falling edge of ``tck`` in
the Update-IR that loads SCAN and stays 1 until another instruction is
updated or the TAP is reset. It crosses into ``core_clk`` through the two
flops of ``u_test_bus.u_mode_sync`` and drives every pipe and every macro
collar. ``mbist_mode`` is 0 after a TAP reset and SCAN leaves it so. The
sequence is:

1. ``trst_n`` low, then high while ``tck`` is stopped or TMS is 1 (or five
   cycles of TMS at 1). A release with ``tck`` running and TMS at 0 can leave
   the TAP out of step.
2. Load SCAN (Table 3). ``core_clk`` runs.
3. Wait at least two ``core_clk`` cycles for the synchronizer; the
   gate-level scan run waits four.
4. Park the TAP in Run-Test/Idle with TMS at 0. ``tck`` may stop.
5. Hold ``scan_en`` at 1 to shift and at 0 to capture.

``scan_en`` is a primary input, wired to the scan enable of every scan flop
and to the test enable of every clock gate, so in shift every clock gate is
open.

2.2 Shift and capture
---------------------

Shift runs ``core_clk`` at 10 ns (100 MHz), the shift mode of the
constraints. Capture runs at speed, 678 ps. The constraints give the scan
ports 40% of the shift period outside the engine, 4,000 ps, counted from the
mean clock arrival at the top's registers. Every chain ends in a lockup latch
(``DLLx1``) that opens while ``core_clk`` is low, so ``scan_out`` changes after
the falling edge of ``core_clk`` and holds through the next rising edge. The
gate-level scan run applies ``scan_in`` at the falling edge and strobes
``scan_out`` a quarter period after it.

Sign-off holds ``scan_en`` as a constant in every mode, and layout times it
with 14 core periods to settle, so ``scan_en`` is not timed at speed. At-speed
patterns must therefore launch on capture: after the last shift,
``scan_en`` falls and settles, two ``core_clk`` pulses 678 ps apart launch and
capture, and ``scan_en`` rises again before the next shift. Launch on shift is
not supported. Table 4 gives the slack of the test modes at run R16.

.. table:: Table 4. Slack in the test modes, run R16

   =========================  =====================  =====================
   Timing                     Shift (10 ns)          Capture (678 ps)
   =========================  =====================  =====================
   Engine sign-off, setup SS  +239.4 ps              +7.7 ps
   Engine sign-off, hold FF   +7.1 ps                +5.5 ps
   Pipe sign-off, setup SS    +775.0 ps              +3.2 ps
   Pipe sign-off, hold FF     +13.4 ps               +4.5 ps
   Flat timing, setup SS      +187.3 ps              +2.9 ps
   Flat timing, hold FF       +7.1 ps                +1.6 ps
   =========================  =====================  =====================

The sign-off figures are the ``setup_slack_*`` and ``hold_slack_*`` keys of
each level's whole sign-off report, each from its run on the build of commit
26906d8. The flat figures come from the project's flat timing check, which
reads sign-off's extraction of both levels. Every test-mode figure is met. In
capture the engine's setup and hold, the pipe's hold and the flat hold are
bound at the lane ports ``tx*_ready``, whose window Tumen-MUP Engine
Integration Note, section 4.2, gives, and the pipe's setup and the flat setup
inside the pipes, at the hash sums (``u_lane0.u_hash.low_sum[19]``).

2.3 Held during capture
-----------------------

Table 5 gives what is held while the capture pulses run, as the RTL and the
capture mode of the constraints set it.

.. list-table:: Table 5. Held during capture
   :header-rows: 1
   :widths: 24 16 60

   * - Signal
     - Value
     - Source
   * - ``scan_mode``
     - 1
     - TAP register ``u_tap.scan_mode`` and its synchronized copy
       ``u_test_bus.u_mode_sync.stage2[0]``; the constraints set the case
       value on their QN pins (inverted)
   * - ``mbist_mode``
     - 0
     - ``u_tap.mbist_mode`` and ``u_test_bus.u_mode_sync.stage2[1]`` hold 0
       as the TAP leaves them, and the constraints hold no case value on
       them. Each pipe's pin register ``test_mode`` is a scan flop and takes
       the pattern's value, so a collar may take its macro in capture
   * - ``scan_en``
     - 0
     - primary input; every flop takes its functional input
   * - Macro outputs
     - bypass
     - with ``scan_mode`` 1 each collar returns its bypass register, a scan
       flop per data bit that captures the macro's write data XOR an address
       bit XOR its enable or write strobe; the macro's own output is not
       observed
   * - Clock gates
     - test enable 0
     - the test enable is ``scan_en``, so in capture each gate follows its
       functional enable as loaded by the pattern
   * - Core reset
     - from the pattern
     - the constraints hold no value on ``core_rst_n``. Every core register
       resets synchronously from scan flops (the top's release and pipe reset
       stages, each pipe's reset register), so a reset in the capture cycle is
       what the pattern loads. The two synchronizer stages behind
       ``core_rst_n`` are off the chains, so ``core_rst_n`` must stay constant
       through each pattern; the gate-level scan run holds it at 0
   * - TAP
     - parked
     - ``trst_n`` 1, TMS 0, ``tck`` stopped, TAP in Run-Test/Idle

2.4 Leaving scan
----------------

Scan mode ends when another instruction is loaded or the TAP is reset. Loading
SCAN and leaving it without a shift or capture keeps the engine's state,
provided that the lanes carry no packet and no command while ``scan_mode``
is 1. The lanes stay open in scan mode, but every table and shadow read
returns a collar's bypass register, so a packet or command handled then sees
wrong table words, and a corrected word of bypass data can be written back
into a table. After any shift or capture, scan mode must be left and the
core reset, with ``core_rst_n`` low across at least two ``core_clk`` rising
edges after the last pattern, before traffic resumes. That reset sweeps every
table (Tumen-MUP Engine Interface, section 8.1).

3 Scan chains
=============

3.1 Chains
----------

The engine has 24 chains. Chain ``k`` for ``k`` = 0 to 15 runs from
``scan_in[k]`` through chain ``k`` of ``u_pipe0``, ``u_pipe1``, ``u_pipe2`` and
``u_pipe3`` to ``scan_out[k]``. Each pipe chain ends in its own lockup latch
``scan_lockup_<k>`` and output buffer, which feed the next pipe's
``scan_in[k]``. Chains 16 to 23 are the top's, each from ``scan_in[k]`` to
``scan_out[k]`` with one lockup latch ``scan_lockup_<k>`` at its end. Every
scan flop (``SDFH``) drives only QN, so each flop inverts the shifted bit, and
the inverts column gives the parity of the whole chain. Table 6 gives the
chains from the gate-level scan run on the routed netlists of run R16, which
measured every length as the hand-off's chain files give it. The lengths
differ from those of release 1.1 (run R15).

.. table:: Table 6. Engine scan chains, run R16

   ==========  ==========================  ==========  ============  =======  =======
   Chains      Through                     Pipe chain  Engine flops  Latches  Inverts
   ==========  ==========================  ==========  ============  =======  =======
   7, 15       ``u_pipe0`` to ``u_pipe3``  1,121       4,484         4        no
   14 others   ``u_pipe0`` to ``u_pipe3``  1,120       4,480         4        no
   16          top                                     1,212         1        no
   17, 18, 19  top                                     1,213         1        yes
   20          top                                     1,212         1        no
   21, 22, 23  top                                     1,213         1        yes
   ==========  ==========================  ==========  ============  =======  =======

A pipe holds 17,922 scan flops and the top 9,702, and no scan flop is left
unchained (gate-level scan run, R16). The spare flops (section 5.3) are off
the chains. The longest chain takes 4,484 shift cycles. The lockup latches
add no shift cycle.

The gate-level runs simulate copies of the routed netlists, and since commit
463abfd they leave every idle spare group out of those copies. A group whose
every pin is on its tie net cannot reach another net, and the simulator
spent 390 s on the scan run of R15's netlists with the groups against 5 s
without them. A group with a cell in use, as after a metal-only change,
stays whole, which the ``gate-spares-kept`` case of ``make gate-negative``
checks. The gate-level figures of this note come from the runs on R16's
build, which leave out the 12 idle groups of each pipe and the 40 of the
top.

3.2 Chain description files
---------------------------

One description file per chain, ``chain_00.txt`` to ``chain_23.txt``, is
committed under ``handoff/scan/`` (run R16, commit 26906d8). Each file lists
the chain in shift order, from ``scan_in[k]`` to ``scan_out[k]``, one line per
cell, with the instance name, the cell type, the scan input pin (``SI`` of a
scan flop, ``D`` of a lockup latch), the output pin (``QN`` of a scan flop,
``Q`` of a latch), and a mark on each lockup latch. The files are checked
against the gate-level scan run: their flop counts, latches and parity must
match Table 6.

4 MBIST
=======

4.1 Procedure
-------------

MBIST runs March C- at speed on all 23 macros at once. It needs the core out
of reset and ``core_clk`` at 678 ps. Through the TAP:

1. Load MBIST (Table 3) and scan the register once with mode 0 and start 0;
   bit 3 must read 0 (core out of reset), and after a core reset bits 2
   and 26:4 read 0 too.
2. Scan mode 1 and start 1. At that Update-DR ``mbist_mode`` rises, every
   ``rx*_ready`` falls within 16 cycles (15 cycles measured, bench ``mbist``,
   run R16), and the first march operation follows once the mode has been 1
   for 64 cycles and no lane holds a packet that can still read its tables.
   A lane that ``tx*_ready`` holds delays the start until it moves again,
   and ``done`` is bounded from then (Tumen-MUP Engine Interface, section
   6.2). While the start waits, start reads 0, and done and the fail bits
   keep the values of an earlier march. A program that runs a second march
   without a core reset must therefore see start read 1 or done read 0
   before it takes done. A start is ignored while the core is in reset or a
   march runs.
3. Wait, then poll: scan mode 1 and start 0 and read bit 2 (done). Every
   Update-DR writes the mode, so each poll must shift mode 1. Mode 0 ends
   MBIST at once. A march that has not run to its end stops, start and done
   read 0, the fail bits keep the marks made so far, and a later start with
   mode 1 runs a whole march.
4. Once done reads 1, bits 26:4 hold fail bits 22 to 0, steady after done.
   The march passes when they are all 0.
5. Scan mode 0 and start 0. The top sweeps every table and the lanes open
   2,042 cycles after that update (bench ``mbist``, run R16), with no
   session, no path row and both source addresses 0.

A core reset during a march ends it with done 0 and the fail bits cleared.

4.2 March and length
--------------------

Table 7 gives the march, broadcast to every collar one operation a cycle over
addresses 0 to 2047. A collar acts only below its macro's depth and compares
every bit of each read with the expected background.

.. table:: Table 7. March C-

   =======  ===========  ==============
   Element  Operations   Address order
   =======  ===========  ==============
   1        w0           up
   2        r0, w1       up
   3        r1, w0       up
   4        r0, w1       down
   5        r1, w0       down
   6        r0           up
   =======  ===========  ==============

The march is 10 operations a word, 20,480 cycles, and ``done`` rises at most
20,600 cycles after the start is taken (Tumen-MUP Engine Interface, section
6.2). From the Update-DR that starts it to the Capture-DR that reads done, the
bench measured 21,582 cycles on the RTL and on the routed netlists (run R16),
against the limit of 25,000 cycles. That figure is an upper bound that
includes the TAP polling: done is seen only at the Capture-DR of a poll, and
each poll is a register scan at the 20 ns ``tck``.

4.3 Pass, fail and the failing macro
------------------------------------

Fail bit ``m`` is MBIST register bit ``4 + m``. For pipe ``p`` (0 to 3) it is
``m = 5p + i``, and the three shadow banks take ``m`` = 20 to 22. Table 8 maps
each bit to its macro instance in the routed netlists (pipe instances in the
pipe's netlist, under ``u_pipe<p>``).

.. table:: Table 8. Fail bits

   ==========  ================================================  ===================
   Bit ``m``   Macro instance                                    Macro
   ==========  ================================================  ===================
   ``5p + 0``  ``u_pipe<p>/u_lane0.u_lookup.u_up_way0.u_macro``  uplink way 0
   ``5p + 1``  ``u_pipe<p>/u_lane0.u_lookup.u_up_way1.u_macro``  uplink way 1
   ``5p + 2``  ``u_pipe<p>/u_lane0.u_lookup.u_dn_way0.u_macro``  downlink way 0
   ``5p + 3``  ``u_pipe<p>/u_lane0.u_lookup.u_dn_way1.u_macro``  downlink way 1
   ``5p + 4``  ``u_pipe<p>/u_lane0.u_lookup.u_path.u_macro``     path table
   20, 21, 22  ``u_shadow.u_bank0.u_macro`` to ``u_bank2``       shadow banks 0 to 2
   ==========  ================================================  ===================

The first four are ``fakeram_256x128``, the path table ``fakeram7_64x256`` and
the shadow banks ``fakeram7_2048x39``. The order is that of ``mup_test_bus``,
which collects ``{shadow fails, pipe 3, ..., pipe 0}`` from the buses that
``mup_engine`` connects, and of each pipe's ``mbist_fail[4:0]``. In the
bench's fault run (run R16) a cell stuck at 1 in macro 19 (the path table of
``u_pipe3``) gave fail bits 0x080000, bit 19 alone, and the gate-level fault
runs on the routed netlists of R16 each found their drawn macro alone:
seed 1 macro 19 (0x080000), seed 3 macro 21, shadow bank 1 (0x200000), and
seed 5 macro 0 (0x000001).

4.4 Power
---------

Sign-off's all-macro MBIST run of R16 (``power_mw``, at TT, activity over the
march) gives 348.6 mW for the engine and 62.12 mW for one pipe. The engine's
figure counts each pipe at the 81.38 mW of its workload run, since sign-off
gives a hardened block its own run's power alone, so no figure yet gives the
whole engine with every pipe in MBIST. With the pipes at 62.12 mW it would be
about 77 mW lower. The static drop in MBIST is 1.80% on VDD and 1.55% on VSS
at the top, 0.18% and 0.19% in a pipe, and 1.995% summed (each level's worse
rail), against 2.4%.

5 Stuck-at ATPG
===============

5.1 Test protocol
-----------------

An ATPG tool needs the routed netlists of both levels, the cell models, the
chains of Table 6 (or the files of 3.2), the macros as black boxes behind
their bypass registers, and this protocol. Each pattern is:

1. ``scan_en`` 1, 4,484 shift pulses of ``core_clk`` at 10 ns, loading every
   chain while the previous pattern unloads (shorter chains padded at their
   start).
2. ``scan_en`` 0 and settled, primary inputs applied.
3. One capture pulse of ``core_clk`` for stuck-at (two at 678 ps for
   transition patterns, section 2.2), outputs strobed before it.
4. ``scan_en`` 1 for the next load.

``tck`` gives no pulse during patterns. The setup before the first pattern is
the TAP sequence of 2.1: ``trst_n`` pulsed low, then TMS
``0 1 1 0 0 0 0 0 1 1 0`` with TDI ``x x x x x 0 1 0 0 x x`` (Table 3), two
or more ``core_clk`` cycles, and the TAP parked in Run-Test/Idle. The TAP
reset is required, because loading SCAN does not clear ``mbist_mode``. An
Update-IR or a pass through Test-Logic-Reset during the patterns ends scan
mode, so TMS must stay 0 and ``tck`` stopped until the last pattern.

While ``scan_mode`` is 1, each collar returns its bypass register in place of
the macro's read data. The logic in front of a macro is observed through that
register and the logic behind it is controlled by it, so the tool models the
macros as black boxes. The macros themselves are covered by MBIST alone.

5.2 Constraints
---------------

Table 9 gives the constraints held through every pattern.

.. table:: Table 9. ATPG constraints

   ======================================  =============================================
   Signal                                  Held at
   ======================================  =============================================
   ``scan_mode`` (TAP and synchronized)    1, as constant registers
   ``mbist_mode`` (TAP and synchronized)   0, as constant registers, and each
                                           pipe's pin register is a scan flop
   ``trst_n``, ``tms``, ``tck``            1, 0, 0
   ``core_rst_n``                          constant through the pattern
   ``scan_en``                             0 in capture, 1 in shift
   ======================================  =============================================

5.3 Non-scan cells
------------------

Table 10 gives the sequential cells off the chains, counted in the routed
netlists of run R16. The tool must model them as non-scan state, the TAP
and mode registers as the constants of Table 9, and the spare flops as
constants.

.. table:: Table 10. Non-scan cells, run R16

   ==========================  =====  ========================================
   Cells                       Count  Where
   ==========================  =====  ========================================
   TAP flops, ``DFFASRHQNx1``  48     ``u_tap``: state, IR, shift register,
                                      mode bits and ``tdo``, on ``tck``,
                                      reset by ``trst_n``
   Synchronizers, ``DFFHQN``   60     ``u_reset.sync_first``, ``sync_second``;
                                      the mode, start and status
                                      synchronizers of ``u_test_bus``
   Lockup latches, ``DLLx1``   72     16 in each pipe, 8 at the top
   Spare flops, ``DFFHQNx1``   176    ``spare_g*_dff0`` and ``dff1``, 24 in
                                      each pipe and 80 at the top
   ==========================  =====  ========================================

The 52 status synchronizer flops run on ``tck`` and the other eight
synchronizer flops on ``core_clk``. Each spare flop has its clock and data on
its group's tie net and its output open. Its clock is tied low, so its state
never changes. The other cells of a spare group have every input tied low and
every output open. The clock gates, 178 ``ICGx1`` at the top and 14 in each
pipe (run R16), hold no test state and need their cell model with the test
enable on ``scan_en``.

5.4 Stuck-at coverage: what is known
------------------------------------

The stuck-at coverage of the pipe is not known, and neither is the
engine's. No deterministic ATPG tool was available to the project, and the
open test generator that was tried (fault-dft 0.9.4, pseudo-random vectors
graded by fault simulation, four threads) did not finish on the whole routed
pipe in 58 minutes (run R12). What is known is a trial of that generator on
the pipe's units one at a time (``tests/atpg/atpg_units.sh``), run during
run R13 on the routed pipe netlist of run R12, each unit cut out with every
scan flop made a pseudo-input and pseudo-output and the macros as black
boxes. Table 11 gives the nine units that finished. Coverage is the tool's
own figure, stuck-at faults detected over both polarities of every pin and
port, uncollapsed, with untestable faults counted in.

.. table:: Table 11. Stuck-at trial by unit (run R13, routed pipe netlist of run R12)

   ===========================  ======  ======================  ========  ========
   Unit                         Cells   Detected / all faults   Coverage  Patterns
   ===========================  ======  ======================  ========  ========
   Parser                       1,682   20,080 / 22,284         90.11%    39
   Hash                         3,259   15,533 / 27,234         57.04%    13
   Lookup check, stage 5        3,181   22,362 / 24,454         91.45%    38
   Builder                      3,151   24,098 / 27,908         86.35%    19
   Realigner (16 vectors)       11,212  102,493 / 110,474       92.78%    16
   Receive admission            499     2,289 / 4,150           55.16%    21
   Transmit skid                1,490   13,730 / 13,748         99.87%    17
   Table control                1,105   9,842 / 9,876           99.66%    19
   Write-back                   1,997   8,487 / 17,384          48.82%    17
   ===========================  ======  ======================  ========  ========

Every unit ran 64 random vectors except the realigner. With 256 vectors the
write-back unit reached 69.52%, the hash 69.17% and receive admission 59.61%,
and the first two were still rising, so these are lower bounds for a
deterministic generator. Over the finished units 218,914 of 257,512 faults
were detected (85.0%).

That figure is not the pipe's coverage, for four reasons:

- it covers nine units only: the delay line, the command queue, the
  collars, the other lookup stages and the receive data registers were not
  run, and the top was not run at all;
- the units' inputs were taken as freely controllable, where in the chained
  netlist they are driven by other logic;
- no generated vector was simulated on the chained netlist through the
  protocol of section 5.1;
- the write-back and receive units are those of the RTL before the fixes of
  review rows C7 and C8 (run R13), and the receive admission, lookup check
  and table control units those before the RTL frozen at commit 4eac935,
  both of which the routed netlists of run R16 carry.

The tool also crashed without a message in 2 of 15 runs and finished when
run again on the same inputs. A production test program therefore needs a
deterministic ATPG run on the routed netlists of both levels with the
protocol, constraints and non-scan cells of sections 5.1 to 5.3; the chain
files of section 3.2 and the cell models are the inputs it needs.
