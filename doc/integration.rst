.. ============================================================================
.. integration.rst
.. Integration notes of the nleq hard block
.. ============================================================================

==================================
Sheepberry-NLEQ Integration Notes
==================================

1. Block
========

``nleq`` is delivered as one flat hard block in sky130 (``sky130_fd_sc_hd``)
with eight SRAM macros. The hub demodulator places two copies, one per
carrier group. Each copy needs its own clocks, resets and AXI4-Lite port.
Two revisions are delivered: the 79.5 MHz base database and the 82.5 MHz
database made from it by timing ECO rounds. Both have the same outline, pins
and power grid.

Release 2.0 is a new layout of both revisions on every layer, on the
outline, pins, macro places and met5 straps of release 1.3, so a chip built
around release 1.3 takes it without a change of floorplan, pin access or
grid. The sign-off's frozen check holds the base to release 1.3's die, pins,
pin order and macro places, and ``make handoff-grid`` holds its straps to
the table of section 7. For the chip, release 2.0 changes the clock arrivals
of section 8, the timing models and parasitics, and adds the spare cells of
section 9.

Release 2.1 is a metal-only change of both release 2.0 databases, which
holds the banks deselected after a scan test in any exit order (section 5).
Pins, outline, macro places, the met5 grid and every base mask are
unchanged: the sign-off's frozen check keeps base layers, pins, pin order
and outline against each release 2.0 DEF, and the XOR of the GDS of each
revision against release 2.0's differs only on met1 to met4, via to via3,
and mcon at the pins that were routed again. For the chip, release 2.1
changes the scan test exit rule of section 5, the parasitics and models of
the rerouted nets (mean clock arrivals move by 1 ps at most), and the spare list
of section 9.

Release 3.0 keeps both release 2.1 databases as they are and adds a third,
the derivative ``nleq_c10`` with ten SRAM macros, which has its own outline,
pin places, clock arrivals and grid (section 10).

Release 3.1 keeps all three layouts byte for byte and writes their SPEF
files, timing models and stand-alone SDC files again, from an extraction
that gives the sign-off's parasitics of each layout (section 8). For the
chip, the mean clock arrivals of sections 8 and 10.3 are later than those
that release 3.0 gave (by 71 ps for ``clk`` of ``nleq`` and 123 ps for that
of ``nleq_c10`` at ss_100C_1v60), each budget's reference register is
another register within 7 ps of its mean, the SDC files read with any one
corner's library, and the views need no margin against the block as signed
off. The abstract LEF, DEF, netlist and spare list are those of release 3.0
byte for byte, and the GDS is too but for its date stamps; each folder's
manifest says which files changed.

Release 4.0 keeps the three databases of release 3.1 and their views, and
adds a fourth, the speed grade ``nleq_f90`` at 90 MHz, on the outline, pins,
macro places and met5 grid of the 79.5 MHz stepping (section 11).

Release 4.1 lays all four databases out again from RTL in which a burst that
has ended no longer waits in the loop for the next burst's input
(Specification, section 2.2). Each keeps its outline, pins, pin order, macro
places and met5 grid. For the chip, it changes the cells and wires inside
every block, and with them the clock arrivals, timing models, parasitics and
spare lists of sections 8 to 11. Ports and their function are unchanged.

Release 4.2 lays all four databases out again from the same RTL, with new
clock trees (Specification, section 8.1) and, for ``nleq_c10`` and
``nleq_f90``, synthesis at the highest effort. Each keeps its outline, pins,
pin order, macro places and met5 grid. For the chip, it changes the cells
and wires inside every block, and with them the clock arrivals (``clk`` of
``nleq`` 0.83 ns earlier at ss_100C_1v60), timing models, parasitics and
spare lists of sections 8 to 11. Ports and their function are unchanged.

2. Outline
==========

The outline is a rectangle of 2:1 width to height at 45% utilization, where
utilization counts standard cells with taps, and macros, over the core. The
core is derived from what is placed, as follows.

=================================  ==============  ===========================
Item                               Value           Source
=================================  ==============  ===========================
Burst banks (2 x 683.1 x 416.5)    569,029 um2     SRAM LEF
Kernel banks (6 x 479.8 x 397.5)   1,144,323 um2   SRAM LEF
Synthesized cells                  340,000 um2     First synthesis at
                                                   ``CUBIC_TERMS`` = 6
Scan flops                         x 1.10          Mux-D twins of every flop
Clock and repair buffers           x 1.08          Allowance
Taps                               1.6% of the     Tap pitch of 14 um
                                   free core
=================================  ==============  ===========================

The core area A solves (0.984 x macros + cells x 1.10 x 1.08) / (0.45 - 0.016)
= A, which gives 4.815 mm2, so the core is 3,103.2 x 1,550.4 um and the die,
with margins of whole track pitches, is 3,123.4 x 1,572.2 um. The settings
are in ``flow/outline.tcl``.

