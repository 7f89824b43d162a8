.. ============================================================================
.. specification.rst
.. Sheepberry-NLEQ block specification
.. ============================================================================

===================================
Sheepberry-NLEQ Block Specification
===================================

1. Design
=========

Sheepberry-NLEQ (level ``nleq``) is a multi-channel third-order Volterra
equalizer for 16APSK and 32APSK bursts in a satellite hub receiver. The hub
demodulator carries two copies of the block, one per carrier group, between
the burst front end and the demapper. The block is implemented in sky130
(``sky130_fd_sc_hd``) as one flat hard block with eight SRAM macros, at
79.5 MHz in the first stepping and 82.5 MHz in the second.

Symbol-spaced bursts arrive on a valid/ready link with 10-bit I and Q, a
7-bit terminal identifier and start and end tags. Each burst is written into
a ping-pong burst buffer and is read from it at one symbol every two core
cycles, while it is still arriving if need be. Every symbol passes a
regressor, a kernel array of five linear and ``CUBIC_TERMS`` cubic complex
taps, a slicer and an LMS update that adapts every coefficient on pilots and
on decisions. Coefficient sets are kept per terminal in SRAM, loaded before a
burst starts and written back after its last update. Equalized 12-bit I and Q
leave on a second valid/ready link with the same terminal and tags.

The sizing parameter ``CUBIC_TERMS`` is even, from 4 to 10. Its value in this
design is given in section 12 with the cell count that chose it.

2. Data Flow and Throughput
===========================

2.1 Units
---------

The units are listed below, one module each.

=======================  ===================================================
Module                   Function
=======================  ===================================================
nleq                     Ports, unit wiring, scan ports
nleq_burst_buffer        Input register, two burst banks, burst headers
nleq_sequencer           Symbol issue, slot enable, flush slots, pilots
nleq_regressor           Delay line, cubic terms, regressor history
nleq_kernel_array        Complex products and adder tree
nleq_slicer              Slicer table, ring and sector decision, error
nleq_lms                 Error quantizer, coefficient update, both sets
nleq_kernel_controller   Set load and write-back, kernel window
nleq_output              Output FIFO with credit, output register
nleq_csr                 AXI4-Lite slave, configuration and status
nleq_sram_512x32         Burst bank wrapper
nleq_sram_256x32         Kernel bank wrapper
nleq_clock_gate          Clock gate with test enable
nleq_reset_sync          Reset synchronizer with test bypass
=======================  ===================================================

2.2 Symbol slots
----------------

The adaptation loop advances in symbol slots of two ``clk`` cycles. The
sequencer asserts the slot enable for both cycles of every slot that it
issues. A slot carries one symbol in its first cycle, or no symbol (a flush
slot). The slot enable is the clock-gate enable of every loop register, so
the whole loop, from the regressor to both coefficient sets, holds when no
slot is issued. The relation between a symbol and the updates that it sees
therefore never depends on gaps on either link.

A loop register whose clock gate also takes the slot phase is clocked only in
the first, or only in the second, cycle of a slot. With ``scan_en`` low no
loop register is clocked on an edge without the slot enable, in scan capture
too, from any state that the chains leave.

A slot is issued when one of the following holds:

- a symbol can issue: it is stored in a burst bank, its end tag is known
  (section 3.3), its burst's coefficient set and slicer table are loaded, and
  the output FIFO has a free entry for it and for every symbol in flight. The
  first symbol of a burst issues while the loop holds symbols of the burst
  before it only if its own burst has ended or has its first five symbols
  stored;
- no symbol can issue, and the loop still holds a symbol of a burst whose
  last symbol has issued (a flush slot).

The loop is never advanced for a burst whose last symbol has not issued and
whose next symbol is missing, so a burst that stalls on its input or on
output credit resumes with the same adaptation history. A flush slot is
issued only when every symbol in the loop belongs to a burst whose last
symbol has issued. While the loop holds, the symbols already issued stay in
it (at most two ahead of the output stage), so their outputs leave only when
the loop moves again.

A burst therefore enters the loop behind the tail of the burst before it
only with its next three symbols known, and these carry that tail out of the
loop. Otherwise its first symbol waits and flush slots complete the earlier
burst. A burst whose last symbol has issued can thus wait in the loop for
output credit, but never for a later burst's input, and its last output and
its write-back (section 5.2) do not depend on the next burst's source.

2.3 Throughput
--------------

The block sustains one symbol every two ``clk`` cycles on back-to-back
bursts of 32 to 512 symbols of different terminals, with the input offered
at one symbol per cycle and ``out_ready`` high. Over such a workload, the
figure ``cycles_per_symbol_x100`` = ceil(100 x (last output cycle - first
output cycle) / (output symbols - 1)) is at most 200.

The next burst's set is loaded while the current burst runs. A burst of
fewer than 32 symbols may leave gaps at its end. With the following burst
fully buffered and of another terminal, the first symbol of burst k+1 issues
at most 2 x L(k) + 40 cycles after the first symbol of burst k, where L(k)
is the length of burst k. When burst k+1 is of the same terminal as burst k,
it waits for burst k's write-back and its own load, and the bound is
2 x L(k) + 60 cycles.

3. Symbol Input and Burst Buffer
================================

3.1 Input link
--------------

A symbol is transferred on a rising ``clk`` edge with ``in_valid`` and
``in_ready`` both high. ``in_valid`` may fall before a transfer, and nothing
is then transferred. ``in_i`` and ``in_q`` are two's complement integers
from -512 to 511. ``in_term`` is read with the start tag ``in_sob``;
``in_eob`` marks the last symbol. A symbol with both tags is a burst of one.
Every input port is registered at the block edge. ``in_ready`` comes from a
register and does not depend combinationally on ``in_valid``.

3.2 Burst banks
---------------

The two burst banks (512 x 32 each) are used in turn, one burst per bank.
A burst is written into the free bank at up to one symbol per cycle. Once
its first symbol is stored the sequencer may start to read it, and while a
bank is both written and read, its port alternates one read and one write in
each two-cycle slot, so that the input is accepted at one symbol per two
cycles. A bank is free again after the last symbol of its burst has been
read. ``in_ready`` is low when the next symbol has no bank or no write cycle.

