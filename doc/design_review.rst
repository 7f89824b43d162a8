.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

==============================
Sheepberry-NLEQ Design Review
==============================

1. Scope
========

The architecture plan and each later change of the block were reviewed against
concrete failing cases, and every finding is listed with its severity, fix,
cover and status. A testbench run is named by its ``+test=NAME`` and a layout
or sign-off run by its number in the run records' table. Sections 2 to 5
recorded no status for their findings, so their status column reads "Not
recorded".

2. Findings
===========

The architecture plan was worked through concrete cases before the RTL was
written, and again in a second pass (R and S findings). Each fix is the one
that the specification carries, and the findings of both passes are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - Output back-pressure stops issue while updates drain, so the next
       symbol sees more updates than the fixed delay allows
     - serious
     - The whole loop, coefficient sets included, advances only on the slot
       enable. Symbol n sees updates up to n-4 (Specification, section 4.6)
     - backpressure
     - Not recorded
   * - R2
     - The regressor history stops shifting after a burst's last symbol, so
       the last updates pair with the wrong regressors
     - serious
     - History shifts on the slot enable, and flush slots complete every
       burst. The delay line reads zero before a burst
     - short
     - Not recorded
   * - R3
     - One coefficient set with a reload at every burst turnaround costs about
       10 cycles a burst, and the throughput figure was ill defined
     - serious
     - Two sets, the next loaded during the current burst, and updates written
       by burst tag. The figure is defined over the whole workload
       (Specification, section 2.3)
     - workload, short
     - Not recorded
   * - R4
     - A window write to a live terminal is overwritten by the write-back, and
       after a core reset a bypass takes a zero set
     - serious
     - Held until that set's write-back, then applied. The same-terminal
       bypass was dropped, and every burst loads from the SRAM
     - window
     - Not recorded
   * - R5
     - An AXI4-Lite reset in mid-burst changes the radii under a running
       burst, and a core reset leaves a window write unanswered
     - serious
     - Configuration copied per burst at set-up. Window access during the core
       reset ends with SLVERR, and each reset clears its half of each
       handshake
     - resets
     - Not recorded
   * - R6
     - A rounded y of +2047.5 wraps to -2048 and the LMS diverges
     - serious
     - y saturates after rounding, and the error is clamped before
       quantization
     - limits
     - Not recorded
   * - R7
     - The slicer stages exceed the stage budget at 82.5 MHz, and splitting
       them needs 9 cycles
     - serious
     - Slicer table computed at set-up, two slicer stages, and a power-of-two
       error that makes the update a shift. The loop has 7 cycles
     - Placed timing per stage (run records)
     - Not recorded
   * - R8
     - The outline left out scan and taps, and the six-bank row had no end
       clearance
     - serious
     - Core derived from the placed area with scan, taps and buffers. The row
       is used only at 3,194 um or more
     - Floorplan check, placed utilization
     - Not recorded
   * - R9
     - SRAM control and port 1 pins on faces that the floorplan did not serve
     - minor
     - A channel of 45 um or more on every face with a used pin, and ties
       beside each face
     - Floorplan check, global route
     - Not recorded
   * - S1
     - Alternating bursts of 32 and 512 symbols idle the loop while the long
       burst fills its bank (2.82 cycles per symbol)
     - serious
     - The sequencer reads a burst while it still arrives, and the bank port
       alternates one read and one write per slot
     - workload
     - Not recorded
   * - S2
     - An asynchronous reset edge near a clock edge clears request, address
       and data flops at different times, or moves SRAM inputs during a write
     - serious
     - Both edges of each reset are synchronized. SRAMs are deselected and
       crossings blocked one cycle before the core reset asserts
     - resets
     - Not recorded
   * - S3
     - Two bursts of one terminal hang the block, because the second waits for
       the first's last update, which needs the loop to move
     - serious
     - Flush slots are also issued while the next burst waits for a set or a
       write-back
     - short
     - Not recorded
   * - S4
     - The last burst before an idle period is never written back, so a window
       write to its terminal waits for ever
     - serious
     - A set is written back as soon as its last update is in, whatever
       follows
     - window
     - Not recorded
   * - S5
     - A held window write loses to the next load of the same terminal, and is
       then lost
     - serious
     - No burst of a terminal is set up while a window write to it is held
     - window
     - Not recorded
   * - S6
     - Writing the radii during a burst changes the slicer table under running
       symbols
     - serious
     - The slicer table is computed per burst at set-up and selected by burst
       tag
     - resets, modes
     - Not recorded

3. SRAM Clock Gating
====================

The change that clocks each SRAM port only in the cycles that access it
(Specification, sections 8.1 and 8.3) was reviewed before the RTL was changed,
from the requirements and the changed clocking and memory sections. A one-bank
model of the gated wrapper, built from the macro and clock gate models, was
simulated and timed, and the shift-mode clock report of the first trial layout
was read. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - P1
     - ``clk1`` tied low leaves the setup and hold checks of ``csb1`` and
       ``addr1`` without a clock (check_setup reports eight unclocked register
       pins in both modes)
     - minor
     - ``clk1`` takes port 0's gated clock. Replaced in release 2.0 by a gate
       of its own (section 5)
     - Sign-off check constrained, both modes
     - Not recorded
   * - P2
     - With the macro gate's enable blocked by ``scan_en``, shift has no clock
       at ``clk0``, so the read capture registers have 32 unconstrained D pins
       a bank. The first trial layout refused it too
     - minor
     - The enable is the select alone. In shift a macro is clocked when its
       shifted select register holds 0
     - Clock report of the shift mode, sign-off check constrained
     - Not recorded
   * - P3
     - The plan named no database for the change. As an ECO of the 82.5 MHz
       revision it breaks the frozen clock tree and logic, and in the base
       alone the revision keeps 120.8 mW
     - serious
     - A new RTL freeze with the outline unchanged. The base is rebuilt and
       the ECO rounds are made again on it
     - Both revisions rebuilt and signed off (release 1.1)
     - Not recorded
   * - P4
     - A capture cycle with a scanned-in select and ``web`` low writes the
       bank, so scan test does not keep the coefficient sets
     - minor
     - The specification says that scan test can write any bank and that the
       kernel banks must be loaded again after it. Replaced in release 2.0,
       where scan test writes no bank (section 5)
     - Documentation only
     - Not recorded

The model showed no fault in the gated clock itself, with one gated edge for
every access and no glitch path through the latch. It could not show whether a
macro tolerates its clock parked low with a select latched. The kit's SPICE
netlist shows that the last row's word line then stays on, and the deselect
edge of release 1.2 (section 4) closes the item.

4. SRAM Deselect Edge
=====================

