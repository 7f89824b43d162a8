.. ============================================================================
.. burst_tail.rst
.. Release 4.1: the ended burst held by the next burst's pause
.. ============================================================================

=============================
Release 4.1 Burst Tail Record
=============================

1. Failing Case
===============

On release 4.0, at every term count and clock, burst A of terminal 20 (20
symbols, ended by ``in_eob``) was followed by burst B of terminal 21, whose
source stopped after two or three symbols. With two symbols of B stored,
A's last output stayed in the loop for the whole 4,000-cycle pause. With two
or three, A's set was not written back, a window write to terminal 20 had
no response for the whole pause, the STATUS read behind it waited as long,
and a core reset in the pause left terminal 20 as it was before A. With one
symbol of B, or four and more, A left and was written back within about 20
cycles of its last output.

The sequencer issued B's first symbol as soon as B's second symbol made its
end tag known. B's next symbol was then missing, so no symbol could issue,
and no flush slot either, because B had not issued its last symbol. A's last
symbol stayed in the loop with its output (c4) and its update (c7) not yet
made, and the kernel controller waits for a set's loop to clear before it
decides its write-back. The burst tail bench shows it (``make tail-cases``
on ``rtl/`` with the mend taken back):

.. code-block:: text

   terms 6 period 12.5786 N 2 output 4012 write 3894 status 3896 written_back no reset lost
   terms 6 period 12.5786 N 3 output 27 write 3890 status 3892 written_back no reset lost
   terms 6 period 12.5786 N 4 output 27 write 12 status 14 written_back yes reset kept

2. Fix
======

Commit 03fea1f holds the first symbol of a burst while the loop holds
symbols of the burst before it, unless its own burst has ended or has five
symbols stored (``head_carry`` of the burst buffer). Its next three symbols
are then known and carry the earlier burst out; otherwise flush slots
complete it. The later burst's own symbols are never flushed, so symbol n
still sees the updates of its symbols 0 to n-4. Specification 2.2, 3.3 and
13.4 state the rule.

The burst tail bench drives the case with one to six symbols of B at 6
terms at all three clocks and at 4, 8 and 10 terms, and passes on the mended
RTL with the same figures everywhere: A's last output 27 cycles after its
last input, the window write answered in 12 cycles and the STATUS read in
14, A's set written back and kept through the reset. The locked testbench
passes all ten runs on both RTL versions, with a throughput figure of 200.
The spacing bench gives the table of specification 13.4 cell for cell on
both versions at 10 and 6 terms. The wait shows only for sources slower than
about one symbol every four cycles: at one every five, trains of 8-symbol
bursts go from 16 and 34 cycles to 18 and 32.

3. Layouts
==========

The mend is in every database, so all four were laid out again from
``rtl/``. The base is no longer release 2.0's layout with the metal-only
change of release 2.1: it is synthesized from ``rtl/``, which holds that
change, and the 82.5 MHz revision is its ECO round, which resized one cell.
The derivative and the speed grade were built as before. Outline, pins, pin
order, macro places and met5 grids come from the same scripts, and the
frozen checks of ``nleq_eco`` and ``nleq_f90`` against the base pass.

The runs below were made in the working tree (run records, table, runs 103
to 112).

=====  ===========================================  ===========================
Run    What                                         Result
=====  ===========================================  ===========================
103    ``nleq``, first sign-off                     every check but ``record``
                                                    (excepted endpoints 1,056
                                                    against 1,054)
104    ``nleq_c10``, first layout                   slew 0.798 ns at
                                                    ``din0[0]`` of kernel bank
                                                    1; control mutants 65%
105    ``nleq_c10``, mutants with the tail bench    control 70%, survivor 111
                                                    caught
106    ``nleq_c10``, route slew aim 40%             slew 0.786 ns, same net
107    ``nleq_f90``, ``--record``                   SIGNOFF PASS
108    ``nleq_c10``, wire length limit 300 um       flow setup -0.220 ns,
                                                    5,473 buffers; dropped
109    ``nleq_eco``, ``--record``                   SIGNOFF PASS
110    ``nleq_c10``, mutants with a pending row     the row refused: nothing
                                                    fails under it
111    ``nleq_c10``, routed driver ECO,             SIGNOFF PASS
       ``--record``
112    ``nleq``, ``--record``                       SIGNOFF PASS
=====  ===========================================  ===========================

The derivative's slew miss was a 380 um net from a ``buf_2`` to a kernel
bank's data pin, 0.748 ns on the flow's own extraction and 0.798 ns on the
sign-off's. Repair on global routes never saw it, at an aim of 30% or 40%
under the limit. A wire length limit buffered thousands of nets and lost
setup. ``flow/route_eco.tcl`` (``ROUTE_ECO = slew``, the derivative only)
gives each driver of a macro input over 0.65 ns on the routing stage's
parasitics the next drive strength, legalizes, routes the touched nets again
and extracts anew. It sized that buffer to ``buf_4`` and routed two nets.