3. Floorplan
============

The floorplan follows the data flow from the north-west to the north-east.

- The two burst banks stand at the north-west under the input pins, mirrored
  so that port 0 faces north into an interface strip of 100 um.
- The kernel banks stand along the south edge with port 0 facing the core.
  A row of six needs 3,194 um with 45 um gaps and ends, more than the core's
  width, so five form the row and the sixth stands at the east edge above it.
- The kernel array and the LMS unit fill the middle. The slicer and output
  stage are drawn towards the output pins at the north-east.
- Every macro face carries used pins (port 0, or the tied inputs of port 1),
  so each face has a channel of 45 um under a soft placement blockage.

4. Pins
=======

The channel spine runs along the north edge. Both wide buses sit there with
I and Q bits interleaved MSB first from the west, on met2 at a 20 um pitch:
``in_i[9]``, ``in_q[9]``, ... ``in_q[0]``, ``in_term[6:0]``, ``in_sob``,
``in_eob``, ``in_valid``, ``in_ready``, then at the east end ``out_i[11]``,
``out_q[11]``, ... ``out_q[0]``, ``out_term[6:0]``, ``out_sob``, ``out_eob``,
``out_valid``, ``out_ready``. The AXI4-Lite port, the clocks and resets (at
the middle) and the test ports are on the west edge on met3. South and east
carry no pins.

5. Clocks and Resets
====================

``axi_clk`` must be ``clk`` divided by 2 from the same source, with rising
edges aligned at the block's pins within 100 ps. This tolerance is part of
the constraints as inter-clock uncertainty. What the chip's clock tree must
do with the block's internal latency is stated in section 8. The block has no asynchronous
clock crossings. Each reset must be held low for at least 8 ``clk`` cycles,
and may be asserted and released at any time. In scan modes ``test_mode``
must be 1, so that the resets bypass their synchronizers. The block holds
every SRAM deselected from the first shift cycle until a core reset is
clocked (``rst_n`` low at a rising edge of ``clk``), so a scan test writes no
bank, whatever the order in which ``scan_en`` falls, ``test_mode`` falls and
the resets assert. Function must start with a core reset of at least 8
``clk`` cycles with ``clk`` running, after a scan test as after power-up.
Until that reset, the banks stay deselected: window writes to them are lost
and reads return no valid data. A reset counts only if a rising edge of
``clk`` finds ``rst_n`` low. A reset pulsed with the clocks stopped clears
the other registers but leaves the banks held, and so does a reset bypass
session (``test_mode`` high, ``scan_en`` low) that is not started by ``rst_n``
low across at least one rising edge of ``clk``. ``test_mode`` and
``scan_en`` must still change with the clocks stopped (section 8).

6. Timing Budgets
=================

The block uses the budgets below at its ports. They are fractions of the
period, so they scale with the 82.5 MHz revision.

============  ===============================  ========================
Ports         Outside the block                Clock
============  ===============================  ========================
in_*          40% of the period, both ways     clk
out_*         45% of the period, both ways     clk
s_axi_*       50% of the period, both ways     axi_clk
Others        50% of the period                their clock
============  ===============================  ========================

Every port is registered inside the block. Ports are driven by a
``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF in the block's
constraints.

Both resets are asynchronous at the pins. Each has an input budget of half a
period of its clock and a bound of one period (40 ns in shift) from the pin
to the registers it reaches, set by ``set_max_delay -ignore_clock_latency``,
so the block's clock latency does not count against it. Their hold paths
are set false in both modes, so the block checks neither hold nor removal
on a reset. The checks made in each mode are listed below.

==============  =====  ================================================  ===========
Port            Mode   Check inside the block                            Bound
==============  =====  ================================================  ===========
``rst_n``       func   Setup at the first stage of its synchronizer      one ``clk`` period
``axi_rst_n``   func   Setup at the first stage of its synchronizer      one ``axi_clk`` period
``rst_n``       shift  Recovery at the ``clk`` registers, through the    40 ns
                       test bypass
``axi_rst_n``   shift  Recovery at the ``axi_clk`` registers and setup   40 ns
                       where the reset enters their logic
==============  =====  ================================================  ===========

In shift the resets reach the registers without their synchronizers, so
they must stay deasserted while the clocks run, because removal is not
checked.

7. Power
========

The block's grid has met1 rails, met4 vertical straps and met5 horizontal
straps. The met5 straps are the chip's grid layer and carry the block's
supply pins (``VDD``, ``VSS``). Each SRAM's met4 ring is strapped from met5.
Signals use met1 to met4 only. Static IR drop is held to 3% of the supply on
each rail inside the block, with 6 mW taken for each SRAM, since the SRAM
views have no power data. The chip's own drop to the block's pins comes on
top of that figure.