The change that gives every SRAM macro a deselect edge after each access and
in reset (Specification, sections 5.4 and 8.1 to 8.3) was reviewed before the
RTL patch was applied, from the requirements, those sections and the plan of
the functional ECO. The kit's SPICE netlists were read, and one burst-bank
wrapper was simulated with the kit's macro model and with the testbench's. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - D1
     - The plan put each new register in another of the eight chains, so one
       ``clk`` flop would land in the ``axi_clk`` chain 7. The chains were
       already uneven (580, 575, 354)
     - serious
     - New registers join the ``clk`` chains 0 to 6 only, each ahead of the
       nearest flop of those chains. Section 8.3 says why the lengths are not
       within one
     - Floorplan check's chains, scan shift of all eight chains on the patched
       netlist
     - Not recorded
   * - D2
     - The plan changed the frozen RTL in place, where the requirements keep
       it and apply an ECO's RTL change as a patch to a copy
     - serious
     - ``rtl/`` stays at release 1.1, and make applies ``eco/rtl_1_2.patch``
       to the copy that the sign-off of release 1.2 reads. Release 2.1
       reverses the arrangement (X10)
     - ``make signoff`` from a clean checkout rebuilds the base DEF 0693a361
     - Not recorded
   * - D3
     - Every read is now followed by a macro edge on the edge that loads the
       capture register. By the netlist that edge disturbs ``dout0``, and the
       Liberty view has no arc for it
     - moderate
     - The kit model's 1 ns output hold is the budget. The capture clock's
       latest arrival less the macro clock's earliest, plus the register's
       hold, must stay under it. Not simulated at transistor level
     - ``make check-capture`` on both revisions, whose case refuses a macro
       without hold
     - Not recorded
   * - D4
     - The cost text said burst accesses seldom alternate with idle cycles,
       yet 831 of 846 runs are followed by one, and the energies were not
       marked as estimates
     - minor
     - Text corrected, and the energies marked as estimates from typical-only
       views
     - Documentation only
     - Not recorded
   * - D5
     - Section 8.1 left out the deselected edge in the first cycle after reset
     - minor
     - Named in sections 5.4, 8.1 and 8.2
     - Added bench, reset rule
     - Not recorded
   * - D6
     - The set path of ``selected`` into the clock gate's enable is not timed,
       since no set arc is propagated
     - minor
     - Written reason in section 8.2. The set follows a synchronized reset
       edge, and a late set drops one of eight reset edges
     - Documentation only
     - Not recorded

The reading of the macro netlist for both ports and sizes, the early and late
core reset outputs and the cost arithmetic were found right. The layout
timing, the removal checks of the new set pins and the incremental routing of
the changed clock leaves were not reviewed, and the sign-off runs of release
1.2 cover them.

5. Wrappers of Release 2.0
==========================

The RTL changes of release 2.0 (Specification, section 12) were reviewed
before the layout for faults in reset, scan and mode changes. The wrappers,
their wiring and the scan swap were read, the testbench and the reset X check
were run on copies, the routed netlist was simulated through scan tests
entered and left in every order, the new paths were timed at placement and the
planned handling of ``clk1`` was tried in a trial layout. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - W1
     - The scan swap matched the wrappers' registers by a glob that read the
       bank index as a character class, so the floorplan stage of a clean
       checkout stopped
     - serious
     - The prefix is compared as a string, and the swap stops unless it finds
       each kept register in every wrapper (42432ef)
     - The floorplan stage stops on a wrong count
     - Not recorded
   * - W2
     - With ``test_mode`` high from power-up and ``scan_en`` low,
       ``scan_seen`` kept its power-up value, and at 1 it blocked every select
       of the bypass (0 of 80 reached the pins)
     - moderate
     - A clocked core reset clears ``scan_seen`` (c1dec1c)
     - Bypass run of the review, 80 of 80 selects reach the pins
     - Not recorded
   * - W3
     - The hold depended on the order of ``scan_en`` and ``test_mode``.
       ``scan_en`` raised 30 cycles early let 184 writes through, and
       ``test_mode`` dropped while shifting let 76 through
     - moderate
     - ``csb0`` is held by ``scan_en`` itself, and by ``scan_seen`` in capture
       (c1dec1c)
     - Scan run of the added bench (entries 0, 1 and 3 cycles apart), mutants
       ``scan_en_alone`` and ``test_mode_alone``
     - Not recorded
   * - W4
     - Banks are written after ``test_mode`` falls unless the core reset is
       already asserted (14 writes in 3 cycles)
     - moderate
     - The exit order is given in section 8.3 and the integration notes.
       Release 2.1 changes the hold for this reason (section 6)
     - Documentation only
     - Not recorded
   * - W5
     - ``selected`` and ``read_pending`` took the held select, so they were
       constant in capture and the select logic was untestable by scan
     - moderate
     - Both load from the select before the hold (c1dec1c)
     - Netlist traced, no ATPG run
     - Not recorded
   * - W6
     - The planned ``clk1`` handling left the port 1 gate where placement put
       it, 456 to 1,775 um from the pin, with slews of 0.57 to 1.77 ns
     - moderate
     - The gate and its enable register are placed beside ``clk1`` and fed
       from the tree through buffers every 300 um (ecbae31)
     - Sign-off electrical and clocks on the new base
     - Not recorded
   * - W7
     - ``port1_edges`` was in a scan chain, so ``clk1`` toggled in a scan
       test, against the stated intent
     - minor
     - The register is kept out of the chains, which its late clock asks for
       anyway (ecbae31)
     - Netlist scan shift simulation counts ``clk1`` edges
     - Not recorded
   * - W8
     - No check covered the hold, because the benches never raised ``scan_en``
       and the netlist checks hold ``test_mode`` and ``scan_en`` low
     - minor
     - The added bench's scan run, and the netlist scan shift simulation
       counting selects at every macro edge (ab08d22). No reset X run with
       ``test_mode`` high was added
     - ``make macro-rest``, ``make check-scan``
     - Not recorded
   * - W9
     - The set paths of ``selected`` and ``port1_edges`` into the gate enables
       are untimed
     - minor
     - Written reason in section 8.2. With the arcs switched on, 5.49 ns of
       slack at ss_100C_1v60 (placement estimate)
     - Documentation only
     - Not recorded
   * - W10
     - Sections 5.4, 8.1 and 8.3, rows P1 and P4 and the integration notes
       described the old wiring and coverage
     - minor
     - Documents updated with the fixes, and a note under section 3
     - Documentation only
     - Not recorded

No ATPG was run, so W5 rests on a trace of the netlist, and the new paths were
timed at placement with ideal clocks only. The rule first written, ``csb0``
high whenever ``test_mode`` is high, failed the testbench's reset run, which
reads the window in the reset bypass, and was dropped before the review.

6. Release 2.1 Scan Test Hold
=============================