The bank word holds ``{10'b0, eob, sob, i[9:0], q[9:0]}``; the burst header
(terminal, length, closed flag) is kept in registers beside each bank.
A bank's clock runs only in the cycles in which its port reads or writes,
and in the cycle after each of them (sections 5.4 and 8.1).

3.3 Burst limits
----------------

The cases below define every burst that the link can present.

=================================  =========================================
Input                              Behaviour
=================================  =========================================
Length 1 (``in_sob`` and           A burst of one symbol
``in_eob`` on one symbol)
Length 512 with ``in_eob``         A full bank
512th symbol without ``in_eob``    The burst is closed at that symbol, which
                                   leaves with ``out_eob`` set. The error
                                   counter ``overlength`` counts the burst
Symbol with no burst open          Accepted and dropped (the 513th symbol of
(no ``in_sob``)                    a cut burst, or a symbol after an end).
                                   Counted in ``orphans``
``in_sob`` inside an open burst    The open burst is closed at its previous
                                   symbol, which leaves with ``out_eob``
                                   set, and a new burst starts. Counted in
                                   ``early_starts``
Open burst with no end tag         Its last stored symbol is held until its
                                   end is known (another symbol, the next
                                   ``in_sob``, or the 512th symbol). The
                                   symbols issued before it stay in the
                                   loop, so with L stored symbols,
                                   max(L - 3, 0) leave until the burst
                                   continues. The burst before it leaves
                                   and is written back in full meanwhile
                                   (section 2.2)
Both banks full                    ``in_ready`` stays low until a bank is
                                   free
=================================  =========================================

A symbol is issued only when its end tag is known, either from its own
``in_eob``, from a following symbol of the same burst in the bank, or from
the burst being closed. Outputs therefore carry exact tags in every case
above.

4. Adaptation Loop
==================

4.1 Samples and regressor
-------------------------

Sample x(n) = in_i + j in_q of symbol n of a burst, n = 0 .. L-1. Samples
before the burst read zero: x(m) = 0 for m < 0. All shifts below are
arithmetic (floor) unless rounding is stated.

The regressor holds five linear terms and ``CUBIC_TERMS`` cubic terms, each
a complex value of two 12-bit two's complement parts.

Linear term k (k = 0 .. 4): l_k(n) = 4 x x(n-k), each part 12 bits.

The cubic terms are delays of four base terms that are formed when a sample
enters. With s(m) = (Re(x(m))^2 + Im(x(m))^2) >> 9 (real, 0 to 1024) and
q(m) = x(m) x(m), whose parts are each shifted right by 9
(Re: (xi^2 - xq^2) >> 9, Im: (2 xi xq) >> 9):

=====  =================================  ===============================
Base   Definition                         Volterra form
=====  =================================  ===============================
A(m)   (s(m) x x(m)) >> 9, each part      x(m) x(m) x*(m)
B(m)   (q(m) x conj(x(m-1))) >> 9         x(m) x(m) x*(m-1)
C(m)   (s(m-1) x x(m)) >> 9, each part    x(m) x(m-1) x*(m-1)
D(m)   (s(m) x x(m-1)) >> 9, each part    x(m) x(m-1) x*(m)
=====  =================================  ===============================

Each intermediate part is computed exactly and shifted once, as written.
Every base term fits 12 bits (largest magnitude 1536). The cubic terms, in
order, are taken from the table below; ``CUBIC_TERMS`` = N uses the first N.

=====  ===========  ==================
Index  Term         (i, j, k) of x(n-i) x(n-j) x*(n-k)
=====  ===========  ==================
c0     A(n)         (0, 0, 0)
c1     A(n-1)       (1, 1, 1)
c2     B(n)         (0, 0, 1)
c3     C(n)         (0, 1, 1)
c4     D(n)         (0, 1, 0)
c5     A(n-2)       (2, 2, 2)
c6     B(n-1)       (1, 1, 2)
c7     C(n-1)       (1, 2, 2)
c8     A(n-3)       (3, 3, 3)
c9     D(n-1)       (1, 2, 1)
=====  ===========  ==================

The regressor vector r(n) has K = 5 + N entries: r_k = l_k for k = 0..4 and
r_(5+t) = c_t for t = 0..N-1. Base terms of samples before the burst are
zero.

4.2 Coefficients and kernel output
----------------------------------

Each terminal has K complex coefficients w_k, each part 16-bit two's
complement (1.0 = 16384). The products use the 12 most significant bits of
each part, v_k = w_k >> 4 per part.

    acc(n) = sum over k of v_k x r_k(n)   (complex product, exact, 30 bits)

    y(n) = sat12((acc(n) x 2^g + 2^10) >> 11), each part

where g is the gain (0 to 3) of the terminal's control word and sat12 limits
to -2048 .. 2047. y is 12-bit two's complement with 1.0 = 1024 and leaves on
``out_i`` and ``out_q``.

4.3 Slicer
----------

The slicer decides between rings of points at angles (2p + 1) pi / M,
p = 0 .. M-1, around the origin.

==========  ======================  =========================
Modulation  Rings (points, radius)  Radii registers
==========  ======================  =========================
16APSK      4 at R1, 12 at R2       RADIUS16 (R1, R2)
32APSK      4 at R1, 12 at R2,      RADIUS32A (R1, R2),
            16 at R3                RADIUS32B (R3)
==========  ======================  =========================

Radii are 12-bit unsigned with 1.0 = 1024. At the set-up of every burst
(section 5.2) a slicer table is computed for that burst from the radii of
its modulation, and is kept by burst tag until the burst's last symbol has
left the slicer. The table holds eight magnitudes t = (R x c) >> 11 and two
squared thresholds:

======  =========  ========  ========================
Entry   Radius     c         Angle
======  =========  ========  ========================
t0      R1         1448      45 degrees
t1      R2         1978      15 degrees
t2      R2         1448      45 degrees
t3      R2         530       75 degrees
t4      R3         2009      11.25 degrees
t5      R3         1703      33.75 degrees
t6      R3         1138      56.25 degrees
t7      R3         400       78.75 degrees
T1SQ    \-         \-        ((R1 + R2) >> 1)^2
T2SQ    \-         \-        ((R2 + R3) >> 1)^2
======  =========  ========  ========================

For 16APSK, R3 is not used and the third ring is never chosen.

The table is computed in the ten cycles after its set-up, one entry a cycle in
the order of the table (t0 to t7, T1SQ, T2SQ), and each entry's register is
clocked only in its own cycle. A new set-up of the same tag, or a core reset,
ends the computation.

Decision for y = (yi, yq), with a = abs(yi) and b = abs(yq) (0 to 2048) and
P = yi^2 + yq^2:

- Ring: 1 if P < T1SQ; else 2 if the modulation is 16APSK or P < T2SQ;
  else 3.
- First-quadrant point: ring 1: (t0, t0). Ring 2: index
  j = [2048 b >= 1182 a] + [2048 b >= 3547 a], points (t1, t3), (t2, t2),
  (t3, t1) for j = 0, 1, 2. Ring 3: j = [2048 b >= 848 a] + [b >= a] +
  [2048 b >= 4944 a], points (t4, t7), (t5, t6), (t6, t5), (t7, t4).
- Signs: the decision's I part is negative when yi < 0, and its Q part
  when yq < 0.

4.4 Pilots
----------

The first PILOT_LEN symbols of a burst (0 to 64) are pilots. The reference of
pilot n is the inner-ring point (+-t0, +-t0), with bits 2n and 2n+1 of the
128-bit pilot pattern (PILOT_PAT0 .. PILOT_PAT3) giving the signs of I and Q
(1 = negative). A pilot's output is y like any other symbol.

4.5 Error and update
--------------------

With d the decision or pilot reference:

- e = d - y per part, clamped to -2047 .. 2047.
- Quantized error per part: 0 if abs(e) < 16, else sign(e) x 2^p with
  p = floor(log2 abs(e)) - 4 (p = 0 .. 6).
- For each coefficient k, with the symbol's own regressor r_k and
  the quantized error qe:

      u_k = (qe x conj(r_k)) >> mu   (each part; exact product, 20 bits)

  where mu is MU_LIN of the control word for k < 5 and MU_CUB for k >= 5.
- w_k = sat16(w_k + u_k) per part, limited to -32768 .. 32767.

A symbol adapts when its burst's mode allows it: ADAPT = 0 adapts on pilots
and decisions, 1 on pilots only, 2 and 3 never. A symbol that does not adapt
leaves every coefficient unchanged.

4.6 Adaptation delay
--------------------

Updates are applied in symbol order. Symbol n of a burst uses the
coefficients loaded for the burst plus the updates of symbols 0 .. n-4 of
the same burst (adaptation delay D = 4 symbols). The burst's written-back
set holds all L updates. This holds for every spacing of symbols on either
link.

4.7 Pipeline
------------

The loop stages are listed below. Cycle ci is the i-th enabled cycle after
the symbol's regressor register is loaded. The update of a symbol is in its
coefficient register 7 enabled cycles after its regressor, so symbol n+4
(8 enabled cycles later) is the first to use it. The limit is 8 cycles; one
is spare.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
c0     Regressor register: the new sample x(n) and the delay lines of samples
       and base terms, which shift once per slot
c1     s(n) and q(n) of the new sample; coefficients copied for the symbol
       (the last edge before the update of symbol n-3 is written); operands
       of the first half of the products registered
c2     First half of the complex products summed into the accumulator with
       the rounding constant; base terms A(n) to D(n) formed
c3     Second half of the products added: acc(n) complete
c4     y gain, round and saturate, y to the output stage; sector comparisons
       for every ring on y as it is formed
c5     P and the ring; the error of every candidate decision (and of the
       pilot reference) clamped and quantized in parallel, one selected
c6     Updates of the first half of the coefficients formed and held
c7     Updates of the second half formed; all K written into the set
=====  =====================================================================

The kernel array holds ceil(K/2) complex multipliers, used for half of the
terms in each cycle of a slot.

5. Coefficient Sets and Kernel Banks
====================================

5.1 Kernel bank layout
----------------------

A terminal t (0 to 127) has 12 words at ``CUBIC_TERMS`` = 6: words 0 to 10
are coefficients w_0 .. w_10, and word K (11) is its control word. There are
(N + 6) / 2 kernel banks; bank b holds words 2b and 2b+1 of every terminal at
addresses 2t and 2t+1. A coefficient word is ``{w.im[15:0], w.re[15:0]}``.

The control word is read at a burst's load and never written back. A
kernel bank is accessed only at a burst's load and write-back and by window
accesses, and its clock runs only in those cycles and in the cycle after each
of them (sections 5.4 and 8.1).

======  ========  ===========================================
Bits    Field     Meaning
======  ========  ===========================================
3:0     MU_LIN    Update shift for the linear taps
7:4     MU_CUB    Update shift for the cubic taps
9:8     GAIN      Output gain g, in 6 dB steps
12      MOD       0: 16APSK, 1: 32APSK
others  -         Stored, not used
======  ========  ===========================================

5.2 Burst set-up, load and write-back
-------------------------------------

Two coefficient sets are held, selected by a burst tag that alternates
between bursts. A burst is set up as soon as its first symbol is stored, a
set is free, and no held window write targets its terminal. Set-up samples
the configuration of section 7 (ADAPT, PILOT_LEN, PILOT_PAT, the radii), loads
the K coefficients and the control word from the kernel banks (two reads of
every bank) and computes the slicer table. Configuration written after the
set-up of a burst applies from a later burst.

Every update is written into the set of its own burst, so the tail of one
burst and the head of the next share the loop. A set is written back (two
writes to every bank but the control word) as soon as the last update of its
burst is in it, whether or not another burst follows, and is then free.

A burst of the same terminal as the burst before it is set up only after
that burst's write-back, so it starts from the written-back set. While it
waits, flush slots complete the earlier burst.

5.3 Kernel window
-----------------

The AXI4-Lite window reads and writes any word of any terminal in the
kernel banks. The kernel controller has priority on each bank port; a window
access waits for a free cycle and never shares a cycle with a load or
write-back. Window accesses follow these rules:

- A window read returns the SRAM word, also for a terminal whose set is held
  (its updates since the load are not visible until the write-back).
- A window write to a terminal whose set is held (set up, active, or not yet
  written back) is held until that write-back is complete, and is then
  applied. A burst of that terminal is not set up while the write is held, so
  the next burst of the terminal loads the new word, and no write is lost.
- A window write to the control word or a coefficient applies the byte
  strobes ``s_axi_wstrb`` as the SRAM's byte mask.
- Words 12 to 15 of a terminal's window (K+1 to 15 in general) read zero and
  ignore writes, with response OKAY.

5.4 SRAM macros at rest
-----------------------

Every bank is one macro of the kit: ``sky130_sram_2kbyte_1rw1r_32x512_8``
for the burst banks and ``sky130_sram_1kbyte_1rw1r_32x256_8`` for the kernel
banks. By the kit's SPICE netlist of each, port 0 is controlled by subcircuit
``control_logic_rw`` and port 1 by ``control_logic_r``, and the two sizes
have the same control logic. In both, ``ctrl_dffs`` registers the select
(``csb``, giving ``cs`` and ``cs_bar``) on the rising edge of ``clk_buf``, the
buffered macro clock, together with ``web`` (port 0), the address
(``row_addr_dff``, ``col_addr_dff``), mask and data. The rest follows from
``clk_bar``, the inverted ``clk_buf``:

==================  ================================  ==========================
Net                 Function                          Needs
==================  ================================  ==========================
``gated_clk_bar``   AND of ``clk_bar`` and ``cs``     Clock low, select latched
``wl_en``           Word line enable, buffered        Clock low, select latched
                    ``gated_clk_bar``
``s_en``            Sense amplifier enable            Clock low, select latched,
                    (``buf_s_en_and``)                read latched (``we_bar``
                                                      on port 0, ``cs`` on port
                                                      1), and the delayed
                                                      replica bitline
                                                      (``rbl_bl_delay``)
``w_en``            Write driver enable (port 0)      Clock low, select latched,
                                                      write latched
``p_en_bar``        Precharge, active low             Clock high (``clk_buf``),
                    (``nand_p_en_bar``)               select latched, and
                                                      ``rbl_bl_delay``
==================  ================================  ==========================

With its clock resting low, a macro therefore does what its last rising edge
latched:

- Select latched (``cs`` = 1): the word line of the last addressed row stays
  on. After a read the sense amplifiers stay enabled as well, and after a
  write the write drivers stay on. Precharge stays off. The Liberty view
  characterizes none of this beyond one clock cycle, and the behavioural
  model does not show it. ``dout0`` holds only while the sense amplifiers
  hold the bitlines' last value.
- Deselected (``cs`` = 0): every word line, sense amplifier and write driver
  is off, as between accesses with a free-running clock. ``dout0`` is not
  driven by any read and may take any value.

This holds for both ports of both sizes. Port 1 is unused and its ``csb1``
is tied high, so any edge on ``clk1`` latches its deselect. The select
registers of both ports power up unknown. Once an edge has latched it, port
1 stays deselected whatever ``clk1`` does later, because none of its other
inputs acts without a latched select. ``clk1`` therefore needs edges only
in the core reset, and none in function.

Rule. The wrappers keep these two properties on every macro:

1. Reset edge: while the core reset is asserted, each macro's clock pins get
   a rising edge in every cycle, with ``csb0`` and ``csb1`` high, so that
   both ports are deselected before the first access after power-up.
2. No rest with a select: every rising edge that latches a select on port 0
   is followed, on the next rising edge of ``clk``, by another edge, which
   latches the select of that cycle. A macro never rests with a select
   latched, and the last edge of every access run latches the deselect.

The rule holds in function from the first core reset on. In a scan test
every macro is held deselected at its pins (section 8.3), so every edge that
it gets latches the deselect and the rule holds there too.

Cost. The extra edges were counted on the RTL with the bench's workload run
(``make macro-edges``, 16,114 cycles, 9 of them in the core reset), against
the release 1.1 wrapper that clocks a macro only in its selected cycles.
A second choice was counted too: an edge only in the second idle cycle after
an access, which lets a macro rest one idle cycle with a select latched and
leaves accesses in alternate cycles as they are.

=======================  =========  ===========  ================  ===========
Macro                    Selected   Access runs  Extra edges:      Extra edges:
                         cycles                  no rest (chosen)  one idle
=======================  =========  ===========  ================  ===========
Burst bank 0             5,524      846          846               15
Burst bank 1             4,142      737          737               18
Kernel banks 0 to 4      144 each   88 each      88 each           88 each
Kernel bank 5            120        96           96                88
=======================  =========  ===========  ================  ===========

The kit's views are typical-only abstracts, so the energies below are
estimates. Each edge costs 13.808 pJ (512 x 32) or 9.589 pJ (256 x 32) on each
of the two clock pins, rising and falling alike and whatever the select, so a
macro cycle costs 55.2 pJ or 38.4 pJ. By the netlist, a deselected edge
switches no word line, sense amplifier or precharge, so the view overstates
it. Over the workload's 202.7 us the chosen rule adds 1,583 burst-bank cycles
and 536 kernel-bank cycles, an estimated 0.53 mW at 79.5 MHz (0.55 mW at
82.5 MHz). The one-idle-cycle rule would add an estimated 0.11 mW. The reset
adds 10 cycles on every macro, under 0.02 mW.

Nearly every burst-bank access run is followed by exactly one idle cycle
(831 of 846 on bank 0, 719 of 737 on bank 1), because the buffer alternates
reads and writes while a bank is written and read. These gaps are what
separates the two rules, 0.42 mW or 0.5% of the block's power. The chosen
rule is kept because it bounds the rest at none, as a free-running clock
does, and needs one register and one gate in each wrapper, against two
registers and two gates for the other. The power goals (95.0 mW, and
96.8 mW at 82.5 MHz) keep a margin of over 7 mW.

The wrapper's register ``selected`` holds whether the macro was selected in
the cycle before. It is set by the core reset and loads ``~csb`` on every
edge of ``clk``. The macro's clock gate is enabled by ``~csb0 | selected``,
where ``csb0`` is the select at the macro pin, ``csb`` with the scan test
hold of section 8.3. Port 1 has a clock gate of its own, enabled by the
register ``port1_edges``, which the core reset sets and the first edge
after it clears.
While the core reset is asserted, ``selected`` is 1 and every bank's ``csb``
is held high (section 8.2), which gives the reset edges. ``selected`` still
holds the reset's 1 in the first cycle after the core reset deasserts, so
that cycle ends with one more deselected edge.

Read capture. Every read is now followed by a macro edge on the same
rising edge of ``clk`` that loads the capture register, as with the
free-running clock of release 1.0. That edge drops ``s_en`` and reconnects the
sense amplifiers to bitlines that are not precharged, so ``dout0`` may change
shortly after it. The Liberty view gives ``dout0`` only an arc from the
falling edge and no hold after the rising edge. The kit's Verilog model
keeps ``dout0`` for 1 ns after the rising edge, and that figure is taken as the
macro's output hold. The capture register must therefore be clocked less
than 1 ns, less its own hold time, after the macro's ``clk0``. ``make
check-capture`` times this at each corner, one corner a session, from the
latest clock arrival at the wrapper's capture registers and the earliest at
the macro's ``clk0``. The output hold was not simulated at transistor
level.

6. Output Link
==============

``out_i``, ``out_q``, ``out_term``, ``out_sob``, ``out_eob`` and ``out_valid``
come from registers. An output transfer takes place on a rising ``clk`` edge
with ``out_valid`` and ``out_ready`` high; the data holds while ``out_ready``
is low. Symbols leave in input order with the tags of section 3.3. The
output FIFO has four entries, and the sequencer issues a symbol only when an
entry is free for it and for every symbol in flight, so the loop never stalls
inside a slot.

7. Configuration and Status Registers
=====================================

The AXI4-Lite address space is 14 bits of bytes, with 32-bit words. Register
fields are listed in the interface document. Configuration registers are
reset by ``axi_rst_n``; status registers live in the ``clk`` domain and are
reset by ``rst_n``.

8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

Both clocks come from the chip's clock controller, from one source, with
rising edges aligned at the block's pins.

=========  =================================  ==================  ========
Clock      Functional                         82.5 MHz revision   Shift
=========  =================================  ==================  ========
clk        12.5786 ns (79.5 MHz)              12.1212 ns          40 ns
axi_clk    25.1572 ns, clk divided by 2       24.2424 ns          40 ns
=========  =================================  ==================  ========

Crossings between ``clk`` and ``axi_clk`` are synchronous and timed. Every
signal that crosses is launched from a register and captured in a register
on the next edge of the receiving clock. A request or acknowledge is a level
that holds until the other side answers (four-phase), so that no ``clk``
pulse is missed by ``axi_clk``.

SRAM port 0 is clocked only in the cycles that access it, in the cycle
after each of them, and in the cycles of the core reset and the first cycle
after it. Port 1 is clocked only in the core reset and the first cycle after
it (section 5.4). Each bank wrapper holds one clock gate
(``nleq_clock_gate``, a latch-based integrated gate) in front of the macro's
``clk0``. Its enable is the select at the macro pin (``csb0`` low), or the
wrapper's register ``selected``, which holds the select from the cycle
before and is set by the core reset. Its test enable is tied low. The latch of the gate
follows the enable while ``clk`` is low, so the enable must settle before the
rising edge at the gate, which sits earlier in the clock tree than the
registers that launch it. In an accessed cycle the macro sees both edges of
``clk``. It samples select, address, mask and data on the rising edge and
drives read data after the falling edge. Port 1 of every macro is unused.
Its ``csb1`` is tied high, and its ``clk1`` comes from a second clock gate
enabled by the wrapper's register ``port1_edges``, because a ``clk1`` tied
low would leave the timing checks of ``csb1`` and ``addr1`` without a clock.
The layout places that gate and register beside the ``clk1`` pin and feeds
them from the ``clk`` tree through buffers of their own, out of the tree's
balancing, so ``clk1`` arrives from 0.01 ns before to 1.41 ns after ``clk0``
at ss_100C_1v60 (the final stage's clock report gives each pin). Nothing is timed from ``clk1`` but the macro's own checks and
the pulse width, which the constraints keep.

The wrapper captures read data on the rising edge after a read (half-cycle
read), in a register that loads only in that cycle. That register has a clock
gate of its own whose enable is the registered read flag, with ``scan_en`` as
test enable, like every register gate.

=====================  =======================  ==============================
Clock gate             Enable                   Test enable
=====================  =======================  ==============================
Macro port 0           ``~csb0 | selected``     Tied low
Macro port 1           ``port1_edges``          Tied low
Read capture           Read one cycle earlier   ``scan_en``
Registers elsewhere    Load condition           ``scan_en``
=====================  =======================  ==============================

The layout builds each clock's tree from clock cells of drive 8 and 16.
Before the tree is built, every ``clk`` gate with more than 16 registers is
copied for each compact group of at most 16 of them, with the same enable,
clock and test enable, and the copy stands at the centre of its group, so
that the tree reaches every register through one leaf cell behind its gate.
After the tree, each pair of tree inverters within 60 um of each other, the
first driving only the second, is merged into one clock buffer. The
project's limits on the ``clk`` tree are at most 180 trunk buffers (tree
cells that drive only tree cells) and a mean arrival at the registers of at
most 3.15 ns at ss_100C_1v60 on the sign-off's extraction. The derivative
and the speed grade differ in the groups (sections 13.7 and 14.3).

8.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk``
domain. Each is active low and passes a synchronizer in its own domain that
synchronizes both edges: the internal reset asserts on the third rising edge
of its clock after the pin falls and deasserts on the third rising edge
after it rises. The second flop of the synchronizer gives the early warning
below. One cycle before the internal core reset asserts, every SRAM
is deselected and every request between the clocks is blocked, so that no
SRAM input changes near a write and no half-cleared request is seen. SRAM
contents survive both resets.

======================================  ====================================
Event                                   Effect
======================================  ====================================
``rst_n`` low (core reset)              Burst buffer emptied, loop and both
                                        coefficient sets cleared without
                                        write-back, output FIFO emptied,
                                        status counters cleared.
                                        ``in_ready`` and ``out_valid`` low.
                                        Symbols in flight are lost, and so
                                        is a symbol transferred on the edge
                                        at which the reset acts. A
                                        write-back under way may be cut, and
                                        each word of that set then holds its
                                        old or its written-back value
``axi_rst_n`` low (AXI4-Lite reset)     Configuration registers to reset
                                        values, AXI4-Lite handshakes idle.
                                        Bursts already set up are not
                                        affected. ``s_axi_awready``,
                                        ``s_axi_wready``, ``s_axi_arready``,
                                        ``s_axi_bvalid``, ``s_axi_rvalid``
                                        low
Window access pending or arriving       Completes with SLVERR and has no
during the core reset                   effect
Window access pending when              Applied completely or not at all;
``axi_rst_n`` asserts                   either outcome is allowed. No
                                        response is given
Both resets together                    Both effects above
======================================  ====================================

While the internal core reset is asserted, and in the first cycle after it
deasserts, every SRAM macro is clocked in every cycle with both selects high,
which latches the deselect on both ports (section 5.4). The set of
``selected`` and ``port1_edges`` acts through their asynchronous set pins.
Their paths to the clock gates' enables are not timed, because the analysis
propagates no set arc. The
core reset asserts on a ``clk`` edge from the synchronizer, and the set reaches
the gate's enable within a few nanoseconds through the reset tree, well inside
the period. A late set would only drop the first of at least eight reset
edges.

The minimum reset length is 8 ``clk`` cycles (4 ``axi_clk`` cycles) for
either reset, which covers the synchronizer, the SRAM deselect cycle and the
four-phase handshakes in both directions. The first transfer after a reset
ends may come in the first cycle in which its port's ready is high.
``in_ready`` is high from the second ``clk`` edge after the internal core
reset deasserts, so a symbol offered at once is taken on the fifth rising
``clk`` edge after ``rst_n`` rises, if a bank is free.

8.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, both clock ports carry the 25 MHz scan clock, and both
reset synchronizers are bypassed (``test_mode`` selects the reset pin).
Each synchronizer's early reset is then its reset pin as well, so no register
depends on the unscanned synchronizer flops, and a capture edge with the reset
pin high takes the access that the chains left, however recently the pin rose.
``scan_en`` also drives the test enable of every register clock gate. Eight
scan chains run from ``scan_in[i]`` to ``scan_out[i]``; no chain mixes ``clk``
and ``axi_clk`` registers, and reset synchronizer flops are not scanned.

The macros are in no scan chain. A scan test writes no bank: every wrapper
holds ``csb0`` high at its macro in every cycle with ``scan_en`` high, and in
every later cycle until a core reset is clocked, that is, until a rising
edge of ``clk`` finds the wrapper's core reset asserted. The wrapper's
register ``scan_seen``, set by ``scan_en`` and cleared only by a clocked
core reset, carries the hold through capture and through the exit from the
test, whatever the order in which ``scan_en`` falls, ``test_mode`` falls and
the resets assert. It is in no scan chain. ``test_mode`` high with
``scan_en`` low and no shift since the last clocked core reset is the reset
bypass, in which the block runs as in function and the window reads and
writes the banks. The selects at the macro pins follow the table below.

=========================================  ==================================
Cycle                                      Macro selects
=========================================  ==================================
Function, no shift since the last          As the logic asks
clocked core reset
Reset bypass (``test_mode`` high, no       As the logic asks
shift since the last clocked core reset)
Shift (``scan_en`` high)                   Held deselected
Capture after a shift                      Held deselected
Any cycle after a shift, ``test_mode``     Held deselected
high or low, until a core reset is
clocked
Capture after a core reset pulse, before   As the logic asks, from the
the next shift                             registers' reset values
=========================================  ==================================

The macros still get clock edges in a scan test, whenever the port 0 gate's
enable opens, and each of them latches the deselect, so no macro rests with
a select latched. ``selected`` and ``read_pending`` load from the wrapper's
select before the hold, so scan capture still reaches the select logic, but
no read or write of a macro is tested by scan. The capture registers load
the macro's last output. ``port1_edges`` is a plain flop as well, cleared
after the reset, so ``clk1`` gets no edge in a scan test. A scan test may be
left in any order of its steps. Function must then start with a core reset
held for the minimum length of section 8.2 while ``clk`` runs, as after
power-up: that reset clears ``scan_seen`` and the registers that scan left
in any state. Until it is clocked, the banks stay deselected and the window
cannot reach them. The kernel banks keep their contents through a scan
test.

A core reset counts only if a rising edge of ``clk`` finds it asserted. A
reset asserted and released with the clocks stopped clears every other
register at once but leaves ``scan_seen`` set, and the banks then stay
deselected until a core reset is clocked. A core reset pulse in a capture
cycle that spans a rising edge of ``clk`` clears ``scan_seen``, so the
capture cycles after it, until the next shift cycle,
select the banks as the logic asks from the registers' reset values (last
row of the table). Holding them as well would need a clear that a reset
pulse cannot give, and ``scan_seen`` powers up in any state: a 1 kept past
the first core reset would block every select of the reset bypass (design
review, section 5, finding W2).

