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

6. Release 2.1 Scan Test Hold
=============================

Release 2.1 clears each wrapper's ``scan_seen`` only by a clocked core
reset, so that ``test_mode`` falling no longer clears it (Specification,
section 8.3, commit 393333f). Its reason is W4 above. The change was
reviewed against the repository at commit 92d225c, which also holds the
metal-only change of both release 2.0 databases (commits 109a639 and
cbf132a) and the netlist checks of scan test exits (commit 6e43ce4). Changes
not committed at that point were not reviewed.

The wrappers, the wiring of ``rst_n``, ``test_mode`` and ``scan_en`` through
the reset synchronizers in ``nleq.sv``, and the clock gate were read, with the
specification's sections 5.4, 8.1 to 8.3 and 12, the integration notes and
sections 4 and 5 above. The next-state logic of ``scan_seen`` was traced in
the routed netlists of both revisions, as released and as changed. The
following runs were made, with benches and netlist edits of the review's own
that are kept with its build outputs and not in the repository:

- The testbench's ten runs with the rest monitors, and the added bench's scan
  top as of commit c57772c (seeds 1 and 2), on the RTL of both releases. All
  pass on release 2.1. The scan top refuses release 2.0 with 20 and 18
  violations.
- The testbench's ten runs with ``scan_seen`` and the core reset synchronizer
  starting at 1, and the reset X check, on the RTL of both releases.
- An RTL bench of 18 exits (six orders, with 6 or 1 cycles between steps or
  with the clocks stopped for all steps), an exit whose resets are pulsed only
  while the clocks are stopped, reset pulses of 0 to 3 edges in capture, four
  entries, one ``scan_en`` edge in function and 15 power-up cases. The select
  registers take random values after every edge until the core reset acts,
  and the inputs are random through the test. Release 2.1 gave no select in
  any exit, release 2.0 gave 116 in 11 of the 18.
- Gate-level exits in the six orders, 8 scan tests with 6 cycles between
  steps and 8 with 1, each with two random loads of all chains, capture
  cycles and random inputs. They ran on the released base netlist, three
  edits of it and both changed netlists.
- The netlist scan check as of commit 6e43ce4 on both changed netlists and
  on two of the edits.
- ``make equiv`` against ``rtl/`` at 393333f on the released base netlist,
  the three edits and both changed netlists, and a timing session of the core
  reset into ``scan_seen`` on the released and changed databases of both
  revisions.

The findings and their fixes are listed below.

===  ==========================================  ========  ==========================================  ====================
No.  Failing case                                Severity  Fix                                         Status
===  ==========================================  ========  ==========================================  ====================
X1   The test_mode term cannot simply be cut     serious   The change also moves the reset input of    Closed by the
     from the routed netlists. In both                     these four a21oi gates to the wrapper's     metal-only change.
     databases synthesis took the clear of                 core reset, as commits 109a639 and cbf132a  The netlist scan
     ``scan_seen`` from the ``rst_n`` pin in               do. Both changed netlists take the clear    check's case refuses
     four wrappers (burst banks 0 and 1, kernel            from the core reset in all eight wrappers   the plain tie-off
     banks 0 and 4), because the bypass makes              (trace), give no select in 96 exits each,
     the pin equal to the core reset whenever              and are proved equivalent to ``rtl/``
     that term is 1. With only the test_mode
     input tied low, these four clear on the
     raw pin in function, one edge after it
     falls, and the next edge latches the
     logic's select. A gate-level run of that
     edit latched 22 selects in 96 exits, 12 of
     them writes (10 into kernel banks 0 and
     4), all in the two orders where
     ``scan_en`` and ``test_mode`` both fall
     before the resets assert
X2   The sign-off's functional checks cannot     minor     Add the edit with the set term lost to the  Closed by the case
     see the set term. Its equiv and rtl                   netlist scan check's cases, expected to     scan_exit_set_lost
     checks, like ``make equiv``, hold                     fail all six orders                         (commit 4e82a3e)
     ``scan_en`` and ``test_mode`` low. An edit
     that also ties the ``scan_en`` input of
     the eight gates low was proved equivalent
     to ``rtl/`` in 39 s, yet lets 605 selects
     through in capture and 676 in exits over
     96 scan tests (gate-level run). The
     released netlist and the pin clear of X1
     are refused only as failed proofs, with no
     trace, and the rtl check lets an undecided
     point rest on random runs that hold
     ``scan_en`` low as well. The netlist scan
     check, with capture inside its exit
     window, is the one check that sees the set
     term. It refused that edit in all six
     orders (34 to 334 selects or unknowns),
     but none of its cases holds it