Release 2.1 clears each wrapper's ``scan_seen`` only by a clocked core reset,
so that ``test_mode`` falling no longer clears it (Specification, section 8.3,
commit 393333f, reason W4), and it was reviewed at commit 92d225c with the
metal-only change of both release 2.0 databases (109a639, cbf132a) and the
netlist checks of scan test exits (6e43ce4). The wrappers, the reset wiring in
``nleq.sv`` and the clock gate were read and ``scan_seen`` was traced in the
routed netlists of both revisions. The testbench, RTL benches of exits,
entries and power-up, gate-level exits in all six orders, the netlist scan
check, ``make equiv`` and a timing session of the core reset into
``scan_seen`` were run, on benches and netlist edits kept outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - X1
     - Tying only the test_mode input low in the routed netlists fails.
       Synthesis took the clear of ``scan_seen`` from the ``rst_n`` pin in
       four wrappers (burst banks 0 and 1, kernel banks 0 and 4), which then
       clear on the raw pin in function. A gate-level run of that edit latched
       22 selects in 96 exits, 12 of them writes
     - serious
     - The change also moves the reset input of these four a21oi gates to the
       wrapper's core reset (109a639, cbf132a). Both changed netlists give no
       select in 96 exits each and are equivalent to ``rtl/``
     - The netlist scan check's case refuses the plain tie-off
     - Closed by the metal-only change
   * - X2
     - The sign-off's functional checks hold ``scan_en`` and ``test_mode`` low
       and cannot see the set term. An edit that also ties the gates'
       ``scan_en`` input low was proved equivalent to ``rtl/`` yet let 605
       selects through in capture and 676 in exits over 96 scan tests. Only
       the netlist scan check refused it, and no case held it
     - minor
     - That edit joins the netlist scan check's cases, expected to fail in all
       six orders
     - Case ``scan_exit_set_lost`` (commit 4e82a3e)
     - Closed after the review ended
   * - X3
     - Integration Notes, section 5, still gave release 2.0's hold (until
       ``test_mode`` falls) and exit order, and not what the chip must still
       do
     - moderate
     - The hold lasts from the first shift edge until a core reset is clocked,
       in any exit order. Function after a scan test starts with a reset of at
       least 8 ``clk`` cycles with ``clk`` running, and a bypass session needs
       ``rst_n`` low across a rising ``clk`` edge
     - Integration notes, section 5
     - Closed after the review ended
   * - X4
     - A core reset that no clock edge sees leaves the hold, so a test program
       that pulses it with the clocks stopped gets a block that runs but
       reaches no bank (0 of 845 selects in RTL runs), and window writes are
       acknowledged and lost
     - moderate
     - The rule of X3. Section 8.3 says that a reset pulse in capture clears
       the hold only if a rising ``clk`` edge finds it asserted
     - Integration notes, section 5, and specification, section 8.3
     - Closed after the review ended
   * - X5
     - Specification, section 12, still named c1dec1c as the RTL freeze and
       said that later commits change only comments
     - minor
     - An entry for release 2.1 with its reason (W4), its freeze commit
       393333f, the metal-only change and the RTL that each database matches
     - Specification, section 12
     - Closed after the review ended
   * - X6
     - Before the first clocked core reset the power-up value of ``scan_seen``
       now holds. From an unknown start with no reset it stays unknown in
       simulation, and so does ``csb0`` at every select
     - note
     - None. Function already needs a clocked core reset, and from all ones
       the testbench's reset clears it on its fourth edge
     - Testbench, ten runs, and the reset X check
     - Closed
   * - X7
     - ``scan_en`` high with ``test_mode`` low now sets the hold until the
       next core reset (0 of 431 selects reached the pins)
     - note
     - None. Section 8.3 says so, and ``scan_en`` in function is no mode of
       the block
     - RTL run
     - Closed
   * - X8
     - In function the core reset now reaches ``scan_seen``, a path that
       release 2.0's case analysis held constant
     - note
     - None, and no constraint changes. Setup +6.814 ns (base) and +6.369 ns
       (82.5 MHz) at ss_100C_1v60, hold +0.801 and +0.815 ns at ff_n40C_1v95
     - Timing session with ``test_mode`` left free
     - Closed
   * - X9
     - When ``test_mode`` falls less than three edges after the resets assert,
       the internal core reset releases for up to two edges from the reset
       values (section 8.3, last row of the table)
     - note
     - None
     - Three RTL exits and 24 gate-level exits on each changed netlist, no
       select
     - Closed
   * - X10
     - ``rtl/`` holds release 2.1 while the base is built from a copy with the
       change taken back (``eco/rtl_2_0.patch``), the reverse of the
       arrangement that D2 records
     - minor
     - Confirm that the requirement allows this, or keep ``rtl/`` at release
       2.0 with the change as a patch
     - Both starts checked byte for byte against release 2.0
     - Closed after the review ended. Release 2.1 puts the change in ``rtl/``

In release 2.1 ``scan_seen`` never moves ``csb0`` by itself, so it can glitch
neither ``csb0`` nor the port 0 gate's enable, and entries, bypass sessions
and reset pulses of one to three capture edges gave no select. No ATPG was
run. The gate-level runs used unit delay and the kit's functional models,
exits with the clocks stopped, entries and power-up cases ran at the RTL only,
and the changed layouts' sign-off, hand-off views and spare ties were not
reviewed.

7. Derivative nleq_c10 before its First Layout
==============================================

