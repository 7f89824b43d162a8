# Sheepberry-NLEQ

Sheepberry-NLEQ (`nleq`) is a multi-channel third-order Volterra equalizer for
16APSK and 32APSK bursts in a satellite hub receiver, hardened flat in sky130
(`sky130_fd_sc_hd`) with eight SRAM macros. It takes symbol-spaced bursts of
10-bit I/Q on a valid/ready link, equalizes them with five linear and six
cubic complex taps adapted by a sign-power LMS on pilots and decisions, keeps
one coefficient set per terminal in SRAM, and sends 12-bit I/Q with the same
tags at one symbol every two core cycles.

![Routed layout of the base, drawn by `make doc-image`](doc/images/nleq_layout.png)


## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | ddbb239 | 79.5 MHz base and 82.5 MHz revision signed off; workload power 118.2 mW (base) and 120.8 mW (82.5 MHz) |
| 1.1 | 38c2f51 | Power recovery: SRAM ports and rarely loaded registers clocked only when used (RTL freeze e7ac0fd); both revisions rebuilt on the same outline, pins and floorplan and signed off; 87.4 mW and 88.9 mW |

Release 1.0 stays buildable: `git checkout ddbb239`, an empty `build`
folder, then `make signoff` and `make release-runs`, as its README
describes. Release 1.1 is built the same way from its commit.

## Targets and results

The table gives each target of the specification against the measured
result. Every figure of release 1.1 comes from its release runs at commit
38c2f51: `signoff run signoff/nleq.toml --release` on the 79.5 MHz base
and `signoff run signoff/nleq_eco.toml --release` on ECO round 1 of that
base (`make eco`, recorded in `runs/eco.rst`), both on the build that
`make signoff` made from a clean checkout (runs 20 and 21 in
`runs/runs.rst`). Both gave SIGNOFF PASS, and their check lines are in
`runs/signoff/`. Release 1.0 figures are from its own release runs (runs 11
and 12).

| Target | Specification | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Main clock, base | 79.5 MHz (12.5786 ns) at ss_100C_1v60, 5% OCV | setup +0.551 ns, hold +0.094 ns | setup +0.672 ns, hold +0.064 ns (ff_n40C_1v95) | sign-off, base |
| Main clock, late change | 82.5 MHz (12.1212 ns) | setup +0.125 ns, hold +0.094 ns | setup +0.243 ns, hold +0.064 ns (ff_n40C_1v95) | sign-off, `nleq_eco` |
| ECO budget | at most 1,500 instances, moves up to 20 um | 8 resized | 3 resized, 0 added, 0 moved | `make eco`, round 1 |
| Workload power, base | at most 95.0 mW at 79.5 MHz | 118.2 mW | 87.4 mW | sign-off power |
| Workload power, 82.5 MHz | at most 96.8 mW (derived below) | 120.8 mW | 88.9 mW | sign-off power, `nleq_eco` |
| Throughput | one symbol per two cycles (figure at most 200) | 200 | 200 | testbench workload run |
| Adaptation loop | at most 8 cycles regressor to coefficient | 7 | 7 | specification, section 4.7 |
| Size | about 38,000 cells | 36,361 synthesized | 36,331 synthesized (36,123 logic cells) at `CUBIC_TERMS` = 6 | sign-off size |
| Outline | 2:1 rectangle at 45% utilization, die area at most 4,910,485 um2 | die 3,123.40 x 1,572.16 um | same die and core; 44.9% placed, 46.2% final | floorplan check, sign-off placement |
| Pins | buses on the north edge in spine order, control on the west | as specified | as specified | floorplan check |
| Routing layers | signals on met1 to met4 | met1 to met4 | met1 to met4, met5 grid only | sign-off routing, floorplan check |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.052% | 0.037% at 79.5 MHz, 0.038% at 82.5 MHz, fed over the met5 pins | sign-off ir |
| Clocks | uncertainty 3% setup, 50 ps hold; clock-pin slew at most 150 ps at tt | skew 0.317 ns, slew 115 ps | skew 0.377 ns, slew 121 ps at tt | sign-off clocks |
| DRC, LVS, antennas | clean | clean | 0 DRC markers, LVS clean, 0 antenna violations, 0 router markers | sign-off decks and routing |
| Coverage and mutants | 90% lines and branches | 99.3% and 97.7%; mutants 93%, 80% | 99.3% lines, 97.6% branches; mutants 93% and 75% (control) | sign-off coverage and mutants |