X3   Integration notes, section 5 still give     moderate  The hold lasts from the first shift edge    Closed by the
     release 2.0's hold (until ``test_mode``               until a core reset is clocked, in any exit  integration notes,
     falls), its exit order and the warning                order. Function after a scan test starts    section 5
     that banks are written after ``test_mode``            with the reset of at least 8 ``clk``
     falls. They do not say what the chip must             cycles with ``clk`` running, as after
     still do                                              power-up. A bypass session after a scan
                                                           test or after power-up needs ``rst_n`` low
                                                           across at least one rising edge of
                                                           ``clk``. ``test_mode`` and ``scan_en``
                                                           still change with the clocks stopped
                                                           (section 8)
X4   A core reset that no clock edge sees        moderate  The rule of X3 in the integration notes.    Closed by the
     leaves the hold. With ``test_mode`` high              In section 8.3, a reset pulse in capture    integration notes,
     it clears the other registers at once, so             clears the hold only if a rising edge of    section 5, and the
     a test program that pulses it with the                ``clk`` finds it asserted                   specification,
     clocks stopped gets a block that runs but                                                         section 8.3
     reaches no bank. In RTL runs, 0 of 845
     selects reached the pins in function after
     such an exit (845 in release 2.0), and 0
     of 882 in a bypass session started by such
     a reset after power-up with ``test_mode``
     low and ``clk`` running before it (882 in
     release 2.0, with ``scan_seen`` powering
     up at 1 or unknown). Window writes are
     then acknowledged and lost. Section 8.3
     calls a reset pulse in capture a clocked
     core reset, which holds only when an edge
     sees it. In a run, a pulse between two
     edges left ``scan_seen`` at 1
X5   Specification, section 12 still names       minor     An entry for release 2.1 with its reason    Closed by the
     c1dec1c as the RTL freeze and says that               (W4), its freeze commit 393333f, the        specification,
     later commits change only comments.                   metal-only change and the RTL that each     section 12
     Release 2.1 changes the RTL and reaches               database matches
     both layouts through the metal-only
     change, while the base is built from a
     copy with the change taken back
X6   Function is unchanged from the first        note      None. Function already needs a clocked      Closed
     clocked core reset on. With ``scan_en``               core reset
     and ``test_mode`` low the next state is
     ``scan_seen & rst_n``, so a 0 stays 0.
     Before that reset the power-up value now
     holds, where release 2.0 cleared it on the
     first edge. From an all-ones start the
     testbench's power-up reset clears it on
     its fourth edge (release 2.0: first) and
     all ten runs pass, and the reset X check
     passes. From an unknown start with no
     reset it stays unknown in simulation, and
     so does ``csb0`` at every select
X7   ``scan_en`` high with ``test_mode`` low     note      None. Section 8.3 says that ``scan_en``     Closed
     now sets the hold, which lasts until the              sets ``scan_seen`` and that every cycle
     next core reset. After one such edge in               after a shift is held
     function, 0 of 431 selects reached the
     pins in an RTL run (431 in release 2.0).
     ``scan_en`` in function is no mode of the
     block and scrambles the chains anyway
X8   In function the core reset now reaches      note      None. No constraint changes                 Closed
     ``scan_seen``. In release 2.0 the case
     analysis of ``test_mode`` made that next
     state constant, and no path was found on
     either released database. On the changed
     databases the paths from the
     synchronizer's last stage to the eight D
     pins meet setup by 6.814 ns (base, 79.5
     MHz) and 6.369 ns (82.5 MHz) at
     ss_100C_1v60, and hold by 0.801 and 0.815
     ns at ff_n40C_1v95 (timing session with
     ``test_mode`` left free)