The met5 straps of both revisions are given in the table below. Positions
are center lines measured from the block's origin, the lower-left corner of
the outline. The lowest strap is ``VSS``, and the two nets alternate upwards
at half the pitch. The chip strap widths apply to the chip's own straps
where they cross the block.

==================================  ============  ============
Item                                VSS           VDD
==================================  ============  ============
Direction                           horizontal    horizontal
Width (um)                          1.60          1.60
Pitch (um)                          27.20         27.20
Lowest center line (um)             24.48         38.08
Highest center line (um)            1547.68       1561.28
Straps                              57            57
Start in x (um)                     10.12         10.12
End in x (um)                       3113.28       3113.28
Chip strap width, least (um)        1.60          1.60
Chip strap width, most (um)         12.00         12.00
==================================  ============  ============

Nothing else of the block lies on met5. The via4 landings of the grid lie
inside the straps, the SRAMs have no met5 shapes, and no signal is routed on
met5. The abstract LEF therefore carries the straps as pins and has no met5
obstruction, while met1 to met4 stay obstructed over the whole block.

The chip continues its met5 grid across the block on the block's straps.
Over the block the chip's grid has the block's pitch, and each chip strap
is centered on a block strap of its own net, so the two are joined by
overlap and need no via. A chip strap must be at least as wide as the pin
it lands on. It may be widened up to half the pitch less the met5 spacing
of 1.6 um, which keeps 1.6 um to the chip's neighbouring strap of the other
net. The chip's straps may run across the full width of the outline, since
the block has no met5 outside its straps.

This fixes where the block can be placed. With the chip's ``VSS`` straps
centered at Y0 + n x pitch, the block's y origin must equal Y0 less the
lowest ``VSS`` center line, plus any whole number of pitches. The block may
be placed in R0, MX, MY or R180. The ``VSS`` straps are symmetric about the
middle of the outline and every ``VDD`` strap lies half a pitch from them,
so a mirror about the x axis keeps both nets on the same center lines of
the chip. A rotation by 90 degrees would turn the straps vertical and is
not allowed. ``make handoff-grid`` draws the chip's straps from this table
across the two-copy top of section 8, with Y0 at the lowest ``VSS`` center
line above the top's origin, so that the copies at y = 54.40 um stand two
pitches up. The first copy is placed in R0 and the second mirrored (MX). It checks that every met5 pin of both copies is covered by a
strap of its own net and that no strap comes within the met5 spacing of the
other net or of a met5 obstruction.

8. Clock Latency and Views
==========================

The block's clock trees are built inside it and are balanced per clock, not
against each other. The chip must deliver ``clk`` and ``axi_clk`` to the
block's pins with rising edges aligned within 100 ps (section 5). Every path
between the two clocks inside the block is timed and repaired on that
assumption, so the chip must not skew one pin against the other to make up
for the different internal arrivals.

The port budgets of section 6 count from the mean arrival of each clock at
the block's registers, given below per corner with the spread of the
registers on port paths about it (the largest distance of a port register
from the mean). The figures are those of the release 4.2 views, timed on
the hand-off parasitics, and hold for the base and the 82.5 MHz revision
alike, which share the clock trees (within 1 ps). They match the sign-off's
clocks figure of the same layouts within 1.3 ps (sign-off runs 157 and
158). The chip balances its own registers on each interface against
the arrival of that interface's clock: those on ``in_*`` and ``out_*``
against ``clk``, those on ``s_axi_*`` against ``axi_clk``. The Liberty
models carry these latencies in their port arcs, so a chip timed with the
models needs nothing more. A chip timed with the block's netlist and SPEF
sees them directly.

========  ==============  ============  ============  ============
Clock     Item            ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ==============  ============  ============  ============
clk       Mean arrival    3.020 ns      1.687 ns      1.129 ns
clk       Port spread     0.108 ns      0.062 ns      0.039 ns
axi_clk   Mean arrival    1.815 ns      1.006 ns      0.673 ns
axi_clk   Port spread     0.040 ns      0.010 ns      0.008 ns
========  ==============  ============  ============  ============

The flow's final stage times the layout on the routing stage's parasitics,
which no view carries. On them the same registers average 2.966, 1.617 and
1.075 ns for ``clk`` and 1.805, 0.984 and 0.657 ns for ``axi_clk``, 54 and
10 ps early at ss_100C_1v60.

The stand-alone SDC measures the budgets of both modes from one register of
each clock (``-reference_pin``), chosen nearest the mean on the hand-off
parasitics at all three corners at once:
``u_lms.g_lane[2].held[15]`` for ``clk`` and ``u_csr.write_strobe[3]`` for
``axi_clk``, in both revisions. Against the means above they arrive at:

