# Sheepberry-NLEQ

Sheepberry-NLEQ (`nleq`) is a third-order Volterra equalizer for 16APSK and
32APSK bursts in a satellite hub receiver, hardened flat in sky130
(`sky130_fd_sc_hd`). It equalizes symbol-spaced 10-bit I/Q bursts with five
linear and six cubic complex taps, adapted by a sign-power LMS, keeps one
coefficient set per terminal in SRAM and sends 12-bit I/Q at one symbol every
two cycles. Release 4.2 holds four databases, all laid out from the same
`rtl/`. `nleq` is the base at 79.5 MHz with eight SRAM macros, and
`nleq_eco` is the same layout at 82.5 MHz after a timing ECO round.
`nleq_c10` is the derivative with `CUBIC_TERMS` = 10 and ten SRAM macros at
82.5 MHz, and `nleq_f90` is the speed grade, the same 6-term RTL at
90.0 MHz on the stepping's outline, pins and met5 grid.

<img src="doc/images/nleq_layout.png" width="480" alt="Routed nleq base">

*Routed `nleq` base of release 4.2, drawn by `make doc-image`: spare groups yellow, SRAM port 1 clock cells cyan.*

## 1. Targets and results

Sign-off figures are those of the sign-off runs of the build of record
(runs 157 to 160, commit a55ba26), which the release runs 161 to 164 repeat.
The project's own figures come from the same build.

| Figure | Target | `nleq` (run 157) | `nleq_eco` (run 158) | `nleq_c10` (run 159) | `nleq_f90` (run 160) | Source |
|---|---|---|---|---|---|---|
| `clk` period | per database | 12.5786 ns | 12.1212 ns | 12.1212 ns | 11.1111 ns | sign-off |
| Setup WNS, ss_100C_1v60, 5% OCV | 0 or more | +0.764 ns | +0.321 ns | +0.401 ns | +0.479 ns | sign-off |
| Hold WNS, ff_n40C_1v95 | 0 or more | +0.056 ns | +0.056 ns | +0.066 ns | +0.072 ns | sign-off |
| Workload power, tt_025C_1v80 | 95.0, 96.8, none, 100.0 mW | 87.7 mW | 89.2 mW | 112.5 mW | 94.1 mW | sign-off |
| Die (um) | frozen outline | 3,123.40 x 1,572.16 | the same | 3,432.98 x 1,735.36 | the same as `nleq` | sign-off goals, frozen |
| Utilization (macros, standard cells and taps over the core, with the routed cell area) | 45%; ceilings 46.50, 46.50, 47.22 and 47.15% | 46.39%, over 45%, under 46.50% | 46.39%, over 45%, under 46.50% | 47.18%, over 45%, under 47.22% | 47.02%, over 45%, under 47.15% | floorplan check, equal to the sign-off's figure |
| Static IR drop | 3% per rail | 0.034% | 0.034% | 0.034% | 0.035% | sign-off |
| Mean `clk` arrival, ss_100C_1v60 | 3.15 ns (none for `nleq_c10`) | 3.021 ns | 3.021 ns | 3.507 ns | 2.920 ns | sign-off, clock tree limits |
| `clk` trunk buffers | 180 at most | 52 | 52 | 139 | 127 | clock tree count and limits |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| Scan chains, `clk` within one flop, no spare flop | 8 chains | 581 to 580, `axi_clk` 354 | as `nleq` | 693 to 692, `axi_clk` 354 | 581 to 580, `axi_clk` 354 | floorplan check |
| Synthesized cells of the locked plan | about 38,000 (46,000) | 35,885 of 76,000 | 35,885 of 76,000 | 43,715 of 92,000 | 38,304 of 76,000 | sign-off size |
| Bench, coverage, equivalence, RTL | pass | pass | pass | pass | pass | sign-off |
| Control mutants, locked testbench alone | 70% at a release | 75% | 75% | 70% | 75% | release runs 161 to 164 |
| Adaptation loop | 8 cycles at most | 7 | 7 | 7 | 7 | loop length monitor |
| Burst tail: ended burst out and written back during the next burst's pause | every case | pass | pass | pass (10 terms) | pass (90 MHz) | burst tail bench |
| Hand-off models at a two-copy top | 10 ps | 7.8 ps | 7.8 ps | 7.5 ps | 6.1 ps | hand-off check |