X9   When ``test_mode`` falls less than three    note      None                                        Closed
     edges after the resets assert, the bypass
     reset has already cleared the hold on its
     first edge while the synchronizer has not
     filled, so the internal core reset
     releases for up to two edges from the
     reset values. The banks then see only what
     the logic asks from those values (last row
     of the table in section 8.3). No select
     was latched in the three RTL exits and the
     24 gate-level exits of this kind on each
     changed netlist
X10  ``rtl/`` holds release 2.1, and the base    minor     Confirm that the requirement allows this    Closed. Release 2.1
     is built from a copy with the change taken            arrangement, or keep ``rtl/`` at release    puts the change in
     back by ``eco/rtl_2_0.patch``. D2 records             2.0 with the change as a patch              ``rtl/``, and both
     the requirement that an ECO's RTL change                                                          starts are checked
     be a patch applied to a copy of the frozen                                                        byte for byte
     RTL, which is the reverse arrangement                                                             against release 2.0
===  ==========================================  ========  ==========================================  ====================

X1 is closed by the metal-only change as committed, which the runs confirm
on both changed netlists. X2 to X5 and X10 were open when the review ended
and were closed afterwards by the commits and documents named in the table.

The gate-level exits are summarized below. Each figure counts the selects
latched at the macro pins between the first shift edge of a scan test and the
edge that clocks the core reset, over 16 scan tests per order. For the edit
that loses the set term, the selects in capture are counted first and those
of the exit second.

==========================  =======  =========  =========  =========  =======  =========
Exit order                  Release  test_mode  Pin        Set term   Changed  Changed
                            2.0      tied low   clears     lost too   base     82.5 MHz
                                                moved
==========================  =======  =========  =========  =========  =======  =========
scan_en, resets, test_mode  0        0          0          86 + 162   0        0
scan_en, test_mode, resets  151      11         0          101 + 309  0        0
test_mode, scan_en, resets  177      11         0          124 + 177  0        0
test_mode, resets, scan_en  28       0          0          103 + 28   0        0
resets, scan_en, test_mode  0        0          0          94 + 0     0        0
resets, test_mode, scan_en  0        0          0          97 + 0     0        0
All orders                  356      22         0          605 + 676  0        0
==========================  =======  =========  =========  =========  =======  =========

The equivalence runs, with ``scan_en`` and ``test_mode`` held low as the
sign-off holds them, gave the results below.

====================================  ================================================  ======
Netlist                               Result                                            Time
====================================  ================================================  ======
Released base, release 2.0            No proof (exit 2). Eight points differ, with the  556 s
                                      scan_seen gates among the suspects, and no trace
                                      was found
Released base, test_mode input of     No proof (exit 2). Four points differ, with the   645 s
the eight gates tied low              burst banks' scan_seen gates among the suspects,
                                      and no trace was found
The same with the four pin clears     Equivalent                                        31 s
moved to the core reset
The same with the scan_en input of    Equivalent                                        39 s
the eight gates tied low too
Changed base, 79.5 MHz                Equivalent                                        34 s
Changed revision, 82.5 MHz            Equivalent                                        33 s
====================================  ================================================  ======

The review found the following sound. In release 2.1 ``scan_seen`` never
moves ``csb0`` by itself. It rises only on an edge at which ``scan_en``
already holds the pin high, and falls only on an edge at which the core reset
already holds the wrapper's select high (the early reset in function, the
reset pin in test mode). It can therefore glitch neither ``csb0`` nor the
port 0 gate's enable. The plain tie-off of X1 breaks this. ``selected``,
``read_pending``, ``port1_edges`` and the read capture gate are unchanged. In
a held cycle the logic's selects still open the port 0 gate and give
deselected edges, and a reset pulse in capture gives ``clk1`` edges, all with
``csb1`` high, as in release 2.0. Entries from function (``test_mode`` first,
``scan_en`` first by three cycles, both together) and from a bypass session
gave no select. Reset pulses of one to three edges in capture cleared the hold
and the next shift set it again, and no macro rested with a select latched.

No ATPG was run. The gate-level runs use unit delay and the kit's functional
cell models, and the bench's copy of the core reset synchronizer marks the
edge that clocks the reset. Exits with the clocks stopped, entries and
power-up cases were run at the RTL only. The changed layouts were read for the
``scan_seen`` logic and timed on that path alone. Their sign-off, their
hand-off views and the spare ties that the change uses were not reviewed, and
the sign-off's own checks were not run.