The derivative ``nleq_c10`` (Specification, section 13) was reviewed at commit
063da7d, before its first full layout, for its specification against the RTL
at ``CUBIC_TERMS`` = 10, its floorplan against the placed database and its
constraints against its locked limits. The sign-off's lock, design and bench
checks, a burst-train bench at 10 and 6 terms, timing sessions and the
floorplan check on the placed databases of the derivative and the base and a
scan chain trace were run, and a layout run then in progress was read for its
later stages. The findings were answered before the derivative's first full
pass (runs 43 and 44), as listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - Y1
     - The floorplan check refuses the derivative's placement with 11 misses
       (0 of 8 chains complete), although every chain is whole. Its trace
       follows only buf and clkbuf cells, and the setup repair at placement
       puts inverter pairs and bufbuf cells on scan nets
     - moderate
     - The check follows buffers and inverters and counts the inverting links
       of each chain. It finds 8 of 8 chains on the derivative and the same
       figures as before on ``nleq``
     - ``make c10-check-floorplan-cases``, case ``floorplan_chain_inverted``
     - Closed. Open at review, due before the first layout
   * - Y2
     - A core height of 1,705.44 um is 62.7 strap pitches, so a chip that
       places the derivative in MX or R180 finds every block strap 8.16 um off
       its net's line, and wide chip straps break spacing or short VDD to VSS
     - moderate
     - Core height rounded up to 63 strap pitches, a die of 3,432.98 x
       1,735.36 um (``core_height_pitch``). ``nleq``'s outline is unchanged
     - Run 43, and the mirrored grid check of Z8
     - Closed. Open at review, due before the first layout
   * - Y3
     - Section 13.7 places each capture register at its bank's pins, but
       placement drew them to the sets, so the half-cycle read carries up to
       1,477 um (kernel bank 7, 3.086 ns of slack)
     - minor
     - Fixed in the layout. The capture registers are moved to their ``dout0``
       pins after global placement (``flow/sram_capture.tcl``, derivative
       only), giving reads of 50 to 99 um with 4.78 ns or more and loads of up
       to 2,183 um with 7.72 ns or more. ``nleq``'s released layouts keep
       theirs by the sets
     - Run 43, run record of the derivative
     - Closed. Open at review
   * - Y4
     - The output hold of the read capture (D3) has no check on the
       derivative, because ``make check-capture`` runs on release 2.1's
       databases only
     - minor
     - A target of the derivative runs the check and its case on its routed
       database
     - ``make c10-check-capture``, 0 of 10 wrappers short at each corner
     - Closed. Open at review
   * - Y5
     - Cycle c2 adds 17 inputs per part in five levels, not four, and the
       accumulator is the worst path at every stage (0.629 ns at placement,
       0.313 ns final in the layout run)
     - minor
     - The RTL stays. Eight multipliers share one tree with the addend, so
       five levels follow from ceil(K/2) = 8, and the loop's spare cycle is
       the reserve
     - Run 43 (0.227 ns routed), sign-off figure in the run record
     - Closed. Open at review, until the sign-off's timing
   * - Y6
     - Section 13.7 fixes the outline at an RTL freeze that section 13.9 does
       not give, and the locked limits hold no die area or power goal for the
       derivative
     - minor
     - Section 13.9 gives the freeze commit, the size and the outline. The die
       area is a goal of the derivative's sign-off configuration, and the
       derivative has no power goal
     - Run 45 (die area goal), workload power recorded
     - Closed. Open at review, due before the first layout
   * - Y7
     - Section 13.4 gives 6 and 21 cycles for one-symbol bursts, a pair that
       only starts the train, which then alternates between 8 and 19
     - minor
     - Section 13.4 gives 8 and 19, with the first pair of a train in a note
     - Documentation only
     - Closed. Open at review
   * - Y8
     - Section 13 cites or words some items wrongly (port 1 balancing, the
       outline procedure, a two-flop synchronizer that has three stages, the
       shift setup uncertainty of 1.2 ns) and leaves the chain lengths and
       ``clk1`` arrivals to ``nleq``'s figures
     - minor
     - Section 13 and the derivative's SDC comments corrected, ``nleq``'s for
       release 3.0. Chain lengths and ``clk1`` arrivals are in the run record
     - Documentation only
     - Closed. Open at review
   * - Y9
     - Are the constraints right at 10 terms? Nothing is looser than the
       locked limits, and both SDC files are copies of ``nleq``'s with another
       period, so a change must be made in both pairs
     - note
     - None. The reset pin paths keep 5.639 ns in ``func`` and 10.154 ns in
       ``shift``
     - Reading of the constraints and placement report
     - Closed
   * - Y10
     - Is the floorplan right at ten macros? Placement added 89,111 um2 of
       repair cells against the outline's allowance of 34,549 um2, at 46.2%
       placed utilization (macros, cells and taps over the core)
     - note
     - None. The densest 50 um bin holds 58.8%, and global routing ended
       without overflow
     - Floorplan check, every outline, macro, channel and pin item
     - Closed
   * - Y11
     - The testbench takes ``CUBIC_TERMS`` from the ID register, so the bench
       check passes at any value, and the define is stated both in the design
       description and in the layout settings
     - note
     - None for the locked bench. The layout settings could take the define
       from the description
     - Bench check at 10 (figure 200), case ``define_hidden_from_bench`` for
       the rest bench
     - Closed

Sections 13.1 to 13.6 agree with the RTL at 10 terms, and the macro places,
channels, pins and spares are those of section 13.7. No stage after placement
was timed by the review, so the later figures are the layout run's own. Hold
timing, IR drop, power, the hand-off views and the derivative's reset, scan
and rest checks were not checked, and no equivalence run was made.

8. Derivative nleq_c10 Hand-off
===============================

The hand-off of the derivative was reviewed at commit 2e6bcca, before the
release runs of release 3.0, against the specification's section 13 and the
hand-off of ``nleq``'s 82.5 MHz revision. The views, their read-back and grid
check, the routed database and the sign-off's build folder were read, and the
read-back with its cases, the views made again, timing sessions of both parts'
views and the read-back on the sign-off's SPEF were run. The findings were
answered before the release runs of release 3.0, and the views of ``nleq``'s
two revisions stay those of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - Z1
     - The stand-alone SDC counts the ``clk`` port budgets from
       ``u_regressor.product_terms[120]``, which the hand-off parasitics put
       0.122 ns after the mean arrival (3.516 ns at ss_100C_1v60) that
       Integration Notes, section 10.3, gave the chip
     - moderate
     - Section 10.3 names both reference registers and gives the ``clk``
       register's arrival with the hand-off SPEF (3.638, 1.963 and 1.305 ns).
       The models carry every port's own register
     - Integration notes, section 10.3, and the reference check of V4
     - Closed. Open at review, due before the release
   * - Z2
     - The hand-off SPEF and models carry the flow's extraction while the
       sign-off timed its own, so the models are optimistic at the ports by up
       to 0.205 ns in setup and 0.227 ns in hold (0.097 ns at ff_n40C_1v95).
       ``nleq``'s 82.5 MHz views share the gap
     - moderate
     - Integration Notes, section 8, gives these margins by corner and check
       for the 82.5 MHz revision and the derivative, and says that the base
       was not measured
     - Read-back on the sign-off's SPEF (93 of 96 lines off by more than 10
       ps)
     - Closed. Open at review, due before the release
   * - Z3
     - No hand-off check reads the port budgets. A functional SDC without any
       of its 392 port delays passes both hand-off scripts, and
       ``handoff_sdc_verbatim`` reads ``nleq``'s committed file whatever views
       it is given
     - moderate
     - ``scripts/handoff_budgets.py``, run by the hand-off check, compares
       every port delay with Integration Notes, section 6, and half a period
       in ``shift``
     - Case ``handoff_sdc_budgets`` on both 82.5 MHz parts
     - Closed. Open at review
   * - Z4
     - Each of the 114 driving cells names the slow corner's library, so a
       session that loads only the tt_025C_1v80 or ff_n40C_1v95 library stops
       at the first one. ``nleq``'s views are the same
     - minor
     - Integration Notes, section 8, says that the ss_100C_1v60 library must
       be loaded with the SDC. The files are unchanged
     - Documentation only
     - Closed. Open at review
   * - Z5
     - Three statements of section 10 differ from their sources: the 61.8 mW
       SRAM power, an IR drop of 0.61 mV on each rail (0.54 mV on ``VSS``) and
       no spare group within 12 um of the core's west or east edge (g86 and
       g89 end 10.12 um from it)
     - minor
     - Section 10.4 splits the power into the 6 mW allowance and the views'
       1.8 mW and gives each rail's drop. Section 10.7 and Specification,
       section 13.7, say that the 12 um holds for the group's box
     - Documentation only
     - Closed. Open at review, due before the release
   * - Z6
     - The manifest names commit 5d7d049 with uncommitted changes. Are the
       views those of the committed scripts?
     - note
     - None. The release's build from a clean checkout writes the manifest
       again
     - SDC, models and LEF made again at the reviewed commit, equal byte for
       byte
     - Closed
   * - Z7
     - Do the derivative's models differ from the 82.5 MHz revision's only as
       the larger die and moved pins explain?
     - note
     - None. The ``clk`` port registers are clocked 0.39 to 0.50 ns later,
       register to pin paths change by -0.46 to +0.54 ns with the pins, and
       every port keeps its budget
     - Timing sessions of both hand-off folders
     - Closed
   * - Z8
     - The grid read-back places both copies in R0, so the MX, MY and R180
       orientations of section 10.4 (Y2) are never drawn
     - note
     - The read-back top places its second copy mirrored (MX), lower by the
       notes' rule (0 um on both parts)
     - Grid check over every met5 pin of both copies, on the derivative and
       ``nleq``
     - Closed. Open at review

