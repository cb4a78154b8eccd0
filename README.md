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

The picture is the routed block of run release-1.1.2: the CORDIC lanes in
the upper half under the equalizer pins, the correlator in the lower half
over the PHY pins, the sample buffer macros at the lower east edge and the
tone hold and phase macros at the upper east edge.

**Release 1.1.2 is not signed off.** It is release 1.1.1 with the restart
mark mended after a block reset (design review F-9 to F-15): the count of
windows in the FFT is kept through `rst_n` and cleared by a new power-on
reset input, `por_n`. It is laid out once from its own RTL by the release's
flow. Run release-1.1.2 is `make finish` from an empty build folder, on the
stage inputs of commit `57ad807`, and its sign-off ran on commit `562ac1e`
with the same stage keys. The finish ran again on commit `c56ead4`, whose
tie step also looks at FF, and gave the same layout byte for byte. `make
signoff SIGNOFF_ARGS=--record` ended `SIGNOFF OPEN` (27 passed, the sdc
check open), and `signoff run
signoff/str_channel.toml --release` ended `SIGNOFF FAIL` (28 passed),
failing only on the sdc check's demand for a driving cell on the PHY ports,
which the requirements' stated edge rules out (`tool:` rows in
`signoff/pending`). One project script fails: the skew between clk_core
and clk_qtr at crossing flops is 89.6 ps against the 80 ps target (Open
items). Every other project script passes. The abstract has the new
`por_n` pin, so the four placements at the chip top must connect it and
read the new abstract and timing models. Every figure below is from
release-1.1.2.