====================  ==================================  ============  ============  ============
Clock                 Reference register                  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
====================  ==================================  ============  ============  ============
clk, both revisions   ``u_lms.g_lane[2].held[15]``        +1.2 ps       +0.1 ps       +1.5 ps
axi_clk, base         ``u_csr.write_strobe[3]``           -7.7 ps       +7.7 ps       +5.7 ps
axi_clk, 82.5 MHz     ``u_csr.write_strobe[3]``           -7.7 ps       +7.7 ps       +5.7 ps
====================  ==================================  ============  ============  ============

A chip that balances its interface registers for the SDC's budgets balances
them against these registers, which is the mean within 7.7 ps. ``make
handoff`` fails if a reference register stands more than 10 ps from its
mean at any corner.

``make handoff`` writes each revision's views into its own folder,
``build/handoff/base`` for the 79.5 MHz base and ``build/handoff/eco`` for
the 82.5 MHz revision, which is taken from its timing ECO round. The files are
listed in the table below. Each folder's ``manifest.txt`` lists them by view,
mode and corner with their SHA-256 sums and the commit they were built from.

=============================  ================================================
File                           Content
=============================  ================================================
``nleq.def``                   Routed layout, the sign-off's input
``nleq.odb``                   Routed layout database of the layout tool
``nleq.gds``                   GDS with cells and macros merged
``nleq.lef``                   Abstract LEF (pins on met2, met3 and met5)
``nleq.v``                     Routed netlist
``nleq_CORNER.spef``           Parasitics of ss_100C_1v60, tt_025C_1v80 and
                               ff_n40C_1v95
``nleq_func_CORNER.lib``       Timing model of functional mode at each corner
``nleq_shift_CORNER.lib``      Timing model of scan shift at each corner
``nleq_func.sdc``              Functional constraints of the revision
``nleq_shift.sdc``             Scan shift constraints
``nleq_spares.txt``            Spare cells: name, cell, place, orientation,
                               group, used or free, and the net driven
                               (section 9)
``manifest.txt``               Views by mode and corner, SHA-256 and commit
=============================  ================================================

The two SDC files are plain SDC. They are written by ``write_sdc`` from a
session that reads the project's constraints on the routed database, so
periods, margins and port budgets are numbers, and each port budget names the
register clock pin that it is measured against (``-reference_pin``). They
source no file and read no environment variable. Read alone with the netlist
and SPEF of their revision, they give 12.5786 and 25.1572 ns (base) or
12.1212 and 24.2424 ns (82.5 MHz revision) and the worst slack of the
flow's reports on the hand-off parasitics (``reports/extract_*``), which
``make handoff`` checks each time it runs. Their driving cells name the cell
alone, not its library, so a session that has loaded any one corner's cell
library reads them. The committed files in
``constraints/`` are for the flow only, because they take the period from the
flow's environment.

Each timing model is written in a session of its own mode and corner, from
that mode's hand-off constraints without their port drivers, so that the
chip adds its own drivers once. The two libraries of a corner both name the
cell ``nleq``, and the chip reads the one of the mode it times. Every arc
holds the block's 5% early and late derate. The setup, hold, pulse width and
period checks are written with it. The clock-to-output and clock tree arcs
are written underated, so ``scripts/timing_model.py`` scales them by 0.95
for the early arc and 1.05 for the late arc of each pair. The chip therefore
applies no derate to the ``nleq`` instances. Where its own derate is global,
it sets the model cell back to 1.0:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */nleq]
   set_timing_derate -cell_delay -late  1.0 [get_lib_cells */nleq]
   set_timing_derate -cell_check -early 1.0 [get_lib_cells */nleq]
   set_timing_derate -cell_check -late  1.0 [get_lib_cells */nleq]

The SPEF files and models carry the parasitics of the hand-off extraction
(``flow/extract.tcl``): each final DEF extracted once a corner with the
kit's rules of that corner and its contact resistances. They are the
sign-off's parasitics of the same layout: ``make handoff-signoff`` compares
them with the SPEF that the sign-off extracted, net for net on every clock
and port net within 1% in total capacitance and resistance and line for
line but for the date, and the mean clock arrivals within 2 ps of the
sign-off's clocks figure, on all four databases at every corner. The models need no margin against the block as
signed off.

The reset checks of section 6 are written with ideal clocks, so they hold no
clock latency of the block. Each ideal clock takes the slew of the register
clock pin that ends the reset's worst path, because setup and recovery times
follow the clock slew. The chip bounds each reset with the same
``set_max_delay -ignore_clock_latency`` as the hand-off SDC does.

The shift models are written from the shift constraints, with both clocks at
40 ns and ``scan_en`` and ``test_mode`` held at 1. They hold the arcs of
``scan_in`` and ``scan_out``, the resets through the test bypass, and every
functional port at shift timing.