The folder's 18 files and their SHA-256 sums, the LEF against the DEF, the
one-corner libraries of the models and the read-back within 7.2 ps were found
right. No chip-level timing with a chip's own clock tree was made, and the
models' clock tree arcs were not judged. The GDS, the layout database and the
LEF's antenna figures were not read, and the power, IR and sign-off checks
were not run again.

9. Release 3.1 Hand-off Extraction
==================================

The hand-off extraction of release 3.1 and its views were reviewed at commit
f3bc099 (flow and scripts of 1e92f50), before the release runs, against
release 3.0's views and runs 52 to 54 on the same layouts. The extraction and
hand-off scripts, ``make handoff-signoff`` with its cases and Integration
Notes, sections 1, 8, 10.3 and 10.8, were read, and byte comparisons of the
nine SPEF files, the comparison scripts on changed inputs, 36 one-corner
timing sessions, the derivative's read-back and its views made again were run.
The findings were answered before the release runs of release 3.1, and every
changed check has a case in ``make signoff`` that refuses its bad input.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - V1
     - ``scripts/spef_compare.py`` passes over a listed clock net that neither
       SPEF holds, and a listing of its title line alone leaves both trees
       out, so it passes on the 194 port nets
     - moderate
     - A clock net of the listing or given by name that either file lacks
       fails, and a listing that names no net stops with exit 2. Only a port
       that neither file holds is passed over, and printed
     - Case ``signoff_agreement_moved`` (unknown leaf, title-only listing)
     - Closed. Open at review, due before the release
   * - V2
     - The same script judges only each net's total capacitance and
       resistance, so a ``clk`` leaf with moved ground capacitance, swapped
       resistors and a coupling turned to ground passes at 0.00%
     - minor
     - ``make handoff-signoff`` also compares each pair of SPEF files line for
       line but for the date line (``--same-body``)
     - Case swapping two resistors of a ``clk`` leaf
     - Closed. Open at review
   * - V3
     - The 5 ps clock check is off centre, because the means are read to 1 ps
       and average the flow's register set. A figure moved 6 ps earlier
       passes, and ``signoff_agreement_moved`` moves it only later
     - minor
     - ``flow/extract_timing.tcl`` lists its means to 0.01 ps
       (``reports/extract_means.txt``), and the check holds 2 ps. On equal
       parasitics the means lie within 1.1 ps
     - Case moving the figure 3 ps later and 3 ps earlier
     - Closed. Open at review
   * - V4
     - No check holds the reference registers near their means, and the
       derivative's ``axi_clk`` register stands 7.0 ps from its mean at
       ss_100C_1v60
     - minor
     - ``scripts/handoff_references.py`` fails the ``handoff`` macro when a
       reference register stands over 10 ps from its clock's mean at any
       corner. Views written without parasitics (release 3.0's way) are not
       checked
     - Case ``handoff_references_late`` (one register 11 ps later)
     - Closed. Open at review
   * - V5
     - The two-copy read-back passes a port group that is untimed on both
       sides (Z3), so a lost constraint could pass among the 12 such lines of
       each database
     - minor
     - ``scripts/handoff_top.sh`` accepts untimed groups only for reset hold
       and ``scan_out`` in ``func``
     - Case ``handoff_top_untimed`` in ``make handoff-top-cases`` and ``make
       c10-handoff-top-cases``
     - Closed. Open at review
   * - V6
     - Text differs from its sources: 18% for the 19.4% of
       ``s_axi_rdata[28]``, the 1.3 ps residue put down to the register sets
       alone, the GDS called release 3.0's, 5.1 ps where one register stands
       5.2 ps, and five fields named for four
     - minor
     - Corrected in run records, hand-off, section 9, Integration Notes,
       sections 1 and 8, and the comment of ``HANDOFF_SIGNOFF_SET``
     - Documentation only
     - Closed. Open at review, due before the release
   * - V7
     - Does ``flow/extract.tcl`` copy the sign-off's own extraction session?
     - note
     - None. It holds the five steps of any OpenROAD extraction and none of
       that session's text
     - Base extraction at ff_n40C_1v95 made again, equal to the sign-off's
       SPEF but for the date line
     - Closed
   * - V8
     - Are the reference registers right when chosen with all three corners'
       parasitics loaded?
     - note
     - None. ``axi_clk`` is created on its own port, so no divided clock takes
       a slow latency
     - One-corner sessions of V4 gave the same means and arrivals
     - Closed
   * - V9
     - The manifests name commit 115b877 with uncommitted changes and hold no
       comparison with release 3.0. Are they the committed scripts' views?
     - note
     - None. The release build writes the manifests again
     - The derivative's SDC, models and listings made again, equal byte for
       byte
     - Closed

All nine hand-off SPEF files equal the sign-off's but for the date line, the
read-back on the sign-off's SPEF matches every timed port group within 8.7 ps,
and the DEF, database, LEF, netlist and spare list equal release 3.0's. A
working tree built before commit 1e92f50 builds the layouts again from the
clock tree stage on, because its clock report scripts changed. No chip-level
timing was made, the net tables of run records, hand-off, sections 9.1 and
9.2, were not derived again beyond the port nets of V6, the SDC files and
models of the base and the 82.5 MHz revision were not made again, the GDS was
compared by its hash alone, and the way in which the sign-off takes its clocks
figure was not read.

10. Speed Grade nleq_f90
========================

The speed grade ``nleq_f90`` was reviewed at commit 180d90e against
Specification, section 14, with sections 4.6, 4.7, 10 and 11, on the layout in
``build/nleq_f90`` built by the flow of commit f70dc86 and read by the
sign-off runs f90-timing2 (timing only) and 74. Both SDC files, the sign-off
configuration, the description, the flow changes and the loop monitor with its
cases were read, with section 14, ``flow/nleq_f90.mk`` and the speed grade's
run record as they stood uncommitted in the working tree. The loop monitor,
the path classes, run 62 extracted and timed, the clock tree count, the flow's
figures against both sign-off runs, ``make -n`` of the release targets and
byte comparisons of DEF and SPEF files were run, and no layout was built.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - F1
     - S1 of the plan's review. Any change to ``rtl/`` breaks the
       byte-for-byte rebuild of the released layouts (DEFs e514d461, fb0aa5cb,
       7689c370, 28eb3fbf and 2d17dbc7)
     - serious
     - Adopted. The speed grade adds no RTL, and its flow changes are selected
       by ``FLOW_DESIGN`` and ``flow/nleq_f90.mk``. The base rebuilt at review
       equals release 3.1 (fb0aa5cb)
     - ``make signoff``, all five DEFs byte for byte (runs 79 to 81 and 83 to
       85)
     - Closed. Only the base was rebuilt at review
   * - F2
     - S2 of the plan's review. The ``clk`` tree limit (mean arrival of at
       most 3.15 ns at ss_100C_1v60) was already missed by the released tree
       (3.235 ns), and both sign-off runs give 3.3508 ns
     - moderate
     - Each clock gate is copied for every group of at most 24 registers at
       the group's centre (``clock_gate_group``, f7e0644). Section 14.3 gives
       the tree as built
     - Run 78 and the release runs, 2.730 ns and 114 trunk buffers
     - Closed. Open at review
   * - F3
     - The loop monitor accepts a loop of 8 cycles that breaks the adaptation.
       Its accepting case ``late_write`` is refused by the testbench (12
       one-LSB failures), because a write one enabled cycle late lands after
       the next symbol's update has read the set, which is then lost
     - moderate
     - Specification, section 11, says what the monitor ties to a symbol and
       leaves a lost update to the testbench, and the README lists it. No case
       shows a correct eight-cycle loop, since none was built
     - ``make loop-length-cases``, testbench
     - Closed, listed. Open at review
   * - F4
     - ``make loop-length`` did not exist, because no make file included
       ``scripts/loop_length.mk``, so the monitor ran in no target, ``make
       signoff`` and CI included
     - moderate
     - The Makefile includes the file, ``make signoff`` and CI run the monitor
       and its cases, and section 11 describes it
     - ``make loop-length`` (30 runs at 7 cycles), ``make loop-length-cases``
     - Closed. Open at review
   * - F5
     - Two figures of the table of section 14.1 belong to other classes
       (+0.891 ns is ``ctl_tag``'s, +0.747 ns is ``error_im``'s), and the
       table gives placed figures only
     - minor
     - Each class has its own figures: ``acc_re`` to ``sector`` over +1.0 ns,
       ``error_re`` +0.839 ns and ``error_im`` +0.747 ns
     - ``scripts/path_classes.tcl`` on run 62's placed database
     - Closed. Open at review
   * - F6
     - No check held the speed grade's flow figures to the sign-off's. The
       limits of 20 ps and 10 ps stood in the run record alone, so a later
       flow change could move them unseen
     - minor
     - ``make handoff-signoff`` judges setup and hold at ss and ff within 20
       ps and the mean ``clk`` within 10 ps. The flow reads the parasitics
       first (``timing_spef_first``), which took a hold difference of 43 ps to
       3.4 ps
     - Case ``signoff_agreement_flow_moved``
     - Closed. Open at review
   * - F7
     - The speed grade's ``final_clocks.rpt`` is overwritten by a session at
       12.1212 ns (``FAST_PERIOD``), so its skew part carries 0.364 and 0.727
       ns of uncertainty, and two reports time a period that the speed grade
       does not have
     - minor
     - The speed grade sets ``FAST_PERIOD`` to its own period, and its final
       clock report is made at 11.1111 ns
     - Flow's final clock report
     - Closed. Open at review
   * - F8
     - ``scripts/handoff_changes.py`` takes any revision that the release
       lists no file for as a new level, so a misspelt revision (``bsae``)
       passes its 17 files as new and exits 0
     - moderate
     - A level is new only if it is named in ``NEW_LEVELS`` (``f90``), and a
       misspelt revision exits 2
     - Run with ``bsae`` in section 10.1 (exit 2)
     - Closed. Open at review
   * - F9
     - The working tree added ``designs/nleq_f90.json`` to
       ``SURVIVOR_DESIGNS``, so release 3.1's ``signoff-checks`` would have
       run ten more bench runs
     - minor
     - Taken back before the review ended, and ``f90-survivor-tests`` keeps
       the speed grade's runs
     - ``make -n`` of the release targets, ``scripts/survivors.mk`` equal to
       180d90e
     - Closed
   * - F10
     - Trial code in the flow. The gate centring and trunk options are set by
       no description, so no check runs them, a change of ``flow/cts.tcl`` or
       ``flow/settings.tcl`` rebuilds the released layouts, and a file named
       by ``F90_EXPERIMENT`` was sourced unhashed
     - minor
     - The trial options stay off in every part as the record's trials (run
       records, speed grade, section 3), and the gate groups are used by the
       speed grade. The ``F90_EXPERIMENT`` hook left the working tree during
       the review
     - Reading of the stamps, and F25
     - Closed, kept. Open at review
   * - F11
     - With ``ROUTE_EXTRACTION = handoff`` a failed extraction leaves
       ``5_route.odb`` newer than its stamp, so the next ``make`` finishes
       with the SPEF files of the layout before
     - minor
     - A failed extraction or timing after routing removes ``5_route.odb``, so
       the next make routes again
     - None named
     - Closed. Open at review
   * - F12
     - Section 14.4 says that ``rtl/`` at default parameters synthesizes to
       the released netlists and names no RTL freeze, and section 14.2 leaves
       out the shift setup uncertainty (1.2 ns) and slew limit (0.75 ns)
     - minor
     - Section 14.4 says how the released layouts build and that the run
       records give the freeze commit (29ce988), and section 14.2 gives both
       limits
     - Documentation only
     - Closed. Open at review
   * - F13
     - The ``[frozen]`` start of ``signoff/nleq_f90.toml`` is a build output
       that ``make signoff-f90`` does not compare with the release, and no
       check holds the macro places of section 14.3
     - minor
     - ``make signoff`` checks the base's routed DEF against release 2.0's
       first. No frozen key holds the macro places, so the floorplan check
       compares the speed grade's macros with the base's routed DEF, and the
       configuration's comment says that they are the base's places
     - ``make signoff``, ``f90-check-floorplan`` (macro places kept) and its
       case ``floorplan_macro_moved``
     - Closed, note. Open at review
   * - F14
     - Is keeping the RTL, with no eighth loop stage, supported by the slack?
       Routed +0.578 ns on the sign-off's extraction (5.2% of the period),
       hold +0.059 ns, shortest ``clk`` period 10.53 ns
     - note
     - None. An eighth stage would have to stand ahead of the update lanes
       (F3)
     - Run 74, ``scripts/path_classes.tcl``
     - Closed
   * - F15
     - Do the constraints carry the budgets of section 14.2 and meet the
       locked limits?
     - note
     - None. Setup uncertainty 0.3334 and 0.6667 ns, port delays of 40, 45 and
       50%, and half of 11.1111 ns for the SRAM read
     - Sign-off ``sdc`` check, 21 of 21 items
     - Closed

