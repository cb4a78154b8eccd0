# Denebola-STR

Denebola-STR (`str_channel`) is the symbol timing recovery of one receive
channel of a 100G DMT optical access OLT, in ASAP7 at 1.1 GHz. It finds the
symbol boundary of the PHY's 17.6 GS/s sample stream with a training
correlator, cuts each 544-sample symbol to its 512-sample FFT window, holds
the 256 returned tones while a pilot estimator on a quarter-rate clock
measures the sampling drift, and sends the tones to the equalizer rotated by
the predicted linear phase. When the drift passes one sample the window slips
by one sample and the rotation steps back on the same symbol. The block runs
on clk_core with on-block clk_half and clk_qtr dividers and a scan clock, and
holds nine SRAMs.

![routed layout](runs/layout.png)

The picture is the routed block of run release-1: the CORDIC lanes in the
upper half under the equalizer pins, the correlator in the lower half over
the PHY pins, the sample buffer macros at the lower east edge and the tone
hold and phase macros at the upper east edge.

**Release 1.1, signed off at str_channel and str_channel_eco.** Release 1.1
is the layout of release 1.0.1 with a functional ECO: a LOOP_RESTART that
meets an earlier one, the restart after a lock or a slip in flight now waits
and then acts, so that software can write it at any time (`doc/eco.rst`).
The release's RTL and scripts are unchanged, and `make` still builds the
release 1.0.1 database from them. The ECO's RTL, model, testbench and
document changes are the patch `eco/loop_restart.patch`, and the ECO stages
copy the changed cones into the release's final database.

Run release-1.1b is `make signoff` from an empty build folder. The release's
stages ran on commit `e175d26` and its sign-off parts on commit `1bce286`,
whose stage keys are the same, and they ended `SIGNOFF PASS`
for str_channel (28 passed) with every project script passing and every
figure equal to release-1.0.1's. The ECO's stages ran beside them, and the
ECO's part (`make eco-signoff`) was resumed from its last repair step on
commit `270c4ef`, which changes only records and the trace script. It ended
`SIGNOFF PASS` for str_channel_eco (29 passed, the rest not applicable), and
every project script passed on the ECO layout. `signoff run
signoff/str_channel_eco.toml --release` on the same build and commit, with
the locked limits compared, ended `SIGNOFF PASS` (30 passed). Every figure
below is from release-1.1b, and each equals release-1.1's. The picture is of release-1.
The ECO moves no cell of it.

After release-1.1b the patch gained a REACQUIRE in the reference model's
chain, with seven model checks (commit `fc41137`). Only the model and its
check changed, and the patch's RTL hunks are unchanged, so no stage key and
no signed-off figure depends on it. Its model check (55 checks) passed on
the patched copy, and the bench and gate-level runs were not repeated. They
read the committed cases in `tests/cases/`, which the patched model's
`model/make_cases.py` writes again byte for byte.

**Release 1.2, the 1.2 GHz grade `str_channel_1200`, is not signed off
yet.** It has release 1.1's function and is laid out again at 833 ps in the
release's outline with the release's pins (`doc/speed_grade.rst`). Its
constraints, sign-off configuration, flow settings, CI checks and the
comparison of its abstract with the release's are in place, and its first
run from an empty build folder (run grade-1, stages on commit `b49f84a`)
reached detailed routing with 0 violations and -0.26 ps of setup at SS,
+3.4 ps after the first ECO step, within every clock limit. That run
stopped in the routed database's ECO steps, before the finish, the views
and the sign-off (runs/grade-1.rst). Release 1.1 is unchanged: its stage
keys are those of release-1.1b, so `make signoff` still builds and signs it
off as released.

