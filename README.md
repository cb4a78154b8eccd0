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

The picture is the routed block of run release-1.1.1: the CORDIC lanes in
the upper half under the equalizer pins, the correlator in the lower half
over the PHY pins, the sample buffer macros at the lower east edge and the
tone hold and phase macros at the upper east edge.

**Release 1.1.1 is not signed off.** It is release 1.1 with four RTL faults
fixed and two budgets held to the requirements (design review F-1 to F-8),
laid out once from its own RTL by the release's flow. Run release-1.1.1 is
`make finish` from an empty build folder (stages on the inputs of commit
`ad24365`, the finish on commit `473dd4a`). Since then the Interface chapter
also requires the FFT to drop the windows sent before a block reset or to
return them before the next lock's first window (F-9), and the bench checks
that case. The RTL and the layout are unchanged. Run release-1.1.1b is the
sign-off of that layout on commit `e6a7ec2`: `make signoff
SIGNOFF_ARGS=--record` ended `SIGNOFF OPEN` (27 passed, the sdc check open)
with every project script passing, and `signoff run
signoff/str_channel.toml --release` ended `SIGNOFF FAIL` (28 passed),
failing only on the same open items, which a release run does not accept.
The open items are the sdc check's demand for a driving cell on the PHY
ports, which the requirements' stated edge rules out (a `tool:` row in
`signoff/pending`, see Open items). The abstract is byte for byte that of
release 1.1, so the four placements at the chip top need no change, and the
timing models must be read again. Every figure below is from
release-1.1.1b, and each layout figure equals release-1.1.1's.