4. Mutants at a Release
=======================

Survivor 111 of ``nleq_c10`` (110 of ``nleq``) is the wait's loop term
stuck at 1, so that a first symbol waits for its end or its fifth symbol
even with the loop empty. Only timing changes, and the locked testbench,
which passes release 4.0's RTL, checks none of it: 280 runs of its seven
tests with seeds 1 to 40 on that mutant all passed. The burst tail bench
refuses it on its check of the open burst's outputs
(``tests/cases/tail_first_wait.sh``), and every configuration runs that
bench as an extra bench, which counts for the mutant check outside a
release. ``nleq``, ``nleq_eco`` and ``nleq_f90`` keep 14 of 20 control
mutants by the locked testbench alone. ``nleq_c10`` keeps 13 of 20 (65%),
under the release bar of 70%, and a pending row cannot stand, because the
run outside a release passes and refuses it (run 110). It is a listed miss.

5. Clock Trees
==============

The new layouts' ``clk`` trees differ from release 4.0's more than the RTL
change suggests. Release 4.0's base, built again at 93aec87 on this machine,
gave its DEF byte for byte (``fb0aa5cb``) and a tree of 436 buffers, so the
tools and kit are unchanged. The same base built from ``rtl/`` without the
mend gave 555 buffers and a CTS latency of 3.53 to 3.68 ns, the mended one
492 buffers and 3.39 to 3.55 ns. The tree builder's result moves with the
placement, which moves with any change of the netlist. On the sign-off's
extraction the mean ``clk`` arrival at ss_100C_1v60 is 3.848 ns for the
base (3.235 ns in release 4.0), 3.959 ns for ``nleq_c10`` (3.640) and
3.008 ns for ``nleq_f90`` (2.730). The speed grade, whose gates are copied
for every 24 registers, stays under the 3.15 ns limit, but its tree has 194
trunk buffers (114), over its limit of 180.

6. Hand-off Models
==================

Read back at the two-copy top, the speed grade's models differ from its
block by up to 10.3 ps (clock-to-output arcs of ``clk`` at ss_100C_1v60,
the model pessimistic), over the read-back's 10 ps. The base and the
revision read 9.8 ps and the derivative 8.5 ps. The model's arcs are
tables over the clock pin's slew at 0, 0.63 and 0.75 ns, and the path at
the top's 0.13 ns slew lies between the first two. The cause was not
established further, and the miss is listed.

7. Build of Record
==================

Commit f66af1c was cloned into an empty folder with an empty build folder.
``make signoff`` ran once from start to end in 79.3 minutes (4,757 s). It
built all four routed DEFs byte for byte equal to those of runs 107 to 112
(SHA-256 beginning ``daafd337`` for the base, ``dacb5a24`` for the ECO
round, ``4491b778`` for ``nleq_c10`` and ``a0ece3c4`` for ``nleq_f90``),
ran the own checks of all four as three chains, the loop monitor and the
four sign-off runs, and ended with exit 2, naming the steps that failed:

.. code-block:: text

   signoff: FAIL in own checks;hand-off against the sign-off;clock tree limits

- Own checks: the speed grade's read-back at the two-copy top (10.3 ps), and
  with it its underated-model case, which needs a passing read-back to tell
  its own refusal from the tolerance. The base's and the derivative's chains
  passed, cases included. The speed grade's grid check depends on the
  read-back target, so make left it out; it was run after the build with
  ``make -o f90-handoff-top f90-handoff-grid f90-handoff-grid-cases`` and
  passed, its case refusing the shifted grid.
- Hand-off against the sign-off: the same 10.3 ps on the sign-off's SPEF.
  The parasitics of all four agree with the sign-off's, and every mean
  arrival within 2 ps.
- Clock tree limits: the speed grade's 194 trunk buffers against 180. Its
  mean arrival, 3.008 ns, meets 3.15 ns.

Sign-off runs 113 to 116 gave SIGNOFF PASS on all four, the ``record``
check included, with every figure equal to runs 107 to 112 but the
simulation time.

.. code-block:: text

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_c10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_f90: 31 passed; not applicable: rebuilt, levels, faults

``make release-runs`` then ran the four at the release bars on the same
build in 53.0 minutes (3,181 s), with ``signoff/pending`` empty. Three
passed; ``nleq_c10`` failed on the control mutants alone (section 4), and
make ended with exit 2. The check lines of runs 117 to 120 are in
``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL nleq_c10 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_f90: 31 passed; not applicable: rebuilt, levels, faults
      fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent, 1 set aside)