RTL freeze: the RTL of run route-3 is frozen. Its block held 11,571 um2 of
standard cells and 2,434 um2 of macros, and the core is fixed from it at
203.904 x 127.44 um. The die adds 2.16 um east and west and 1.35 um north
and south (208.224 x 130.14 um, 1.6:1). One change was made after the
freeze, with its reason from route-5's report: the read offset of
`read_align` is held in four registers (runs/route-6.rst).

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 34 core cycles per symbol | 34 | signoff bench, release-1.1b |
| Testbench, RTL and gate level | every run passes | pass, 12 runs | signoff bench and gatesim, release-1.1b |
| Coverage | 90% lines and branches | 98.8% lines, 98.3% branches | signoff coverage, release-1.1b |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85%, 4 survivors listed below | signoff mutants, release-1.1b |
| Equivalence, RTL comparison, crossings | pass | pass | signoff, release-1.1b |
| Setup at SS, extracted | 0 ps | +1.8 ps (+7.1 ps in release-1.0.1) | signoff slack, release-1.1b |
| Hold at SS and FF, func and shift | 0 ps | +1.9 ps worst | signoff slack, release-1.1b |
| Setup uncertainty, hold uncertainty, OCV | 3%, 8 ps, 5% | in the SDC | signoff sdc, release-1.1b |
| Port budgets | 820 / 410 / 365 / 455 ps | in the SDC | signoff sdc, release-1.1b |
| PHY port transition at SS | at least 60 ps | 88.1 ps | make eco-signoff-phy, release-1.1b |
| Skew within each domain | 80 ps | 48.8 / 53.3 / 22.9 ps | make eco-signoff-clocks, release-1.1b |
| Skew at core to divided crossings | 80 ps | 56.8 ps worst | make eco-signoff-clocks, release-1.1b |
| Insertion delay at SS | 350 ps core, 420 ps divided | 320.7 / 353.3 / 352.8 ps | make eco-signoff-clocks, release-1.1b |
| Clock slew, clock checks | Liberty and signoff limits | pass | signoff clocks, release-1.1b |
| Slew, capacitance | Liberty limits | pass, no pin over | signoff electrical, release-1.1b |
| SLVT share | at most 35% of cells | 9.7% | make eco-signoff-floorplan, release-1.1b |
| Outline | 1.6:1, long edges south and north | core 203.904 x 127.44 um, die 208.224 x 130.14 um, both 1.600 | make eco-signoff-floorplan, release-1.1b |
| Utilization | 54% | 54.0% | make eco-signoff-floorplan, release-1.1b |
| Routing layers | M1 to M7, a third of M7 kept for the top | 33.4% of M7 tracks blocked | make eco-signoff-floorplan, release-1.1b |
| Static IR drop | 2.5% per rail | VDD 1.10%, VSS 1.06%, fed at the top's M8 crossings | signoff ir, release-1.1b |
| DRC, LVS | clean | pass (DRC on 59 of 294 windows) | signoff drc and lvs, release-1.1b |
| Power on the workload | none | 116.2 mW (macros estimated) | signoff power, release-1.1b |
| Cells | about 50,000 (an estimate) | 78,713 after synthesis | signoff size, release-1.1b |
| Divided clocks phase-aligned after reset | netlist simulation | pass | make clock-phase, release-1.1b |
| Scan shift through every chain | netlist simulation | pass, 24 chains | make scan-shift, release-1.1b |
| No control output unknown after reset | four-state simulation | pass | make four-state, release-1.1b |
| Timing models against the block's slack | within 0.5 ps at every timed port | within 0.01 ps, no arc missing, SS and FF | make views, release-1.1b |
| ECO: release layout kept | ports, pins, pin order, outline, placement and clock tree unchanged but for 20 swept gates and the new register | pass | signoff frozen, release-1.1b |
| ECO: cells added, removed, resized, moved | at most 90, 20, 40, 0 | 48, 20, 0, 0 | signoff goals, release-1.1b |
| ECO: nets routed again | at most 2,000 | 1,083 | signoff goals, release-1.1b |
| ECO: abstract | the release's LEF, byte for byte | identical | make eco-signoff-views, release-1.1b |

The cell count is against the first estimate of about 50,000 cells. The
block at full size with `CORR_WINDOW` at 128 maps to about 79,000, which
the specification now gives as the planned size with its split by unit.

## Tools