``make handoff-top`` reads the LEF and the six models of each revision into
a top with two copies of the block. It applies each mode's hand-off
constraints to each copy with the derates above, the reset budgets included,
and times every port of both copies against the block's own netlist and SPEF
in both modes at every corner. Every port must agree within 10 ps. On both
revisions the largest difference is 7.8 ps, on ``out_*`` setup in ``func`` at
ss_100C_1v60, where the model is the more pessimistic. ``make
handoff-signoff`` makes the same read-back of all four databases with each
block timed on the SPEF files of its own sign-off run in place of the
hand-off's, within the same 10 ps. Since the two extractions agree, it
gives the same figures: 7.8 ps on the base and on the 82.5 MHz revision,
7.5 ps on ``nleq_c10`` and 6.1 ps on ``nleq_f90``.

The views leave the following to the chip:

- ``scan_en`` and ``test_mode`` have no arcs, since each mode holds them
  constant. The chip must change them with the clocks stopped, or time them
  against the block's netlist.
- Hold and removal of the resets are not modeled, since neither mode
  checks them (section 6).
- Paths through the SRAMs rest on their typical views with a 10% derate at
  every corner.
- The models carry no power or noise data. The SRAMs are taken at 6 mW each
  in the power and IR figures, since their views carry no power data.

The abstract LEF obstructs the whole block on li1 and met1 to met4 and
leaves met5 to the chip's grid (section 7), so the chip routes no signal
through the block below met5. The layout database can be read only by the
layout tool named in the tool notes, so other tools take the DEF.

9. Spare Cells
==============

The base carries 74 spare groups for metal-only changes, placed after global
placement on a triangular lattice of 310 um pitch, so that every logic cell
lies within 200 um of a group (179.0 um at most). Each group holds the cells
below and one ``conb_1`` tie. Spare inputs are tied (``RESET_B`` high, every
other input low), outputs are open, and no spare is in a clock tree or scan
chain. Both revisions carry the same spares, and ``nleq_spares.txt`` of each
hand-off folder lists them, each marked used or free.

No spare is used in either revision, and every kind below is left in every
group. Every spare input is on its group's tie, no other cell takes an input
from a spare tie, and ``nleq_spares.txt`` lists all 740 cells, ties
included, as free.

================================  =====  ==================================
Cell                              Count  Use
================================  =====  ==================================
``sky130_fd_sc_hd__dfrtp_1``      2      Register with reset
``sky130_fd_sc_hd__mux2_1``       1      2:1 multiplexer
``sky130_fd_sc_hd__nand2_1``      1      2-input gates, both polarities
``sky130_fd_sc_hd__and2_1``       1
``sky130_fd_sc_hd__nor2_1``       1
``sky130_fd_sc_hd__or2_1``        1
``sky130_fd_sc_hd__inv_1``        1      Inverter
``sky130_fd_sc_hd__buf_1``        1      Buffer
================================  =====  ==================================

A metal-only change takes the spares of the group nearest to the logic it
changes. Each spare input is moved off its tie net onto the new net, the
changed nets lose their wires and are routed again on met1 to met4, and no
cell, fill or tap moves, so the base layers and the met5 grid stay as they
are. A spare flop is clocked by connecting its ``CLK`` to a leaf net of the
``clk`` tree near it, and its ``RESET_B`` to the reset net of the registers
it joins. The sign-off's frozen check with ``base_layers`` kept proves such
a change. Trials on the release 2.0 base (run records, ECO, sections 8 and
9) showed that a spare's size 1 output and the gate that drives it serve
about 60 um of wire each way at the slow corner, so a change farther from a
group needs a stronger driver or a second spare on the way.


10. Derivative nleq_c10
=======================

Release 3.0 adds the derivative ``nleq_c10``, the same RTL built with
``CUBIC_TERMS`` = 10 (Sheepberry-NLEQ Specification, section 13). It is one
database signed off at 82.5 MHz, and its views name the cell ``nleq`` as the
two revisions of ``nleq`` do, so a chip takes one of the four databases.
Sections 5, 6 and 8 hold for it as written for the 82.5 MHz revision: the
clock and reset rules, the port budgets as fractions of the period, the
derates of the models and what the views leave to the chip. This section
gives what differs. Its figures are those of sign-off run 159 and of the
flow's reports on the same routed database. After routing, that database
takes a driver sizing ECO for the slew at the macro pins
(``flow/route_eco.tcl``), which finds no driver to size on this layout. The
clock arrivals and views of sections 10.3 and 10.8 come from the hand-off
extraction, which gives the sign-off's parasitics.

10.1 Outline and Macros
-----------------------