The workload power is that of the testbench's workload run (4,833 symbols
in 24 bursts) on the routed netlist with extracted parasitics at
tt_025C_1v80, with 6 mW added for each SRAM. Its breakdown by group and
module, before and after, is in `runs/power.rst`: the SRAM clocks gave
24.3 mW back, the register gates 3.6 mW.

## Status

Both revisions are signed off and released as 1.1. At the release bars,
`signoff run signoff/nleq.toml --release` gave SIGNOFF PASS on the 79.5 MHz
base (30 checks passed; frozen, rebuilt, levels and faults not
applicable), and `signoff run signoff/nleq_eco.toml --release` gave SIGNOFF
PASS on the 82.5 MHz revision (31 checks passed, frozen among them:
3 resized instances of the 1,500 allowed, none added or moved, clock tree,
pins, outline, met5 and via4 unchanged). `signoff/pending` is empty. The
project's own checks pass on the same build: the floorplan check
(utilization, outline, channels, pin sides and order, macro orientation,
eight chains, routing layers), the scan shift simulation through all eight
chains of both revisions' final netlists, the four-state reset check of the
RTL and the synthesized netlist, equivalence of the placed netlist with the
RTL, the ECO change count, the comparison of the 82.5 MHz grid with the
base, the stand-alone check of both revisions' hand-off constraints, the
read-back of the hand-off LEF and Liberty at a two-copy top, and the power
breakdown. Each of these checks is seen to fail on a bad input in
`tests/cases/`.

The RTL was frozen at commit 33859ba for release 1.0, and changed once for
release 1.1 at commit e7ac0fd, for the reason that the power breakdown
gives (Specification, section 12). The outline is unchanged (die area
4,910,484.5 um2, the locked goal of at most 4,910,485 um2). The change was
reviewed before it was made, and the four findings and their fixes are in
`doc/design_review.rst`, section 3. The locked testbench and reference
model pass unchanged on every run. The block is flat, so there is no timing
across a hierarchy to run.

The 82.5 MHz revision is a late change, so it has its own sign-off
configuration (`signoff/nleq_eco.toml`) and its own limits file
(`signoff/nleq_eco.limits.toml`), which is the project's. It holds the same
limits as the locked file of the base, with the clock periods at 12.1212 ns
(`clk`) and 24.2424 ns (`axi_clk`), setup uncertainty at 3% of each period
rounded up to 0.1 ps, and the port budgets as the same percentages of the
period. Corners, routing layers, IR drop, macro power and the outline goal
are copied unchanged. Its power goal is derived from the base's: the
macros' fixed 48 mW stays, and the other 47.0 mW of the 95.0 mW scale with
frequency, 47.0 x 82.5 / 79.5 = 48.8 mW, so the goal is 96.8 mW. Its
`[frozen]` table holds the clock tree, placement, pins, pin order, outline
and logic of the base, and the met5 and via4 layers, which carry only the
grid. `make eco-grid` compares the rest of the grid with the base.

Open items and known weaknesses:

- Port 1 of each SRAM takes port 0's gated clock, because a tied clock pin
  fails the sign-off's constrained check. The tree builder balances that
  second pin on the far side of each macro with the registers: the `clk`
  trunk grew from 155 to 309 buffers against a trial with the pin tied, and
  the mean `clk` arrival at ss_100C_1v60 rose from 3.03 to 3.56 ns in the
  flow (`runs/power.rst`, section 6). That is not fixed in this release.
- Hold slack at ff_n40C_1v95 is +0.064 ns, under the 0.15 ns margin that
  the flow aims for and below release 1.0's +0.094 ns; the limit is met.
- The review of the clock gating could not check whether the SRAM macro
  tolerates its clock parked low while its input register holds a select
  from the last access. The behavioural model and Liberty view do not
  describe it.
- Scan test can write any SRAM bank, so the kernel banks must be loaded
  again through the window after a scan test.
- `designs/nleq_eco.json` repeats `design.json` with the 82.5 MHz clock
  periods, and must be changed with it.
- Static IR drop is computed with the block fed over all 57 met5 pin shapes
  of each rail, as the chip's grid feeds it. The chip's own drop to those
  pins comes on top and is not known here.
- The SRAMs have typical timing views only, so every path through them is an
  estimate with a 10% derate. Their power is the 6 mW a macro that the
  specification gives, added to what their Liberty states.