The chains are stitched by place, in bands, with the ``clk`` flops shared
among chains 0 to 6 and chain 7 holding the ``axi_clk`` flops. The ``clk``
chains differ by one flop at most: 581 flops in chains 0 to 2 and 580 in
chains 3 to 6, and 354 in chain 7. The reset synchronizer stages and each
wrapper's ``scan_seen`` and ``port1_edges`` (22 flops) are not scanned, and
no spare flop is in a chain.

9. Floorplan
============

The floorplan, outline and pin order are given in the integration notes,
with their derivations.

10. Timing Budgets
==================

The port budgets and uncertainties are the specification's and keep their
fraction of the period at 82.5 MHz.

==========================  =================================================
Item                        Budget outside the block
==========================  =================================================
in_*                        40% of the clk period, both directions
out_*                       45% of the clk period, both directions
s_axi_*                     50% of the axi_clk period, both directions
Other ports, and shift      50% of their clock's period
Setup uncertainty           3% of each clock's period
Hold uncertainty            50 ps
Corners                     Setup at ss_100C_1v60 with 5% OCV, hold at ss
                            and ff_n40C_1v95
==========================  =================================================

11. Verification
================

The reference model (``model/``) implements sections 3 to 5 at burst level.
The testbench checks every output and every written-back set against it.