The derivation of section 14.1 holds, both SDC files and the description equal
``nleq``'s but for the periods and the banner, and the eight macros stand
where they stand in the base. Run 74 failed only ``record``, which had no row
for the speed grade, and its workload power is 92.8 mW against the goal of 100
mW. The loop monitor ties only the data of lane 0 to a write and runs on the
RTL alone. The derivative, the 82.5 MHz revision and the metal-only change
were not rebuilt, and the speed grade's own checks, hand-off views, abstract
comparison and survivor runs were not run.

10.1 Clock Gate Copies
----------------------

The clock gate copies of commit f7e0644 (159 copies for groups of at most 24
registers) and the speed grade's checks and sign-off integration of commit
3dbb568 were reviewed at 3dbb568, on the layout in ``build/nleq_f90`` and its
sign-off run 78 (DEF SHA-256 a91b10ea), and commit 65228cd was read and its
agreement run again. The copy block of ``flow/cts.tcl``, the speed grade's
flow and make files, the agreement, abstract and change scripts and the log of
the own checks were read. A netlist trace of every gate and register clock
pin, DEF and netlist copies with one pin moved through that trace and the
``equiv``, ``rtl`` and scan checks, timing sessions on the sign-off's SPEF,
the base's clock tree and final stages and the scripts with their cases were
run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - F16
     - No check holds a clock gate's test enable. A copy whose SCE is on
       ``test_mode`` passes ``equiv``, ``rtl`` and the scan shift check, and
       would hold its registers' clock open in capture
     - moderate
     - ``scripts/clock_gate_enables.py`` requires each gate's SCE to come from
       the synthesized gate's class (``scan_en``, or low where the RTL ties
       it). Release build 237 gates, 221 from ``scan_en``, 16 low
     - ``make f90-check-gate-enables`` in ``f90-own-checks``, case
       ``clock_gate_sce_moved``
     - Closed after 4.0. Open at review
   * - F17
     - The judged flow agreement refused the speed grade's own layout (hold at
       ss_100C_1v60 +0.446 ns in the flow, +0.4894 ns in the sign-off),
       because the flow read the constraints before the parasitics, so ``make
       signoff`` would have stopped
     - serious
     - Commit 65228cd reads the routing stage's parasitics first where
       ``timing_spef_first`` is set, by the speed grade alone. The flow then
       reads +0.486 ns, every judged figure within 3.4 ps
     - ``make handoff-signoff``, base's final stage unchanged (fb0aa5cb)
     - Closed
   * - F18
     - The case ``signoff_agreement_flow_moved`` moved three figures by a
       fixed step from the flow's value, refused only 6 of 10 edited judgings,
       and failed on a flow setup 5.8 ps under the sign-off's that passes
     - moderate
     - Each judged figure is set 1.5 ps past its limit either way from the
       sign-off's value and must be refused, and 1.5 ps inside it and must
       pass
     - Case ``signoff_agreement_flow_moved``, 14 refusals and 14 passes
     - Closed after 4.0. Open at review
   * - F19
     - ``FAST_PERIOD ?= 12.1212`` takes the period from the environment, so
       the released targets stamp and time another period when it is set
     - minor
     - ``FAST_PERIOD`` is ``:=`` again, and the speed grade sets it on the
       command line
     - ``make -n layout`` with and without the variable
     - Closed after 4.0. Open at review
   * - F20
     - No target judges the ``clk`` tree limits of section 14.3 (180 trunk
       buffers, mean arrival 3.15 ns at ss_100C_1v60), and the sign-off has no
       bar on the arrival
     - minor
     - ``make f90-clock-tree-limits`` judges both on the sign-off's figures
       after the sign-off run (114 and 2.730 ns on the release build)
     - Case ``clock_tree_limits_over`` (181 and 3.1501 ns)
     - Closed after 4.0. Open at review
   * - F21
     - Are the copies the same gate, with every register kept and clocked by
       one gate? 237 gates (78 of synthesis, 159 copies), 4,439 registers
       kept, 2,734 on a copy of their own gate
     - note
     - None. The test enable rests on F16
     - ``equiv`` 6 of 6 and ``rtl`` 7 of 7, both refusing a moved copy, scan
       check 8 chains
     - Noted. Closed at review
   * - F22
     - Do the copies meet timing, and what did they cost? Sign-off setup
       +0.4824 ns (+0.578 before), hold +0.0808 ns, power 93.995 mW against
       92.847 mW, cell area about 2.1% more
     - note
     - None. The copies' GATE pins keep +2.086 ns of setup
     - Run 78, timing sessions on the sign-off's SPEF
     - Noted. Closed at review
   * - F23
     - The gates' clock pins see up to 0.396 ns of slew at ss_100C_1v60, about
       twice the tree's aim of 180 ps for registers, and the sign-off's
       ``clock_slew_ps`` (129 ps) leaves them out
     - note
     - None, since the gates' own checks pass (F22), inside the SDC limit of
       0.75 ns
     - Timing sessions on the sign-off's SPEF
     - Noted. Closed at review
   * - F24
     - The gates are split by count alone, so a group of 24 registers can span
       about 0.35 mm, and one copy clocks 16 registers over 449 um
     - note
     - None while the mean ``clk`` arrival meets its limit with 0.42 ns to
       spare
     - Netlist trace on the placed database
     - Noted. Closed at review
   * - F25
     - Do the copies leave the released parts as they were?
     - note
     - None. The base's clock tree stage with the flow files of 3dbb568 and
       180d90e wrote the same ``4_cts.def`` (26739bc4) with no copy line,
       though the stamps run the released stages again (F10)
     - Base's clock tree and final stages run again
     - Noted. Closed at review