RTL freeze: the RTL of run route-3 is frozen. Its block held 11,571 um2 of
standard cells and 2,434 um2 of macros, and the core is fixed from it at
203.904 x 127.44 um. The die adds 2.16 um east and west and 1.35 um north
and south (208.224 x 130.14 um, 1.6:1). Changes after the freeze, each with
its reason: the read offset of `read_align` is held in four registers
(route-5's slew report, runs/route-6.rst), the LOOP_RESTART rules of release
1.1, and the release 1.1.1 fixes below.

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 34 core cycles per symbol | 34 | signoff bench, release-1.1.1b |
| Testbench, RTL and gate level | every run passes | pass, 12 runs | signoff bench and gatesim, release-1.1.1b |
| Coverage | 90% lines and branches | 99.1% lines, 98.6% branches | signoff coverage, release-1.1.1b |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 75%, 5 survivors listed below | signoff mutants, release-1.1.1b |
| Equivalence, RTL comparison, crossings | pass | pass | signoff, release-1.1.1b |
| Setup at SS, extracted | 0 ps | +5.5 ps | signoff slack, release-1.1.1b |
| Hold at SS and FF, func and shift | 0 ps | +1.1 ps worst (shift at FF), +9.3 ps in func | signoff slack, release-1.1.1b |
| PHY input hold, no driver delay | 0 ps at SS and FF | +16.0 ps at SS, +8.9 ps at FF | signoff slack, release-1.1.1b |
| Setup uncertainty, hold uncertainty, OCV | 3%, 8 ps, 5% | in the SDC | signoff sdc, release-1.1.1b |
| Port budgets | 820 / 410 / 365 / 455 ps | in the SDC | signoff sdc, release-1.1.1b |
| PHY input edge at SS | 60 ps | 60 ps at every PHY port (25 ps for hold), no driving cell | make signoff-phy, release-1.1.1b; the sdc check's driver items are open (Open items) |
| Skew within each domain | 80 ps | 60.4 / 57.2 / 15.9 ps | make signoff-clocks, release-1.1.1b |
| Skew at core to divided crossings | 80 ps | 70.1 ps worst | make signoff-clocks, release-1.1.1b |
| Insertion delay at SS | 350 ps core, 420 ps divided | 327.4 / 356.9 / 360.4 ps at most | make signoff-clocks, release-1.1.1b |
| Clock slew, clock checks | Liberty and signoff limits | pass | signoff clocks, release-1.1.1b |
| Slew, capacitance | Liberty limits | pass, no pin over | signoff electrical, release-1.1.1b |
| SLVT share | at most 35% of cells | 9.0% | make signoff-floorplan, release-1.1.1b |
| Outline | 1.6:1, long edges south and north | core 203.904 x 127.44 um, die 208.224 x 130.14 um, both 1.600 | make signoff-floorplan, release-1.1.1b |
| Utilization | 54% | 54.3% | make signoff-floorplan, release-1.1.1b |
| Routing layers | M1 to M7, a third of M7 kept for the top | 33.4% of M7 tracks blocked | make signoff-floorplan, release-1.1.1b |
| Static IR drop | 1.25% per rail for the block, 1.25% for the top's grid | VDD 1.10%, VSS 1.06%, fed at the top's M8 crossings | signoff ir, release-1.1.1b |
| DRC, LVS | clean | pass (DRC on 59 of 294 windows, and three more draws of 59) | signoff drc and lvs, release-1.1.1b |
| Power on the workload | none | 116.5 mW (macros estimated) | signoff power, release-1.1.1b |
| Cells | about 50,000 (an estimate) | 78,928 after synthesis | signoff size, release-1.1.1b |
| Divided clocks phase-aligned after reset | netlist simulation | pass | make clock-phase, release-1.1.1b |
| Scan shift through every chain | netlist simulation | pass, 24 chains | make scan-shift, release-1.1.1b |
| No control output unknown after reset | four-state simulation | pass | make four-state, release-1.1.1b |
| Timing models against the block's slack | within 0.5 ps at every timed port | within 0.01 ps, no arc missing, SS and FF | make views, release-1.1.1b |
| Abstract | the outline and pins of release 1.1 | the committed `handoff/str_channel.lef`, byte for byte | make signoff-views, release-1.1.1b |
| Relock and lag cases of release 1.1 | the bench fails on release 1.1's RTL | fails in half_reset, reacquire and cadence | make bench-release-1.1, release-1.1.1b |
| Windows sent before a block reset | the next lock's first symbol is the reference (R = 0) within the Interface rule | pass, nine old windows, the last type 1 beat 7 cycles before the lock's first beat | signoff bench (`block_reset`), release-1.1.1b |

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
`signoff run --early` on the placed database; the PHY port check, which
holds every PHY port to the stated edges and must fail on a driving cell and
on a slower hold edge; and, for the 1.2 GHz grade (`make ci-grade`), its
synthesis and `signoff run signoff/str_channel_1200.toml --early` on that
netlist, which holds the grade's constraints to its locked limits. Both
early runs end `SIGNOFF PARTIAL` with the sdc check's driver items open
under the tool rows of `signoff/pending` (see Open items). CI calls it
through `.ci/run` as `make -j3 ci`, so the function checks and the grade's
synthesis run beside the release's flow, and the checks of the placed block
run beside each other. The release's synthesis and global placement (about
12 minutes at 7 threads) set CI's length.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make finish` (to GDS), `make check-floorplan`, `make picture`,
`make picture-final`, `make views`, `make bench-release-1.1`, `make
bench-stale-windows` (a listed miss, which fails), and
`make signoff`, which builds the block from a clean checkout to GDS and runs
`signoff run` beside the project's own checks (scan shift, four-state and
clock-phase simulations on the final netlist, the clock report, the
floorplan check, the PHY port check, the hand-off views with their
read-back checks, and the bench on release 1.1's RTL, which must fail).
`tb/run.sh [test]` builds the testbench with Verilator and runs one or all
of its runs. Flow runs use 7 threads (`THREADS`). `build/` holds everything
generated.

## Release 1.1.1

Release 1.1.1 fixes four faults of the RTL of release 1.1 and holds two
budgets to the requirements (design review F-1 to F-7). It is laid out once
from its own RTL and constraints by the release's flow.

- The restart mark goes only to the symbol of the lock's own first window.
  `tone_hold` counts the windows in the FFT, so an older symbol with the
  same 2-bit sequence number no longer takes it, and the mark and its result
  carry a lock number, so that a lost lock's first symbol ends no later
  lock's pending restart. The FFT may hold up to 30 windows (Interface,
  Return beats).
- A slip decision in the lock's first cycle is dropped.
- The lag at a window start is taken before a REACQUIRE can restart the
  write pointer, so LAG_ERROR is no longer set by a window that started
  while the lock held.
- The window that ends the catch-up keeps its own slip in the accumulator,
  and the steady lag stays between 80 and 128 samples.
- The PHY inputs carry the stated 60 ps edge at SS, and 25 ps for hold,
  with no driving cell, so no driver delay enters the hold arrival. The
  hand-off SDC and the timing models carry the same edges.
- The block keeps 1.25% of each rail's static IR budget and the chip top
  the other 1.25%.
