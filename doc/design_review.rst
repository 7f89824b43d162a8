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

7. Derivative nleq_c10 before its First Layout
==============================================

The derivative ``nleq_c10`` (Specification, section 13) was reviewed before
its first full layout, at commit 063da7d, for three things: its specification
against the RTL at ``CUBIC_TERMS`` = 10 and the locked model and testbench,
its floorplan plan against the placed database, and its constraints against
its locked limits. Section 13 was also read against the sections that still
describe ``nleq`` alone. The placed database, its picture and reports were
read in ``build/nleq_c10``, where a layout run was in progress. The reports of
that run's later stages are quoted as the run's own figures and not as
sign-off figures. Changes not committed at that point were not reviewed.

The following runs were made, with scripts and a bench of the review's own
that are kept with its build outputs and not in the repository:

- The sign-off's lock, design and bench checks on the derivative (51 s). All
  three passed, each of the ten testbench runs reported ``CUBIC_TERMS`` 10,
  and the figure ``bench_cycles_per_symbol_x100`` was 200.
- A bench of burst trains in the simulator, on copies of the RTL at
  ``CUBIC_TERMS`` 10 and 6 (under a second each). Each train holds ten bursts
  of one length offered at one symbol per cycle with ``out_ready`` high, and
  the first output symbol of every burst is timed.
- Timing sessions of the layout tool on copies of the placed databases of the
  derivative and of ``nleq``'s base, at ss_100C_1v60 with placement parasitics
  and ideal clocks (a few seconds each). They listed the path classes within 2
  ns of failing, traced the worst accumulator path, and measured each kernel
  bank's read and load paths with the places of their registers, the setup
  into every macro, and the port 1 gates and ties.
- The flow's floorplan check on both placed DEFs (3 s each), and a trace of
  the scan chains of the review's own that follows buffers and inverters.
- The met5 strap centre lines and the cell density in bins of 50 um, read from
  both placed DEFs.

The findings are listed below. Y1 to Y8 are open. Y1, Y2 and Y6 need a change
before the first full layout, because they touch the outline or the floorplan
gate, and the others need a document or a check before the derivative's
sign-off. Y9 to Y11 are closed. No serious fault was found.

===  ==========================================  ========  ====================================  ====================================  ==============
No.  Failing case                                Severity  Evidence                              Fix or disposition                    Status
===  ==========================================  ========  ====================================  ====================================  ==============
Y1   The floorplan check refuses the             moderate  Run. The check on the derivative's    The check follows inverter pairs and  Open. Before
     derivative's placement. ``make                        placed DEF prints FLOORPLAN CHECK     every non-inverting buffer, and a     the first
     c10-check-floorplan`` ends with 11 misses,            FAILED: 11 misses. Chain 0 stops at   case under ``tests/cases/`` with a    layout
     all in its scan items (0 of 8 chains                  an inv_4, chain 1 at a bufbuf_8. On   chain cut behind an inverter pair is
     complete, 232 of 5,203 scan flops in                  ``nleq``'s placed DEF it passes the   refused. The design and the flow are
     chains), although every chain is whole.               same items. A trace through buffers   not changed
     Its trace follows only buf and clkbuf                 and inverters finds 693 flops in
     cells, and the setup repair at placement              chains 0 to 4, 692 in chains 5 and 6
     (``place_setup_margin``) puts inverter                and 354 in chain 7, 5,203 in all and
     pairs and bufbuf cells on scan nets. Any              none inverted, as the placement
     part that is sized at placement fails the             log's stitch report gives
     same way
Y2   The outline loses the mirror symmetry of    moderate  Run. Strap centre lines read from     The floorplan rounds the core height  Open. Before
     the met5 straps. The core height of                   both placed DEFs. ``nleq`` has 57     to whole strap pitches (27.2 um, ten  the first
     1,705.44 um is 62.7 strap pitches, where              VSS lines from 24.48 to 1,547.68 um   rows). At 63 pitches the core is      layout
     ``nleq``'s 1,550.40 um is 57. A chip that             in a die of 1,572.16 um and mirrors   1,713.60 um high and the die
     places the derivative in MX or R180 by the            onto its own grid. The derivative     1,735.36 um, 0.4% over the planned
     rule of the Integration Notes, section 7,             has 63 VSS lines from 24.48 to        area at a ratio of 1.992, inside the
     finds every block strap 8.16 um off the               1,710.88 um in a die of 1,727.20 um,  floorplan check's 1%. ``nleq``'s
     centre line of its net and 5.44 um from               and its mirror image lies 8.16 um     outline is unchanged by the rule.
     that of the other net. Chip straps of any             off the grid                          Otherwise the derivative's
     allowed width then join none of them,                                                       integration notes allow R0 and MY
     straps over 6.08 um wide also break the                                                     only
     met5 spacing to the other net, and straps
     over 9.28 um wide short VDD to VSS
Y3   Section 13.7 places each capture register   minor     Run. Timing session on a copy of the  Section 13.7 says where placement     Open
     at its bank's pins and gives the load into            placed database (table below). Pin    puts the capture registers, and the
     the sets the long route. Placement draws              to capture register 272 to 1,477 um,  run record gives both segments and
     the capture registers to the sets instead,            pin to the farthest set flop 2,147    both slacks for each bank. The
     so the half-cycle read carries up to 1,477            um (bank 6). Read slack 3.086 ns or   layout is not changed, since every
     um (kernel bank 7), and a record of                   more, load slack 8.179 ns or more.    read keeps more than 3 ns
     capture-to-coefficient routes leaves that             ``nleq``'s base placement is alike
     part out                                              (1,527 um on a read, 2,189 um in
                                                           all)
Y4   The output hold of the read capture         minor     Reasoned from the makefiles at the    A target of the derivative runs the   Open
     (Specification, section 5.4, finding D3)              reviewed commit. The final clock      check and its case on the routed
     has no check on the derivative. ``make                report of the layout run puts every   database with
     check-capture`` runs on release 2.1's                 capture clock at most 0.180 ns after  ``FLOW_DESIGN=nleq_c10``, before the
     databases only, no target of the                      its macro's ``clk0`` (kernel bank 0,  sign-off
     derivative calls it, and its script counts            ss_100C_1v60), so the rule is likely
     the wrappers against ``nleq``'s setting               met
     unless ``FLOW_DESIGN`` names the part. A
     late capture clock on a derivative layout
     would pass unseen
Y5   Cycle c2 adds 17 inputs per part in five    minor     Runs and reports. Placement 0.629 ns  The RTL stays. Eight multipliers      Open until the
     levels, where the plan expected four                  on ``acc_im``, with the next class    share one tree with the addend, so    sign-off's
     (section 13.6). The accumulator is the                (quantized error into the sets) at    five levels follow from ceil(K/2) =   timing
     derivative's worst path at every stage,               0.740 ns. Clock tree 0.431 ns and     8 and no order of the terms removes
     and without sizing at placement it missed             final 0.313 ns in the layout run's    them. Section 13.6 names the
     12.1212 ns by up to 1.75 ns (layout                   reports. The worst accumulator path   accumulator as the critical stage
     settings). If the sign-off's extraction               has 34 logic cells against 30 on      with its margin, and the spare cycle
     costs more than its margin, the derivative            ``nleq``'s base placement             of the loop (section 4.7) is the
     misses 82.5 MHz at ss_100C_1v60 on                                                          reserve if the sign-off takes that
     ``acc_re`` and ``acc_im``                                                                   margin
Y6   Section 13.7 fixes the outline at the       minor     Reasoned from the specification and   Section 13.9 gives the freeze         Open. Before
     derivative's RTL freeze in section 13.9,              the limits. The outline takes         commit, the cell count and area and   the first
     which does not exist. No freeze commit or             392,600 um2 from the layout           the outline, and states the           layout
     size record is given, and the derivative's            settings. The synthesis of the        derivative's power goal or that it
     locked limits hold no die area or power               layout run gives 44,810 cells and     has none. A die area goal can stand
     goal, where ``nleq``'s hold both. Nothing             392,634 um2, against about 46,000     in the derivative's sign-off
     then holds the derivative's outline, and              cells planned and 92,000 allowed      configuration, since the limits stay
     no power figure is held at all                                                              locked
Y7   The spacing table of section 13.4 gives 6   minor     Run. Trains of ten bursts at          The row reads 8 and 19, or the table  Open
     and 21 cycles for bursts of one symbol.               ``CUBIC_TERMS`` 10 and 6 give the     says that it gives the first pair of
     That pair only starts the train, which                same cycles (table below). Every      a train
     then alternates between 8 and 19                      other row matches, and so do the
                                                           bounds max(2L(k), 26) and 2L(k) + 25
Y8   Section 13 cites or words some items        minor     Reasoned, with the chain trace and    Section 13 is corrected. The SDC      Open
     wrongly. The tree balancing of port 1 is              the layout run's final clock report.  comments are corrected when the
     in section 8.1, not 5.4. The outline                  Chains of 693 flops (0 to 4), 692 (5  files next change
     procedure is in the Integration Notes,                and 6) and 354 (7). ``clk1`` arrives
     section 2. Section 13.8 and the comments              from 0.73 ns before to 1.33 ns after
     of both SDC files speak of a two-flop                 ``clk0`` at ss_100C_1v60, against
     synchronizer, which has three stages                  0.3 and 1.4 ns in section 8.1
     (section 8.2). The shift mode's setup
     uncertainty of 1.2 ns stands in the limits
     but not in the table of section 13.8. The
     derivative's chain lengths and ``clk1``
     arrivals are left to ``nleq``'s figures
Y9   Are the derivative's constraints right at   note      Reasoned from the files and the       None                                  Closed
     10? Nothing is looser than the locked                 placement report. The reset pin
     limits (table below), and the exceptions              paths keep 5.639 ns in ``func``
     of ``nleq`` still hold. In ``func`` each              (placement) and 10.154 ns in
     reset pin reaches the first stage of its              ``shift`` (final report) inside
     synchronizer and two bypass cells that the            their bounds
     case analysis of ``test_mode`` closes.
     Chain 7 holds the 354 ``axi_clk`` flops
     and is timed on ``axi_clk``, chains 0 to 6
     on ``clk``. Both files are copies of
     ``nleq``'s with another default period, so
     a change must be made in both pairs
Y10  Is the floorplan right at ten macros? Bank  note      Runs. The floorplan check passes      None                                  Closed
     places, channels, pins, strap pitch and               every outline, macro, channel and
     offset, spares, port 1 gates and room for             pin item. Port 1 gates and enable
     repair follow ``nleq``'s rules. The                   registers lie within 20 um of
     stacked banks put the whole port 0 face of            ``clk1`` and their ties within 12 um
     kernel banks 5 and 6 under another bank               of the pins. 90 spare groups reach
     across a channel of 51 um, where ``nleq``             179 um. The densest 50 um bin holds
     had half of one face there                            58.8% (``nleq`` 57.6%). Placement
                                                           added 89,111 um2 of repair cells
                                                           (``nleq`` 53,415) against the
                                                           outline's allowance of 34,549 um2,
                                                           at a placed utilization of 46.2%.
                                                           The layout run's global routing
                                                           ended without overflow, tightest at
                                                           92% in the logic at (1,725, 1,311)
                                                           um