An added bench (``tests/bench/nleq_macro_rest_tb.sv``, ``make macro-rest``)
runs the testbench's runs with monitors at every macro's pins and at every
wrapper's read capture. It checks the rule of section 5.4 from the first core
reset on: no clock edge of ``clk`` passes with a select latched and no macro
edge, each core reset gives both ports a deselected edge, and ``clk1`` gets
no edge outside the core reset and the cycle after it. A second top,
``nleq_macro_scan_tb``, runs scan tests at the RTL, with the select
registers set at random after every shift edge as a chain would leave them,
and checks the hold of section 8.3 at every macro edge and the reset bypass
around it. It leaves scan test twelve times, in each order of ``scan_en`` falling,
``test_mode`` falling and the resets asserting, with and without a reset
pulse in capture, and requires every macro to be selected again after each
exit. It checks that a wrapper's ``dout`` moves only on the edge
after a read. After every deselected edge it drives junk on the macro model's
``dout0``, as the macro's sense amplifiers leave it undriven. The sign-off's
mutant check builds its benches on a flattened copy of the RTL, in which
these references do not exist, so the added bench runs in ``make signoff``
and not in that check.

The routed netlists are simulated on the kit's cell models. ``make
check-scan`` loads and unloads all eight chains and then leaves scan test in
the six orders, from random and from unknown chain contents with gaps of one
to six cycles, and counts selects and unknowns at every macro edge from the
first shift cycle until a core reset is clocked. ``make check-reset`` runs
the RTL and the routed netlist from power-up with every register unknown,
once with ``test_mode`` low and once high, and requires every ``scan_seen``
and ``csb0`` to be known after the first clocked core reset and every macro
to be selected and read back afterwards. The equivalence checks hold
``scan_en`` and ``test_mode`` low, so only these simulations see the set of
``scan_seen``.

