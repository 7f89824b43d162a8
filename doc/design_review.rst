.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

==============================
Sheepberry-NLEQ Design Review
==============================

1. Scope
========

The architecture plan was worked through concrete cases before the RTL was
written, and again in a second pass. Each fault below came with a failing
case. The fix is the one that the specification now carries. The last column
names the testbench run (``+test=NAME``) or the layout run that covers it.

2. Findings
===========

The findings of both passes are listed below.

===  ==========================================  ========  ==========================================  ====================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ====================
R1   Output back-pressure stops issue while      serious   The whole loop, coefficient sets included,  backpressure
     updates drain, so the next symbol sees                advances only on the slot enable. Symbol
     more updates than the fixed delay allows              n sees updates up to n-4 (Specification,
                                                           section 4.6)
R2   The regressor history stops shifting after  serious   History shifts on the slot enable, and      short
     a burst's last symbol, so the last updates            flush slots complete every burst. The
     pair with the wrong regressors                        delay line reads zero before a burst
R3   One coefficient set and a reload at every   serious   Two sets, the next loaded during the        workload, short
     burst turnaround cost about 10 cycles per             current burst, updates written by burst
     burst; the throughput figure was ill                  tag. The figure is defined over the whole
     defined                                               workload (Specification, section 2.3)
R4   A window write to a live terminal is        serious   Held until that set's write-back, then      window
     overwritten by the write-back; after a                applied. The same-terminal bypass was
     core reset a bypass takes a zero set                  dropped: every burst loads from the SRAM
R5   An AXI4-Lite reset in mid-burst changes     serious   Configuration copied per burst at set-up;   resets
     the radii under a running burst; a core               window access during the core reset ends
     reset leaves a window write unanswered                with SLVERR; each reset clears its half of
                                                           each handshake
R6   A rounded y of +2047.5 wraps to -2048 and   serious   y saturates after rounding; the error is    limits
     the LMS diverges                                      clamped before quantization
R7   The slicer stages exceed the stage budget   serious   Slicer table computed at set-up; two        Placed timing per
     at 82.5 MHz; splitting them needs 9 cycles            slicer stages; a power-of-two error makes   stage (run records)
                                                           the update a shift. Loop of 7 cycles
R8   The outline left out scan and taps; the     serious   Core derived from the placed area with      Floorplan check,
     six-bank row had no end clearance                     scan, taps and buffers; the row is used     placed utilization
                                                           only at 3,194 um or more
R9   SRAM control and port 1 pins on faces that  minor     A channel of 45 um or more on every face    Floorplan check,
     the floorplan did not serve                           with a used pin; ties beside each face      global route
S1   Alternating bursts of 32 and 512 symbols    serious   The sequencer reads a burst while it still  workload
     idle the loop while the long burst fills              arrives; the bank port alternates one read
     its bank (2.82 cycles per symbol)                     and one write per slot
S2   An asynchronous reset edge near a clock     serious   Both edges of each reset are synchronized;  resets
     edge clears request, address and data                 SRAMs are deselected and crossings blocked
     flops at different times, or moves SRAM               one cycle before the core reset asserts
     inputs during a write
S3   Two bursts of one terminal: the second      serious   Flush slots are also issued while the next  short
     waits for the first's last update, which              burst waits for a set or a write-back
     needs the loop to move, so the block hangs
S4   The last burst before an idle period is     serious   A set is written back as soon as its last   window
     never written back, so a window write to              update is in, whatever follows
     its terminal waits for ever
S5   A held window write loses to the next load  serious   No burst of a terminal is set up while a    window
     of the same terminal, and is then lost                window write to it is held
S6   Writing the radii during a burst changes    serious   The slicer table is computed per burst at   resets, modes
     the slicer table under running symbols                set-up and selected by burst tag
===  ==========================================  ========  ==========================================  ====================

3. SRAM Clock Gating
====================

The change that clocks each SRAM port only in the cycles that access it
(Specification, sections 8.1 and 8.3) was reviewed before the RTL was
changed, by a reviewer who had no part in it, from the requirements and the
changed clocking and memory sections. The reviewer built a one-bank model of
the gated wrapper from the macro and clock gate models and timed it. The
findings are listed below. P2 was also seen in the first trial layout, whose
shift-mode clock report refused a macro without a clock at ``clk0``.

===  ==========================================  ========  ==========================================  ====================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ====================
P1   ``clk1`` tied low leaves the setup and      minor     ``clk1`` takes port 0's gated clock, so it  Sign-off check
     hold checks of ``csb1`` and ``addr1``                 runs only in accessed cycles                constrained, both
     without a clock. check_setup reports eight                                                        modes
     unclocked register pins in both modes