Y11  The testbench takes ``CUBIC_TERMS`` from    note      Run and reasoning. Lock, design and   None for the locked bench. The        Closed
     the ID register, so the sign-off's bench              bench passed, with every run at       layout settings could take the
     check passes at any value. The define is              ``CUBIC_TERMS`` 10 and a figure of    define from the design description,
     stated twice, in the design description               200, the goal's limit                 so that one place states it
     and in the layout settings, and only a
     comparison of the netlist with the RTL
     read at the description's defines would
     tell the two apart. The case
     ``define_hidden_from_bench`` covers the
     rest bench alone
===  ==========================================  ========  ====================================  ====================================  ==============

The kernel bank paths of the derivative's placed database are listed below.
Lengths are Manhattan distances between pin and register centres, each the
largest over the bank's 32 bits. The first runs from a ``dout0`` pin to its
capture register, the second from a capture register to the set flops that it
loads, and the third is the longest sum of the two for one bit. Slacks are
those of the half-cycle read and of the load into the sets at ss_100C_1v60.

====  ==============  ==============  ==============  ==========  ==========
Bank  Pin to capture  Capture to set  Pin to set      Read slack  Load slack
      (um)            (um)            (um)            (ns)        (ns)
====  ==============  ==============  ==============  ==========  ==========
0     857             1,299           2,002           3.910       9.008
1     272             1,419           1,629           4.245       8.482
2     558             1,294           1,655           3.862       8.976
3     421             724             1,145           3.581       8.627
4     284             1,411           1,579           4.274       8.502
5     753             1,284           1,896           4.160       8.179
6     921             1,438           2,147           4.191       8.813
7     1,477           922             1,983           3.086       8.869
====  ==============  ==============  ==============  ==========  ==========

The spacing of first symbols measured on the RTL is given below beside the
table of section 13.4. Both values of ``CUBIC_TERMS`` gave the same cycles.

======  ==========  ==============  ==============================
L(k)    Terminals   Section 13.4    Measured (cycles)
======  ==========  ==============  ==============================
1       Different   6 and 21        6 and 21, then 8 and 19
2       Different   8 and 21        6 and 23, then 8 and 21
4       Different   8 and 25        8 and 25
8       Different   16 and 25       16 and 25
12      Different   24 and 26       24 and 26
13      Different   26              26
14      Different   28              28
32      Different   64              64
16      Same        57              57
======  ==========  ==============  ==============================

The derivative's constraints are compared with its locked limits below.

==========================  ========================  ============================================
Item                        Locked limit              Constraints
==========================  ========================  ============================================
clk, func                   12.1212 ns at most        12.1212 ns
axi_clk, func               24.2424 ns at most        clk divided by 2, 24.2424 ns
Both clocks, shift          40 ns at most             40 ns
Setup uncertainty           0.3636, 0.7273 and 1.2    0.3637, 0.7273 and 1.2 ns, and 0.1 ns more
                            ns at least               across the clocks
Hold uncertainty            0.05 ns at least          0.05 ns, and 0.15 ns across the clocks
in_*, func                  40%                       40% of the clk period
out_*, func                 45%                       45% of the clk period
s_axi_*, func               50%                       50% of the axi_clk period
Other ports, and shift      50%                       50% of the period of their clock, scan ports
                                                      on the clock of their chain
Drivers and loads           buf_4 and 20 fF           buf_4 and 20 fF
Derates                     5%, and 10% on            5% on cells and nets, 10% on the SRAMs
                            typical-only views
==========================  ========================  ============================================

The review found the following sound. Sections 13.1 to 13.6 agree with the RTL
at 10: the term table and line entries, the kernel bank map with the control
word in bank 7 at address 2t + 1 and kept out of the write-back, the window
decoding (0x337C reaches bank 7 at address 155), the loop stages with eight
products in cycle c2 and seven in c3, and the sum bound of 104,858,624, under
2^29. The spacing rows other than L(k) = 1 and the bounds of section 2.3 hold
at 10 and at 6. The macro places, channels, pins and spares are those of
section 13.7, every macro input keeps over 6.6 ns of setup at placement, and
routing congestion is no worse than in ``nleq``.

No stage after placement was timed in a session of the review, so the clock
tree, routing and final figures above are the layout run's own. The hold
timing, the macro output hold (Y4), IR drop, power, the hand-off views and the
derivative's reset, scan and rest checks were not checked, and no equivalence
run was made.

The findings were answered before the derivative's first full pass (run
records, derivative, runs 43 and 44), as listed below.

=====  ==================================================================  ========
No.    Disposition                                                         Status
=====  ==================================================================  ========
Y1     The floorplan check follows buffers and inverters and counts the    Closed
       inverting links of each chain. It finds 8 of 8 chains on the
       derivative and the same figures as before on ``nleq``. The case
       ``floorplan_chain_inverted`` refuses a link with one inverter
       taken out (``make c10-check-floorplan-cases``)
Y2     The derivative's core height is rounded up to 63 strap pitches, a   Closed
       die of 3,432.98 x 1,735.36 um (``core_height_pitch``).
       ``nleq``'s outline is unchanged
Y3     Fixed in the layout instead of the text: the read capture           Closed
       registers are moved to their ``dout0`` pins after global
       placement (``flow/sram_capture.tcl``, derivative only), as the
       architecture plan asks. The read runs 50 to 99 um with 4.78 ns or
       more, the load up to 2,183 um with 7.72 ns or more. The run
       record gives both segments. ``nleq``'s released layouts keep their
       capture registers by the sets
Y4     ``make c10-check-capture`` runs the check and its case on the       Closed
       derivative's routed database: 0 of 10 wrappers short at each
       corner
Y5     The RTL stays. The multiply-accumulate stage is the worst class at  Closed
       every stage and keeps 0.227 ns in the flow's routed timing; the
       sign-off's figure is in the run record
Y6     Section 13.9 gives the freeze commit, the size and the outline.     Closed
       The die area is a goal of the derivative's sign-off
       configuration. The locked limits hold no power goal, so the
       derivative has none; its workload power is recorded
Y7     Section 13.4 gives 8 and 19 for one-symbol bursts, with the first   Closed
       pair of a train in a note
Y8     Section 13 corrected, and the derivative's SDC comments name the    Closed
       three-stage synchronizer. ``nleq``'s SDC comments were
       corrected for release 3.0. The derivative's chain lengths and
       ``clk1`` arrivals are in the run record
=====  ==================================================================  ========

8. Derivative nleq_c10 Hand-off
===============================

The hand-off of the derivative ``nleq_c10`` was reviewed before the release runs of release
3.0, at commit 2e6bcca, against the specification's section 13 with the sections it cites
and against the hand-off of ``nleq``'s 82.5 MHz revision. The integration notes and the
derivative's hand-off targets date from commit 8279bb9, and no later commit changes them,
the hand-off scripts or the ``handoff`` macro. The views in ``build/handoff/c10``, their
read-back in ``build/handoff_top_c10`` and ``build/handoff_grid_c10``, the routed database
in ``build/nleq_c10`` and the build folder of the derivative's sign-off were read, and
nothing under ``build/`` was written. Changes not committed at that point were not reviewed.

The following runs were made, with scripts of the review's own that are kept with its build
outputs and not in the repository:

- The two-copy read-back on the derivative's views (6 s), its four cases, the grid check and
  its shifted grid case (under 10 s each). The read-back and the grid check gave the results
  of ``build/handoff_top_c10`` and ``build/handoff_grid_c10`` line for line, and each case
  refused its bad input.
- The views made again at the reviewed commit by the commands of the ``handoff`` macro, with
  every output in the review's folder and four threads a session (37 s).
- Timing sessions of the layout tool on the views of the derivative and of ``nleq``'s 82.5
  MHz revision, of one corner or of all three (10 s or less each). They gave the port paths
  of both parts and the arrival of each budget's reference register against the mean.
- The read-back made again on both parts with the sign-off's SPEF files in place of the
  hand-off's (7 s each).
- The hand-off check and the read-back on copies of the views with the port delays taken
  out or with the committed constraints in place of the stand-alone file, and the case
  ``handoff_sdc_verbatim`` on the derivative's views (7 s or less each).
- Comparisons of the LEF with the DEF, of pins and macros with section 10 of the
  integration notes, of each finished model with the model as written, and of the spare list
  with the cell sizes of the kit.

The findings are listed below. Z1 to Z5 and Z8 are open. Z1, Z2 and Z5 need a change to the
integration notes, or to the views for Z1, before the release runs. Z3, Z4 and Z8 can follow
with the next views, because the review checked the present views by hand. Z6 and Z7 are
closed. No serious fault was found.

===  ==========================================  ========  =====================================  =====================================  ==============
No.  Failing case                                Severity  Evidence                               Fix or disposition                     Status
===  ==========================================  ========  =====================================  =====================================  ==============
Z1   The stand-alone SDC counts the port         moderate  Run. Timing session on the views,      Either the derivative's stand-alone    Open. Before
     budgets of ``clk`` from the register                  with arrivals taken midway between     constraints take a reference chosen    the release
     ``u_regressor.product_terms[120]``, which             early and late as the flow's clock     after the routed parasitics are read,
     the handed-off parasitics put 0.122 ns                report takes them, first without and   or section 10.3 names the register
     after the mean arrival at ss_100C_1v60                then with the hand-off SPEF (table     and gives its arrival (3.638, 1.963
     (0.059 ns at tt_025C_1v80, 0.038 ns at                below). The ``axi_clk`` reference      and 1.305 ns) as the figure that the
     ff_n40C_1v95). Integration Notes, section             stays within 19 ps, and those of       chip balances against. The hand-off
     10.3 tells the chip that the budgets count            ``nleq``'s 82.5 MHz views within 30    check then compares each reference
     from the mean of 3.516 ns. A chip that                ps. With the sign-off's extraction     with the mean at every corner, within
     balances its ``out_*`` capture registers              the register is 0.107 ns after that    20 ps, and a case with a late
     to that figure gets 45% of the period less            mean. The hand-off check cannot see    register is refused
     0.122 ns, and the block's ``in_*`` hold               it (Z3)
     was checked against a launch later than
     the stated rule. The register is chosen as
     the constraints are read, before any
     parasitics, in ``flow/handoff_sdc.tcl`` as
     in the flow's final report, and there it
     stands 4 ps from the mean
