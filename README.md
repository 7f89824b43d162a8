# Sheepberry-NLEQ

Sheepberry-NLEQ (`nleq`) is a multi-channel third-order Volterra equalizer for
16APSK and 32APSK bursts in a satellite hub receiver, hardened flat in sky130
(`sky130_fd_sc_hd`) with eight SRAM macros. It takes symbol-spaced bursts of
10-bit I/Q on a valid/ready link, equalizes them with five linear and six
cubic complex taps adapted by a sign-power LMS on pilots and decisions, keeps
one coefficient set per terminal in SRAM, and sends 12-bit I/Q with the same
tags at one symbol every two core cycles.

![Routed layout of the base, drawn by `make doc-image`](doc/images/nleq_layout.png)

## Targets and results

The table gives each target of the specification against the measured
result. Every figure comes from the release runs of release 1.0 at commit
ddbb239: `signoff run signoff/nleq.toml --release` on the 79.5 MHz base and
`signoff run signoff/nleq_eco.toml --release` on ECO round 1 of that base
(`make eco`, recorded in `runs/eco.rst`), both on the build that
`make signoff` made from a clean checkout. Both gave SIGNOFF PASS, and
their check lines are in `runs/signoff/`. The base layout is byte-identical
to the one first signed off at commit c453bfc.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock, base | 79.5 MHz (12.5786 ns) at ss_100C_1v60, 5% OCV | setup +0.551 ns, hold +0.094 ns (ff_n40C_1v95) | sign-off, base |
| Main clock, late change | 82.5 MHz (12.1212 ns) | setup +0.125 ns, hold +0.094 ns (ff_n40C_1v95) | sign-off, `nleq_eco` |
| ECO budget | at most 1,500 instances, moves up to 20 um | 8 resized, 0 added, 0 moved | `make eco`, round 1 |
| Throughput | one symbol per two cycles (figure at most 200) | 200 | testbench workload run |
| Adaptation loop | at most 8 cycles regressor to coefficient | 7 | specification, section 4.7 |
| Size | about 38,000 cells | 36,361 synthesized (36,085 logic cells) at `CUBIC_TERMS` = 6 | sign-off size |
| Outline | 2:1 rectangle at 45% utilization, die area at most 4,910,485 um2 | die 3,123.40 x 1,572.16 um (4,910,484.5 um2), core 3,103.16 x 1,550.40 um (2.00:1); 45.1% placed, 46.5% final | floorplan check, sign-off placement |
| Pins | buses on the north edge in spine order, control on the west | order and sides as specified | floorplan check |
| Routing layers | signals on met1 to met4 | met1 to met4, met5 grid only | sign-off routing, floorplan check |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.052% (0.93 mV) at 79.5 MHz, 0.053% at 82.5 MHz, fed over the met5 pins | sign-off ir |
| Power (workload) | reported | 118.2 mW at 79.5 MHz, 75.2 mW of it SRAM at 6 mW each plus Liberty; 120.8 mW at 82.5 MHz | sign-off power |
| Clocks | uncertainty 3% setup, 50 ps hold | clock skew 0.317 ns, clock-pin slew 115 ps at tt | sign-off clocks |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna violations, 0 router markers | sign-off decks and routing |
| Coverage and mutants | 90% lines and branches | 99.3% lines, 97.7% branches; mutants 93% and 80% (control) | sign-off coverage and mutants |

## Status

Both revisions are signed off and released as 1.0 (see below). At the
release bars, `signoff run signoff/nleq.toml --release` gave SIGNOFF PASS
on the 79.5 MHz base (30 checks passed; frozen, rebuilt, levels and faults
not applicable), and `signoff run signoff/nleq_eco.toml --release` gave
SIGNOFF PASS on the 82.5 MHz revision (31 checks passed, frozen among them:
8 resized instances of the 1,500 allowed, none added or moved, clock tree,
pins, outline, met5 and via4 unchanged). `signoff/pending` is empty.
The project's own checks pass on the same build: the floorplan check
(utilization, outline, channels, pin sides and order, macro orientation,
eight chains, routing layers), the scan shift simulation through all eight
chains of both revisions' final netlists, the four-state reset check of the
RTL and the synthesized netlist, equivalence of the placed netlist with the
RTL, the ECO change count, the comparison of the 82.5 MHz grid with the
base, and the stand-alone check of both revisions' hand-off constraints.
Each of these checks is seen to fail on a bad input in `tests/cases/`.

The RTL is frozen at commit 33859ba, with the outline above (die area
4,910,484.5 um2, measured by the sign-off placement check of run 7 in
`runs/runs.rst`). The locked limits carry that outline as a goal of at most
4,910,485 um2. The block is flat, so there is no timing across a hierarchy
to run.

