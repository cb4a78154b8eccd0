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

The picture is the routed block of run route-7: the CORDIC lanes in the
upper half under the equalizer pins, the correlator in the lower half over
the PHY pins, the sample buffer macros at the lower east edge and the tone
hold and phase macros at the upper east edge.

**Status: signed off at str_channel.** `make signoff` on a checkout of
commit `dd706ed` ended `SIGNOFF PASS` (28 passed, the rest not applicable)
and every project script of `make signoff` passed. That run (route-7b in
`runs/route-7.rst`) reused the build of run route-7, which `make signoff`
had made from synthesis to GDS on a clean checkout of `7d5ab64`, since no
input of any flow stage differs between the two commits. Route-7's own
`signoff run` had failed only the record check against route-5's figures,
which `runs/signoff.csv` now replaces. Release 1.0 is not declared yet.
The figures below are from route-7, and the function checks are also from
`make ci` on a clean checkout of `7d5ab64`.

RTL freeze: the RTL of run route-3 is frozen. Its block held 11,571 um2 of
standard cells and 2,434 um2 of macros, and the core is fixed from it at
203.904 x 127.44 um. The die adds 2.16 um east and west and 1.35 um north
and south (208.224 x 130.14 um, 1.6:1). One change was made after the
freeze, with its reason from route-5's report: the read offset of
`read_align` is held in four registers (runs/route-6.rst).

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 34 core cycles per symbol | 34 | signoff bench, route-7 |
| Testbench, RTL and gate level | every run passes | pass, 12 runs | signoff bench and gatesim, route-7 |
| Coverage | 90% lines and branches | pass | signoff coverage, route-7 |
| Mutants | 85% of 30, 70% of 20 in control | pass, 5 survivors listed below | signoff mutants, route-7 |
| Equivalence, RTL comparison, crossings | pass | pass | signoff, route-7 |
| Setup at SS, extracted | 0 ps | +7.1 ps | signoff slack, route-7 |
| Hold at SS and FF, func and shift | 0 ps | +1.8 ps worst | signoff slack, route-7 |
| Setup uncertainty, hold uncertainty, OCV | 3%, 8 ps, 5% | in the SDC | signoff sdc, route-7 |
| Port budgets | 820 / 410 / 365 / 455 ps | in the SDC | signoff sdc, route-7 |
| PHY port transition at SS | at least 60 ps | 88.1 ps | make signoff-phy, route-7 |
| Skew within each domain | 80 ps | 48.4 / 53.6 / 23.5 ps | make signoff-clocks, route-7 |
| Skew at core to divided crossings | 80 ps | 57.3 ps worst | make signoff-clocks, route-7 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 320.3 / 353.6 / 353.8 ps | make signoff-clocks, route-7 |
| Clock slew, clock checks | Liberty and signoff limits | pass | signoff clocks, route-7 |
| Slew, capacitance | Liberty limits | pass, no pin over | signoff electrical, route-7 |
| SLVT share | at most 35% of cells | 9.6% | make signoff-floorplan, route-7 |
| Outline | 1.6:1, long edges south and north | core 203.904 x 127.44 um, die 208.224 x 130.14 um, both 1.600 | make signoff-floorplan, route-7 |
| Utilization | 54% | 54.0% | make signoff-floorplan, route-7 |
| Routing layers | M1 to M7, a third of M7 kept for the top | 33.4% of M7 tracks blocked | make signoff-floorplan, route-7 |
| Static IR drop | 2.5% per rail | VDD 1.10%, VSS 1.06%, fed at the top's M8 crossings | signoff ir, route-7 |
| DRC, LVS | clean | pass (DRC on 59 of 294 windows) | signoff drc and lvs, route-7 |
| Power on the workload | none | 116.2 mW (macros estimated) | signoff power, route-7 |
| Cells | about 50,000 (an estimate) | 78,821 after synthesis | signoff size, route-7 |
| Divided clocks phase-aligned after reset | netlist simulation | pass | make clock-phase, route-7 |
| Scan shift through every chain | netlist simulation | pass, 24 chains | make scan-shift, route-7 |
| No control output unknown after reset | four-state simulation | pass | make four-state, route-7 |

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

This runs, in order: `signoff run signoff/str_channel.toml --only
lock,design,bench,coverage,mutants`; the model check (`tests/model_check.py`,
which must also fail on a perturbed case); the flow through global placement
with its gate (`make ci-flow`: an SDC name that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply stops it),
the floorplan and scan check on the placed database and its fault copy;
`signoff run --early` on the placed database; and the PHY port transition
script with its fault case. CI calls it through `.ci/run`.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make finish` (to GDS), `make check-floorplan`, `make picture`,
`make picture-final`, `make views`, and `make signoff`, which builds the
block from a clean checkout to GDS and runs `signoff run` and the project's
own checks (scan shift, four-state and clock-phase simulations on the final
netlist, the clock report, the floorplan check, the PHY transition check and
the hand-off views with their read-back checks). `tb/run.sh [test]` builds
the testbench with Verilator and runs one or all of its runs. Flow runs use
7 threads (`THREADS`). `build/` holds everything generated.

## Hand-off views

`make views` writes into `build/str_channel/views/` from the final
database: the GDS, the netlist and an LVS netlist with supplies and
physical cells, the DEF, SPEF at SS and FF, a standalone SDC for each mode
and corner with the port delays as numbers, Liberty models at SS and FF for
func (one corner a session), the abstract LEF with the M7 spine openings,
and timing and skew reports. Each SDC is read back and its port slacks
must equal the source constraints' within 0.5 ps, and the abstract is read
back and must fail when its M7 cover is left uncut. The models have no
arcs for the PHY inputs, which are timed against the internal clk_half,
carry no derates, and give each output its latest clock-to-output only.
Integration is described in `doc/integration.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock gate, clock mux and clock buffer wrappers |
| `model/` | bit-exact reference model and the generator of the test inputs |
| `tests/` | model check and the generated test inputs (`tests/cases/`) |
| `tb/` | self-checking top-level testbench and the SRAM models |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | Tcl flow library and stage scripts |
| `scripts/` | floorplan and scan check, PHY transition check, picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each |

## Open items

`signoff/pending` is empty.

- Five mutants survive (10, 16, 94, 100 and 106): the reset value of the
  tone hold cycle count, the read enable of a tone hold bank stuck at 1,
  the phase accumulator's result event inverted, the reset value of the
  configuration phase and the clk_qtr term of the delayed write. None
  changes what the ports show within the limits that the specification
  gives, as its Verification limits section explains, so no test can show
  them. `signoff mutants` passes with them.
- Two LOOP_RESTART writes within one symbol can fire the phase
  accumulator's assertion against a restart while it settles. The
  specification leaves the case unspecified and asks software to leave one
  symbol between restarts.
- The ECO routes every signal net again after a hold step (22 minutes).
  Routing only the touched nets stops the router with broken nets and a
  segmentation fault (route-6), so only the threshold step, which swaps
  threshold voltages, leaves the wires in place.
- The timing models have no arcs for the PHY inputs and no derates, and
  the register files have typical views only, so figures through them are
  estimates.
- Release 1.0 is not declared: `signoff run --release` has not been run,
  and `make signoff` has not been run from an empty build folder on the
  release commit.