Z2   The hand-off SPEF and models carry the      moderate  Run. The two-copy read-back made       Sections 8 and 10.3 give the chip a    Open. Before
     flow's extraction, while the sign-off                 again with the sign-off's three SPEF   margin to add on the block's port      the release
     timed the block on its own, which gives               files in place of the hand-off's       paths, by corner and check, from the
     the clock wires 0.12 ns more at                       (table below). Every timed port group  table below, in place of the sentence
     ss_100C_1v60. Against the block on the                but the functional reset checks then   on the arrivals. Views written from
     sign-off's parasitics the models are                  differs by more than the read-back's   the sign-off's extraction would
     optimistic at the ports by up to 0.205 ns             10 ps (93 of 96 lines). ``nleq``'s     remove the gap but change release
     in setup (``out_term[0]``, ss_100C_1v60)              82.5 MHz views give up to 0.159 ns in  2.1's views, which stay as they are
     and 0.097 ns in hold (``in_q[6]``,                    setup and 0.102 ns in hold the same
     ff_n40C_1v95). Section 10.3 offers the                way, so all three databases share the
     difference of the mean arrivals only to a             gap
     chip that times against the sign-off's
     parasitics, which are not handed off. A
     chip that closes ``in_*`` hold at
     ff_n40C_1v95 with less than 0.1 ns on the
     models can miss it on the block as signed
     off
Z3   No hand-off check reads the port budgets    moderate  Run. On a copy of the views with       The hand-off check compares every      Open
     of the stand-alone SDC.                               every port delay taken out, the        port's delays with the budgets of
     ``scripts/handoff_check.sh`` compares the             hand-off check printed the flow's      Integration Notes, section 6. The
     periods and four worst slacks, which on               periods and slack and passed, and the  read-back fails a group untimed on
     the derivative are internal paths, and                read-back passed with 51 of its 54     both sides unless it is listed (reset
     ``scripts/handoff_top.sh`` passes a port              functional lines untimed. The          hold, ``scan_out`` in ``func``). A
     group that is untimed on both sides. A                verbatim case passed on the            case drops the port delays, and the
     functional SDC without any of its 392 port            derivative's views. The derivative's   verbatim case takes the part's own
     delays passes both. The case                          committed file, put in by hand, was    committed file. The review compared
     ``handoff_sdc_verbatim`` copies ``nleq``'s            refused on slack alone (0.427 against  the present views with the budgets
     committed constraints whatever views it is            0.227 ns), since read alone it         and found them right
     given, so on the derivative it is refused             propagates no clock
     by ``nleq``'s period and says nothing of
     ``constraints/nleq_c10_func.sdc``
Z4   Each of the 114 driving cells of the        minor     Run. Timing sessions of one corner on  ``flow/handoff_sdc.tcl`` takes the     Open
     stand-alone SDC names the slow corner's               the hand-off folder. At ss_100C_1v60   library name out of the driving
     library. A chip session that loads only               the file is read, at ff_n40C_1v95 the  cells, or section 8 says that the
     the tt_025C_1v80 or the ff_n40C_1v95 cell             session stops at line 520. The model   slow library must be loaded with the
     library, one session a corner, stops                  sessions drop the driving cells and    SDC
     reading the file at its first driving                 the read-back drops the library name,
     cell. ``nleq``'s views are written the                so neither meets it
     same way
Z5   Three statements of section 10 differ from  minor     Run. The instance power and IR logs    Text corrected. The spares stay,       Open. Before
     their sources. Of the 61.8 mW of section              of the derivative's last sign-off run  since every group is placed and legal  the release
     10.4, 60 mW is the allowance of 6 mW a                (SIGNOFF PASS, 110.63 mW), and the     and the rows run to the core edge
     macro and 1.83 mW the macros' own Liberty             spare list with the cell widths of
     power. The IR drop is 0.61 mV on ``VDD``              the kit's LEF. The group nearest the
     and 0.54 mV on ``VSS``, not 0.61 mV on                west edge stands 18.40 um from it
     each rail. Section 10.7 says that no group
     lies within 12 um of the core's west or
     east edge, yet the flops of groups g86 and
     g89 end 10.12 um from the east edge,
     because the margin holds the group's box
     before legalization
Z6   The manifest names commit 5d7d049 with      note      Run. The two SDC files, the six        None. The release's build from a       Closed
     uncommitted changes, older than the commit            models and the LEF made again at the   clean checkout writes the manifest
     that holds ``make c10-handoff``. Are the              reviewed commit by the commands of     again
     views those of the committed scripts?                 the ``handoff`` macro are equal byte
                                                           for byte to the views
Z7   Do the derivative's models differ from      note      Run. Timing sessions of both folders   None. The differences are explained    Closed
     those of ``nleq``'s 82.5 MHz revision only            (table below). The ``clk`` port        and every port keeps its budget
     as the larger die and the moved pins                  registers are clocked 0.39 to 0.50 ns
     explain?                                              later and the ``axi_clk`` ones 0.11
                                                           to 0.13 ns later at ss_100C_1v60, as
                                                           the mean arrivals are (3.516 against
                                                           3.164 ns). Register to pin paths
                                                           change by -0.46 to +0.54 ns with the
                                                           pins, ``out_i[11]`` the most after
                                                           its move of 309.58 um east. The shift
                                                           models' ``rst_n`` recovery grows from
                                                           4.99 to 8.07 ns, since the bypassed
                                                           reset now ends at the port 1
                                                           registers of kernel bank 6 at the
                                                           east edge
Z8   The grid read-back places both copies in    note      Computed from the LEF. Mirrored about  The read-back top places its second    Open
     R0, so the orientations MX, MY and R180               the x axis, the 63 ``VSS`` centre      copy in MX or R180, so that the grid
     that section 10.4 allows, which finding Y2            lines map onto themselves and every    check draws the rule that the notes
     was about, are never drawn                            ``VDD`` line onto a ``VDD`` line of    state
                                                           the chip's grid. Every strap runs
                                                           from 10.12 um to 10.12 um short of
                                                           the far edge, so MY and R180 hold too
===  ==========================================  ========  =====================================  =====================================  ==============

The arrival of the budgets' reference register at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 is compared below with the mean over the register clock pins (4,862 of ``clk``,
357 of ``axi_clk``). Each is midway between early and late. Without parasitics the ``clk``
register stood 4, 3 and 2 ps after the mean.

========  ==================  ==============  ==============  ==============  ==============
Clock     Views               ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95    Reference
                              (ns)            (ns)            (ns)
========  ==================  ==============  ==============  ==============  ==============
clk       Derivative, mean    3.516           1.904           1.267
clk       Derivative, offset  +0.122          +0.059          +0.038          ``u_regressor.product_terms[120]``
clk       nleq, offset        -0.014          -0.006          -0.006          ``u_lms.g_set[1].g_parity[1].g_word[1].word[25]``
axi_clk   Derivative, mean    1.923           1.047           0.697
axi_clk   Derivative, offset  -0.019          0.000           +0.001          ``u_csr.s_axi_rdata[0]``
axi_clk   nleq, offset        -0.030          -0.006          -0.003          ``u_csr.write_data[0]``
========  ==================  ==============  ==============  ==============  ==============

The models were read back against the block timed on the sign-off's own parasitics. The
table gives, by corner, the largest amount by which a port's slack in the model exceeds the
block's, over the port groups of both modes.

==============  =========================  =========================  ==================  ==================
Corner          Derivative, setup (ns)     Derivative, hold (ns)      nleq, setup (ns)    nleq, hold (ns)
==============  =========================  =========================  ==================  ==================
ss_100C_1v60    0.205 (``out_term[0]``)    0.227 (``scan_in[2]``)     0.137               0.168
tt_025C_1v80    0.192 (``out_i[9]``)       0.140 (``in_q[6]``)        0.159               0.140
ff_n40C_1v95    0.136 (``out_i[9]``)       0.097 (``in_q[6]``)        0.120               0.102
==============  =========================  =========================  ==================  ==================

Port paths of the derivative and of ``nleq``'s 82.5 MHz revision are compared below, from
timing sessions on each part's netlist, SPEF and stand-alone SDC at ss_100C_1v60. The clock
is the late arrival at the launching register, and the slack is that against the port budget.

==================  ==================  ==================  ==================
Port                Clock (ns)          Register to pin     Slack (ns)
                    derivative, nleq    (ns)                derivative, nleq
==================  ==================  ==================  ==================
``out_valid``       3.716, 3.265        3.593, 3.367        2.547, 2.797
``out_i[11]``       3.808, 3.309        2.151, 1.616        3.976, 4.467
``out_q[0]``        3.807, 3.307        2.320, 2.311        3.808, 3.774
``in_ready``        3.607, 3.219        1.392, 1.833        5.463, 4.983
``s_axi_rdata[0]``  1.999, 1.889        1.986, 1.569        9.407, 9.713
``s_axi_bvalid``    1.992, 1.864        1.546, 2.006        9.758, 9.335
==================  ==================  ==================  ==================

The review found the following sound. The folder holds the 18 files of Integration Notes,
section 8, under their names, and every SHA-256 sum of the manifest matches. The LEF is a
block of 3,432.98 x 1,735.36 um whose 200 pins equal those of the DEF shape for shape: 66 on
met2 at the north edge, 132 on met3 at the west edge and 63 met5 straps for each of ``VDD``
and ``VSS``. It obstructs li1 and met1 to met4 over the whole block and nothing on met5. The
pins are in ``nleq``'s order, the north pins 163.20 um higher, the output link 309.58 um
east, the west pins from 657.90 to 1,714.62 um with ``clk`` at 868.02 um, and the ten macros
stand at the places of section 10.1, as the notes say.

Each model was written in a session that loaded only its own corner's cell library, as the
session logs and the views made again show, so the fast models carry fast arcs (``out_valid``
2.34 ns late at ff_n40C_1v95 against 6.81 ns at ss_100C_1v60). Every clock-to-output and
clock tree table of the six models is the written one scaled by 0.95 early and 1.05 late,
the check tables are as written, and the reset checks of ``rst_n`` and ``axi_rst_n`` are
replaced by those of the ideal clock sessions, with the arc set of ``nleq``'s models. The
read-back matches every port within 7.2 ps.

Both stand-alone SDC files source no file and read no environment variable. Apart from their
reference registers they equal those of ``nleq``'s 82.5 MHz views line for line, and so the
committed derivative constraints at 12.1212 ns, which differ from ``nleq``'s only in the
default period. The SPEF files are those of the routing stage of the database whose final
DEF equals the routing stage's byte for byte and is the DEF that was signed off (SHA-256
beginning e514d461).

The figures of section 10 that were checked match their sources: the die, core and macro
places, the pin map, the clock arrivals, spreads and ``clk1`` offsets of the flow's final
clock report, the strap table against the LEF, the ID register and window map of the RTL and
specification, the 5,203 scan flops and 26 other flops of the netlist, and the 900 spare
cells in 90 groups, all free.

No chip-level timing with a chip's own clock tree was made, and the models' clock tree arcs
were not judged. The GDS, the layout database and the LEF's antenna figures were not read.
The power and IR runs were not repeated, and the sign-off's checks were not run.

The findings were answered before the release runs of release 3.0, as listed
below, and all are closed. The views of ``nleq``'s two revisions stay those
of release 2.1.

=====  ==================================================================  ========
No.    Disposition                                                         Status
=====  ==================================================================  ========
Z1     Integration Notes, section 10.3, names both reference registers     Closed
       and gives the ``clk`` register's arrival with the hand-off SPEF
       (3.638, 1.963 and 1.305 ns) as the figure that the SDC's budgets
       count from. The models carry every port's own register, so a chip
       timed with them needs no figure. The reference is still chosen
       before the parasitics are read, as in the flow's reports that the
       hand-off check compares with