A loop monitor (``tests/bench/nleq_loop_tb.sv``, ``make loop-length``) runs
beside every run of the testbench. It matches each adapting symbol's
regressor load to the edge that writes its update into both word parities of
its set, counts only edges with the slot enable, and fails a run in which a
symbol takes more than 8 cycles, an update is never written or a set is
written with no adapting symbol in the loop. It ties the written data to the
symbol only through coefficient 0's term. An update that is written on time
but lost, as a read-modify-write one cycle late would lose it, is left to the
testbench, which compares every written-back set with the model.

12. Size and RTL Freeze
=======================

``CUBIC_TERMS`` is 6. The whole block synthesized to 31,874 cells at 4,
36,937 at 6 and 41,275 at 8, so 6 lands nearest the planned 38,000 cells
(run records, sizing).

Release 1.0 froze the RTL at commit 33859ba. The outline that 45%
utilization gave at that freeze is a die of 3,123.40 x 1,572.16 um
(4,910,484.5 um2) around a core of 3,103.16 x 1,550.40 um, as the sign-off's
placement check measured it on the base layout. Later RTL changes need a
reason from a report, a review or a failing test.

The RTL was changed once after that freeze, for release 1.1. The workload
power of the release 1.0 base was 118.2 mW against a goal of 95.0 mW, and
its breakdown (run records, power) put 27.2 mW in SRAM clock pins that were
clocked on every edge and about 4 mW in registers that load a few times a
burst but were clocked every cycle. Commit e7ac0fd gates these clocks
(section 8.1) and is the RTL freeze of release 1.1. The outline, pins and
floorplan are unchanged, and both revisions were built again from it.

Release 1.2 changed the RTL again, as a functional ECO of the routed
release 1.1 base. Its reason is section 5.4: with the macro clock gated by the
select alone, a macro rests after its last access with a word line on, which
the kit's netlist shows and no view characterizes. The change (the
``selected`` register in both wrappers and the core reset brought to them)
was a patch that make applied to a copy of the release 1.1 RTL, and commit
93c71fd, which added it, was the RTL freeze of release 1.2.

Release 2.0 lays the block out anew on every layer, on the outline, pins,
macro places and met5 straps of release 1.3, and ``rtl/`` holds the RTL of
record with no patch step. Commit 86546d1 folds the release 1.2 patch into
``rtl/``: its files equal the patched copy that release 1.3 built. Three
changes follow, each with its reason.

==========  ==================================================================
Commit      Change and reason
==========  ==================================================================
a903e1b     Port 1 of every macro gets a clock gate of its own, with edges only
            in the core reset. Port 1 took port 0's gated clock, which the tree
            builder balanced as a sink on the far side of each macro, and the
            ``clk`` tree had 309 trunk buffers against 155 in a trial with
            ``clk1`` tied low (run records, power, section 6).
cf02260     The macros are held deselected through a scan test. Scan shift
            and capture wrote the banks and could leave a macro resting with a
            select latched (section 8.3).
c1dec1c     Findings of the review of the two changes (design review,
            section 5): the hold keyed on ``scan_en`` and cleared by a clocked
            core reset, and ``selected`` and ``read_pending`` loaded from the
            select before the hold.
==========  ==================================================================

Commit c1dec1c is the RTL freeze of release 2.0.