The 82.5 MHz revision is a late change, so it has its own sign-off
configuration (`signoff/nleq_eco.toml`) and its own limits file
(`signoff/nleq_eco.limits.toml`), which is the project's. It holds the same
limits as the locked file of the base, with the clock periods at 12.1212 ns
(`clk`) and 24.2424 ns (`axi_clk`), setup uncertainty at 3% of each period
rounded up to 0.1 ps, and the port budgets as the same percentages of the
period. Corners, routing layers, IR drop, macro power and goals, the outline
among them, are copied unchanged. The sign-off's lock check passes on it and
notes that its limits are its own. Its `[frozen]` table holds the clock
tree, placement, pins, pin order, outline and logic of the base, and the
met5 and via4 layers, which carry only the grid. `make eco-grid` compares
the rest of the grid (met1 rails, met4 straps and all their vias) of the
last ECO round with the base.

Open items and known weaknesses:

- `designs/nleq_eco.json` repeats `design.json` with the 82.5 MHz clock
  periods, and must be changed with it.
- Static IR drop is computed with the block fed over all 57 met5 pin shapes
  of each rail, as the chip's grid feeds it. The chip's own drop to those
  pins comes on top and is not known here.
- The SRAMs have typical timing views only, so every path through them is an
  estimate with a 10% derate. Their power is the 6 mW a macro that the
  specification gives, added to what their Liberty states.
- Utilization is 45.1% after placement and 46.5% in the final layout, because
  the clock tree and repair took more than the 8% allowance of the outline.
- Hold slack at ff_n40C_1v95 is +0.094 ns, under the 0.15 ns margin that the
  flow aims for; the router's hold repair pads only ends that miss it.
- Six mutants of the sign-off's draw survive. Five change no output in any
  reachable state (always-open capture and table clock gates, slot-phase
  gates whose enable is redundant, a test-mode early reset that no access can
  meet). One loads the AXI4-Lite read data register while the slave is idle,
  which changes `s_axi_rdata` only while no response is valid; neither the
  interface nor AXI4-Lite constrains that, so no test was added.
- The sign-off's RTL comparison proves all but 618 of 13,781 points; the
  kernel accumulator bits rest on 20,000 random cycles.
- The RTL's assertions are disabled by the internal reset, so a
  random-start RTL simulation fires them before the reset acts. Netlists
  carry no assertions, and gate-level runs pass from random starts.
- The reference model was run against the RTL at `CUBIC_TERMS` = 6 only.
- The locked planned size is 76,000 cells, twice the "about 38,000 cells" of
  the requirements; the design has 36,361 synthesized cells.
- The hand-off Liberty models and abstract LEF were not read back into a
  top-level session, and the hand-off SDC files were read back only by the
  layout tool's timing engine. The layout database can be read only by the
  layout tool, so other tools take the DEF.

Tools are named and their versions given in `tools/README.rst`.

## Release 1.0

Release 1.0 is commit ddbb239, and every figure of this README comes from
its runs (runs 9 to 12 in `runs/runs.rst`, recorded in `runs/release.rst`).
From a clean checkout of that commit with an empty build folder,
`make signoff` rebuilt both revisions from the RTL and passed the project's
own checks and both sign-off runs. `make release-runs` then ran
`signoff run signoff/nleq.toml --release` and
`signoff run signoff/nleq_eco.toml --release` on that build, and both ended
in SIGNOFF PASS with nothing open. Later commits change documents and run
records only.

Signed off are the 79.5 MHz base and the 82.5 MHz revision made from it by
one ECO round, each with function, equivalence, crossings, timing in both
modes at every corner, electrical limits, placement, routing, antennas,
power grid, IR drop, DRC and LVS as the sign-off judges them.

`make handoff` writes the views of the base to `build/handoff/base/` and
those of the 82.5 MHz revision, taken from the last ECO round, to
`build/handoff/eco/`. Each folder holds the routed DEF and layout database,
the GDS, the abstract LEF, the netlist, SPEF and a Liberty timing model for
each corner, plain SDC of the functional and shift modes, and a manifest
with the SHA-256 of every view and the commit it was built from. The SDC
files read alone give each revision's own periods and the flow's worst
slack (`runs/handoff.rst`). `doc/integration.rst` describes their use.

Open or estimated in this release:

- Every path through an SRAM is an estimate, since the SRAMs have typical
  timing views only (10% derate at every corner).
- The IR drop assumes that the chip feeds all met5 pin shapes of each rail.
- Six mutants survive, as listed under Status.
- Hold at ff_n40C_1v95 is +0.094 ns, under the flow's own 0.15 ns aim
  (the limit is met).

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
| `make handoff` | Hand-off views of both revisions in `build/handoff/` (routed DEF and database, GDS, abstract LEF, Liberty and SPEF for each corner, netlist, stand-alone SDC of both modes, manifest) |
| `make signoff` | Full rebuild from a clean checkout, ECO included, own checks, hand-off views and sign-off of both revisions |
| `make release-runs` | Both sign-off runs at the release bars (`--release`) on the build that `make signoff` left |