P2   With the macro gate's enable blocked by     minor     The enable is the select alone. In shift a  Clock report of the
     ``scan_en``, shift has no clock at                    macro is clocked when its shifted select    shift mode; sign-off
     ``clk0``. The read capture registers,                 register holds 0                            check constrained
     clocked in shift, then have 32
     unconstrained D pins a bank
P3   The plan did not say which database takes   serious   The change is a new RTL freeze with the     Both revisions
     the change. As an ECO of the 82.5 MHz                 outline unchanged. The base is rebuilt and  rebuilt and signed
     revision it breaks the frozen clock tree              the ECO rounds are made again on it         off (release 1.1)
     and logic; in the base alone the revision
     keeps 120.8 mW
P4   A capture cycle with a scanned-in select    minor     The specification says that scan test can   Documentation only
     and ``web`` low writes the bank (a single             write any bank and that the kernel banks
     capture edge stored a word), so scan test             must be loaded again after it
     does not keep the coefficient sets
===  ==========================================  ========  ==========================================  ====================

The review found no fault in the gated clock itself: in its model every
access of a kernel load, a write-back, alternating read and write slots and
isolated reads gave exactly one gated edge, and every read matched an
ungated copy. It found no glitch path through the latch, and no fault in
reset deselect or start-up from unknown values. Its budgets, from a model
without wires or tree, had margin on the gate enable, the half-cycle read and
hold at the macro inputs. The layout figures that replace them are in the
power record.

The review could not check whether the macro tolerates its clock parked low
while its input register still holds a select from the last access. The
behavioural model and the Liberty view do not describe it. The kit's SPICE
netlist of each macro answers it (section 4): with the select latched, the
word line of the last row stays on while the clock rests low, and after a
read the sense amplifiers stay on too. The item is closed by the deselect
edge of release 1.2.

Release 2.0 replaces the fixes of P1 and P4: ``clk1`` has a clock gate of
its own, and a scan test writes no bank (section 5, Specification,
section 8.3).

4. SRAM Deselect Edge
=====================

The change that gives every SRAM macro a deselect edge after each access and
in reset (Specification, sections 5.4, 8.1 to 8.3) was reviewed before the
RTL patch was applied, by a reviewer who had no part in it, from the
requirements, the changed memory and clocking sections and the plan of the
functional ECO. The reviewer read the kit's SPICE netlists and simulated one
burst-bank wrapper with the kit's own macro model and with the testbench's.
The findings and their fixes are listed below.

===  ==========================================  ========  ==========================================  ====================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ====================
D1   The plan put each new register in another   serious   New registers join the ``clk`` chains 0 to  Floorplan check's
     of the eight chains, so one ``clk`` flop              6 only, each ahead of the nearest flop of   chains, scan shift
     would land in the ``axi_clk`` chain 7. The            those chains. Lengths are not within one    of all eight chains
     chains are not within one of each other               (section 8.3 says why)                      on the patched
     before the change (580, 575, 354)                                                                 netlist
D2   The plan changed the frozen RTL in place    serious   ``rtl/`` stays at release 1.1. The change   ``make signoff``
     and rebuilt the base from copies. The                 is ``eco/rtl_1_2.patch``, applied by make   from a clean
     requirements keep a frozen design's RTL               to a copy that the sign-off of release 1.2  checkout rebuilds
     as it is, with an ECO's RTL change as a               reads                                       the base DEF
     patch applied to a copy                                                                           0693a361
D3   Every read is now followed by a macro edge  moderate  The kit model's 1 ns output hold is taken   ``make
     on the edge that loads the capture                    as the budget. The capture clock's latest   check-capture`` on
     register. By the netlist that edge                    arrival less the macro clock's earliest,    both revisions, its
     disturbs ``dout0``, and the Liberty view              plus the register's hold, must stay under   case refuses a
     has no arc for it. In 1.1 this followed               it. Not simulated at transistor level       macro without hold
     only back-to-back accesses
D4   The cost text said burst accesses seldom    minor     Text corrected, energies marked as          Documentation only
     alternate with idle cycles, yet 831 of 846            estimates from typical-only views
     runs are followed by one idle cycle. The
     energies were not marked as estimates
D5   Section 8.1 left out the deselected edge    minor     Named in sections 5.4, 8.1 and 8.2          Added bench, reset
     in the first cycle after reset                                                                    rule
D6   The set path of ``selected`` into the       minor     Written reason in section 8.2: the set      Documentation only
     clock gate's enable is not timed, since               follows a synchronized reset edge and a
     no set arc is propagated                              late set drops one of eight reset edges
