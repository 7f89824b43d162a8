# Sheepberry-NLEQ

Sheepberry-NLEQ (`nleq`) is a third-order Volterra equalizer for 16APSK and
32APSK bursts in a satellite hub receiver, hardened flat in sky130
(`sky130_fd_sc_hd`). It equalizes symbol-spaced 10-bit I/Q bursts with five
linear and six cubic complex taps, adapted by a sign-power LMS, keeps one
coefficient set per terminal in SRAM and sends 12-bit I/Q at one symbol every
two cycles. Release 4.1 holds four databases, all laid out from the same
`rtl/`. `nleq` is the base at 79.5 MHz with eight SRAM macros, and
`nleq_eco` is the same layout at 82.5 MHz after a timing ECO round.
`nleq_c10` is the derivative with `CUBIC_TERMS` = 10 and ten SRAM macros at
82.5 MHz, and `nleq_f90` is the speed grade, the same 6-term RTL at
90.0 MHz on the stepping's outline, pins and met5 grid.

<img src="doc/images/nleq_layout.png" width="480" alt="Routed nleq base">

*Routed `nleq` base of release 4.1, drawn by `make doc-image`: spare groups yellow, SRAM port 1 clock cells cyan.*

## 1. Targets and results

Sign-off figures are those of the sign-off runs of the build of record
(runs 113 to 116, commit f66af1c), which the release runs 117 to 120 repeat.
The project's own figures come from the same build.

| Figure | Target | `nleq` (run 113) | `nleq_eco` (run 114) | `nleq_c10` (run 115) | `nleq_f90` (run 116) | Source |
|---|---|---|---|---|---|---|
| `clk` period | per database | 12.5786 ns | 12.1212 ns | 12.1212 ns | 11.1111 ns | sign-off |
| Setup WNS, ss_100C_1v60, 5% OCV | 0 or more | +0.773 ns | +0.329 ns | +0.519 ns | +0.501 ns | sign-off |
| Hold WNS, ff_n40C_1v95 | 0 or more | +0.057 ns | +0.057 ns | +0.028 ns | +0.079 ns | sign-off |
| Workload power, tt_025C_1v80 | 95.0, 96.8, none, 100.0 mW | 86.9 mW | 88.3 mW | 111.9 mW | 95.1 mW | sign-off |
| Die (um) | frozen outline | 3,123.40 x 1,572.16 | the same | 3,432.98 x 1,735.36 | the same as `nleq` | sign-off goals, frozen |
| Utilization (macros, standard cells and taps over the core, with the routed cell area) | 45% | 46.48%, over | 46.48%, over | 47.43%, over | 47.29%, over | floorplan check, equal to the sign-off's figure |
| Static IR drop | 3% per rail | 0.034% | 0.034% | 0.034% | 0.035% | sign-off |
| Mean `clk` arrival, ss_100C_1v60 | 3.15 ns (none for `nleq_c10`) | 3.848 ns, over | 3.848 ns, over | 3.959 ns | 3.008 ns | sign-off |
| `clk` trunk buffers | 180 at most | 171 | not counted | 327, over | 194, over | clock tree count |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| Scan chains, `clk` within one flop, no spare flop | 8 chains | 581 to 580, `axi_clk` 354 | as `nleq` | 693 to 692, `axi_clk` 354 | 581 to 580, `axi_clk` 354 | floorplan check |
| Synthesized cells of the locked plan | about 38,000 (46,000) | 35,885 of 76,000 | 35,885 of 76,000 | 45,697 of 92,000 | 40,448 of 76,000 | sign-off size |
| Bench, coverage, equivalence, RTL | pass | pass | pass | pass | pass | sign-off |
| Control mutants, locked testbench alone | 70% at a release | 70% | 70% | 65%, under | 70% | release runs 117 to 120 |
| Adaptation loop | 8 cycles at most | 7 | 7 | 7 | 7 | loop length monitor |
| Burst tail: ended burst out and written back during the next burst's pause | every case | pass | pass | pass (10 terms) | pass (90 MHz) | burst tail bench |
| Hand-off models at a two-copy top | 10 ps | 9.8 ps | 9.8 ps | 8.5 ps | 10.3 ps, over | hand-off check |

Power is that of the testbench's workload run with 6 mW added for each
SRAM, against the specification for `nleq` and `nleq_eco` and the locked
limit for `nleq_f90`. The cell target in parentheses is the derivative's.

## 2. Status

Release 4.1 mends the burst tail (Specification, section 2.2) in every
database and lays all four out again from `rtl/`. One `make signoff` of
commit f66af1c from a clean checkout and an empty build folder (79.3
minutes) built them, ran every own check and the four sign-off runs, which
gave SIGNOFF PASS on all four (runs 113 to 116), and ended with exit 2,
naming three steps with listed misses below: the speed grade's hand-off
read-back (10.3 ps) in its own checks and against the sign-off, and its
tree's trunk buffers. `make release-runs` on the same build (53.0 minutes)
gave SIGNOFF PASS at the release bars on `nleq`, `nleq_eco` and `nleq_f90`
with nothing in `signoff/pending` (runs 117, 118 and 120), and SIGNOFF FAIL
on `nleq_c10`, whose only failed item is the control mutants (run 119). CI
passed its 9 steps at 6b4044c, whose build inputs are f66af1c's, from a
fresh clone and an empty home in 9.6 minutes. The records are in the run
records, burst tail.

Open items and known weaknesses:

- `nleq_c10` keeps 13 of 20 control mutants by the locked testbench alone
  (65%), under the release bar of 70%, so its release run fails that item.
  The new survivor is the first symbol's wait with its loop term stuck at 1,
  which changes only timing. The locked testbench passes release 4.0's RTL
  and cannot see it; the burst tail bench refuses it and counts outside a
  release (run records, burst tail, section 4).
- The speed grade's hand-off models read back 10.3 ps from its block at the
  two-copy top, over the check's 10 ps, on the clock-to-output arcs of `clk`
  at ss_100C_1v60, the model pessimistic. `make f90-own-checks` and `make
  handoff-signoff` fail on it, and `make signoff` runs the rest and then
  fails naming them. The grid check that make skips behind it passed when
  run after the build.
- The trees of the new layouts came out later and larger than release 4.0's
  (run records, burst tail, section 5). The base's mean `clk` arrival is
  3.848 ns against 3.15 ns, the speed grade's tree has 194 trunk buffers
  against 180, and the derivative's 327. Timing meets at every corner. The
  speed grade's clock gate copies bring its arrival under the limit and were
  not applied to the base.
- Utilization is over the 45% requirement on all four databases. It is a
  listed miss, reported and not fixed, because the outline has been frozen
  since release 1.3.
- The stages and ECO rounds of the base, the revision and the derivative
  time on the router's own extraction, which reads setup below the sign-off
  and read one net's slew 6% under it (the derivative's routed driver ECO
  covers the nets into the macros). The speed grade's routed layout is timed on the
  hand-off extraction, but its stages before routing time on estimates.
- A burst that has issued its last symbol can still wait in the loop for
  output credit while `out_ready` is low (design review, section 11, T2).
- The scan exit case against release 2.0's wrappers, the metal-only change
  of release 2.1 and its mask list, and the layout identity check against
  release 2.0 are no longer part of `make signoff`, since no database is
  built from release 2.0 any more. Their scripts and patches stay in `eco/`,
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
  0.75 ns limit holds them.
- In `nleq_c10` the multiply-accumulate adder has five levels where the plan
  expected four, and its worst hold, +0.028 ns, is the smallest of the four.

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