The abstract comparison passed with 200 pins and 114 met5 pin shapes equal to
the base's, and its case refused each bad input. No layout was built, the
copies were not placed or routed again, and ``make handoff-signoff``, ``make
signoff`` and CI were not run. The equivalence runs read DEF copies whose
routes were left as they were. The first sign-off run kept no clock power, so
the copies' share of the 1.15 mW rise is not known, and F16's copy in capture
was not simulated because no ATPG was run.

10.2 Dispositions
-----------------

The dispositions of F1 to F25 are in the tables of sections 10 and 10.1, where
F1 to F15 were answered before the release 4.0 build (commits f7e0644 to
8d23b1d, run records, release, section 1) and F16 to F20 by checks added after
8d23b1d that change no layout and were run on that build's outputs.

11. Release 4.1 Burst Tail
==========================

A failing test on release 4.0 showed a burst that had ended waiting in the
loop for the next burst's input. Specification sections 2.2, 3.3 and 5.2 and
the sequencer, burst buffer and kernel controller were read for the fault
and its fix, the burst tail and spacing benches were run on both RTL
versions, and the layouts of the mended RTL were signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - T1
     - Burst A ends, and burst B of another terminal stores two or three
       symbols without an end and then pauses. B's first symbol has issued
       behind A's tail, and no flush slot may pass it, so A's last output,
       last update and write-back wait for the pause. A window write to A's
       terminal and every access behind it get no response, and a core reset
       in the pause loses A's adaptation. S4's fix left this case open
     - serious
     - The first symbol of a burst issues while the burst before it is in the
       loop only if its own burst has ended or has five symbols stored, so
       that its next three symbols carry that tail out. Otherwise flush slots
       complete the earlier burst (Specification, section 2.2, commit
       03fea1f)
     - ``make tail-tests`` and ``tail-cases``
     - Closed in 4.1
   * - T2
     - Does a burst still wait in the loop for anything after the fix?
     - note
     - Only for output credit: with ``out_ready`` low the loop holds, and the
       earlier burst's last update and write-back wait with its outputs
       (Specification, section 2.2)
     - None
     - Noted
   * - T3
     - The locked testbench passes the RTL of release 4.0, so no mutant of the
       wait is caught by it. On ``nleq_c10`` the wait's loop term stuck at 1
       is drawn, and the control mutants fall to 13 of 20 by that bench alone
     - moderate
     - None in the design. The burst tail bench refuses the mutant and runs as
       an extra bench, which the release bar does not count
     - ``tests/cases/tail_first_wait.sh``, release run of ``nleq_c10``
     - Closed in 4.2 (section 12, C1)
   * - T4
     - Laid out again, the speed grade's hand-off models read 10.3 ps from the
       block at the two-copy top, over the read-back's 10 ps
     - minor
     - None found. The model is the pessimistic side, on the clock-to-output
       arcs of ``clk`` at ss_100C_1v60
     - ``make f90-handoff-top``, ``make handoff-signoff``
     - Closed in 4.2 (section 12, C7)
   * - T5
     - The new layouts' ``clk`` trees are later and larger than release 4.0's:
       the base's mean arrival 3.848 ns against 3.15 ns, the speed grade's 194
       trunk buffers against 180
     - moderate
     - None in this release. The speed grade's clock gate copies meet the
       arrival limit on the same RTL
     - ``make clock-tree-count``, ``make f90-clock-tree-limits``
     - Closed in 4.2 (section 12, C2 to C5)