Z2     Integration Notes, section 8, gives the table above as a margin     Closed
       that the chip adds on the block's port paths, for the 82.5 MHz
       revision and the derivative, and says that the base was not
       measured
Z3     ``scripts/handoff_budgets.py`` reads every port delay of each       Closed
       stand-alone SDC and compares it with the budgets of Integration
       Notes, section 6, in ``func`` and half a period in ``shift``; the
       hand-off check runs it. The case ``handoff_sdc_budgets`` refuses
       constraints without port delays and with ``out_valid`` narrowed
       to 40%, on both 82.5 MHz parts. ``handoff_sdc_verbatim`` still
       takes ``nleq``'s committed file only
Z4     Integration Notes, section 8, says that a session reading the SDC   Closed
       must load the ss_100C_1v60 library. The files are unchanged, as
       are release 2.1's
Z5     Section 10.4 splits the SRAM power into the 6 mW allowance and the  Closed
       views' 1.8 mW and gives the drop of each rail. Section 10.7 and
       the Specification, section 13.7, say that the 12 um holds for the
       group's box and that legalization left two groups 10.12 um from
       the east edge
Z8     The read-back top places its second copy mirrored (MX), lower by    Closed
       the amount that the notes' rule gives (0 um on both parts, whose
       ``VSS`` straps are symmetric). The grid check covered every met5
       pin of both copies on the derivative and on ``nleq``
=====  ==================================================================  ========

9. Release 3.1 Hand-off Extraction
==================================

The hand-off extraction of release 3.1 and the views written from it were reviewed before
the release runs, at commit f3bc099, whose flow and scripts are those of commit 1e92f50. The
review covered ``flow/extract.tcl``, ``flow/extract_timing.tcl``, ``flow/handoff_sdc.tcl``,
the ``extract`` and ``handoff`` macros, ``make handoff-signoff`` with its scripts and cases,
``scripts/handoff_changes.py`` with the list of release 3.0's files, Integration Notes,
sections 1, 8, 10.3 and 10.8, and run records, hand-off, section 9. The views of all three
databases, made by the ``extract`` and ``handoff`` macros from layouts whose routed DEFs are
release 3.0's byte for byte, were read with their extraction reports and the results of
``make handoff-signoff`` on them. They were compared with release 3.0's views and with
release 3.0's sign-off runs 52 to 54 on the same layouts. Nothing under ``build/`` was
written.

The following runs were made, with scripts of the review's own that are kept with its build
outputs and not in the repository, on at most three cores each:

- Byte comparisons of the nine hand-off SPEF files with the sign-off's and with the copies
  in the hand-off folders, the date line left out. The base's extraction at ff_n40C_1v95 was
  made again by ``flow/extract.tcl`` in OpenROAD with one thread (44 s, 0.57 GB at most).
- ``scripts/spef_compare.py`` on the base's files at ss_100C_1v60 with changed clock
  listings and with a changed copy of the hand-off SPEF, and on the layout tool's own
  extraction of the derivative against the sign-off's (8 s each).
- ``scripts/signoff_agreement.py`` on the derivative with the sign-off's ``clk`` figure
  moved both ways (under 2 s each).
- Timing sessions of the layout tool with one corner's cell library and SPEF on each
  hand-off folder, in both modes at every corner, for the mean arrivals and the arrivals of
  the reference registers (36 sessions, 4 s each).
- The two-copy read-back of the derivative with the block timed on its sign-off run's SPEF
  (8 s).
- The derivative's two SDC files and six models made again by the commands of the
  ``handoff`` macro (68 s).
- ``scripts/handoff_budgets.py`` on the six SDC files, ``scripts/handoff_changes.py`` on the
  three folders (6 to 11 s) and the list of release 3.0's files against release 3.0's
  folders. The cases ``handoff_sdc_one_library`` (14 s), ``handoff_changes_moved`` (22 s) and
  ``signoff_agreement_moved`` (10 s) each refused their bad input.

The findings are listed below. V1 to V6 are open. V1 and V6 need a change before the release
runs, to ``scripts/spef_compare.py`` with its case and to the text. V2 to V5 can follow,
because the review checked the present files by the runs that the table names. V7 to V9 are
closed. No serious fault was found.

===  ==========================================  ========  =====================================  =====================================  ==============
No.  Failing case                                Severity  Evidence                               Fix or disposition                     Status
===  ==========================================  ========  =====================================  =====================================  ==============
V1   ``scripts/spef_compare.py`` can pass        moderate  Run. On the base's ss_100C_1v60        A listed clock net that is missing     Open. Before
     without comparing a clock net. A listed               files, a listing with one unknown      from either file fails, and only the   the release
     clock net that neither SPEF holds, such as            leaf name added printed that name      four unwired address ports may be
     a name that the listing writes otherwise              without wires and passed. The title    passed over, by name. The check fails
     than the SPEF or one from another                     line alone gave "compared 194 nets"    when fewer clock nets are compared
     database, is printed as having no wires               (761 with the listing) and passed      than the listing holds. A case in
     and passed over. A listing that holds only                                                   ``make handoff-signoff-cases`` feeds
     its title line leaves both trees out, and                                                    a title-only listing and an unknown
     the check passes on the 194 wired port                                                       name, and both must be refused
     nets alone
V2   The same script judges only the total       minor     Run. A copy of the base's hand-off     Since the hand-off extraction writes   Open
     capacitance and resistance of each net. A             SPEF at ss_100C_1v60 with              the sign-off's file, ``make
     file in which a ``clk`` leaf has its                  ``clknet_leaf_0_clk`` changed that     handoff-signoff`` compares the two
     ground capacitance moved from the far node            way passed (couplings 10 against 9).   files byte for byte after the date
     to the near one, two of its resistors                 Reasoned: on this 34 ohm leaf the      line, and prints the net table only
     swapped and a coupling capacitor turned               change moves the clock pin's delay by  when they differ. A case changes one
     into a ground capacitor passes at 0.00%.              about 0.1 ps, and the read-back on     resistor of a copy and must be
     The coupling counts are printed and not               the sign-off's SPEF covers the port    refused
     judged, and no data net is compared                   paths
V3   The 5 ps clock check is off centre. The     minor     Run. ``scripts/signoff_agreement.py``  The means are read to 0.1 ps, from     Open
     hand-off means are read to 1 ps from the              on the derivative with the ``clk``     the reference listing or a clock
     clock report and average the flow's                   figure at tt_025C_1v80 moved by -6,    report with four decimals, and the
     register set (no SRAMs, clock gates or                -4.5 and +6 ps: pass (+4.9 ps), pass   tolerance is 2 ps. The case moves the
     port 1 enable registers), so with equal               (+3.4 ps) and refused (-7.1 ps). A     figure 3 ps each way, and both must
     parasitics they lie from 1.3 ps below to              one-corner session gave a mean of      be refused
     0.5 ps above the sign-off's figure. A                 2.0134 ns against the figure's 2.0141
     figure moved 6 ps earlier passes.                     ns, so 0.7 ps comes from the register
     ``signoff_agreement_moved`` moves it only             sets and 0.4 ps from rounding
     later
V4   No check holds the reference registers      minor     Run. Timing sessions with one          The hand-off check fails when a        Open
     near their means. ``flow/handoff_sdc.tcl``            corner's library and SPEF on each      reference register stands more than
     lists each register's gap at every corner             hand-off folder, both modes and every  10 ps from its mean at any corner. A
     and the ``handoff`` macro prints the list,            corner (36 lines), gave the listed     case puts a late register into a copy
     but a register far from the mean at one               means and arrivals to 0.1 ps. The      of the SDC and must be refused
     corner would pass. One register serves all            largest gap is 7.0 ps
     three corners, and the derivative's
     ``axi_clk`` register stands 7.0 ps from
     its mean at ss_100C_1v60. The statement of
     Integration Notes, sections 8 and 10.3,
     rests on this list alone
V5   The two-copy read-back passes a port group  minor     Run. The read-back of the derivative   ``scripts/handoff_top.sh`` takes the   Open
     that is untimed on both sides, as finding             on its sign-off run's SPEF gave 96     groups that may be untimed (the reset
     Z3 proposed to change. On the sign-off's              lines within 10 ps, 12 untimed and     hold of Integration Notes, section 6,
     SPEF each database has 12 such lines                  none failed, the same lines as the     and ``scan_out`` in ``func``) and
     (reset hold in both modes, ``scan_out``               results of ``make handoff-signoff``    fails on any other. A case removes
     setup and hold in ``func``), and a group                                                     the delays of one group and must be
     that a lost constraint left untimed on                                                       refused
     both sides would pass among them
V6   Figures in the text differ from their       minor     Run. ``scripts/spef_compare.py`` on    Text corrected. Section 1 says that    Open. Before
     sources. Run records, hand-off, section               every port net of the layout tool's    the GDS differs from release 3.0's     the release
     9.1, gives the layout tool's extraction up            ss_100C_1v60 extraction of the         only in its date stamps
     to 18% more capacitance on port nets,                 derivative, made with the kit's cut
     where ``s_axi_rdata[28]`` of the                      resistances, against the sign-off's.
     derivative has 19.4% (the Makefile and the            The reference listing of the 82.5 MHz
     tool notes say 19%). Section 9.3 puts the             revision.
     1.3 ps residue down to the register sets              ``scripts/handoff_changes.py`` on all
     alone (V3). Integration Notes, section 1,             three folders
     calls the GDS that of release 3.0, but
     only its date stamps are equal in the
     manifest, so its SHA-256 differs. Section
     8 gives 5.1 ps for both revisions, while
     the 82.5 MHz revision's ``axi_clk``
     register stands 5.2 ps from its mean at
     tt_025C_1v80. The comment of
     ``HANDOFF_SIGNOFF_SET`` names five fields
     where each entry has four
V7   Does ``flow/extract.tcl`` copy the          note      Run. The session holds the five steps  None                                   Closed
     sign-off's own extraction session?                    that any such OpenROAD extraction
                                                           takes and none of the sign-off
                                                           session's own text. It reads the DEF
                                                           with the LEFs where the sign-off
                                                           reads its database. The cut
                                                           resistances match the kit's Magic
                                                           technology file, extract section.
                                                           Made again on the base at
                                                           ff_n40C_1v95, it wrote the sign-off's
                                                           SPEF byte for byte but for the date
                                                           line (44 s, 0.57 GB)
V8   Are the reference registers right when      note      Run. The one-corner sessions of V4     None                                   Closed
     they are chosen with all three corners'               gave the same means and arrivals as
     parasitics loaded?                                    the three-corner session. ``axi_clk``
                                                           is created on its own port, so no
                                                           divided clock takes a slow latency at
                                                           the fast corner
V9   The manifests of the views under review     note      Run. The derivative's two SDC files,   None. The release's build writes the   Closed
     name commit 115b877 with uncommitted                  six models and reference listings,     manifests again
     changes and hold no comparison with                   made again at the reviewed commit by
     release 3.0, though the run records say               the commands of the ``handoff``
     that the views were made at commit                    macro, are equal byte for byte.
     1e92f50. Are they the committed scripts'              ``scripts/handoff_changes.py`` gives
     views?                                                each folder the comparison that the
                                                           manifest is to carry