===  ==========================================  ========  ==========================================  ====================

The review found the reading of the macro netlist right for both ports and
both sizes, the early and late core reset outputs safe (``csb`` is held high
by the reset in the cycle between them), no glitch path through the gate's
latch, and the cost arithmetic right. It did not time the layout, check the
removal of the new set pins, or the incremental routing of the changed
clock leaves. The sign-off runs of release 1.2 cover those.


5. Wrappers of Release 2.0
==========================

The RTL changes of release 2.0 (Specification, section 12) were read before
the layout by a reviewer who had no part in them, hunting faults in reset,
scan and mode changes. The reviewer read the wrappers, their wiring and the
scan swap, ran the testbench and the reset X check on copies, simulated the
routed netlist through scan tests entered and left in every order, timed the
new paths at placement, and tried the planned handling of ``clk1`` in a
trial layout. The findings and their fixes are listed below.

===  ==========================================  ========  ==========================================  ====================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ====================
W1   The scan swap matched the wrappers'         serious   The prefix is compared as a string, and     The floorplan stage
     registers by a glob, which read the bank              the swap stops unless it finds each kept    stops on a wrong
     index as a character class. The                       register in every wrapper (42432ef)         count
     floorplan stage of a clean checkout
     stopped
W2   With ``test_mode`` high from power-up and   moderate  A clocked core reset clears ``scan_seen``   Reviewer's bypass
     ``scan_en`` low, ``scan_seen`` kept its               (c1dec1c)                                   run: 80 of 80
     power-up value. At 1 it blocked every                                                             selects reach the
     select of the bypass (0 of 80 reached the                                                         pins
     pins)
W3   The hold depended on the order of           moderate  ``csb0`` is held by ``scan_en`` itself,     Scan run of the
     ``scan_en`` and ``test_mode``: raised 30              and by ``scan_seen`` in capture (c1dec1c)   added bench, which
     cycles early, ``scan_en`` let 184 writes                                                          enters 0, 1 and 3
     through, and ``test_mode`` dropped while                                                          cycles apart; its
     shifting let 76 through                                                                           mutants
                                                                                                       ``scan_en_alone``
                                                                                                       and
                                                                                                       ``test_mode_alone``
W4   Banks are written after ``test_mode``       moderate  The exit order is given in section 8.3      Documentation only
     falls unless the core reset is already                and the integration notes
     asserted (14 writes in 3 cycles)
W5   ``selected`` and ``read_pending`` took the  moderate  Both load from the select before the hold   Netlist traced, no
     held select, so they were constant in                 (c1dec1c)                                   ATPG run
     capture and the select logic was
     untestable by scan
W6   The planned ``clk1`` handling left the      moderate  The gate and its enable register are        Sign-off
     port 1 gate where placement put it, 456 to            placed beside ``clk1`` and fed from the     electrical and
     1,775 um from the pin, with slews of 0.57             tree through buffers every 300 um           clocks on the new
     to 1.77 ns                                            (ecbae31)                                   base
W7   ``port1_edges`` was in a scan chain, so     minor     The register is kept out of the chains,     Netlist scan shift
     ``clk1`` toggled in a scan test, against              which its late clock asks for anyway        simulation counts
     the stated intent                                     (ecbae31)                                   ``clk1`` edges
W8   No check covered the hold: the benches      minor     The added bench's scan run, and the         ``make
     never raised ``scan_en`` and the netlist              netlist scan shift simulation counting      macro-rest``,
     checks hold ``test_mode`` and ``scan_en``             selects at every macro edge (ab08d22).      ``make check-scan``
     low                                                   No reset X run with ``test_mode`` high
                                                           was added
W9   The set paths of ``selected`` and           minor     Written reason in section 8.2. With the     Documentation only
     ``port1_edges`` into the gate enables are             arcs switched on the reviewer measured
     untimed                                               5.49 ns of slack at ss_100C_1v60
                                                           (placement estimate)
W10  Sections 5.4, 8.1 and 8.3, rows P1 and P4   minor     Documents updated with the fixes, and a     Documentation only
     and the integration notes described the               note under section 3
     old wiring and coverage
===  ==========================================  ========  ==========================================  ====================

The reviewer ran no ATPG, so W5 rests on a trace of the netlist, and timed
the new paths at placement with ideal clocks only. The plain rule first
written, ``csb0`` high whenever ``test_mode`` is high, failed the
testbench's reset run, which reads the window in the reset bypass, and was
dropped before the review.