The die is 3,432.98 x 1,735.36 um, 5.96 mm2, with a core of 3,412.74 x
1,713.60 um. It comes from the procedure of section 2 with the derivative's
ten macros and cell area, and its core height is rounded up to 63 strap
pitches. The ten macros are fixed at the places below, lower-left corners
from the block's origin, all in the mirrored orientation (FS in the DEF), so
that port 0 faces north.

===================================  =================  =========  ==========
Instance                             Macro              x (um)     y (um)
===================================  =================  =========  ==========
``g_burst_bank[0].u_bank.u_macro``   32x512 (2 kbyte)   55.20      1,205.76
``g_burst_bank[1].u_bank.u_macro``   32x512 (2 kbyte)   783.38     1,205.76
``g_kernel_bank[0].u_bank.u_macro``  32x256 (1 kbyte)   164.68     58.70
``g_kernel_bank[1].u_bank.u_macro``  32x256 (1 kbyte)   689.54     58.70
``g_kernel_bank[2].u_bank.u_macro``  32x256 (1 kbyte)   1,214.40   58.70
``g_kernel_bank[3].u_bank.u_macro``  32x256 (1 kbyte)   1,739.26   58.70
``g_kernel_bank[4].u_bank.u_macro``  32x256 (1 kbyte)   2,264.12   58.70
``g_kernel_bank[5].u_bank.u_macro``  32x256 (1 kbyte)   2,788.98   58.70
``g_kernel_bank[6].u_bank.u_macro``  32x256 (1 kbyte)   2,898.00   507.20
``g_kernel_bank[7].u_bank.u_macro``  32x256 (1 kbyte)   2,898.00   955.70
===================================  =================  =========  ==========

10.2 Pins
---------

The 198 signal pin bits have the names, directions, layers, edges and order
of section 4. Only their places differ, because the outline is larger.

- North edge, met2. Every pin is 163.20 um higher, on the new top edge. The
  input link keeps its x places from ``in_i[9]`` at 54.97 um, at the 20 um
  pitch. The output link keeps its pitch and moves 309.58 um east, so that
  it still ends at the east end (``out_i[11]`` at 2,697.67 um).
- West edge, met3. The same 132 pins in the same order are spread over the
  taller edge, from 657.90 to 1,714.62 um (576.30 to 1,551.42 um in
  ``nleq``), at 7.48 um in place of 6.80 um between most neighbours. The
  clocks stay at the middle: ``clk`` at 868.02 um.
- South and east carry no pins.

The abstract LEF gives every place. A chip that was built around ``nleq``
must route its links to the new places, since no pin keeps both its x and y.

10.3 Clock Arrivals
-------------------

The port budgets count from the mean arrival of each clock at the block's
registers, as in section 8. The table below gives that mean and the spread
of the registers on port paths about it, from the flow's clock report on the
hand-off parasitics, which the SPEF and models carry. The sign-off's clocks
figure of the same layout is within 0.2 ps of each mean (3.5066, 1.9600 and
1.3136 ns for ``clk`` in sign-off run 159). The chip balances its interface
registers against these figures. The spread is the largest distance of a
port register from the mean.

========  ==============  ============  ============  ============
Clock     Item            ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ==============  ============  ============  ============
clk       Mean arrival    3.507 ns      1.960 ns      1.313 ns
clk       Port spread     0.237 ns      0.110 ns      0.067 ns
axi_clk   Mean arrival    1.810 ns      1.016 ns      0.689 ns
axi_clk   Port spread     0.039 ns      0.020 ns      0.019 ns
========  ==============  ============  ============  ============

The stand-alone SDC of both modes measures the budgets from one register of
each clock (``-reference_pin``), chosen nearest the mean on the hand-off
parasitics at all three corners at once. Against the means above they
arrive at:

========  ==================================================  ============  ============  ============
Clock     Reference register                                  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ==================================================  ============  ============  ============
clk       ``u_lms.g_set[1].g_parity[0].g_word[10].word[14]``  -0.8 ps       -0.3 ps       +1.2 ps
axi_clk   ``u_csr.s_axi_rdata[12]``                           +0.3 ps       +2.7 ps       +2.4 ps
========  ==================================================  ============  ============  ============

A chip that balances its interface registers for the SDC's budgets balances
them against these registers, which is the mean within 2.7 ps. The Liberty
models carry the arrival of every port's own register, so a chip timed with
them needs neither figure.

The flow's final stage times the layout on the routing stage's parasitics,
which no view carries. On them the same 4,862 registers average 3.436, 1.881
and 1.254 ns for ``clk``, 0.071 ns early at ss_100C_1v60.