Release 2.1 changed the RTL once more, as a metal-only change of both
routed release 2.0 databases. Its reason is finding W4 of the design review,
section 5: a scan test left in another order than the one given for release
2.0 let the banks be written after ``test_mode`` fell. Commit 393333f clears
``scan_seen`` only by a clocked core reset and removes the wrappers' unused
``test_mode`` input, and was the RTL freeze of release 2.1 (design review,
section 6).

Release 4.1 changes the RTL of every database and lays all four out again
from ``rtl/``, with no patch step. Its reason is finding T1 of the design
review, section 11, a failing test: a burst that had ended could wait in the
loop for the input of the next burst, which held back its last output, its
write-back and every AXI4-Lite access behind a window write to its terminal
(sections 2.2 and 5.2). Commit 03fea1f makes the first symbol of a burst wait
while the burst before it is in the loop, unless its own burst has ended or
has five symbols stored, and is the RTL freeze of release 4.1 for ``nleq``,
``nleq_c10`` and ``nleq_f90``. ``rtl/`` holds the RTL of record, and each
layout is proved equivalent to its synthesis.

The block is hardened flat, so there is no timing across a hierarchy to
check. Its own timing is the whole timing of the block.

13. Derivative nleq_c10
=======================

The derivative ``nleq_c10`` is the block built from the same RTL with
``CUBIC_TERMS`` = 10. Its design description defines the macro
``NLEQ_CUBIC_TERMS`` as 10, and the top level takes the parameter's default
from that macro. It is signed off as one database at 82.5 MHz (``clk``
12.1212 ns, ``axi_clk`` 24.2424 ns). Sections 2 to 8 hold for it with N = 10
and K = 15, and this section gives what changes. The measured figures of
sections 5.4, 8.3 and 12 (macro edges, scan chain lengths, cell counts) are
those of ``nleq``.

13.1 Differences from nleq
--------------------------

The items that depend on ``CUBIC_TERMS`` are listed below with their values in
both parts.

=====================================  ===================  ==============
Item                                   nleq                 nleq_c10
=====================================  ===================  ==============
``CUBIC_TERMS`` (N)                    6                    10
Taps K, linear and cubic               11 (5 + 6)           15 (5 + 10)
Words per terminal (K + 1)             12                   16
Kernel banks ((N + 6) / 2)             6                    8
SRAM macros, kernel and burst banks    8 (6 + 2)            10 (8 + 2)
Complex multipliers (ceil(K / 2))      6                    8
Coefficient flops per set (32 K)       352                  480
Adder inputs per part and cycle        13                   17
Adder tree levels (two-input adders)   4                    5
ID register                            0x4E4C0006           0x4E4C000A
Flops outside the scan chains          22                   26
Core clock                             79.5 MHz, 82.5 MHz   82.5 MHz
=====================================  ===================  ==============

The ports, clocks, modes, resets and register map are those of sections 3 and
6 to 8. The burst buffer, the sequencer, the slicer and the output stage do not
depend on ``CUBIC_TERMS`` and are the same logic. The flops outside the scan
chains are the six reset synchronizer stages and ``scan_seen`` and
``port1_edges`` in each of the ten bank wrappers.

13.2 Cubic terms
----------------

At ``CUBIC_TERMS`` = 10 every cubic term of the table of section 4.1 is used.
The terms are listed below with their regressor entry, the cycle of section
13.6 in which the kernel array takes them, and the line entry from which the
product and the update read them. The linear terms l0 to l4 are taken in cycle
c2, as in ``nleq``.

=====  =====  =======  ==========  =====  ===============  ===============
Index  Entry  Term     (i, j, k)   Cycle  Product operand  Update operand
=====  =====  =======  ==========  =====  ===============  ===============
c0     r5     A(n)     (0, 0, 0)   c3     Formed in c2     A line, 1
c1     r6     A(n-1)   (1, 1, 1)   c2     A line, 0        A line, 2
c2     r7     B(n)     (0, 0, 1)   c3     Formed in c2     B line, 1
c3     r8     C(n)     (0, 1, 1)   c3     Formed in c2     C line, 1
c4     r9     D(n)     (0, 1, 0)   c3     Formed in c2     D line, 1
c5     r10    A(n-2)   (2, 2, 2)   c2     A line, 1        A line, 3
c6     r11    B(n-1)   (1, 1, 2)   c2     B line, 0        B line, 2
c7     r12    C(n-1)   (1, 2, 2)   c3     C line, 0        C line, 2
c8     r13    A(n-3)   (3, 3, 3)   c3     A line, 2        A line, 4
c9     r14    D(n-1)   (1, 2, 1)   c3     D line, 0        D line, 2
=====  =====  =======  ==========  =====  ===============  ===============

The base terms A(n) to D(n) are formed in cycle c2 by the definitions of
section 4.1, from s(n) and q(n) registered in cycle c1 and from x(n), x(n-1)
and s(n-1). The kernel array takes them straight from that logic, so every
term of lag 0 is a product of cycle c3. Each base term then enters a line of
its own, which shifts once per slot together with the sample line. A term of
lag j is in entry j - 1 when the symbol's products are registered and in entry
j + 1 when its update is formed two slots later. The sample line has 7
entries, the A line 5 and the B, C and D lines 3 each (7, 4 and 2 in
``nleq``).

The regressor counts the earlier symbols of the burst, up to 4, with every
symbol. A term whose lag exceeds that count reads zero, so the base terms of
samples before the burst are zero for the products and for the updates.

13.3 Kernel bank map
--------------------

A terminal has 16 words in the order of section 5.1. Words 0 to 4 hold the
linear coefficients w_0 to w_4, words 5 to 14 the cubic coefficients w_5 to
w_14 (terms c0 to c9), and word 15 the control word. Bank b holds words 2b and
2b + 1 of terminal t at addresses 2t and 2t + 1, so all 256 words of every
bank are used. The map is listed below.

======  ==============  ==============
Bank    Address 2t      Address 2t + 1
======  ==============  ==============
0       w_0 (l0)        w_1 (l1)
1       w_2 (l2)        w_3 (l3)
2       w_4 (l4)        w_5 (c0)
3       w_6 (c1)        w_7 (c2)
4       w_8 (c3)        w_9 (c4)
5       w_10 (c5)       w_11 (c6)
6       w_12 (c7)       w_13 (c8)
7       w_14 (c9)       Control word
======  ==============  ==============

The coefficient and control words have the formats of section 5.1. A
write-back writes both addresses of banks 0 to 6 and address 2t of bank 7, so
the control word is never written back.

13.4 Load and write-back timing
-------------------------------

A load or a write-back accesses all eight banks in the same cycles, so it
takes as many cycles as in ``nleq``. The kernel controller decides on a
write-back, a load or a window access in a cycle in which its port is idle, in
that order of priority.

- Load. Every bank is read at address 2t in the first cycle after the decision
  and at 2t + 1 in the second. Each word is captured one cycle after its read
  and is written into the set in the third and fourth cycles. The fields of
  the control word are taken with the odd words. The set is ready 5 cycles
  after the decision. The slicer table then takes 10 cycles (section 4.3), so
  the burst's first symbol can issue 15 cycles after the decision.
- Write-back. It is decided in the cycle after the burst's last update is
  written into its set. Every bank is written at address 2t in the second
  cycle after the decision and at 2t + 1 in the third, bank 7 excepted. The
  set is free 3 cycles after the decision.

A burst's set is loaded while the burst before it runs. The table below gives
the cycles from the issue of the last symbol of burst k - 1 (cycle 0) for
bursts of different terminals, with burst k + 1 stored in its bank.

=============================================  ==========
Event                                          Cycle
=============================================  ==========
Last symbol of burst k - 1 issued              0
Its update written into the set (cycle c7)     8
Write-back of that set decided                 9
Banks written at 2t and at 2t + 1              11 and 12
Set free, load for burst k + 1 decided         12
Banks read at 2t and at 2t + 1                 13 and 14
Set of burst k + 1 ready                       17
Slicer table of burst k + 1 ready              27
First symbol of burst k + 1 issued             27 or 28
=============================================  ==========

The issue comes one cycle later when cycle 27 is the first cycle of a flush
slot. Burst k issues its symbols in cycles 2 to 2L(k), so burst k + 1 follows
it without an idle slot when 2L(k) + 2 is at least 27. The shortest burst that
covers the write-back before it and the load after it is therefore 13 symbols.
After a shorter burst the loop runs flush slots until burst k + 1 is ready,
and the first symbols of bursts k and k + 1 are at most max(2L(k), 26) cycles
apart. This meets the bound 2L(k) + 40 of section 2.3 at every length. When
burst k + 1 is of the same terminal as burst k, its load waits for the
write-back of burst k. Its first symbol then issues 27 cycles after the last
symbol of burst k and 2L(k) + 25 cycles after the first, within the bound
2L(k) + 60.