Power is that of the testbench's workload run with 6 mW added for each
SRAM, against the specification for `nleq` and `nleq_eco` and the locked
limit for `nleq_f90`. The cell target in parentheses is the derivative's.
Each utilization ceiling is the figure given for the listed miss against the
requirement's 45%, which a later layout may not pass.

## 2. Status

Release 4.2 lays all four databases out again from the same `rtl/`, with
new clock trees (Specification, section 8.1), area recovery after the tree
and, for the derivative and the speed grade, synthesis at the highest
effort. Every figure that release 4.1 had lost meets its limit: the base's
mean `clk` arrival, the trunk buffers of all four trees, each database's
utilization ceiling and the speed grade's hand-off read-back. The locked
testbench now holds the open-burst case that release 4.1's derivative missed
at the release bars. One `make signoff SIGNOFF_FLAGS=--record` of commit
a55ba26 from a clean checkout and an empty build folder (86.5 minutes) built
the four databases, ran every own check, the loop monitor and the four
sign-off runs, which gave SIGNOFF PASS on all four (runs 157 to 160) and
wrote their figures into `runs/signoff.csv`, and ended with exit 0 ("every
step passed"). `make release-runs` on the same build (54.7 minutes), with the recorded
`runs/signoff.csv` in place and nothing in `signoff/pending`, gave SIGNOFF
PASS at the release bars on all four databases (runs 161 to 164), every
figure equal to runs 157 to 160 but the simulation time. CI passed its 9
steps at f9bf7c1, whose build inputs are a55ba26's, from a fresh clone and an
empty home in 6.1 minutes. The records are in the run records,
release 4.2.

Open items and known weaknesses:

- Utilization is over the 45% requirement on all four databases, because
  the outline has been frozen since release 1.3. It is a listed miss, held
  under each database's ceiling by the floorplan check.
- The tree builder's result moves with every setting and placement by more
  than the settings' own effect, so each database's clock tree settings come
  from its own trials (run records, release 4.2, section 3). A later
  placement may miss a limit with them, which the clock tree, floorplan and
  hand-off checks would show (design review, section 12, C8).
- The hand-off models differ from the block by up to 7.8 ps at the two-copy
  top. Their clock-to-output tables hold three slew points, which alone
  account for about 3 ps on every `clk` output (design review, section 12,
  C7).
- The derivative's routed driver ECO (`flow/route_eco.tcl`) stays in its
  flow and finds no driver to size on this layout.
- The stages and ECO rounds of the base, the revision and the derivative
  time on the router's own extraction, which reads setup below the sign-off
  and read one net's slew 6% under it. The speed grade's routed layout is
  timed on the hand-off extraction, but its stages before routing time on
  estimates.
- A burst that has issued its last symbol can still wait in the loop for
  output credit while `out_ready` is low (design review, section 11, T2).
- The scan exit case against release 2.0's wrappers, the metal-only change
  of release 2.1 and its mask list, and the layout identity check against
  release 2.0 are not part of `make signoff`, since no database is built
  from release 2.0 any more. Their scripts and patches stay in `eco/`,
  `scripts/` and `tests/cases/` and run at commit 93aec87.
- Capture cycles after a core reset pulse in a scan test are not held
  (Specification, section 8.3), to avoid keeping a power-up 1 of
  `scan_seen`. A reset with the clocks stopped leaves the banks held until a
  core reset is clocked.
- No ATPG was run, so the scan coverage of the select logic rests on a
  netlist trace and simulations. The equivalence and RTL checks hold
  `scan_en` and `test_mode` low.
- No logic spare is used, and the release 2.0 spare trial stays a record
  outside `make signoff`.
- The sign-off's mutant check leaves survivors on every database because its
  benches see only the ports. The survivor and rest benches kill them but run
  only in `make signoff`; the burst tail bench runs in CI too.
- SRAM timing, power and IR drop rest on typical-only views, and the
  macro's output hold is taken as 1 ns from its Verilog model.
- The sign-off checked no density, treated the SRAMs as black boxes in DRC
  and LVS, and left glitch power out.
- The hand-off models leave `scan_en` and `test_mode` untimed and check no
  hold or removal on the resets. The chip's met5 grid was checked as shapes
  over two copies, and no top was routed.
- The documents give no input-to-output latency or window response time, so
  the burst tail bench derives its bounds from several sections.
- The locked plan of 76,000 cells is twice the requirement's 38,000.
- The speed grade's eighth loop cycle is unused, and the loop monitor ties
  the written data to the symbol only through coefficient 0.
- The constraints set no slew limit on clock paths, and only the sign-off's
  0.75 ns limit and its 150 ps at typical on clock pins hold them.
- In `nleq_c10` the multiply-accumulate adder has five levels where the plan
  expected four.

## 3. Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | ddbb239 | 79.5 MHz base and 82.5 MHz revision, 118.2 and 120.8 mW |
| 1.1 | 38c2f51 | SRAM ports and rare registers clocked only when used, 87.4 and 88.9 mW |
| 1.2 | 3c6eb11 | Every SRAM rests deselected, as a functional ECO, 88.0 and 89.5 mW |
| 1.3 | 6f2a4ab | Hand-off views completed on release 1.2's layouts |
| 2.0 | 57617a7 | New base on every layer, own SRAM port 1 gate, 74 spare groups, 86.7 and 88.1 mW |
| 2.1 | b2239f5 | Macros held after a scan test until a clocked core reset, as a metal-only change |
| 3.0 | 7f74197 | Release 2.1 unchanged, plus the derivative `nleq_c10` at 82.5 MHz |
| 3.1 | 4951db2 | Same layouts, hand-off views written from the sign-off's parasitics |
| 4.0 | 8d23b1d | Same layouts, plus the speed grade `nleq_f90` at 90 MHz |
| 4.1 | f66af1c | A burst that has ended leaves and is written back whatever the next burst's source does; all four databases laid out again from `rtl/` |
| 4.2 | a55ba26 | New clock trees and area measures on all four databases; the clock tree, utilization and hand-off limits met and checked on every database |

## 4. Building and checking

The flow needs the sky130A PDK in `$PDK_ROOT`, OpenROAD and KLayout, the
installed synthesis, layout, simulation and equivalence tools, and the
machine's sign-off command `signoff`. `tools/README.rst` names the tools,
their versions and the step each runs. A database is signed off only by a
`signoff` run that ends in SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | Landing checks (benches at 6 and 10 terms and 90 MHz, loop monitor, burst tail and spacing benches, placement, equivalence, early sign-off, floorplan) |
| `make sim` | Testbench runs on the RTL |
| `make place`, `make layout` | Synthesis to placement, then clock tree, routing, GDS and sign-off DEF |
| `make c10-layout`, `make f90-layout` | Layout of the derivative and of the speed grade |
| `make signoff` | Full release build of all four databases, their own checks, hand-off views and sign-off runs; every step runs, and it fails at the end naming those that failed |
| `make release-runs` | The four sign-off runs at the release bars, after `make signoff` |
| `make signoff-base` (`-eco`, `-c10`, `-f90`) | One sign-off run |
| `make c10-own-checks`, `make f90-own-checks` | Own checks of the derivative and of the speed grade |
| `make handoff`, `make handoff-signoff` | Hand-off views, then the views against the sign-off's extraction |
| `make loop-length` | Loop length monitor on every bench run of the three descriptions |
| `make tail-tests`, `make tail-cases`, `make spacing` | Burst tail bench at 4 to 10 terms and three clocks, its refusal cases, and the burst spacing table |
| `make clock-tree-count` | Trunk and leaf buffers of the `clk` tree (`c10-`, `f90-`) |
| `make clock-tree-limits` | Trunk buffers and mean arrival against their limits, after the sign-off runs (`c10-`, `f90-`) |