RTL freeze: the RTL of run route-3 is frozen. Its block held 11,571 um2 of
standard cells and 2,434 um2 of macros, and the core is fixed from it at
203.904 x 127.44 um. The die adds 2.16 um east and west and 1.35 um north
and south (208.224 x 130.14 um, 1.6:1). Changes after the freeze, each with
its reason: the read offset of `read_align` is held in four registers
(route-5's slew report, runs/route-6.rst), the LOOP_RESTART rules of release
1.1, the release 1.1.1 fixes, and the window count and `por_n` of release
1.1.2.

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 34 core cycles per symbol | 34 | signoff bench, release-1.1.2 |
| Testbench, RTL and gate level | every run passes | pass, 12 runs | signoff bench and gatesim, release-1.1.2 |
| Coverage | 90% lines and branches | 99.5% lines, 98.8% branches | signoff coverage, release-1.1.2 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 75%, 5 survivors listed below | signoff mutants, release-1.1.2 |
| Equivalence, RTL comparison, crossings | pass | pass | signoff, release-1.1.2 |
| Setup at SS, extracted | 0 ps | +7.1 ps | signoff slack, release-1.1.2 |
| Hold at SS and FF, func and shift | 0 ps | +4.0 ps worst (shift at SS), +7.5 ps in func (FF) | signoff slack, release-1.1.2 |
| PHY input hold, no driver delay | 0 ps at SS and FF | +17.4 ps at SS, +10.5 ps at FF | make views (port summary), release-1.1.2 |
| Setup uncertainty, hold uncertainty, OCV | 3%, 8 ps, 5% | in the SDC | signoff sdc, release-1.1.2 |
| Port budgets | 820 / 410 / 365 / 455 ps | in the SDC | signoff sdc, release-1.1.2 |
| PHY input edge at SS | 60 ps | 60 ps at every PHY port (25 ps for hold), no driving cell | make signoff-phy, release-1.1.2; the sdc check's driver items are open (Open items) |
| Skew within each domain | 80 ps | 54.8 / 42.5 / 24.7 ps | make signoff-clocks, release-1.1.2 |
| Skew at core to divided crossings | 80 ps | **missed**: 89.6 ps core to clk_qtr, 85.4 ps clk_qtr to core, 68.6 ps with clk_half | make signoff-clocks, release-1.1.2 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 317.8 / 348.9 / 369.0 ps at most | make signoff-clocks, release-1.1.2 |
| Clock slew, clock checks | Liberty and signoff limits | pass | signoff clocks, release-1.1.2 |
| Slew, capacitance | Liberty limits | pass, no pin over | signoff electrical, release-1.1.2 |
| SLVT share | at most 35% of cells | 9.5% | make signoff-floorplan, release-1.1.2 |
| Outline | 1.6:1, long edges south and north | core 203.904 x 127.44 um, die 208.224 x 130.14 um, both 1.600 | make signoff-floorplan, release-1.1.2 |
| Utilization | 54% | 54.3% | make signoff-floorplan, release-1.1.2 |
| Routing layers | M1 to M7, a third of M7 kept for the top | 33.4% of M7 tracks blocked | make signoff-floorplan, release-1.1.2 |
| Static IR drop | 1.25% per rail for the block, 1.25% for the top's grid | VDD 1.10%, VSS 1.06%, fed at the top's M8 crossings | signoff ir, release-1.1.2 |
| DRC, LVS | clean | pass (DRC on 59 of 294 windows, and one more draw of 59) | signoff drc and lvs, release-1.1.2 |
| Power on the workload | none | 116.4 mW (macros estimated) | signoff power, release-1.1.2 |
| Cells | about 50,000 (an estimate) | 78,807 after synthesis | signoff size, release-1.1.2 |
| Divided clocks phase-aligned after reset | netlist simulation | pass, after resets by both pins and by `por_n` alone | make clock-phase, release-1.1.2 |
| Scan shift through every chain | netlist simulation | pass, 24 chains | make scan-shift, release-1.1.2 |
| No control output unknown after reset | four-state simulation | pass | make four-state, release-1.1.2 |
| Timing models against the block's slack | within 0.5 ps at every timed port | within 0.01 ps, no arc missing, SS and FF | make views, release-1.1.2 |
| Abstract | the outline and pins of the release | the committed `handoff/str_channel.lef`, byte for byte | make signoff-views, release-1.1.2 |
| Relock and lag cases of release 1.1 | the bench fails on release 1.1's RTL | fails in half_reset, reacquire and cadence | make bench-release-1.1, release-1.1.2 |
| Windows held by the FFT over a block reset | the next lock's first symbol is the reference (R = 0), however late they return | pass, among them the nine late windows of F-9 and 30 windows held | signoff bench (`block_reset`), release-1.1.2 |
| The same on release 1.1.1's RTL | the bench fails | fails in block_reset | make bench-release-1.1.1, release-1.1.2 |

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
bench-release-1.1.1`, and `make signoff`, which builds the block from a
clean checkout to GDS and runs `signoff run` beside the project's own checks
(scan shift, four-state and clock-phase simulations on the final netlist,
the clock report, the floorplan check, the PHY port check, the hand-off
views with their read-back checks, and the bench on the RTL of releases 1.1
and 1.1.1, which must fail).
`tb/run.sh [test]` builds the testbench with Verilator and runs one or all
of its runs. Flow runs use 7 threads (`THREADS`). `build/` holds everything
generated.

## Release 1.1.2

Release 1.1.2 gives a lock's restart mark only to the symbol of the lock's
own first window after a block reset, however late the FFT returns the
windows that it held over that reset (design review F-9 to F-15). It is
laid out once from its own RTL by the release's flow.

- `tone_hold` keeps its count of the windows in the FFT through `rst_n`.
  The new input `por_n` (power-on reset) does all that `rst_n` does and
  also clears the count. It must be low whenever the FFT is reset
  (Interface, Return beats, and the integration notes).
- A window counts from its last beat on `fft_tx`, because the FFT drops a
  window that a reset cuts short, and every type 1 beat sampled at `fft_rx`
  takes one off, also during the reset.
- After `rst_n` alone the next window takes the sequence after the last
  window sent whole, so returned windows keep consecutive tone slots and
  pilot banks.
- `por_n` is a pin on the south edge between `rst_n` and `phy_phase`, so
  the abstract and the timing models are new, and the top must connect it.

The `block_reset` run holds the cases: nine old windows returned after the
next lock's first window has started (the case of F-9), 30 windows held
over a block reset, resets before a window's first beat, in mid-window and
just after its last beat, type 1 beats sent during the reset, a return cut
by the reset, and `por_n` alone in mid-traffic with a register write and
read in the first cycles after it. In each case the new lock's first symbol
must leave with R = 0 and the assertion `first_symbol_sequence` must hold.
`make bench-release-1.1.1` runs it on the RTL of release 1.1.1 (commit
`55f9251`), where it fails.

Release 1.1.2 keeps the fixes of release 1.1.1 (design review F-1 to F-8):
the restart mark counts the windows in the FFT and carries a lock number,
a slip decision in the lock's first cycle is dropped, the lag at a window
start is taken before a REACQUIRE restarts the write pointer, the window
that ends the catch-up keeps its own slip, the PHY inputs carry the stated
60 ps edge (25 ps for hold) with no driving cell, and the block keeps 1.25%
of each rail's static IR budget. The `half_reset`, `reacquire` and `cadence`
runs hold those cases, and `make bench-release-1.1` runs them on the RTL of
release 1.1 (commit `1f18948`), where each fails.

The patch of release 1.1 (`eco/loop_restart.patch`) is part of the
release's files. The ECO's scripts, make file and method (`eco/eco.rst`)
stay in `eco/`, outside the build and CI, and run at commit `0fb0aa3`, where
`make signoff` rebuilds release 1.1 as released.

The run's record is `runs/release-1.1.2.rst`. Against release-1.1.1b, setup
at SS is +7.1 ps (+5.5 ps), the worst hold is +4.0 ps (+1.1 ps), PHY input
hold at FF is +10.5 ps (+8.9 ps), and the worst skew between clk_core and
clk_qtr at crossing flops is 89.6 ps (70.1 ps), over the 80 ps target.

## Release 1.2: str_channel_1200 (not signed off)

**The grade is not signed off**, for the same sdc items as the release.
Every other check passes on run grade-3.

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
- The grade synthesizes the release's RTL, now that of release 1.1.2, and
  takes the release's PHY edges. Its design JSON (`make GRADE=1200
  grade-json`) puts `clk_core` at 0.83333 ns, so the bench and gate-level
  runs use `+period_ns=0.83333`.
- Its ECO stage times FF hold once more after the threshold swaps (G-2).
- `signoff/str_channel_1200.limits.toml` holds the locked limits, and the
  grade's constraints are `constraints/str_channel_1200.*.sdc`.

The figures below are of run grade-3, which laid out the RTL of release
1.1.2 from an empty build folder beside release-1.1.2 (stages on the inputs
of commit `a6425ac`, the finish on commit `c56ead4`). Its sign-off parts
were run by name on that build, since a mistaken make run had removed the
ECO stage's stamp (runs/grade-3.rst). `make GRADE=1200 signoff-run
SIGNOFF_ARGS=--record` ended `SIGNOFF OPEN` (27 passed, the sdc check open), the project's checks of `make
signoff-1200` all passed, and `signoff run signoff/str_channel_1200.toml
--release` ended `SIGNOFF FAIL` (28 passed), failing only on the sdc check's driver items, as the release does. The record is `runs/grade-3.rst`, and the
picture of the routed grade is `runs/layout_1200.png`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bench at 833 ps | 34 core cycles per symbol, every run passes | 34, 16 of 16, gate level 24 of 24 | signoff bench and gatesim, grade-3 |
| Coverage, mutants | as for the release | 99.5% / 98.8%, 100% / 75% | signoff, grade-3 |
| Setup at SS, extracted | 0 ps | +2.2 ps | signoff slack, grade-3 |
| Hold at SS and FF, func and shift | 0 ps | +4.0 ps worst (`phy_data[2]` at FF), +5.2 ps in shift | signoff slack, grade-3 |
| PHY input edge at SS | 60 ps | 60 ps at every PHY port (25 ps for hold), no driving cell | make signoff-phy, grade-3; the sdc check's driver items are open |
| Skew within each domain | 80 ps | 61.9 / 44.9 / 12.2 ps | make signoff-clocks, grade-3 |
| Skew at core to divided crossings | 80 ps | 74.4 ps worst | make signoff-clocks, grade-3 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 330.7 / 334.3 / 356.8 ps at most | make signoff-clocks, grade-3 |
| Static IR drop | 1.25% per rail | VDD 1.20%, VSS 1.15% | signoff ir, grade-3 |
| DRC, LVS | clean | pass (DRC on 59 of 294 windows, and one more draw of 59) | signoff drc and lvs, grade-3 |
| Power on the workload | none | 129.1 mW (macros estimated) | signoff power, grade-3 |
| SLVT share | at most 35% of cells | 7.3% | make signoff-floorplan, grade-3 |
| Utilization against the release's core | reported | 55.0% | make signoff-floorplan, grade-3 |
| Outline and pins | the release's abstract | equal in outline and every pin shape | `scripts/compare_abstract.py` in make signoff-1200, grade-3 |
| Timing models against the block's slack | within 0.5 ps | within 0.01 ps, no arc missing, SS and FF | make views, grade-3 |

The finish of both configurations first runs `flow/hold_swap.tcl` (design
review G-14). The ECO steps read the SDC before extraction, so
`at_mean_arrival` chose the PHY input delay's reference register without
wire parasitics, and put the PHY arrivals about 13 ps later than sign-off
does. The step times FF in sign-off's order and swaps the first LVT or SLVT
buffer of each PHY path under 3 ps to its RVT flavour, which moves no wire.
It swapped 48 buffers in grade-2 and none in release-1.1.2 and grade-3. The
finish then moves a tie cell that drives a pin over its slew limit at SS or
at FF to its loads before the fill (G-13), which moved one cell in grade-3.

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
the project's own for the release's skew at crossing flops. Release 1.1.2
and the grade are not signed off at `--release` because of the sdc items,
and the release misses the crossing skew target as well.
These limits remain open:

- The release's skew between clk_core and clk_qtr at crossing flops is
  89.6 ps from core to clk_qtr (`u_clock_reset.rst_qtr` to
  `u_pilot_est.pilot_i[3][6]`) and 85.4 ps from clk_qtr to core
  (`u_pilot_est.tau[5]` to `u_config_regs.queue_entry[3][5]`), against
  80 ps (run release-1.1.2). The tree stage pads a core register in a
  crossing when it is more than 50 ps ahead of its latest divided partner,
  judged on placement parasitics. Of the 170 pairs over 80 ps, 156 run
  from one core register (`u_clock_reset.rst_qtr`, 278 ps) to clk_qtr
  registers and 14 from clk_qtr into 14 core registers near 277 ps, and
  none of these 15 core registers was padded. The skew was already over
  the target after the first ECO step. A routed-database step that pads
  those 15 clock pins by about 10 ps, followed by FF hold repair, has not
  been run. The grade meets the target (74.4 ps).
- The sign-off's sdc check demands a `set_driving_cell` on every input,
  and the PHY ports carry the stated 60 ps edge (25 ps for hold) by
  `set_input_transition` with no driving cell, as the requirements state.
  The items `driver/func` and `driver/shift` stay open under `tool:` rows
  in `signoff/pending`, for the release and the grade and for their early
  runs, and the project's PHY port check stands in for them: it holds every
  PHY port to exactly those two edges at SS and fails on a driving cell and
  on a slower hold edge. A `--release` run fails on these open items. The
  check was run again with signoff 1.6d on release-1.1.2 and still fails
  these items.
- The window count relies on exactly one type 1 beat for every window that
  the FFT took. An FFT that loses or adds one moves every later restart
  mark until the next `por_n`, and no register shows the count (design
  review F-15).
- The bench cannot show at the ports whether the arming counts the windows
  still being sent. Under the sequence rule the window before the lock's
  first never carries its sequence, so a count one short still marks the
  right symbol, and only the assertion `first_symbol_sequence` catches it.
- Five control mutants survive (92, 93, 97, 103 and 109). Mutant 92 inverts
  the reset value of the lock number, which is only compared with copies
  of itself, and mutant 93 delays the tone hold's copy of the restart
  sequence by the one cycle after an arming, in which no symbol of the new
  lock can complete. The other three survived in release 1.1 as well: the
  phase accumulator's result event inverted,
  the reset value of the configuration phase and the clk_qtr term of the
  delayed write. None changes what the ports or the macro pins show within
  the limits of the specification, so no test can show them, and `signoff
  mutants` passes with them (15 of 20 in control against a bar of 14).
- The restart mark is exact while the FFT holds up to 30 windows, about
  1,000 core cycles, which the Interface chapter states as a bound on the
  FFT. A deeper FFT gives the mark to a later symbol of the lock with the
  same sequence number.
- The bench accepts a lost lock's first symbol either as a reference or
  not, although the Interface chapter now says that it carries no mark.
  The relock cases of the bench get their drift as a phase ramp on the
  returned tones, not from a drifting stream, and no run discards a lock's
  first symbol by a framing error.
- The Interface chapter now fixes the first PHY word that an acquisition
  setting applies to, and no bench run checks that word.
- The release's own ECO steps (`flow/eco.tcl`) route every signal net
  again after a hold step, which takes most of their time. Their
  incremental global route may leave a few edges over capacity for the
  detailed router (38 edges, at most 2 over, in release-1.1.2).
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
  run. One more draw on each new layout (`signoff run CONFIG --only drc
  --seed 11` on release-1.1.2 and grade-3) passed as well. Draws can
  overlap, and the windows outside every draw were not checked.
- The timing models hold single input constraints at the PHY's stated
  edges (60 ps for setup, 25 ps for hold), assume the BUFx4 edge at
  `clk_core`, cover the functional mode only, and rest on the register
  files' typical-only views where a path passes them
  (`doc/integration.rst`).
- Hold at the input ports is +4.0 ps at worst against the 0 ps minimum
  budgets (`scan_in[8]` in shift mode at SS), and +10.5 ps on the PHY
  inputs at FF, so the top must hold its neighbours to those budgets
  (`doc/integration.rst`).
- The 1.2 GHz grade is signed off only up to the same sdc items as the
  release (run grade-3). Its setup at SS is +2.2 ps and its worst hold
  +4.0 ps, so the grade has little margin left for a later change.
- The ECO steps (`flow/eco.tcl`) read the SDC before extraction, so their
  PHY input arrivals differ from sign-off's by the reference register that
  `at_mean_arrival` picks. The finish of both the release and the grade
  mends it with the PHY hold step (G-14), which found nothing to swap in
  release-1.1.2.