- The Interface chapter and the plan close eleven cases that they left
  open, among them when SLIP_IN_FLIGHT clears after a REACQUIRE, when
  acquisition settings apply and when a window starts.

The testbench holds the new cases in its `half_reset` (FFT latency of 149
cycles with four old windows in the FFT, and a REACQUIRE just before windows
with start addresses from 16 to 112), `reacquire` (a lost lock's first
symbol still in the FFT, and 16 relocks with a slip decision near the new
lock's first window) and `cadence` (the lag of every window start, and 16
slips after the catch-up) runs. Its FFT model returns every window, as the
Interface chapter requires. `make bench-release-1.1` runs these three on the
RTL of release 1.1 (commit `1f18948`), where each fails.

The patch of release 1.1 (`eco/loop_restart.patch`) is now part of the
release's files. The ECO's scripts, make file and method
(`eco/eco.rst`) stay in `eco/`, outside the build and CI, and run at commit
`0fb0aa3`, where `make signoff` rebuilds release 1.1 as released.

A block reset clears the window count, while the FFT, which the block
does not reset, may still hold windows sent before it. Nothing that the
block keeps through its reset tells those windows from its own, so the
Interface chapter (Return beats) now requires the FFT to drop them or return
each type 1 beat at least seven cycles before the first beat of the block's
next window, and the integration notes ask for the FFT to be reset with the
block (design review F-9). The `block_reset` run returns nine such windows at
that limit and checks that the next lock's first symbol leaves with R = 0.
`make bench-stale-windows` plays the case outside the rule, where an old
symbol takes the restart mark and the new lock's first symbol leaves with
R = 19. It fails, as the Open items list.

The run's record is `runs/release-1.1.1.rst`. Against release 1.1
(release-1.1b), setup at SS is +5.5 ps (+1.8 ps), the worst hold is +1.1 ps
(+1.9 ps), and PHY input hold, now without a driver delay in the arrival,
is +8.9 ps at FF. The hold repair added delay to the PHY capture paths that
the driving cell used to give.

## Release 1.2: str_channel_1200 (not signed off)

**The grade is not signed off**, for the same sdc items as release 1.1.1.
Every other check passes on run grade-2.

The grade is built and signed off from a clean checkout by

    make signoff-1200 THREADS=7 SIGNOFF_THREADS=7

which runs the release's flow scripts with `GRADE=1200` into
`build/str_channel_1200`, then `signoff run signoff/str_channel_1200.toml`
beside the project's checks (scan shift, four-state and clock-phase
simulations, the clock report, the floorplan check, the PHY transition
check, the views) and `scripts/compare_abstract.py`, which compares the
grade's abstract with the release's committed one (`handoff/str_channel.lef`,
outline and every pin shape) and must fail on a copy with one pin moved.
`SIGNOFF_ARGS=--record` records its figures, and the release run is then
`signoff run signoff/str_channel_1200.toml --release`, since the sign-off
takes `--record` and `--release` only in runs of their own.

- `flow/grade_1200.tcl` holds the grade's settings, which `flow/grade.tcl`
  reads after the release's `setup.tcl` and `plan.tcl` in every stage: the
  constraints, synthesis at 765 ps and logic mapped to LVT and SLVT only.