The spacing below was measured on the RTL at ``CUBIC_TERMS`` = 10 with trains
of ten bursts of one length, each of another terminal than the burst before,
the input offered at one symbol per cycle and ``out_ready`` high (``make
spacing``). The spacing of a short train alternates between two values. The
same runs at ``CUBIC_TERMS`` = 6 give the same cycles.

==========  ===============  =================================
L(k)        Terminals        Spacing of first symbols (cycles)
==========  ===============  =================================
1           Different        8 and 19 [1]
2           Different        8 and 21 [1]
4           Different        8 and 25
8           Different        16 and 25
12          Different        24 and 26
13          Different        26
14          Different        28
32          Different        64
16          Same             57
==========  ===============  =================================

[1] The first pair of a train starts at 6 cycles: 6 and 21 for bursts of one
symbol, 6 and 23 for bursts of two.

The wait of a burst's first symbol (section 2.2) does not arise at these
rates, because set-up and load take 15 cycles, in which a source of at least
one symbol every three cycles stores five symbols. With every second burst of
eight symbols offered at one symbol every five cycles, the spacings are 18 and
32 cycles.

13.5 Kernel window
------------------

The window of section 5.3 places word w of terminal t at byte address
0x2000 + 64 t + 4 w. At ``CUBIC_TERMS`` = 10 the 16 words of a terminal fill
its 64 bytes, so every word address from 0x2000 to 0x3FFC reaches a stored
word. Word w is in bank floor(w / 2) at address 2t + (w mod 2). The offsets
within a terminal's 64 bytes are listed below.

============  ======  ====================  ====
Offset        Words   Content               Bank
============  ======  ====================  ====
0x00, 0x04    0, 1    w_0, w_1              0
0x08, 0x0C    2, 3    w_2, w_3              1
0x10, 0x14    4, 5    w_4, w_5              2
0x18, 0x1C    6, 7    w_6, w_7              3
0x20, 0x24    8, 9    w_8, w_9              4
0x28, 0x2C    10, 11  w_10, w_11            5
0x30, 0x34    12, 13  w_12, w_13            6
0x38, 0x3C    14, 15  w_14, control word    7
============  ======  ====================  ====

For example, 0x337C is the control word of terminal 77, in bank 7 at address
155. The last word of the address space, 0x3FFC, is the control word of
terminal 127, in bank 7 at address 255.

Reads, writes, byte strobes and held writes follow section 5.3. Its rule for
words K + 1 to 15 covers no word at 10, and no window word reads zero by rule.
There is no word beyond 15, because the address after word 15 of a terminal
is word 0 of the next one and the 14-bit address ends at 0x3FFC. Addresses
below 0x2000 that the register map does not list read zero and ignore writes,
with response OKAY, as in ``nleq`` (Sheepberry-NLEQ Interface, section 2). A
window access while the core reset is asserted ends with SLVERR (section 8.2).

13.6 Adaptation loop
--------------------

The loop keeps the stages of section 4.7 and the adaptation delay D = 4 of
section 4.6. The update of symbol n is in its coefficient register 7 enabled
cycles after its regressor, and symbol n + 4 is the first to use it, with one
cycle spare. The stages at ``CUBIC_TERMS`` = 10 are listed below.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
c0     Regressor register, with x(n) and the sample and base lines shifted
       once per slot
c1     s(n) and q(n) of the new sample. All 15 coefficients copied for the
       symbol, and the operands of the 8 first-half products registered
c2     Products of l0 to l4 and of the cubic terms c1, c5 and c6 (8 products)
       summed into the accumulator with the rounding constant. Base terms A(n)
       to D(n) formed
c3     Products of the cubic terms c0, c2, c3, c4, c7, c8 and c9 (7 products,
       one multiplier idle) added, which completes acc(n)
c4     y gain, round and saturate, and the sector comparisons, as in ``nleq``
c5     P, the ring and the quantized error, as in ``nleq``
c6     Updates of w_0 to w_7 formed and held (8 lanes)
c7     Updates of w_8 to w_14 formed (7 lanes, one idle), and all 15 written
       into the set
=====  =====================================================================

The kernel array has 8 complex multipliers and one adder for each part of the
accumulator, used in cycles c2 and c3. Against ``nleq``, cycle c2 gains the
terms c5, which moves from cycle c3, and c6. Cycle c3 gains c7, c8 and c9, so
each cycle has two products more. Each part adds 16 real products and the
rounding constant (cycle c2) or the accumulator (cycle c3), 17 inputs against
13, which takes 5 levels of two-input adders against 4. The sum stays exact
in 30 bits, because its largest magnitude is 5 x 2 x 2048 x 2048 + 10 x 2 x
2048 x 1536 + 1024 = 104,858,624, under 2^29. The update lanes grow from 6 to
8 and serve both cycles c6 and c7.

13.7 Floorplan
--------------