===  ==========================================  ========  =====================================  =====================================  ==============

The review found the following sound. All nine hand-off SPEF files equal the sign-off's byte
for byte but for the date line, so the views carry the sign-off's rules of each corner
(``max``, ``nom`` and ``min``) and its cut resistances. The clock listings hold 569 nets on
``nleq`` and 741 on the derivative, with the trunks, the gated branches and the nets to every
SRAM clock pin of both trees. The comparison reads the SPEF units, and it fails on a net
that is missing from one file, on an unparsed line and on a leaf with 2% more resistance.

Each model was written in a session that loaded only its own corner's cell library and SPEF,
and the derivative's models made again are equal byte for byte. The read-back on the
sign-off's SPEF matches every timed port group of all three databases within 8.7 ps, in both
modes at every corner. The six SDC files carry the 392 port budgets of Integration Notes,
section 6, and read with the ff_n40C_1v95 or the tt_025C_1v80 library alone. Apart from
their reference registers and the library names of their driving cells, they equal release
3.0's line for line, derates included.

The DEF, database, abstract LEF, netlist and spare list of all three folders equal release
3.0's, and the GDS does so with the dates of its BGNLIB and BGNSTR records set to zero. The
masking clears only those 24 bytes of each such record, so a changed shape, name or layer
still shows, as ``handoff_changes_moved`` shows for one boundary. The list of release 3.0's
files matches release 3.0's folders.

The new make steps expand their variables when they run, use bash, and stop at the first
failed comparison. In a working tree built before commit 1e92f50 the clock tree stage's
stamp changes, because ``flow/clock_report.tcl`` changed and ``flow/clock_procs.tcl`` was
added, so the layouts are built again from the clock tree on. A clean checkout builds them
anyway, and the manifest's comparison refuses a layout file that differs from release 3.0's.

The figures of Integration Notes, sections 1, 8, 10.3 and 10.8, that were checked match the
extraction reports, the reference listings and the sign-off's figures, apart from V6. No
margin table is left, and no figure of those sections rests on the routing stage's
extraction without being named as the flow's.

No chip-level timing with a chip's own clock tree was made. The net tables of run records,
hand-off, sections 9.1 and 9.2, were not derived again, except the port nets of the layout
tool's extraction (V6). The SDC files and models of the base and the 82.5 MHz revision were
not made again, and their read-back on the sign-off's SPEF was read from the results of
``make handoff-signoff`` and not repeated. The GDS was compared by its hash alone, and the
way in which the sign-off takes its clocks figure was not read.

The findings were answered before the release runs of release 3.1, as
listed below, and all are closed. Each answer has a case in ``make signoff``
that refuses its bad input.

=====  ==================================================================  ========
No.    Disposition                                                         Status
=====  ==================================================================  ========
V1     ``scripts/spef_compare.py`` fails on any clock net of the listing   Closed
       or given by name that either file lacks, and stops (exit 2) on a
       listing that names no net. Only a port that neither file holds is
       passed over, and it is printed. The case
       ``signoff_agreement_moved`` refuses a listing with an unknown leaf
       and a title-only listing
V2     ``make handoff-signoff`` also compares each pair of SPEF files      Closed
       line for line but for the date line (``--same-body``). The case
       swaps two resistor values of a ``clk`` leaf, which leaves its
       totals within 0.00%, and the files are refused as different.
       Coupling counts and data nets are covered by that comparison
V3     ``flow/extract_timing.tcl`` lists its means to 0.01 ps              Closed
       (``reports/extract_means.txt``), the check reads them and holds
       2 ps, and the case moves the figure 3 ps later and 3 ps earlier;
       both are refused. On equal parasitics the means lie within 1.1 ps