12. Release 4.2 Clock Trees and Area
====================================

Release 4.1's layouts missed limits that release 4.0 had met or had given as
listed misses. The tree builder's reports, the trees' cells level by level,
the clock paths of the latest registers and the hand-off read-back were read
for the causes, and the trials of the run records (release 4.2, section 3)
were judged on the flow's final reports and the hand-off checks.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 15 9

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - C1
     - The first symbol's wait with its loop term stuck at 1 survives the
       locked testbench, so ``nleq_c10`` keeps 13 of 20 control mutants at a
       release
     - moderate
     - The locked testbench's ``limits`` test sends four symbols without an
       end tag to an idle block and expects exactly one output. It fails on
       the mutant and passes on ``rtl/``
     - ``limits`` test, release runs
     - Closed in 4.2
   * - C2
     - A clock gate with registers over up to 1.2 x 0.6 mm takes three or
       four levels behind it, and the builder pads every other register to
       that depth: 9 to 12 cells from the pin and a mean arrival of 3.848 ns
       on the base
     - moderate
     - Every ``clk`` gate is copied for each compact group of at most 16
       registers (24 on the speed grade), at the group's centre, and the tree
       uses clock cells of drive 8 and 16 only (Specification, section 14.3)
     - ``make clock-tree-limits``
     - Closed in 4.2
   * - C3
     - Behind most gate copies the builder puts an inverter pair whose first
       inverter drives only the second, and each pair counts one trunk buffer
       (104 of the speed grade's 194)
     - minor
     - Pairs within 60 um are merged into one clock buffer after the tree.
       Repeater pairs on long wires stay, since a merge there left the clock
       port driving 0.25 pF at a slew of 1.06 ns (trial)
     - ``make clock-tree-count``, the final stage's clock slew
     - Closed in 4.2
   * - C4
     - A ``clkbuf_8`` in place of a ``clkinv_8`` pair drove a leaf at
       0.159 ns at tt_025C_1v80, over the sign-off's 150 ps
     - moderate
     - The buffer has twice the second inverter's drive; a pair ending in a
       ``clkinv_16`` is merged only where its slew, raised by half, stays
       within the 0.18 ns aim at the slow corner
     - The final stage's clock report, sign-off clocks
     - Closed in 4.2
   * - C5
     - With the ``axi_clk`` gate copied, no ``axi_clk`` register stood within
       10 ps of the clock's mean at every corner (10.6 ps), so the hand-off
       budgets would stand off the mean
     - minor
     - ``nleq`` copies its ``clk`` gates alone. ``nleq_c10`` and ``nleq_f90``
       copy both, where the trees built with the ``axi_clk`` gate whole read
       11.7 ps at the two-copy top or arrived 0.63 ns later
     - ``handoff_references.py`` in ``make handoff``
     - Closed in 4.2
   * - C6
     - The gate copies cost 5,000 to 7,000 um2 and the derivative's and the
       speed grade's synthesis had grown, so every new tree took the
       utilization over its listed figure
     - moderate
     - Area recovery after the tree's setup repair, synthesis at the highest
       effort for ``nleq_c10`` and ``nleq_f90``, ``sdlclkp_2`` on the
       derivative's gates of one load, and a setup margin of 0.05 ns at the
       speed grade's placement and tree
     - Floorplan check on the routed DEF, with its ceiling
     - Closed in 4.2
   * - C7
     - The hand-off models read 9.3 to 10.3 ps from the speed grade's block on
       every ``clk`` output at ss_100C_1v60: the clock-to-output tables hold
       slew points at 0, 0.63 and 0.75 ns only (3.4 ps at the top's 0.129 ns),
       the top's driving cell sees a lumped ``clk`` pin (1.8 ps), and the
       tables' own points stand up to 4 ps above the block
     - minor
     - None in the models. The figure follows the tree's root and the output
       paths; on the new layouts it reads below 10 ps on all four databases.
       Stronger output buffers made it worse and were dropped
     - ``make handoff-top``, ``c10-`` and ``f90-handoff-top``
     - Closed in 4.2; margin noted
   * - C8
     - The builder's result moves with every setting and placement by more
       than the settings' own effect, and each database's settings come
       from its own trials. A later placement may miss a limit with them
     - moderate
     - None in the flow. The limits are checked on every build, so such a
       layout fails ``make signoff``
     - ``make clock-tree-limits``, floorplan check, hand-off checks
     - Open