The outline is a 2:1 rectangle at 45% utilization, from the outline procedure
of ``nleq`` (Integration Notes, section 2) with the derivative's own figures:
ten macros of 2,094,777 um2, and the cell area of its synthesis before scan,
with 10% for the scan flops, 8% for clock and repair buffers and taps at 1.6%
of the free core. With the 392,600 um2 of its synthesis this gives a core of
3,412.74 x 1,705.44 um. The core height is then rounded up to whole met5
strap pitches, 63 of 27.2 um, so that the straps stay on the chip's grid when
the block is placed mirrored or turned (``nleq``'s core is 57 pitches high).
The core is 3,412.74 x 1,713.60 um and the die 3,432.98 x 1,735.36 um,
5.96 mm2, 0.4% over the procedure's area. The outline is fixed at the
derivative's RTL freeze (section 13.9).

The macros are placed from the data flow, all in the library's mirrored
orientation (MX), so that port 0 faces north in every bank.

- The two burst banks stand at the north-west under the input pins, with a
  strip of 100 um between their port 0 and the north edge for the input
  register and the bank paths, as in ``nleq``.
- The kernel banks stand around the middle of the die, where the placer puts
  the kernel array and the LMS unit with both coefficient sets. Banks 0 to 5
  form one row along the south edge, centred, with 45 um between banks. The
  die is too narrow for eight (eight banks and nine channels need 4,243 um),
  so banks 6 and 7 stand one above the other at the east edge, above the
  row's east end, and below the output pins.
- Each bank's read capture registers are moved to its ``dout0`` pins after
  global placement, so the half-cycle read path stays short, and the
  coefficient flops stay at the array. The load path from a capture register
  to the coefficient sets has a whole cycle. The run record of the first
  layout gives each bank's route length and slack on both paths.

Every macro face that carries a used pin has a channel of 45 um under a soft
blockage, the core edge included, and each SRAM's top edge stands 0.8 um above
a multiple of 6.9 um. Port 1's clock gate and tie cells sit at the macro, and
the port 1 clock pins are left out of the tree's balancing, as in ``nleq``
(section 8.1).

The clock tree follows section 8.1 with two differences: the ``axi_clk``
gate is copied too, and each gate that drives one tree cell alone is an
``sdlclkp_2``. Its ``clk`` tree has no limit on the mean arrival, and the
limit of 180 trunk buffers.

The pins follow the rules of ``nleq`` (Integration Notes, section 4). On the
north edge the input link comes first from the west, I and Q interleaved from
the most significant bit, then its terminal, tags and handshake, and the
output link stands at the east end in the same order. The AXI4-Lite port,
clocks, resets and scan ports are on the west edge, with the clocks at its
middle. No pin is on the south or east edge. The met5 straps of the chip's
grid keep the pitch of 27.2 um and offset of 13.6 um of ``nleq``, and signals
stay on met1 to met4.

Spare groups stand on a triangular lattice of 310 um pitch, with the mix of
``nleq``, so that every row point is within 200 um of a group. A group's box
is placed at least 12 um inside the core's west and east edges, because a
group next to the east channel of banks 6 and 7 ran past the end of its row
once the taps had pushed it east. Legalization can still move its cells
closer: the flops of two groups end 10.12 um from the east edge.

13.8 Timing constraints
-----------------------

The derivative's constraints are those of ``nleq`` (section 10) with the
functional period set to 12.1212 ns from the first layout. They are listed by
mode below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
clk, func                   12.1212 ns
axi_clk, func               clk divided by 2, 24.2424 ns, rising edges aligned
clk and axi_clk, shift      40 ns each, the tester's scan clock
Setup uncertainty           0.3637 ns (clk), 0.7273 ns (axi_clk), 3% rounded up
Setup uncertainty, shift    1.2 ns on both clocks, 3% of 40 ns
Hold uncertainty            50 ps
Crossings clk and axi_clk   100 ps more, for the chip's clock alignment
Variation                   5% on cells and nets, 10% on the SRAMs, whose
                            views are typical only
in_*, func                  40% of the clk period, both directions
out_*, func                 45% of the clk period, both directions
s_axi_*, func               50% of the axi_clk period, both directions
Other ports, shift ports    50% of their clock's period
Drivers and loads           sky130_fd_sc_hd__buf_4 and 20 fF on every port
Slew                        0.75 ns on every net, SRAM address and mask pins
                            included
==========================  ==================================================

In ``func`` the scan enable and ``test_mode`` are held low by case analysis,
and in ``shift`` high. The input delays follow the clock tree's mean arrival,
so the port budgets hold at the registers. The only exceptions are those of
``nleq``: each reset pin only enters its three-stage synchronizer, so its wire is
bounded to one period of its clock and has no hold check. Chain 7 holds the
``axi_clk`` registers and chains 0 to 6 those of ``clk``, and the scan ports
are timed to the clock of their chain.

13.9 Size and RTL freeze
------------------------

The derivative is synthesized from ``rtl/`` with ``NLEQ_CUBIC_TERMS`` = 10 at
the highest effort. Its first whole-block synthesis at the flow's usual
effort gave 46,683 cells, 1.5% over the planned figure of about 46,000, so
the planned figure stands. The netlist of the layout has 43,715 cells and
390,467 um2 of cells before scan, against the locked ceiling of 92,000
cells.

The derivative's outline was fixed at commit e7b4d69, the ``rtl/`` from which
its first full layout was built and signed off (run records, derivative): a
die of 3,432.98 x 1,735.36 um (5,957,456 um2) around a core of 3,412.74 x
1,713.60 um. Its RTL freeze is that of release 4.1, commit 03fea1f (section
12), whose change applies to every database. Later RTL changes need a reason
from a report, a review or a failing test, and must leave ``CUBIC_TERMS`` = 6
equal to release 4.1.

14. Speed Grade nleq_f90
========================

The speed grade ``nleq_f90`` is the 6-term block at 90.0 MHz (``clk``
11.1111 ns, ``axi_clk`` 22.2222 ns), for carrier plans that need 45 Msymbol/s
per carrier group. Its function is that of ``nleq`` cycle for cycle, with the
same ports, clocks, modes, resets and register map, and it takes the outline,
pins and met5 grid of the 79.5 MHz stepping, so that it fits the same place on
the chip. It is synthesized from ``rtl/`` at its default parameters, with no
define, and sections 2 to 12 hold for it unchanged. This section gives the
stage budgets at 90 MHz, the constraints, the floorplan and the clock tree.

14.1 Pipeline and stage budgets
-------------------------------

At the slow corner a stage has about 8.9 ns of logic at 90 MHz, against 9.9 ns
at 82.5 MHz: the period is 1.010 ns shorter and the setup uncertainty 0.030 ns
smaller, after clock-to-output, setup, the scan mux and the 5% derate. This
is about seven full-adder levels of 1.2 ns. The stages that were within
0.7 ns of failing at 82.5 MHz are listed below with their worst slack at
11.1111 ns, placed at the slow corner with scan flops, clock gates, OCV and
uncertainty in (run records, speed grade, section 1).

=====  ==================================  =============  =============
Cycle  Stage (start to end registers)      Placed, no     Placed with
                                           sizing (ns)    sizing (ns)
=====  ==================================  =============  =============
c2     Cubic products (``prev_q`` to       -0.864         +0.703
       ``product_terms``)
c2-c3  Multiply-accumulate                 -0.802         +0.656
       (``product_terms`` to ``acc_im``)
c4     Sector decision (``acc_re`` to      -0.729         over +1.0
       ``sector``)
c6-c7  LMS update (``error_re`` to the     -0.999         +0.839
       coefficient words)
c6-c7  LMS update (``error_im`` to the     -0.872         +0.747
       coefficient words)
=====  ==================================  =============  =============

With the sizing that placement applies at a setup margin of 0.10 ns, as for
``nleq_c10``, every class met the period with at least 0.65 ns to spare, so
the stage boundaries and the arithmetic of section 4.7 stand as they are.
The layout now sizes at placement with a margin of 0.05 ns, and the routed
layout of release 4.2 meets the period with +0.479 ns at ss_100C_1v60
(sign-off run 160). The loop keeps its 7 cycles, the update of symbol n is
first used by symbol n + 4, and the eighth cycle that the requirement allows
stays free. A loop monitor
run beside the testbench measures every adapting symbol from its regressor
load to the write of its update and fails above 8 enabled cycles (section 11
and run records, speed grade, section 2). The output point, the FIFO credit
and the throughput of one symbol every two cycles (45 Msymbol/s) are those of
``nleq``.

14.2 Timing constraints
-----------------------

The constraints are those of ``nleq`` (section 10) with the functional period
set to 11.1111 ns. Every port budget is a share of its clock's period, so the
derived values below follow from it.

==========================  ==================================================
Item                        Value
==========================  ==================================================
clk, func                   11.1111 ns
axi_clk, func               clk divided by 2, 22.2222 ns, rising edges aligned
clk and axi_clk, shift      40 ns each, the tester's scan clock
Setup uncertainty           0.3334 ns (clk), 0.6667 ns (axi_clk), 3% rounded up
Setup uncertainty, shift    1.2 ns on both clocks, 3% of 40 ns
Hold uncertainty            50 ps
Crossings clk and axi_clk   100 ps more, for the chip's clock alignment
in_*, func                  4.444 ns (40% of the clk period), both directions
out_*, func                 5.000 ns (45%), both directions
s_axi_*, func               11.111 ns (50% of the axi_clk period), both
                            directions
SRAM read                   5.556 ns from the falling edge to the capture
                            register
Other ports, shift ports    50% of their clock's period
Drivers and loads           sky130_fd_sc_hd__buf_4 and 20 fF on every port
Slew                        0.75 ns on every net, SRAM address and mask pins
                            included
Variation                   5% on cells and nets, 10% on the SRAMs
==========================  ==================================================

The exceptions are those of ``nleq``. In ``func`` the scan enable and
``test_mode`` are held low by case analysis, and in ``shift`` high.

14.3 Floorplan and clock tree
-----------------------------

The die is that of the stepping, 3,123.40 x 1,572.16 um (4,910,484.5 um2),
with its pins, pin order and met5 straps, which the sign-off holds against
the stepping's routed base. The macros keep their places in ``nleq``,
because the worst paths of section 14.1 lie in the core logic and not on
the macros' pins. Utilization is macros, standard cells and taps over the
core, with the routed cell area, which the floorplan check reports on the
routed DEF. It is 47.02%, over the requirement's 45%, and a listed miss
whose ceiling is 47.15%. The run record of the speed grade gives the floor
of the same RTL on this outline (section 6). The speed grade is synthesized
at the highest effort, and placement and the tree's repair aim at a setup
margin of 0.05 ns.

The ``clk`` tree keeps the limits of section 8.1: at most 180 trunk buffers
and a mean arrival at the registers of at most 3.15 ns at ss_100C_1v60 on
the sign-off's extraction. Each gate of either clock is copied for every
group of at most 24 registers (one leaf cluster), since groups of 16 made
this placement's tree deeper. The tree has 224 ``clk`` gates, 127 trunk and
343 leaf buffers, and a mean ``clk`` arrival of 2.920 ns at ss_100C_1v60
(sign-off run 160). The flow times the routed layout on the hand-off
extraction (Integration Notes, section 8), which equals the sign-off's, so
its own setup, hold and clock figures agree with the sign-off's.

14.4 RTL freeze
---------------

The speed grade adds no RTL of its own. It is built from ``rtl/`` as the
other databases are, and its RTL freeze is that of release 4.1, commit
03fea1f (section 12). Later RTL changes for the speed grade must be
selected by a parameter that only its design description sets.