The project needs the installed `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which is
read in place.

## Test command

    make ci

This runs `signoff run signoff/str_channel.toml --only
lock,design,bench,coverage,mutants`; the model check (`tests/model_check.py`,
which must also fail on a perturbed case); the flow through global placement
with its gate (`make ci-flow`: an SDC name that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply stops it),
the floorplan and scan check on the placed database and its fault copies;
`signoff run --early` on the placed database; the PHY port transition
script with its fault case; and, for the 1.2 GHz grade (`make ci-grade`), its
synthesis and `signoff run signoff/str_channel_1200.toml --early` on that
netlist, which holds the grade's constraints to its locked limits. CI calls
it through `.ci/run` as `make -j3 ci`, so the function checks and the
grade's synthesis run beside the release's flow, and the checks of the
placed block run beside each other. The release's synthesis and global
placement (about 24 minutes at 7 threads) set CI's length.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make finish` (to GDS), `make check-floorplan`, `make picture`,
`make picture-final`, `make views`, and `make signoff`, which builds the
block from a clean checkout to GDS and runs `signoff run` and the project's
own checks (scan shift, four-state and clock-phase simulations on the final
netlist, the clock report, the floorplan check, the PHY transition check and
the hand-off views with their read-back checks), and then the same for the
ECO (`make eco-signoff`, with the stages listed under Release 1.1).
`make eco-bench` runs the model check and the bench on the patched copy, and
`make eco-bench-release` shows the patched bench failing on the released
RTL. `make eco-trace` reports one path through the release's layout and the
ECO's, each with its own extraction, with the load of every net on it. `tb/run.sh [test]` builds
the testbench with Verilator and runs one or all of its runs. Flow runs use
7 threads (`THREADS`). `build/` holds everything generated.

## Release 1.2: str_channel_1200 (not signed off)

The grade is built and signed off from a clean checkout by

    make signoff-1200 THREADS=7 SIGNOFF_THREADS=7

which runs the release's flow scripts with `GRADE=1200` into
`build/str_channel_1200`, then `signoff run signoff/str_channel_1200.toml`
beside the project's checks (scan shift, four-state and clock-phase
simulations, the clock report, the floorplan check, the PHY transition
check, the views) and `scripts/compare_abstract.py`, which compares the
grade's abstract with the release's committed one (`handoff/str_channel.lef`,
outline and every pin shape) and must fail on a copy with one pin moved.
`SIGNOFF_ARGS="--release --record"` makes that run the release run.

- `flow/grade_1200.tcl` holds the grade's settings, which `flow/grade.tcl`
  reads after the release's `setup.tcl` and `plan.tcl` in every stage: the
  constraints, synthesis at 765 ps and logic mapped to LVT and SLVT only.
- The grade synthesizes the patched RTL of release 1.1 (`make eco-copy`).
  Its design JSON (`make GRADE=1200 grade-json`) puts `clk_core` at
  0.83333 ns, so the bench and gate-level runs use `+period_ns=0.83333`.
- The grade's finish moves a tie cell that drives a pin over its slew limit
  to its loads before the fill (design review G-13), and its ECO stage
  times FF hold once more after the threshold swaps (G-2).
- `signoff/str_channel_1200.limits.toml` holds the locked limits, and the
  grade's constraints are `constraints/str_channel_1200.*.sdc`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bench at 833 ps | 34 core cycles per symbol, every run passes | 34, 16 of 16 | signoff bench on the grade's design JSON, commit `b49f84a` |
| Constraints against the locked limits | pass | sdc, constrained, exceptions pass on the grade's netlist | `make ci-grade` in the CI pre-check of commit `a749848` |
| Setup at SS | 0 ps | -0.26 ps routed, +3.4 ps after the first ECO step, -7.0 ps after the SS hold step; not signed off | grade-1 |
| Hold at FF and SS | 0 ps | +8.5 ps at FF after the FF hold step, +8.2 ps at SS after the SS hold step; not signed off | grade-1 |
| Skew within each domain, at crossings | 80 ps | 48.9 / 41.9 / 14.8 ps, crossings 70.2 ps worst, after the FF hold step | grade-1 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 314.7 / 342.1 / 354.2 ps, after the FF hold step | grade-1 |
| SLVT share | at most 35% of cells | 7.1% after routing | grade-1 |
| Utilization against the release's core | reported | 55% after routing | grade-1 |
| Outline and pins | the release's abstract | equal on a trial abstract of the placed grade | `make GRADE=1200 views` trial, grade-1 |
| Every other target | as for release 1.1 | not measured | none yet |

