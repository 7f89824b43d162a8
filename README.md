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
result. Base figures come from `signoff run signoff/nleq.toml --record` at
commit e9cce10 (the layout is byte-identical to the one first signed off at
commit c453bfc), and the 82.5 MHz figures from
`signoff run signoff/nleq_eco.toml --record` on ECO round 1 of that base
(`make eco`, recorded in `runs/eco.rst`). Both gave SIGNOFF PASS; their
check lines are in `runs/signoff/`. Later commits change documents, the
hand-off target and `make signoff` only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock, base | 79.5 MHz (12.5786 ns) at ss_100C_1v60, 5% OCV | setup +0.551 ns, hold +0.094 ns (ff_n40C_1v95) | sign-off, base |
| Main clock, late change | 82.5 MHz (12.1212 ns) | setup +0.125 ns, hold +0.094 ns (ff_n40C_1v95) | sign-off, `nleq_eco` |
| ECO budget | at most 1,500 instances, moves up to 20 um | 8 resized, 0 added, 0 moved | `make eco`, round 1 |
| Throughput | one symbol per two cycles (figure at most 200) | 200 | testbench workload run |
| Adaptation loop | at most 8 cycles regressor to coefficient | 7 | specification, section 4.7 |
| Size | about 38,000 cells | 36,361 synthesized (36,085 logic cells) at `CUBIC_TERMS` = 6 | sign-off size |
| Outline | 2:1 rectangle at 45% utilization | die 3,123.40 x 1,572.16 um, core 3,103.16 x 1,550.40 um (2.00:1); 45.1% placed, 46.5% final | floorplan check, sign-off placement |
| Pins | buses on the north edge in spine order, control on the west | order and sides as specified | floorplan check |
| Routing layers | signals on met1 to met4 | met1 to met4, met5 grid only | sign-off routing, floorplan check |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.05% (0.93 mV), fed over the met5 pins | sign-off ir |
| Power (workload) | reported | 118.2 mW, 75.2 mW of it SRAM at 6 mW each plus Liberty | sign-off power |
| Clocks | uncertainty 3% setup, 50 ps hold | clock skew 0.317 ns, clock-pin slew 115 ps at tt | sign-off clocks |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna violations, 0 router markers | sign-off decks and routing |
| Coverage and mutants | 90% lines and branches | 99.3% lines, 97.2% branches; mutants 93% and 80% (control) | sign-off coverage and mutants |

## Status

Both revisions are signed off. `signoff run signoff/nleq.toml` gave SIGNOFF
PASS on the 79.5 MHz base (29 checks passed; frozen, rebuilt, levels and
faults not applicable), and `signoff run signoff/nleq_eco.toml` gave SIGNOFF
PASS on the 82.5 MHz revision (30 checks passed, frozen among them: 8
resized instances of the 1,500 allowed, none added or moved, clock tree,
macros, pins, outline and grid unchanged).
The project's own checks pass on the same layout: the floorplan
check (utilization, outline, channels, pin sides and order, macro
orientation, eight chains, routing layers), the scan shift simulation
through all eight chains of the final netlist, the four-state reset check of
the RTL and the synthesized netlist, and equivalence of the placed netlist
with the RTL.

The RTL is frozen at commit 33859ba, with the outline above (die area
4,910,484.5 um2, measured by the sign-off placement check of run 7 in
`runs/runs.rst`). The block is
flat, so there is no timing across a hierarchy to run.

Open items and known weaknesses:

- The 82.5 MHz limits (`signoff/nleq_eco.limits.toml`) restate the locked
  limits at 12.1212 ns and are not locked yet. The sign-off's lock check
  passes on the revision with a note that its limits are its own.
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

Tools are named and their versions given in `tools/README.rst`.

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
| `make handoff` | Hand-off views of both revisions in `build/handoff/` (GDS, abstract LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make signoff` | Full rebuild from a clean checkout, ECO included, own checks and sign-off of both revisions |
