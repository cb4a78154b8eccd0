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

![placed layout](runs/placed.png)

The picture is the placed design of run place-2: the CORDIC lanes in the
upper half under the equalizer pins, the correlator in the lower half over
the PHY pins, the sample buffer macros at the lower east edge and the tone
hold and phase macros at the upper east edge.

**Status: not signed off.** The RTL, testbench, model, constraints and the
whole flow from synthesis to GDS exist at full size. The routed block of
run route-2 (commit `d25d818`, built from synthesis by `make finish`) has no
router violation, meets IR drop and the skew limits, and passes the scan
shift, four-state and clock-phase netlist simulations, but it misses setup
by 4.5 ps, hold by 5.5 ps in func and 70 ps in shift, the slew limit on the
unbuffered scan enable, one clock pin's slew and the insertion delay of
clk_core. DRC and LVS passed on the previous layout, route-1. The function
checks are from `make ci` on a clean checkout of `d25d818`, the layout
figures from the runs named in the table and recorded in `runs/`.

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 34 core cycles per symbol | 34 | testbench workload |
| Testbench | every run passes | 10 of 10 runs pass | signoff bench |
| Coverage | 90% lines and branches | pass | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93% and 80% | signoff mutants |
| Setup at SS, extracted | 0 ps | -4.5 ps (5 endpoints) | route-2 |
| Setup at SS, placed with ideal clocks | within 5% of each period | -18.8 / -1.7 / -42.5 ps | place-2 |
| Hold, func, FF | 0 ps | -5.5 ps (30 endpoints) | route-2 |
| Hold, shift | 0 ps | -70.2 ps | route-2 |
| Setup uncertainty, hold uncertainty, OCV | 3%, 8 ps, 5% | in the SDC | signoff early |
| Port budgets | 820 / 410 / 365 / 455 ps | in the SDC | signoff early |
| PHY port transition at SS | at least 60 ps | 88.6 ps | scripts/phy_port_transition.tcl, place-2 |
| Skew within each domain | 80 ps | 46.7 / 24.6 / 17.9 ps | route-2 |
| Skew at core to divided crossings | 80 ps | 31.3 ps worst | route-2 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 417.7 / 400.0 / 396.6 ps | route-2 |
| Clock pin slew at TT | 60 ps | 71.1 ps at one register | route-2 |
| SLVT share | at most 35% of cells | 12.7% after synthesis | place-2 |
| Outline | 1.6:1, long edges south and north | 210.0 x 131.2 um, 1.60 | place-2 |
| Utilization | 54% | 50.9% routed | route-2 |
| Routing layers | M1 to M7, a third of M7 kept for the top | 33.3% of M7 tracks blocked | place-2 |
| Static IR drop | 2.5% per rail | 0.92%, fed over every M7 pin | route-2 |
| Slew, capacitance | Liberty limits | scan_en unbuffered, 460 ns | route-2 |
| Power on the workload | none | 116.1 mW (macros estimated) | route-2 |
| Cells | about 50,000 | 79,137 after synthesis | place-2 |
| Divided clocks phase-aligned after reset | netlist simulation | pass | make clock-phase, route-2 |
| Scan shift through every chain | netlist simulation | pass, 24 chains | make scan-shift, route-2 |
| No control output unknown after reset | four-state simulation | pass | make four-state, route-2 |
| DRC, LVS, antennas | clean | clean (DRC on 62 of 308 windows) | route-1 |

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
`make place`, `make check-floorplan`, `make picture`. `tb/run.sh [test]`
builds the testbench with Verilator and runs one or all of its runs. Flow
runs use 7 threads (`THREADS`). `build/` holds everything generated.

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

Each stands in `signoff/pending` with its reason.

- The routed block of route-2 misses setup by 4.5 ps and hold by 5.5 ps
  in func and up to 70 ps in shift mode. The flow times with scan_en held
  at 0, so repair neither buffers the scan enable (one net of about 6,900
  pins) nor repairs shift paths. scan_clk has no port buffer, the
  phy_phase register's clock pin sees 71 ps of slew, and clk_core's
  insertion delay is 418 ps against 350 ps because the divided trees start
  about 150 ps late and the core tree is padded to them.
- Equivalence, the RTL comparison, structure, crossings and the gate-level
  runs of the bench have not run, no whole sign-off run has been made, and
  DRC and LVS have not run on route-2.
- The block has 79,137 cells after synthesis against about 50,000 planned.
  The eight CORDIC lanes, the correlator and the estimator are larger than
  the plan's estimates, and no correlator window in the allowed range brings
  the block near the plan (runs/synth-1.rst). `CORR_WINDOW` stays at 128 for
  acquisition margin.
- The `scan_en` budget of 3,000 ps is timed in neither mode, because both
  modes hold `scan_en` by case analysis.
- Two mutants survive that no test at the ports can show as the
  specification stands (a phase counter's reset value and a write held one
  cycle to keep off a clk_qtr edge), and one (the restart mark's sequence,
  one cycle late after a new lock) that only a symbol of the old lock
  ending in the cycle after the first window of the new lock would show.