## Release 1.1

Release 1.1 is built from a clean checkout by `make signoff`, which builds
release 1.0.1 to GDS from its own files and signs it off, then applies the
ECO and signs that off:

    make signoff THREADS=7 SIGNOFF_THREADS=7

The ECO stages read only the release's final database, so they run beside
the release's sign-off parts, and the ECO's own `signoff run` goes beside the
project's checks of the ECO layout. Each stage, and each ECO repair step,
keeps a stamp named by the hash of its inputs, so a stopped run starts again
from the last step that ended.

The ECO's part alone, on a build that has reached the release's GDS, is
`make eco-signoff`. Its stages write into `build/eco/`:

| Stage | Target | Result |
| --- | --- | --- |
| Patched copy | `make eco-copy` | `build/eco/src`, and `build/eco/design.json` naming its files |
| Synthesis of the patched RTL | `make eco-synth` | `build/eco/synth/synth.v`, with the release's script |
| Logic | `make eco-logic` | the changed cones in the release's final database, placed and routed |
| Repair | `make eco-repair` | hold at FF and SS, setup at SS, hold at FF again |
| Finish | `make eco-finish` | fill, `build/eco/str_channel/final/str_channel.{odb,def,gds,spef}`, `final.v` |
| Sign-off | `make eco-signoff` | `signoff/str_channel_eco.toml`, the project's checks, and the views in `build/eco/str_channel/views/` |

The ECO changes the next state of seven registers and adds one
(`restart_due`): 42 gates and the register are copied in, 20 gates of the
old cones are swept, and 5 hold buffers are added. No release cell moves,
1,083 nets are routed again, and the ECO stages took 1 hour 50 minutes at 7
threads in release-1.1b. The method and its bounds are in `doc/eco.rst`, and
the records in `runs/release-1.1.rst` and `runs/release-1.1b.rst`.

The views are those of release 1.0.1 (below), written from the ECO layout.
The abstract is byte for byte the release's, so the four placements at the
chip top need no change. The Liberty models are written again and their
differences from release 1.0.1 are listed in
`build/eco/str_channel/views/reports/liberty_differences.txt`. Of the 3,352
tables in each view, 2,367 to 2,455 moved by more than 0.005 ps, by 4.7 ps
at most at SS and 3.7 ps at FF (the setup and hold constraints of
`phy_data[6]`), and none was added or lost. The largest shifts come from
coupling: a neighbour of the new cells that was routed again no longer runs
beside the last net of `phy_data[6]` for 27 um (runs/release-1.1b.rst). A
top must read the new views.

Changes from 1.0.1:

- A LOOP_RESTART that meets an earlier one, the restart after a lock or a
  slip in flight waits (RESTART_WAIT) and then acts, and a write during the
  wait joins it (the patched Interface chapter and design review, P-5 to
  P-9). Software no longer has to space restarts.
- The testbench adds `+test=double_restart` in place of `qtr_reset`, which it
  runs first. It passes on the patched RTL and fails on the released RTL
  (`make eco-bench-release`, runs/eco-bench-1.rst). It also runs a write in
  and beside the cycle a waiting restart acts, REACQUIRE and LOOP_RESTART in
  one write, pairs with a slip in flight, third writes and writes around
  the block reset (runs/eco-bench-2.rst, design review P-6, P-7 and P-10 to
  P-12).
- The Interface chapter bounds the lock drop after a REACQUIRE at four
  cycles, and says when a LOOP_RESTART written with or after it acts. The
  plan describes the estimator's own slip wait.