The arrivals are later than those of ``nleq`` (3.020 ns at ss_100C_1v60),
because the tree spans a larger die and 4,893 sinks. The ``clk`` tree has
139 trunk and 431 leaf buffers behind 342 gates (``make
c10-clock-tree-count``). The port 1 clock pins of the SRAMs are outside the
balancing, as in ``nleq``: at ss_100C_1v60 ``clk1`` arrives from 0.193 ns
before ``clk0`` (burst bank 1) to 0.988 ns after it (kernel bank 0). This is
inside the block and needs nothing from the chip.

10.4 Power
----------

The grid has the layers, widths and pitch of section 7. The core is 63 strap
pitches high, so 63 straps of each net cross the block, and the chip's grid
lands on them by the rules of section 7. The straps are given in the table
below, from the block's origin, and ``make c10-handoff-grid`` draws the
chip's grid from this table over two copies of the block.

==================================  ============  ============
Item                                VSS           VDD
==================================  ============  ============
Direction                           horizontal    horizontal
Width (um)                          1.60          1.60
Pitch (um)                          27.20         27.20
Lowest center line (um)             24.48         38.08
Highest center line (um)            1710.88       1724.48
Straps                              63            63
Start in x (um)                     10.12         10.12
End in x (um)                       3422.86       3422.86
Chip strap width, least (um)        1.60          1.60
Chip strap width, most (um)         12.00         12.00
==================================  ============  ============

The ``VSS`` straps are symmetric about the middle of the outline, so the
block may be placed in R0, MX, MY or R180 as ``nleq`` may. The workload
power is 112.5 mW at 82.5 MHz. Of it, 61.8 mW is the ten SRAMs: 6 mW each
added by the sign-off, since their views carry no switching power, and 1.8
mW of their views' own power. The static IR drop inside the block is 0.034%
of the supply, 0.61 mV on ``VDD`` and 0.54 mV on ``VSS``, with all met5
pins fed (sign-off run 159).

10.5 Registers and Window
-------------------------

The register map is that of ``nleq``. The ID register reads 0x4E4C000A, and
its low byte gives ``CUBIC_TERMS`` = 10. Each terminal has 16 words in the
kernel window, so the 64 bytes of every terminal hold a stored word and
0x2000 to 0x3FFC reaches all 2,048 words of the eight kernel banks. Word w
of terminal t is at byte address 0x2000 + 64 t + 4 w, with the linear
coefficients in words 0 to 4, the cubic ones in words 5 to 14 and the
control word in word 15 (Sheepberry-NLEQ Specification, sections 13.3 and
13.5). Software that walks the window of ``nleq`` by 12 words a terminal
reads the wrong words on the derivative.

10.6 Scan Test
--------------

The block has eight scan chains, as ``nleq`` has. Chains 0 to 4 hold 693
flops each, chains 5 and 6 hold 692, all on ``clk``, and chain 7 holds the
354 ``axi_clk`` flops. No spare flop is in a chain and no chain inverts. The
26 flops outside the chains are the six reset synchronizer stages and the
``scan_seen`` and ``port1_edges`` registers of the ten bank wrappers.

The scan test exit rule and the reset before function are those of section
5, for all ten banks. Every SRAM is held deselected from the first shift
cycle until a core reset is clocked, whatever the order in which
``scan_en``, ``test_mode`` and the resets change, and function must start
with a core reset of at least 8 ``clk`` cycles with ``clk`` running.

10.7 Spare Cells
----------------

The block carries 90 spare groups with the mix of section 9, 810 spare cells
(1.22% of the logic cells) and a tie in each group, on the same triangular
lattice of 310 um pitch. Every
logic cell lies within 200 um of a group (179.0 um at most). Each group was
placed with its box at least 12 um inside the core's west and east edges.
Legalization then moved the cells of groups g86 and g89, whose flops end
10.12 um from the core's east edge. No spare is used, and
``nleq_spares.txt`` lists all 900 cells, ties included, as free.

10.8 Views
----------

``make c10-handoff`` writes the files of section 8 for the derivative into
``build/handoff/c10`` from its routed database, with the same names, the
parasitics of the hand-off extraction and the stand-alone constraints at
12.1212 and 24.2424 ns. ``make
c10-handoff-top`` reads its LEF and six models into a top with two copies of
the block, one in R0 and one mirrored (MX), and ``make c10-handoff-grid``
draws the chip's grid of section 10.4 over them. The models match the
block within 10 ps at every port group, mode and corner (largest 7.5 ps, on
``out_*`` setup in shift at ss_100C_1v60), and every one of the 252 met5
pins of the two copies is covered by a strap of its own net.

11. Speed Grade nleq_f90
========================