- Seven mutants of the sign-off's draw survive, none in the new gating
  logic. The capture register's read flag stuck at 1 (its gate always open)
  changes no output, because the gated macro holds its read data between
  reads; a port-level test cannot see it. The others are those of release
  1.0 and an unreset phase flag of the burst buffer that a new draw reached.
- The sign-off's RTL comparison proves all but 619 of 13,789 points; the
  kernel accumulator bits rest on 20,000 random cycles.
- The RTL's assertions are disabled by the internal reset, so a
  random-start RTL simulation fires them before the reset acts. Netlists
  carry no assertions, and gate-level runs pass from random starts.
- The reference model was run against the RTL at `CUBIC_TERMS` = 6 only.
- The locked planned size is 76,000 cells, twice the "about 38,000 cells" of
  the requirements; the design has 36,331 synthesized cells.
- The hand-off Liberty models carry no derate on their clock-to-output arcs,
  no reset budgets and no shift mode, and the abstract LEF obstructs met5.
  The integration notes say what the chip must add. No router has connected
  a top to the block's pins, and the hand-off SDC and models were read only
  by the layout tool's timing engine.

Tools are named and their versions given in `tools/README.rst`.

## Release 1.1

Release 1.1 is commit 38c2f51. From a clean checkout of that commit with
an empty build folder, `make signoff` rebuilt both revisions from the RTL
and passed the project's own checks and both sign-off runs. `make
release-runs` then ran both sign-off runs at the release bars on that build,
and both ended in SIGNOFF PASS with nothing open (`runs/release.rst`). Later
commits change documents and run records only.

Signed off are the 79.5 MHz base and the 82.5 MHz revision made from it by
one ECO round, each with function, equivalence, crossings, timing in both
modes at every corner, electrical limits, placement, routing, antennas,
power grid, IR drop, power, DRC and LVS as the sign-off judges them.

`make handoff` writes the views of the base to `build/handoff/base/` and
those of the 82.5 MHz revision, taken from the last ECO round, to
`build/handoff/eco/`, each with a manifest of SHA-256 sums and the commit.
`make handoff-top` reads both revisions' LEF and Liberty back at a top with
two copies of the block and matches every port's slack to the block's own
timing within 10 ps (largest difference 5.5 ps, `runs/handoff.rst`).
`doc/integration.rst` says how to use the views, and what the chip's clock
tree must do with the block's two clock arrivals (section 8).

Open or estimated in this release:

- Every path through an SRAM is an estimate, since the SRAMs have typical
  timing views only (10% derate at every corner), and so is their power.
- The IR drop assumes that the chip feeds all met5 pin shapes of each rail.
- The clock tree cost of the gated `clk1` and the hold margin at
  ff_n40C_1v95, as listed under Status.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model (SystemVerilog package) |
| `tb/` | Self-checking testbench and macro simulation models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Layout stages (floorplan, placement, clock tree, routing, final) |
| `tools/` | Tool command lines, synthesis script and tool versions |
| `scripts/` | Own checks and utilities (views, pictures, floorplan check) |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs, run records and sign-off check lines |
| `eco/` | Timing ECO rounds of the 82.5 MHz revision |
| `designs/` | Design description of the 82.5 MHz revision |
| `tests/cases/` | Inputs of the project's own checks |

## Building and checking

The flow needs the installed synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD and KLayout for pictures and the
GDS merge, the sky130A PDK in `$PDK_ROOT`, and the sign-off command `signoff`,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command of CI) |
| `make sim` | Testbench runs on the RTL |
| `make place` | Synthesis, floorplan and placement |
| `make layout` | Through routing, GDS and the sign-off DEF |
| `make eco` | Timing ECO rounds of the 82.5 MHz revision on the routed base |
| `make eco-grid` | Power grid of the last ECO round against the base |
| `make handoff-top` | Hand-off LEF and Liberty of both revisions read back at a top with two copies of the block |
| `make power-breakdown` | Workload power of both sign-off runs by group and module, after `make signoff` |
| `make handoff` | Hand-off views of both revisions in `build/handoff/` (routed DEF and database, GDS, abstract LEF, Liberty and SPEF for each corner, netlist, stand-alone SDC of both modes, manifest) |
| `make signoff` | Full rebuild from a clean checkout, ECO included, own checks, hand-off views and their read-back, sign-off of both revisions and their power breakdown |
| `make release-runs` | Both sign-off runs at the release bars (`--release`) on the build that `make signoff` left |