- The grade synthesizes the release's RTL, now that of release 1.1.1, and
  takes the release's PHY edges. Its design JSON (`make GRADE=1200
  grade-json`) puts `clk_core` at 0.83333 ns, so the bench and gate-level
  runs use `+period_ns=0.83333`.
- The grade's finish moves a tie cell that drives a pin over its slew limit
  to its loads before the fill (design review G-13), and its ECO stage
  times FF hold once more after the threshold swaps (G-2).
- `signoff/str_channel_1200.limits.toml` holds the locked limits, and the
  grade's constraints are `constraints/str_channel_1200.*.sdc`.

The figures below are of run grade-2, which laid out the RTL and PHY edges
of release 1.1.1 from an empty build folder (stages on commit `29a9828`,
the finish on commit `5741335`). `make signoff-1200 SIGNOFF_ARGS=--record`
ended `SIGNOFF OPEN` (27 passed, the sdc check open) with every project
script passing, and `signoff run signoff/str_channel_1200.toml --release`
ended `SIGNOFF FAIL` (28 passed), failing only on the sdc check's driver
items, as the release does. The record is `runs/grade-2.rst`, and the
picture of the routed grade is `runs/layout_1200.png`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bench at 833 ps | 34 core cycles per symbol, every run passes | 34, 16 of 16, gate level 24 of 24 | signoff bench and gatesim, grade-2 |
| Coverage, mutants | as for the release | 99.1% / 98.6%, 100% / 75% | signoff, grade-2 |
| Setup at SS, extracted | 0 ps | +0.3 ps | signoff slack, grade-2 |
| Hold at SS and FF, func and shift | 0 ps | +1.5 ps worst (`phy_data[31]` at FF), +2.8 ps in shift | signoff slack, grade-2 |
| PHY input edge at SS | 60 ps | 60 ps at every PHY port (25 ps for hold), no driving cell | make signoff-phy, grade-2; the sdc check's driver items are open |
| Skew within each domain | 80 ps | 56.2 / 49.4 / 14.2 ps | make signoff-clocks, grade-2 |
| Skew at core to divided crossings | 80 ps | 64.6 ps worst | make signoff-clocks, grade-2 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 326.4 / 347.7 / 349.4 ps at most | make signoff-clocks, grade-2 |
| Static IR drop | 1.25% per rail | VDD 1.20%, VSS 1.15% | signoff ir, grade-2 |
| DRC, LVS | clean | pass (DRC on 59 of 294 windows, and one more draw of 59) | signoff drc and lvs, grade-2 |
| Power on the workload | none | 129.3 mW (macros estimated) | signoff power, grade-2 |
| SLVT share | at most 35% of cells | 7.2% | make signoff-floorplan, grade-2 |
| Utilization against the release's core | reported | 54.9% | make signoff-floorplan, grade-2 |
| Outline and pins | the release's abstract | equal in outline and every pin shape | `scripts/compare_abstract.py` in make signoff-1200, grade-2 |
| Timing models against the block's slack | within 0.5 ps | within 0.01 ps, no arc missing, SS and FF | make views, grade-2 |

The grade's finish first runs `flow/hold_swap.tcl` (design review G-14).
The ECO steps read the SDC before extraction, so `at_mean_arrival` chose
the PHY input delay's reference register without wire parasitics, and
put the PHY arrivals about 13 ps later than sign-off does. Grade-2's first
sign-off found 7 PHY capture paths at -2.8 ps at FF that the ECO had timed
at +10.5 ps. The step times FF in sign-off's order and swaps the first
LVT or SLVT buffer of each PHY path under 3 ps to its RVT flavour, which
moves no wire (48 swaps, +1.5 ps). The release's steps are unchanged,
since its sign-off gives +8.9 ps on those paths.

## Release 1.1

Release 1.1 is the layout of release 1.0.1 with a functional ECO: a
LOOP_RESTART that meets an earlier one, the restart after a lock or a slip
in flight waits and then acts, so that software can write it at any time.
Its RTL, model, testbench and document changes were the patch
`eco/loop_restart.patch`, and the ECO stages copied the changed cones into
release 1.0.1's final database (`eco/eco.rst`). Run release-1.1b signed it
off (`SIGNOFF PASS` for str_channel_eco and at `--release`). It is built
again from a clean checkout of commit `0fb0aa3`:

    git checkout 0fb0aa3
    make signoff THREADS=7 SIGNOFF_THREADS=7

Release 1.1.1 holds the patch's changes in its own files, so the patch and
the ECO's stages are no longer part of the build.

## Hand-off views and release 1.0.1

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
| `doc/` | specification (`plan.rst`, and `speed_grade.rst` for the 1.2 GHz grade), ports and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock gate, clock mux and clock buffer wrappers |
| `model/` | bit-exact reference model and the generator of the test inputs |
| `tests/` | model check and the generated test inputs (`tests/cases/`) |
| `tb/` | self-checking top-level testbench and the SRAM models |
| `constraints/` | SDC for the modes func and shift, of the release and of the grade |
| `flow/` | Tcl flow library and stage scripts, and the grade settings read over them (`grade.tcl`, `grade_1200.tcl`) |
| `scripts/` | floorplan and scan check, PHY port check, picture, abstract comparison |
| `signoff/` | sign-off configurations of the release and of the 1.2 GHz grade, the locked limits, the open items (`pending`), and the release 1.1 ECO's configuration |
| `handoff/` | the release's abstract, against which new layouts are compared |
| `runs/` | table of runs and a record of each |
| `eco/` | release 1.1 ECO, run at commit `0fb0aa3`: the patch, the cone comparison, the ECO stages, their make file and method (`eco.rst`); `eco_lib.tcl` also serves the finish's tie step |

## Open items

`signoff/pending` holds four `tool:` rows, one fault of the sign-off's sdc
check seen in the release, the grade and their early runs, and a row of
the project's own for the listed miss of `make bench-stale-windows`. Release 1.1.1 and
the grade are not signed off at `--release` because of it, and every other
check passes on both.
These limits remain open:

- The sign-off's sdc check demands a `set_driving_cell` on every input,
  and the PHY ports carry the stated 60 ps edge (25 ps for hold) by
  `set_input_transition` with no driving cell, as the requirements state.
  The items `driver/func` and `driver/shift` stay open under `tool:` rows
  in `signoff/pending`, for the release and the grade and for their early
  runs, and the project's PHY port check stands in for them: it holds every
  PHY port to exactly those two edges at SS and fails on a driving cell and
  on a slower hold edge. A `--release` run fails on these open items. The
  check was run again with signoff 1.6d on release-1.1.1b and still fails
  these items.
- `make bench-stale-windows` fails: an FFT that returns windows from
  before a block reset after the next lock's first window has started gives
  that lock's restart mark to an old symbol, and the new lock's first symbol
  leaves rotated by R = 19. The case breaks the Interface chapter's rule for
  such windows, which no logic in the block can enforce, and it is kept
  outside the signed-off bench (design review F-9).
- Five control mutants survive (91, 92, 96, 102 and 108). Mutant 91 inverts
  the reset value of the lock number, which is only compared with copies
  of itself, and mutant 92 delays the tone hold's copy of the restart
  sequence by the one cycle after an arming, in which no symbol of the new
  lock can complete. The other three survived in release 1.1 as well: the
  phase accumulator's result event inverted,
  the reset value of the configuration phase and the clk_qtr term of the
  delayed write. None changes what the ports or the macro pins show within
  the limits of the specification, so no test can show them, and `signoff
  mutants` passes with them (15 of 20 in control against a bar of 14).
- The restart mark is exact while the FFT holds up to 30 windows, about
  1,000 core cycles, which the Interface chapter states as a bound on the
  FFT. A deeper FFT, or one that drops a window, gives the mark to a later
  symbol of the lock with the same sequence number.
- The bench accepts a lost lock's first symbol either as a reference or
  not, although the Interface chapter now says that it carries no mark.
  The relock cases of the bench get their drift as a phase ramp on the
  returned tones, not from a drifting stream, and no run discards a lock's
  first symbol by a framing error. The block reset case with old windows has
  the FFT drop the window that the reset cut short. An FFT that returns
  that window is allowed and is not simulated.
- The Interface chapter now fixes the first PHY word that an acquisition
  setting applies to, and no bench run checks that word.
- The release's own ECO steps (`flow/eco.tcl`) route every signal net
  again after a hold step, which takes most of their time.
- The SS hold step's design-rule repair has run only on a trial input with
  weakened drivers (eco-trial-1), where it cleared 31 slew violations and
  routed clean.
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
- The sign-off DRC checks a sample of the die's windows, 59 of 294 in each
  run. Three more draws on the release's layout (`signoff run
  signoff/str_channel.toml --only drc --seed 11`, `12` and `13`) and one
  on the grade's (`--seed 11`) passed as well. Draws can overlap, and the
  windows outside every draw were not checked.
- The timing models hold single input constraints at the PHY's stated
  edges (60 ps for setup, 25 ps for hold), assume the BUFx4 edge at
  `clk_core`, cover the functional mode only, and rest on the register
  files' typical-only views where a path passes them
  (`doc/integration.rst`).
- Hold at the input ports is +1.1 ps at worst against the 0 ps minimum
  budgets (`fft_rx_data[123]` in shift mode at FF), and +8.9 ps on the PHY
  inputs at FF, so the top must hold its neighbours to those budgets
  (`doc/integration.rst`).
- The 1.2 GHz grade is signed off only up to the same sdc items as the
  release (run grade-2). Its setup at SS is +0.3 ps and its worst hold
  +1.5 ps, so the grade has almost no margin left for a later change.
- The ECO steps (`flow/eco.tcl`) read the SDC before extraction, so their
  PHY input arrivals differ from sign-off's by the reference register that
  `at_mean_arrival` picks. The release passes with +8.9 ps at FF and its
  steps are unchanged. The grade mends it in its finish (G-14).