Release 4.0 adds the speed grade ``nleq_f90``, the 6-term block at 90.0 MHz
(``clk`` 11.1111 ns, ``axi_clk`` 22.2222 ns) for carrier plans of
45 Msymbol/s per carrier group (Sheepberry-NLEQ Specification, section 14).
It has the function, ports, registers, clocks, modes, resets and scan
chains of ``nleq``, and its views name the cell ``nleq``, so a chip takes
one of the four databases. Its die, pins, pin order, macro places and met5
straps are those of the 79.5 MHz stepping, and sections 2 to 7 hold for it
as written. The sign-off's frozen check holds its die, core, pins, pin order
and met5 wires to the stepping's routed base, and ``make
f90-abstract-match`` finds its abstract LEF's 200 pins and 114 met5 pin
shapes equal to the stepping's. Its figures are those of sign-off run
160 and of the flow's reports on the same routed database, whose
parasitics equal the sign-off's.

11.1 What Differs for the Chip
------------------------------

The items below differ from the 79.5 MHz stepping.

=============================  ==========================  ==========================
Item                           ``nleq``                    ``nleq_f90``
=============================  ==========================  ==========================
``clk``, ``axi_clk``           12.5786 ns, 25.1572 ns      11.1111 ns, 22.2222 ns
Budgets outside the block      40%, 45% and 50% of the     the same shares: 4.444,
(``in_*``, ``out_*``,          period: 5.031, 5.660 and    5.000 and 11.111 ns
``s_axi_*``)                   12.579 ns
Mean ``clk`` arrival, ss       3.020 ns                    2.920 ns
Mean ``axi_clk`` arrival, ss   1.815 ns                    1.574 ns
``clk`` gates, tree buffers    326 gates, 52 trunk         224 gates, 127 trunk
Workload power                 87.7 mW                     94.1 mW
=============================  ==========================  ==========================

The chip must move its interface registers' clocks by the new arrivals and
must meet the budgets at 90 MHz. At ss_100C_1v60 ``clk`` arrives 0.10 ns
and ``axi_clk`` 0.24 ns earlier than in the stepping. The macro
places, pin places, grid and scan rules need no change.

11.2 Clock Arrivals
-------------------

The port budgets count from the mean arrival of each clock at the block's
registers, as in section 8. The table gives that mean and the spread of the
registers on port paths about it, from the flow's clock report on the
hand-off parasitics, which equal the sign-off's.

========  ==============  ============  ============  ============
Clock     Item            ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ==============  ============  ============  ============
clk       Mean arrival    2.920 ns      1.643 ns      1.107 ns
clk       Port spread     0.157 ns      0.080 ns      0.051 ns
axi_clk   Mean arrival    1.574 ns      0.883 ns      0.599 ns
axi_clk   Port spread     0.061 ns      0.027 ns      0.020 ns
========  ==============  ============  ============  ============

Each clock gate of either clock is copied for every group of at most 24 of
its registers, and each copy stands at the centre of its group. The
stand-alone SDC measures the budgets from the
registers below, chosen nearest the mean at all three corners at once.

========  =================================================  ============  ============  ============
Clock     Reference register                                 ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  =================================================  ============  ============  ============
clk       ``u_lms.g_set[0].g_parity[1].g_word[7].word[13]``  +1.1 ps       -1.0 ps       +0.6 ps
axi_clk   ``u_csr.radius32_r1[6]``                           +5.9 ps       -5.7 ps       -5.8 ps
========  =================================================  ============  ============  ============

11.3 Power, Scan and Spares
---------------------------

The workload power is 94.1 mW at 90 MHz. Of it, 50.0 mW is the eight SRAMs:
6 mW each added by the sign-off, since their views carry no switching power,
and 2.0 mW of their views' own power at 90 MHz (1.0 and 0.8 mW in the two
burst banks, 0.04 mW in each kernel bank, from the sign-off's power table
that ``make power-breakdown`` reads). The static IR drop inside the block is
0.035% of the supply (0.63 mV) with all met5 pins fed (sign-off run 160). The eight scan chains hold 580 or 581 ``clk`` flops
in chains 0 to 6 and 354 ``axi_clk`` flops in chain 7, with no spare flop
and no inverted link. The 74 spare groups hold 666 cells, 1.11% of the logic
cells, with every logic cell within 178.3 um of a group, and no spare is
used. The scan test exit rule and the reset before function are those of
section 5.

11.4 Views
----------

``make f90-handoff`` writes the files of section 8 for the speed grade into
``build/handoff/f90``, with the parasitics of the hand-off extraction and the
stand-alone constraints at 11.1111 and 22.2222 ns. ``make f90-handoff-top``
reads its LEF and six models into a top with two copies, one in R0 and one
mirrored, and compares them with the block at every port group, mode and
corner. Every port agrees within the check's 10 ps. The largest
difference is 6.1 ps, on ``out_*`` setup in ``func`` at ss_100C_1v60, where
the model is the more pessimistic. ``make f90-handoff-grid`` draws the
chip's grid of section 7 over them.