- Setup at SS is +1.8 ps, against +7.1 ps in release 1.0.1, on a path with
  no ECO cell. Two of its nets were routed again as neighbours of the new
  cells, and their longer wires cost it 15.5 ps (runs/release-1.1b.rst).
- The reference model's chain takes a REACQUIRE: the old lock's windows end,
  a new search starts at the fifth PHY word after the REACQUIRE, and the new lock
  starts a new estimator with no slip pending.

## Release 1.0.1

Release 1.0.1 is the layout of release 1.0 with new timing models. The views
are not committed. They are built again from a clean checkout of commit
`2d40e49`:

    git checkout 2d40e49
    make signoff THREADS=7 SIGNOFF_THREADS=7

`make signoff` builds the block to GDS (92 minutes at 7 threads in
release-1), runs the sign-off and the project's own checks, and ends with
`make views`, which writes into `build/str_channel/views/`. On a build that
has reached GDS, `make views` alone rewrites them in about 20
minutes (1,167 s in release-1.0.1).

| View | File |
| --- | --- |
| Layout with fill | `str_channel.gds` |
| Netlist, and the same with supplies and physical cells for LVS | `str_channel.v`, `str_channel.lvs.v` |
| Placed and routed layout | `str_channel.def` |
| Parasitics at SS and FF | `str_channel.ss.spef`, `str_channel.ff.spef` |
| Constraints for func and shift at SS and FF | `str_channel.MODE.CORNER.sdc` |
| Abstract with the M7 spine openings | `str_channel.lef` |
| Timing models of func at SS and FF, late and early | `str_channel.func.CORNER.late.lib`, `str_channel.func.CORNER.early.lib` |
| Timing and skew reports | `reports/` |

Each SDC stands alone, with the port delays as numbers, and is read back:
its slacks by clock group and interface must equal the source constraints'
within 0.5 ps. The abstract is read back, and must fail when its M7 cover is
left uncut. Placement, clocks, power hookup and scan are described for the
chip top in `doc/integration.rst`.

Changes from 1.0:

- The timing models are written from the block's derated flat timing at each
  corner. The late view gives the latest clock to output and the early view
  the earliest, every input has setup and hold against `clk_core`, the PHY
  inputs included (over two core cycles, as the integration notes give), and
  the derates and uncertainties are inside the arcs. The 1.0 models had no
  PHY arcs and no derates, and gave one clock to output, which was 8.5 to
  22.5 ps optimistic for hold at the top. `make views` now reads both views
  at a top and compares the setup and hold slack of every timed port with
  the block's own. It fails on a missing arc or a difference over 0.5 ps
  either way, and fails, as it must, on a view with one arc moved.
- The route stage and an ECO step with nothing to repair renamed the nets
  that bear an instance's name only after extraction, so two logs of 1.0 read
  SPEF without the parasitics of the macro clock buffer and scan enable
  isolation nets (1,001 STA-1652 warnings each). Every SPEF read of the flow
  and of the clock report now stops on any warning, and `make signoff` shows
  the clock report failing on a copy with the old names. The layout did not
  change: DEF and netlist are identical to release-1's, and so are the
  routed slack (+6.8 ps) and the clock figures after each ECO step.
- The testbench counts the reads of each tone hold bank at its pins, 32 in
  each symbol's readout and none outside, which catches mutant 16.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`plan.rst`, and `speed_grade.rst` for the 1.2 GHz grade), ports and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), the release 1.1 ECO (`eco.rst`) |
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock gate, clock mux and clock buffer wrappers |
| `model/` | bit-exact reference model and the generator of the test inputs |
| `tests/` | model check and the generated test inputs (`tests/cases/`) |
| `tb/` | self-checking top-level testbench and the SRAM models |
| `constraints/` | SDC for the modes func and shift, of the release and of the grade |
| `flow/` | Tcl flow library and stage scripts, and the grade settings read over them (`grade.tcl`, `grade_1200.tcl`) |
| `scripts/` | floorplan and scan check, PHY transition check, picture |
| `signoff/` | sign-off configurations of the release, the ECO and the 1.2 GHz grade, and the locked limits |
| `handoff/` | the release's abstract, against which the grade's is compared |
| `runs/` | table of runs and a record of each |
| `eco/` | release 1.1 ECO: the patch to the RTL, model, testbench and documents, the cone comparison, the ECO stages and their make targets |