V4     ``scripts/handoff_references.py`` fails the ``handoff`` macro       Closed
       when a reference register of either mode stands more than 10 ps
       from its clock's mean at any corner, on the listing that
       ``flow/handoff_sdc.tcl`` writes with the hand-off parasitics. The
       case ``handoff_references_late`` moves one register 11 ps later in
       a copy of the listing and is refused. The listing of views written
       without parasitics (release 3.0's way) is not checked, since there
       the gap is taken on no wires
V5     ``scripts/handoff_top.sh`` accepts untimed groups only for reset    Closed
       hold and ``scan_out`` in ``func`` and fails on any other. The case
       ``handoff_top_untimed`` takes every port delay out of a copy of
       the functional SDC and is refused (42 group lines on the
       derivative), in ``make handoff-top-cases`` and
       ``make c10-handoff-top-cases``
V6     Text corrected: run records, hand-off, section 9 (19.4%, the        Closed
       residue from the register sets with rounding removed), Integration
       Notes, section 1 (GDS equal but for its date stamps) and section 8
       (reference table by revision, 5.2 ps), and the comment of
       ``HANDOFF_SIGNOFF_SET``
V7     None                                                                Closed
V8     None                                                                Closed
V9     None. The release build writes the manifests again                  Closed
=====  ==================================================================  ========

10. Speed Grade nleq_f90
========================

The speed grade ``nleq_f90`` was reviewed against the Specification, section 14,
with sections 4.6, 4.7, 10 and 11, at commit 180d90e. Commit c653bc9 added its
limits, sign-off configuration, description and constraints, commit f70dc86 its
flow settings and the routing stage's hand-off extraction, and commit 273e5c7 the
loop monitor. Section 14 of the Specification, ``flow/nleq_f90.mk``, the make
changes that select the speed grade and run records, speed grade, were uncommitted
and were read as they stood in the working tree. Later changes that came into the
working tree during the review were read only where a finding names them, and
were not run. They touch the Makefile, ``scripts/handoff_signoff.mk``,
``scripts/signoff_agreement.py``, ``flow/timing_report.tcl`` and the CI script, and
``flow/cts.tcl``, ``flow/settings.tcl`` and ``flow/nleq_f90.tcl``, which now copy
the clock gates of the speed grade's tree.

The review read both SDC files against section 14.2 and the locked limits,
``signoff/nleq_f90.toml`` with its ``[frozen]`` table, ``designs/nleq_f90.json``,
``flow/nleq_f90.tcl``, ``flow/nleq_f90.mk``, the changes to ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/flow.mk``, ``flow/settings.tcl`` and ``flow/outline.tcl``,
and the loop monitor ``tests/bench/nleq_loop_tb.sv`` with ``scripts/loop_length.mk``
and its cases. The layout under review is the one in ``build/nleq_f90``, built by
the flow of commit f70dc86, whose routed DEF is the one that the sign-off runs
f90-timing2 (timing only) and nleq_f90 (every check) read. Nothing under
``build/`` was written.

The following runs were made, with scripts of the review's own that are kept with
its build outputs and not in the repository, on at most three cores each. The
flow's scripts ran from a copy whose thread count was set to three.

- The loop monitor's runs and cases, with ``scripts/loop_length.mk`` given to make
  by hand and the simulator on three threads (15 s and 6 s).
- ``scripts/path_classes.tcl`` on the placed database, and on the final database
  with the flow's SPEF files (1 s and 3 s).
- The routed layout of run 62 (run records, speed grade, section 3), extracted by
  ``flow/extract.tcl``, one corner a session, and timed by ``flow/timing.tcl``
  (24 s and 7 s).
- ``scripts/clock_tree_count.tcl`` on the final database (under 1 s).
- The flow's final figures against the ``report.json`` of both sign-off runs, and
  against a copy with the figures moved (under 1 s each).
- ``make -n`` of the release targets (``layout``, ``c10-layout``, ``eco``,
  ``scan-hold``, ``signoff-checks`` and ``c10-own-checks``) on empty build folders,
  on an export of commit 35c0f87 and on two copies of the working tree (about a
  minute each).
- A copy of the RTL with the late write of ``loop_length_late_write`` and the
  pending word passed on to the update lanes, in the workload run and the first
  backpressure run (under 1 s each).
- ``scripts/handoff_changes.py`` of the working tree and of commit 180d90e, with a
  misspelt revision (under 1 s).
- A make file with the shape of the routing target and a failing second command.
- Byte comparisons of the base's final DEF with release 3.1's, of the speed grade's
  final DEF with the copies that both sign-off runs read, and of the flow's SPEF
  files with the sign-off's.

The findings are listed below. S1 (F1) is closed for the base, which was rebuilt,
and S2 (F2) stays open, because the speed grade's tree misses its limit by 0.20 ns.
F3, F4 and F8 are moderate. F3 bears on the statement that the eighth loop cycle is
free, and F8 lets the comparison of released hand-off files pass without comparing.
F5 to F7 and F10 to F13 are minor. F9 was taken back in the working tree before the
review ended, and F14 and F15 are closed. No fault was found that changes the
layout of a released database.

===  ========================================  ========  ============================================  ====================================  ============
No.  Failing case                              Severity  Evidence                                      Fix or disposition                    Status
===  ========================================  ========  ============================================  ====================================  ============
F1   S1 of the plan's review. Any change to    serious   Run. Nothing under ``rtl/``, ``model/`` or    Adopted. The speed grade adds no      Closed. The
     ``rtl/`` breaks the byte-for-byte                   the locked files differs from commit          RTL, and its flow changes are         other four
     rebuild of the released layouts:                    35c0f87. The base, rebuilt with the new flow  selected by ``FLOW_DESIGN``           DEFs were
     ``nleq_c10`` against DEF e514d461,                  files, gives a final DEF equal to release     (``flow/nleq_f90.tcl``) and by the    not rebuilt
     release 2.0's bases against fb0aa5cb and            3.1's (``cmp``), SHA-256 fb0aa5cb. ``make     variables that ``flow/nleq_f90.mk``   here
     7689c370, and the metal-only change                 -n`` of the release targets on empty build    passes. ``make signoff`` checks all
     against 28eb3fbf and 2d17dbc7                       folders gives the same lines at 35c0f87 and   five DEFs of the release chain byte
                                                         on the working tree (1,582 on the last        for byte
                                                         copy), but for ``ROUTE_EXTRACTION=internal``
                                                         before each routing stage and, on the first
                                                         copy, the list of F9. Reading. The new
                                                         options of ``flow/cts.tcl`` and
                                                         ``flow/settings.tcl`` are off by default,
                                                         the default branch of ``flow/route.tcl``
                                                         holds the old commands in their order, and
                                                         the routing stamp hashes the same words as
                                                         before
F2   S2 of the plan's review. The limit on     moderate  Run. Both sign-off runs give 3.3508 ns, 0.20  The record of the attempts stands     Open. The
     the ``clk`` tree, a mean arrival at the             ns over the limit and 0.12 ns later than      (run records, speed grade, section    working tree
     registers of at most 3.15 ns at                     release 3.1. The trunk has 124 buffers,       3), and it keeps the miss open.       now copies
     ss_100C_1v60 on the sign-off's                      within its limit of 180. The routed layout    Specification, section 14.3, gives    the clock
     extraction, was already missed by the               of run 62, with the tree settings of          the limit as if it were met. It must  gates (2.729
     released tree (3.235 ns), which the plan            ``nleq``, extracted by ``flow/extract.tcl``   state the miss of 0.20 ns, the 0.12   ns by its
     kept                                                and timed, reads 3.613 ns and setup +0.331    ns against release 3.1, and the       comment),
                                                         ns, as f90-timing1 did on it (3.6137 and      cause that the record names, the      not reviewed
                                                         +0.332). The tree of drive 8 and 16 is thus   width of the gated branches
                                                         0.26 ns earlier on the sign-off's
                                                         extraction, against 0.24 ns on the layout
                                                         tool's, and no trial of the record is
                                                         earlier
F3   The loop monitor accepts a loop of 8      moderate  Run. ``make loop-length-cases`` (6 s)         The monitor also checks that each     Open
     cycles that breaks the adaptation. Its              printed "pass late_write 1 stage accepted at  update starts from the word that the
     case ``late_write`` with one stage,                 8 cycles (design +test=workload): 4833        last write or load of its set left,
     which the monitor must pass, is refused             updates, cycles min 8 max 8, the bench fails  and refuses a lost update. The
     by the locked testbench. Each update                too". The bench gave 12 failures of one LSB   accepting case becomes a copy with
     reads its coefficient from the set as it            each, the first at burst 0, symbol 12 (out    the extra stage ahead of the update
     is formed, so a write one enabled cycle             -225, 218 against the model's -225, 217).     lanes (error and terms one cycle
     late lands after the next symbol's                  The same copy with the pending word passed    later, write at c8), which the bench
     first-half update has read the set, and             on to the update lanes passed the workload    must pass as well. Section 14.1 and
     that update is lost. The monitor ties               run at 8 cycles, which shows the lost         run records, speed grade, section 2,
     only the regressor term of lane 0 to a              update, and still failed the first            say that the spare cycle can be
     write, never the word that the update               backpressure run (10 failures)                spent only ahead of the update's
     started from                                                                                      read of the set
F4   ``make loop-length`` did not exist. No    moderate  Run. ``make loop-length`` stopped with "No    The Makefile includes the file, and   Open. The
     make file included                                  rule to make target 'loop-length'" at commit  ``make signoff`` and CI run both      working tree
     ``scripts/loop_length.mk``, so the                  180d90e and in the working tree as first      targets. Section 11 names the bench,  now includes
     monitor and its cases ran in no target,             read. With the file given by hand (``make -f  its limit of 8 enabled cycles and     it, not run
     ``f90-own-checks``, ``make signoff`` and            Makefile -f scripts/loop_length.mk``) all 30  its cases                             here
     CI included. Specification, section                 runs passed at 7 cycles, with 21,929 updates
     14.1, cites section 11 for the monitor,             for ``nleq`` and for ``nleq_f90`` and 22,289
     and section 11 does not mention it                  for ``nleq_c10`` (15 s), and the four cases
                                                         refused their copies
F5   Two figures of the table of               minor     Run. ``scripts/path_classes.tcl`` on the      Each row gives the stage's worst      Open
     Specification, section 14.1, belong to              placed database, which is that of run 62,     class and names its start, and a
     other classes. The sector decision                  lists ``acc_re`` to ``sector`` above 1.0 ns,  column gives the routed slack on the
     (``acc_re`` to ``sector``) is given                 ``ctl_tag`` to ``sector`` at +0.891,          sign-off's extraction
     +0.891 ns with sizing, which is the                 ``error_im`` to the words at +0.747 and
     class from ``ctl_tag``. The LMS update              ``error_re`` at +0.839. On the final
     is named from ``error_re`` and given                database with the flow's SPEF files the
     +0.747 ns, which is the class from                  worst classes are ``bank_coefs`` to
     ``error_im``. The table gives placed                ``acc_re`` (+0.578) and ``acc_re`` to
     figures only                                        ``sector`` (+0.623)
F6   No check held the speed grade's flow      minor     Run. A comparison script of the review's own  The speed grade joins                 Open. A
     figures to the sign-off's.                          read ``final_11.1111.rpt`` and                ``HANDOFF_SIGNOFF_SET`` with its      change in
     ``HANDOFF_SIGNOFF_SET`` listed the base,            ``final_clocks.rpt`` against both sign-off    flow judged at 20 ps on slack and 10  the working
     the 82.5 MHz revision and ``c10``, and              runs. Setup at ss_100C_1v60 and hold at       ps on the mean, and a case moves the  tree does
     ``scripts/signoff_agreement.py`` judged             ss_100C_1v60 and ff_n40C_1v95 agree within    flow's figures                        this, not
     the mean arrivals and only printed the              0.5 ps, and the mean ``clk`` arrival within                                         run here
     slack. The limits of 20 ps and 10 ps                1.0 ps at every corner. A copy with setup
     stood in the run record alone, so a                 moved by 22 ps and the slow mean by 11.2 ps
     later flow change that moved the flow's             was refused. The flow's three SPEF files
     figures would pass                                  equal the sign-off's of run nleq_f90 but for
                                                         the date line
F7   The speed grade's ``final_clocks.rpt``    minor     Run. ``diff`` of ``route_clocks.rpt`` and     ``FAST_PERIOD`` becomes a variable    Open
     is written by a session at 12.1212 ns,              ``final_clocks.rpt`` of the same routed       that ``flow/nleq_f90.mk`` sets to
     the 82.5 MHz period that ``FAST_PERIOD``            database shows only the six uncertainty       the speed grade's own period, or the
     fixes for every level. It runs after the            lines (0.333 against 0.364 and 0.667 against  clock report is named by its period
     session at 11.1111 ns and overwrites the            0.727) and the six setup skews. The means,
     report, so its skew part carries 0.364              which the checks read, are equal
     and 0.727 ns of uncertainty.
     ``place_12.1212.rpt`` and
     ``final_12.1212.rpt`` time the speed
     grade at a period that it does not have
F8   ``scripts/handoff_changes.py`` now takes  moderate  Run. Release 3.1's base folder against the    The new level is named on the         Open
     any revision of which the release lists             release 3.0 list as revision ``bsae``         command line, and any other revision
     no file as a new level. A misspelt                  printed all 17 files as new and exited 0.     that the list lacks exits 2. A case
     revision passes every file as new, where            The script of commit 180d90e printed "FAIL,   gives a misspelt revision and must
     it exited 2 before, so the comparison of            bsae/nleq.def in                              be refused
     released hand-off files can pass without            runs/handoff_release_3_0.sha256 missing" and
     comparing                                           exited 2
F9   The working tree as first read added      minor     Run. The first ``make -n`` comparison of F1   ``SURVIVOR_DESIGNS`` stays as         Closed
     ``designs/nleq_f90.json`` to                        showed the loop over ``design.json``,         released, and the speed grade's
     ``SURVIVOR_DESIGNS``, so                            ``designs/nleq_c10.json`` and                 survivor runs stay in
     ``survivor-tests`` in ``signoff-checks``            ``designs/nleq_f90.json`` under ``make        ``f90-survivor-tests``
     of release 3.1 ran ten more bench runs,             signoff``. The second, on a later copy,
     which ``f90-survivor-tests`` runs again.            showed the released list again, and
     The released targets would have checked             ``scripts/survivors.mk`` equals commit
     more than they did                                  180d90e
F10  Trial code in the flow. The committed     minor     Reading. ``git diff`` of                      Options that no description sets      Open. The
     options for gate centring and a trunk               ``flow/nleq_f90.tcl``, ``flow/cts.tcl`` and   leave ``flow/cts.tcl`` once the run   hook has
     are set by no description, so no check              ``flow/settings.tcl`` at two times, and the   record holds their figures, or move   left the
     runs them, and every change of                      stamps of ``flow/flow.mk``, which hash the    to a trial script outside the stamps  working tree
     ``flow/cts.tcl`` or                                 prerequisites' contents and the words given   of the released levels. No setting
     ``flow/settings.tcl`` rebuilds the                  and not the environment.                      is read from the environment
     released layouts. While the review ran,             ``flow/settings.tcl`` is a prerequisite of
     the working tree also sourced a file                the views' stamp, so a change to it rebuilds
     named by ``F90_EXPERIMENT`` from                    the released layouts from synthesis on
     ``flow/nleq_f90.tcl``. No stamp hashes
     that variable or its file, so a layout
     built with it could not be made again
     from the repository
F11  With ``ROUTE_EXTRACTION = handoff`` the   minor     Run. A make file of the review's own with     The SPEF files and the routing        Open
     routed database, its extraction and its             the same rule shape and a failing second      stage's reports become targets of
     timing are three commands of one target.            command built its final file from the old     their own on the routing stamp, or
     A failed extraction leaves                          SPEF on the second call, with no error.       the recipe removes ``5_route.odb``
     ``5_route.odb`` newer than its stamp, so            Reading. No make file of the project sets     when a later command fails
     the next ``make`` goes on to the final              ``.DELETE_ON_ERROR``
     stage with the SPEF files of the layout
     before
F12  Text of Specification, section 14.        minor     Reading. ``BASE_RTL_FILES`` and               Text corrected, with the freeze       Open
     Section 14.4 says that ``rtl/`` at its              ``SYNTH_RTL_FILES`` of ``flow/flow.mk``, the  commit named
     default parameters synthesizes to the               Specification, sections 12 and 13.8, and
     released netlists of ``nleq`` and                   both SDC files of the speed grade, which
     ``nleq_c10``, but the base is built from            equal those of ``nleq`` but for the banner
     the copy that ``eco/rtl_2_0.patch``                 and the default period
     takes back, and the derivative with its
     define. It names no commit for the speed
     grade's RTL freeze. Section 14.2 leaves
     out the shift setup uncertainty (1.2 ns)
     and the slew limit (0.75 ns) that
     section 13.8 lists
F13  The ``[frozen]`` start of                 minor     Run. When run nleq_f90 read it, the start     ``make signoff-f90`` first compares   Open
     ``signoff/nleq_f90.toml`` is                        had SHA-256 fb0aa5cb, release 2.0's, so that  the start with
     ``build/nleq/final/nleq.def``, a build              run's ``frozen`` pass (4 of 4 items) holds.   ``runs/layout_release_2_0.sha256``.
     output that ``make signoff-f90`` does               The eight macros of the speed grade's DEF     A check of the speed grade compares
     not compare with the release. The macro             have the base's places and orientations       its macro places with the base's,
     places that section 14.3 keeps are held                                                           and the comment follows section 14.3
     by no check, and the configuration's
     comment says that the macros are the
     speed grade's own and may move
F14  Is the decision to keep the RTL, with no  note      Run. Placed worst +0.656 ns                   None. An eighth stage would have to   Closed
     eighth loop stage and no restructured               (``product_terms`` to ``acc_im``), routed     stand ahead of the update lanes (F3)
     arithmetic, supported by the placed and             +0.578 ns on the sign-off's extraction
     routed slack?                                       (``bank_coefs`` to ``acc_re``), 5.2% of the
                                                         period, with 25 classes under 1.0 ns. Hold
                                                         +0.059 ns at ff_n40C_1v95, the SRAM
                                                         half-cycle read +3.531 ns of its 5.556 ns,
                                                         and the shortest ``clk`` period 10.53 ns
F15  Do the constraints carry the budgets of   note      Run and Reading. The functional SDC gives     None                                  Closed
     section 14.2 and meet the locked limits?            0.3334 and 0.6667 ns of setup uncertainty,
                                                         at or above the locked 0.3333 and 0.6667 ns,
                                                         and port delays of 4.4444, 5.0000 and
                                                         11.1111 ns (40, 45 and 50%). The SRAM read
                                                         has half of 11.1111 ns. The sign-off's
                                                         ``sdc`` check passed 21 of 21 items
===  ========================================  ========  ============================================  ====================================  ============

The review found the following sound. The derivation of section 14.1 holds. The
period is 1.0101 ns shorter than at 82.5 MHz and the setup uncertainty 0.0303 ns
smaller, which at the 5% derate leaves 0.99 ns less for logic, so 8.9 ns against
9.9 ns. The worst routed path has 0.863 ns of clock-to-output, 0.431 ns of scan
flop setup and 8.85 ns of derated logic. The unsized figures of the table are
those of run 61, and the sized figures of the cubic products and the
multiply-accumulate stage are those of run 62.

Both SDC files equal those of ``nleq`` but for the banner and the default period,
so the exceptions, case analysis, derates, drivers and loads are those of
``nleq``. The description equals ``design.json`` but for the two periods and the
functional SDC, and the sign-off configuration equals the derivative's but for its
own files and the ``[frozen]`` table. The die is 3,123.40 x 1,572.16 um as in the
base, placement put the cells at 46.2% utilization, and the eight macros stand
where they stand in the base.

The routing stage's hand-off extraction equals the sign-off's extraction of run
nleq_f90 byte for byte, the date line aside, at all three corners. On the layout
tool's own extraction the same layout had read setup 0.23 ns lower and the clock
72 ps earlier, as run records, speed grade, section 4, says. Run nleq_f90 passed
30 checks and failed only ``record``, because ``runs/signoff.csv`` has no row for
the speed grade yet. Its workload power is 92.8 mW against the goal of 100 mW,
and its figure ``clock_arrival_clk_func_ss_100C_1v60_ns`` is 3.3508 ns, as in
f90-timing2.

The loop monitor counts slot-enabled edges from the regressor load, as section 4.7
defines the cycles. Holds and flush slots were exercised (1,754 updates written
across a hold in one backpressure run, 277 across a flush slot in ``limits``), and
each case refused its copy with the message that it expects. Besides F3, the
monitor ties only the data of lane 0 to a write, and it runs on the RTL alone,
through hierarchical references. The runs of ``nleq`` and ``nleq_f90`` are the same
RTL and bench at another period, so the second set adds no cover of the loop.

No layout was built. The derivative, the 82.5 MHz revision and the metal-only
change were not rebuilt, so their DEFs rest on the reading of F1 and on ``make
signoff``. The speed grade's own checks, hand-off views, abstract comparison and
survivor runs were not run, and ``scripts/abstract_match.py`` with its case was not
read. The working-tree changes named in the first paragraph were not run.

10.1 Clock Gate Copies
----------------------

The clock gate copies of commit f7e0644 and the speed grade's checks and
sign-off integration of commit 3dbb568 were reviewed at commit 3dbb568. The
layout under review is the one in ``build/nleq_f90``, whose clock tree stage
made 159 copies for groups of at most 24 registers, with its sign-off run
nleq_f90, which passed 30 checks on the same DEF (SHA-256 a91b10ea). Commit
65228cd came in while the review ran. It was read and its agreement was run
again, and the flow's reports that it wrote again were read where F17 and F18
name them. Nothing under ``build/`` was written.

The review read the copy block of ``flow/cts.tcl``, ``flow/nleq_f90.tcl``, the
changes to ``flow/flow.mk``, ``flow/settings.tcl`` and ``flow/timing_report.tcl``,
the Makefile, ``flow/nleq_f90.mk``, ``scripts/handoff_signoff.mk``,
``scripts/signoff_agreement.py`` with ``tests/cases/signoff_agreement_flow_moved.sh``,
``scripts/abstract_match.py`` and ``scripts/handoff_changes.py``, and the log of
the speed grade's own checks. The sign-off's help was read for what ``equiv``
and ``rtl`` compare. The following runs were made with scripts of the review's
own, kept outside the repository, on at most three cores each.

- A trace of the final netlist against the synthesized one, which follows
  every clock gate pin and every register clock pin through buffers and
  inverters to its driver (3 s).
- Copies of the final DEF and netlist with one pin moved, run through that
  trace, the sign-off's ``equiv`` and ``rtl`` checks alone and
  ``scripts/scan_shift.py``. A copy's SCE was moved to ``test_mode`` or to a
  tie-low cell, a copy's GATE to another gate's enable, and one register to
  another gate's copy (``equiv`` 30 to 50 s, ``rtl`` 116 and 283 s, the scan
  check 27 and 59 s).
- The scan link of every scan flop in the placed database against the final
  netlist (3 s).
- Timing sessions on the final database with the sign-off's SPEF files, one
  corner a session for the gates and the clock pins, and all three corners
  with the parasitics read before and after the constraints (2 s each).
- The base's clock tree stage from its placed database on exports of commits
  3dbb568 and 180d90e, and its final stage on an export of commit 65228cd
  (27, 23 and 11 s).
- ``scripts/signoff_agreement.py`` with the flow judged, ``scripts/spef_compare.py``
  at the three corners and ``tests/cases/signoff_agreement_flow_moved.sh``, at
  commit 3dbb568 and again at commit 65228cd. The case was also run against ten
  edited copies of the judging and against a copy of the flow's setup report
  (under 1 s each, 6 s a corner for the SPEF comparison).
- ``scripts/abstract_match.py`` with its case, ``scripts/handoff_changes.py``
  with the revisions ``f90`` and ``bsae``, ``scripts/clock_tree_power.py`` on the
  sign-off's power listing, and ``make -n layout`` of the base into an empty
  folder with and without ``FAST_PERIOD`` in the environment (under 3 s each).

The findings are listed below, numbered on from section 10. The copies are
logically the gates that they copy, and the released layouts do not change.
F17 was serious, because the judged agreement refused the speed grade's own
layout, so ``make signoff`` would have stopped at ``make handoff-signoff``.
Commit 65228cd closed it. F16 and F18 are moderate, F19 and F20 minor, and F21
to F25 are notes. The abstract comparison passed (200 pins and 114 met5 pin
shapes equal to the base's), and its case refused the moved pin, the turned
direction and the closed met5. ``scripts/handoff_changes.py`` now refuses the
misspelt revision of F8 (exit 2) and lists the 17 files of ``f90`` as new.

===  ========================================  ========  ============================================  ====================================  ============
No.  Failing case                              Severity  Evidence                                      Fix or disposition                    Status
===  ========================================  ========  ============================================  ====================================  ============
F16  No check holds the test enable of a       moderate  Run. The final netlist is right. 221 gates,   ``scripts/scan_shift.py`` also        Open
     clock gate. The sign-off's ``equiv`` and            every copy among them, reach ``scan_en``      requires every clock gate's SCE to
     ``rtl`` prove a gate as an enable with              through buffers and an even number of         come from ``scan_en`` with even
     ``scan_en`` and ``test_mode`` held low,             inverters, and the 16 SRAM gates are tied     inversion, the gates that the RTL
     and ``scripts/scan_shift.py`` asks SCE              low as in the RTL. A copy of the DEF and      ties low aside, and a case moves a
     to be ``scan_en`` of the scan flops                 netlist with the SCE of copy 3 of             copy's SCE to ``test_mode``. The run
     alone. A copy whose SCE is on                       ``u_kernel_array.u_gate_second`` on           record says which check holds the
     ``test_mode`` passes all three, and                 ``test_mode`` passed ``equiv`` (6 of 6, 33    enable and which the test enable
     would hold its registers' clock open in             s), ``rtl`` (7 of 7, 283 s) and the scan
     capture. Run records, speed grade,                  shift check (8 chains, 27 s). With that SCE
     section 3, says that the checks prove               tied low it passed ``equiv`` (30 s), and the
     the copies and that every gate's test               scan check refused it (3 chains with 24
     enable is ``scan_en``, but the 16 SRAM              misses each, 59 s)
     gates have theirs tied low
F17  The judged flow agreement refused the     serious   Run. At commit 3dbb568                        Adopted in commit 65228cd, which      Closed
     speed grade's own layout, so ``make                 ``scripts/signoff_agreement.py`` with the     reads the routing stage's parasitics
     handoff-signoff`` failed and ``make                 options of ``make handoff-signoff`` exited 1  first where ``timing_spef_first`` is
     signoff`` would have stopped there.                 on hold at ss_100C_1v60, +0.446 ns in the     set, by ``flow/nleq_f90.tcl`` alone.
     ``flow/final.tcl`` and                              flow against +0.4894 ns in the sign-off       The base's final stage at that
     ``flow/timing.tcl`` read the constraints            (43.4 ps). The other judged figures were      commit wrote the released DEF
     before the parasitics, so                           within 10.2 ps. A timing session with the     (SHA-256 fb0aa5cb) and the same
     ``at_mean_arrival`` chose the port                  SPEF files read first gave +0.4861 ns, and    timing report at its period
     budgets' reference register on                      read after +0.4456 ns, at the same end
     unextracted wires. Specification,                   (``u_burst_buffer.skid_i[3]``, whose input
     section 14.3, states that the flow's                path arrives 40.5 ps later with the SPEF
     figures agree with the sign-off's                   files first). The case stopped at "the
                                                         figures as made do not agree". After commit
                                                         65228cd the flow reads +0.486 ns, the
                                                         agreement passed with every judged figure
                                                         within 3.4 ps, and so did the case
F18  The case                                  moderate  Run. At commit 3dbb568, on a copy with the    Pattern corrected in commit 65228cd.  Open
     ``signoff_agreement_flow_moved.sh``                 flow's hold at ss_100C_1v60 set to +0.486     Each judged figure is set to the
     leaves part of the judging unchecked,               ns, the case refused the setup and hold       sign-off's value plus and minus its
     and fails on figures that agree. It                 moves and then failed with "the clock move    limit and 5 ps, at both judged
     moves each figure by a fixed step from              was refused for another reason". At commit    corners for slack and all three for
     the flow's value, not from the                      65228cd, on the speed grade's files, it       the mean, and the case is seen to
     sign-off's, and moves only setup at                 refused six of ten edited copies of the       refuse each
     ff_n40C_1v95, hold at ss_100C_1v60 and              judging. Three survivors leave setup at
     the mean clk arrival at ss_100C_1v60. At            ss_100C_1v60, hold at ff_n40C_1v95 or the
     commit 3dbb568 its pattern for the clock            mean clk arrival at tt_025C_1v80 and
     line also wanted one space where the                ff_n40C_1v95 unjudged, and the fourth, which
     script pads the corner, so it could not             ignores the slow line of the setup report,
     pass                                                equals the script on these files. With the
                                                         flow's setup at ff_n40C_1v95 5.8 ps under
                                                         the sign-off's, which passes, the case
                                                         failed with "setup at ff_n40C_1v95 moved by
                                                         25 ps passed"
F19  ``FAST_PERIOD ?= 12.1212`` in             minor     Run. ``make -n layout`` of the base into an   ``FAST_PERIOD := 12.1212`` as         Open
     ``flow/flow.mk`` takes the period from              empty folder with ``FAST_PERIOD=11.1111`` in  released
     the environment, so the released targets            the environment differed from the plain run
     stamp and time another period when it is            in 3 of 73 lines. The placement stamp hashed
     set. The speed grade gives it on the                11.1111, and the placed database was timed
     command line of its own make, which                 at 11.1111 ns into ``place_11.1111.rpt``.
     overrides ``:=`` as well                            Reading. ``F90_MAKE`` passes
                                                         ``FAST_PERIOD=$(F90_PERIOD)``
F20  No target judges the limits of            minor     Run. The own checks' run of ``make            ``f90-clock-tree-count`` fails above  Open
     Specification, section 14.3, on the                 f90-clock-tree-count`` listed 114 trunk, 332  180 trunk buffers, and a check holds
     ``clk`` tree (180 trunk buffers, a mean             leaf and 224 gate cells on ``clk`` and        the sign-off's mean ``clk`` arrival
     arrival of 3.15 ns at ss_100C_1v60).                compared none of them. Reading.               at ss_100C_1v60 to 3.15 ns, each
     ``make f90-clock-tree-count`` prints the            ``scripts/signoff_agreement.py`` compares     with a case
     counts, and the sign-off has no bar on              the means with each other, not with the
     the arrival                                         limit
F21  Are the copies the same gate, with every  note      Run. The final netlist has 237 gates, the 78  None. The test enable rests on F16    Closed
     register kept and clocked by one gate?              of synthesis by name and 159 copies. Each
                                                         copy's GATE, SCE and CLK reach the same
                                                         driver as its original's, GATE through up to
                                                         8 buffers and inverters. The 4,439 registers
                                                         of synthesis are all there (the 148 more are
                                                         spares). 2,734 of them are clocked by a copy
                                                         of their own gate and none by another gate,
                                                         12 to 24 on each copy. The sign-off's
                                                         ``equiv`` (6 of 6) and ``rtl`` (7 of 7)
                                                         passed. A copy on another gate's enable was
                                                         refused by ``equiv`` (15 of 4,455 registers,
                                                         42 s) and ``rtl`` (116 s), and a register
                                                         moved to another gate's copy by ``equiv`` (1
                                                         register, 50 s). The 4,417 scan links are
                                                         those of the placed database, and the own
                                                         scan check passed its 8 chains
F22  Do the copies meet timing, and what did   note      Run. At ss_100C_1v60 the copies' GATE pins    None                                  Closed
     they cost?                                          have +2.086 ns of setup (copy 5 of
                                                         ``u_kernel_controller.u_gate_din``) against
                                                         +3.042 ns for the originals, and +1.413 ns
                                                         of hold, +0.438 ns at ff_n40C_1v95. Flop
                                                         clock pins see at most 0.203 ns of slew at
                                                         ss and 0.094 ns at ff. The sign-off reads
                                                         setup +0.4824 ns (+0.578 before the copies),
                                                         hold +0.0808 ns at ff (+0.059) and a mean
                                                         ``clk`` arrival of 2.7302 ns against 3.15,
                                                         with 114 trunk buffers against 180, and the
                                                         flow's clock report a spread of 0.281 ns at
                                                         ss and 0.113 ns at ff. Power is 93.995 mW
                                                         against 92.847 before, of which the 237
                                                         gates take 0.95 mW and the tree's buffers
                                                         5.86 mW, and the cell area rose by about
                                                         10,300 um2 (2.1%)
F23  The gates' clock pins see about twice     note      Run. The CLK pins of the gates reach 0.396    None, since the gates' own checks     Closed
     the slew that the tree aims at for                  ns at ss_100C_1v60 (the gate                  pass (F22)
     registers, and the sign-off's clock slew            ``u_gate_config`` of
     figure leaves them out                              ``u_kernel_array.g_config[0]``), and those
                                                         of the copies 0.368 ns
                                                         (``u_csr.u_gate_config.u_cell_copy7``, on a
                                                         first-level ``axi_clk`` net with 17 loads).
                                                         The tree aims at 180 ps at the registers,
                                                         and the SDC limit is 0.75 ns. The sign-off's
                                                         ``clock_slew_ps`` is 129 ps, the largest
                                                         register pin at tt_025C_1v80
F24  The gates are split by count alone. A     note      Run. ``u_kernel_array.u_gate_first`` and the  None while the mean ``clk`` arrival   Closed
     gate of at most 24 registers keeps one              ``u_slicer`` gates of entries 8 and 9 clock   meets its limit with 0.42 ns to
     cell however wide its registers lie, and            24 registers each over 335 to 359 um, and     spare
     halving can leave a wide group                      copy 1 of
                                                         ``g_kernel_bank[4].u_bank.u_gate_capture``
                                                         clocks 16 over 449 um. Copies stand a median
                                                         5.4 um from their group's centre, and at
                                                         most 59.9 um after legalizing
F25  Do the copies leave the released parts    note      Run. The base's clock tree stage, run from    None                                  Closed
     as they were?                                       its placed database with the flow files of
                                                         commit 3dbb568 and of commit 180d90e, wrote
                                                         the same ``4_cts.def`` (SHA-256 26739bc4),
                                                         database and reports, with no copy line in
                                                         its log. The DEF equals
                                                         ``build/nleq/4_cts.def``. Reading.
                                                         ``clock_gate_group``,
                                                         ``report_setup_corners`` and
                                                         ``timing_spef_first`` are set by
                                                         ``flow/nleq_f90.tcl`` alone. The stamps hash
                                                         the changed files, so ``make`` runs the
                                                         released stages again (F10)
===  ========================================  ========  ============================================  ====================================  ============

No layout was built, and the copies were not placed or routed again. The
released layouts were run again only through the base's clock tree and final
stages, and ``make handoff-signoff``, ``make signoff`` and CI were not run. The
equivalence runs read DEF copies whose routes were left as they were. The
first sign-off run of the speed grade kept no clock power, so the share of the
1.15 mW that the copies and the new tree took is not known. No ATPG was run,
so the effect of F16's copy in capture follows from the cell and was not
simulated.

10.2 Dispositions
-----------------

F1 to F15 were answered before the release build of release 4.0, at
commits f7e0644 to 8d23b1d, and that build ran every change named for them
(run records, release, section 1). F16 to F20 came in after the release
build had started. Their changes are in the commits after 8d23b1d: they add
checks and cases and change no layout, and they were run on the release
build's outputs.

=====  ==================================================================  ========
No.    Change and test                                                     Status
=====  ==================================================================  ========
F1     ``make signoff`` of the release build checked all five routed DEFs  Closed
       of the release chain byte for byte and signed the three released
       databases off again (runs 79 to 81 and 83 to 85).
F2     The tree is designed for the limit: each clock gate is copied for   Closed
       every group of at most 24 registers at the group's centre
       (``clock_gate_group``, commit f7e0644). The sign-off reads a mean
       ``clk`` arrival of 2.730 ns at ss_100C_1v60 (run 78, and the
       release runs), 114 trunk buffers; specification, section 14.3,
       gives the tree as built.
F3     Specification, section 11, says what the loop monitor ties to a     Closed,
       symbol and that a lost update is left to the testbench; the         listed
       README lists it. No case shows a correct eight-cycle loop, since
       none was built.
F4     ``scripts/loop_length.mk`` is included by the Makefile, ``make      Closed
       loop-length`` and its cases run in ``make signoff`` and in CI, and
       section 11 of the specification describes the monitor.
F5     The table of section 14.1 gives each class its own figures:         Closed
       ``acc_re`` to ``sector`` over +1.0 ns, ``error_re`` +0.839 ns and
       ``error_im`` +0.747 ns.
F6     ``make handoff-signoff`` judges the speed grade's flow: setup and   Closed
       hold at ss and ff within 20 ps and the mean ``clk`` within 10 ps;
       ``signoff_agreement_flow_moved`` refuses each figure moved past
       its limit. The flow's reports read the parasitics before the
       constraints (``timing_spef_first``), which took a hold difference
       of 43 ps at ss to 3.4 ps.
F7     ``FAST_PERIOD`` is set by the speed grade to its own period, so     Closed
       its final clock report is made at 11.1111 ns.
F8     ``scripts/handoff_changes.py`` lists a level as new only if it is   Closed
       named in ``NEW_LEVELS`` (``f90``); a misspelt revision exits 2.
F9     Taken back before the review ended.                                 Closed
F10    The trial options of ``flow/cts.tcl`` (gate centring, trunk) stay   Closed,
       off in every part and are the record's trials (run records, speed   kept
       grade, section 3); the gate groups are used by the speed grade.
F11    A failed extraction or timing after routing removes                 Closed
       ``5_route.odb``, so the next make routes again.
F12    Section 14.4 says how the released layouts build and that the run   Closed
       records give the freeze commit (29ce988); section 14.2 gives the
       shift uncertainty and the slew limit.
F13    ``make signoff`` checks the base's routed DEF against release       Closed,
       2.0's before the sign-off runs, so the frozen start is the          note
       released base. The macro places are the base's, set by the same
       floorplan script and held by the floorplan check's macro items;
       no frozen key holds them alone, and the configuration's comment
       still says that they may move.
F16    ``scripts/clock_gate_enables.py`` traces every gate's SCE through   Closed
       buffers and inverters and requires the class of the synthesized     after
       gate (``scan_en``, or low where the RTL ties it); ``make            4.0
       f90-check-gate-enables``, in ``f90-own-checks``. On the release
       build it passes (237 gates, 221 from ``scan_en``, 16 low), and
       ``clock_gate_sce_moved`` refuses a copy on ``test_mode``, a copy
       tied low and a lost gate. The run record's claim is now this
       check's.
F17    Closed by commit 65228cd, before the release build.                 Closed
F18    The case sets each judged figure (setup and hold at ss and ff,      Closed
       mean ``clk`` at every corner) 1.5 ps past its limit either way      after
       from the sign-off's value and requires a refusal, and 1.5 ps        4.0
       inside it and requires a pass: 14 refusals, 14 passes.
F19    ``FAST_PERIOD`` is ``:=`` again; the speed grade sets it on the     Closed
       command line.                                                       after 4.0
F20    ``make f90-clock-tree-limits`` judges at most 180 ``clk`` trunk     Closed
       buffers and a mean ``clk`` arrival of at most 3.15 ns at            after
       ss_100C_1v60 on the sign-off's figure, after the sign-off run       4.0
       (114 and 2.730 ns on the release build);
       ``clock_tree_limits_over`` refuses 181 and 3.1501 ns.
F21    Notes. F23: the gates' clock pins see up to 0.396 ns of slew at     Noted
to     ss_100C_1v60, inside the 0.75 ns limit. F24: a group of 24
F25    registers can still span about 0.35 mm; the split is by count.
=====  ==================================================================  ========