## Open items

`signoff/pending` is empty. Release 1.1 is signed off, and nothing keeps it
from release. The 1.2 GHz grade is not signed off: run grade-1 stopped in
its ECO steps, and the finish with the tie step, the views, the sign-off,
`--release` and the final layout picture are still to run
(runs/grade-1.rst, with a picture of its routed block in
`runs/grade-1_routed.png`). No sign-off check has yet run and failed on the
grade, so it has no pending row.
Each ECO step that repairs hold routes every net again (about 50 minutes),
and the two hold steps' reroutes moved setup at SS from +3.4 to -7.0 ps,
which the threshold step must still recover. The
tie step has run only on an intermediate database, where it moved the tie
cell, routed 10 nets clean in its second pass and left no pin over its slew
limit. These limits
remain open:

- Four mutants survive (10, 94, 100 and 106): the reset value of the tone
  hold cycle count, the phase accumulator's result event inverted, the reset
  value of the configuration phase and the clk_qtr term of the delayed
  write. None changes what the ports or the macro pins show within the
  limits that the specification gives, as its Verification limits section
  explains, so no test can show them. `signoff mutants` passes with them.
- Paths without an ECO cell change where the ECO routes their nets again
  as neighbours of the new cells. Setup at SS fell from +7.1 ps to +1.8 ps
  on such a path, which lost 15.5 ps on two rerouted nets, and the
  `phy_data[6]` constraints moved 4.7 ps through a rerouted neighbour's
  coupling (runs/release-1.1b.rst). The ECO plan bounds how many nets are
  routed again but not their timing, which sign-off judges.
- The ECO routes again, with the touched nets, every untouched net that has
  a guide within 1 um of a changed cell (1,198 in the logic step). Routing
  only the touched nets left five shorts to untouched wires that the router
  could not move.
- The release's own ECO steps (`flow/eco.tcl`) still route every signal net
  again after a hold step. The guides that the routed database keeps on
  every net were the cause of the route-6 failure, and the release 1.1 ECO
  routes only the nets it touches by clearing the others' guides. The
  release's scripts are kept as they are.
- A write in the cycle after a waiting restart acts hides that cycle from
  the reads, so 6 of the 124 triples and 6 of the 27 slip pairs of the
  bench take it from an earlier case of the same spacing and phase, and one
  restart case accepts either outcome (runs/eco-bench-2.rst).
- The reference model's REACQUIRE takes from its caller how many windows
  the old lock had started when the lock dropped, since that follows the
  core cycle schedule. It leaves the stale beats of a started window, and an
  old symbol that completes beside the new lock's first window, to the
  testbench. No model check combines a REACQUIRE with a first search word
  other than 0.
- The SS hold step's design-rule repair found nothing to do in release-1.
  It has run only on a trial input with weakened drivers (eco-trial-1),
  where it cleared 31 slew violations and routed clean.
- The sign-off DRC checks a sample of the die's windows, 59 of 294 in each
  run. Twenty more draws on the release-1 layout passed, so 261 of the 294
  windows have been checked, and 33 have not (`runs/release-1.rst`).
  On the ECO layout the run's own draw and seven more drew 217 windows,
  all 12 windows of the new cells among them, and all passed
  (runs/release-1.1b.rst). Rerouted wires outside those windows were
  checked only where a draw held them.
- The timing models hold single input constraints at the transitions of
  the assumed drivers (102.7 to 276.1 ps at the PHY pins at SS), assume the
  assumed driver's edge at `clk_core`, cover the functional mode only, and
  rest on the register files' typical-only views where a path passes them
  (`doc/integration.rst`).
- Hold at the input ports is 1.8 ps at worst against the 0 ps minimum
  budgets, so the top must hold its neighbours to those budgets
  (`doc/integration.rst`).
