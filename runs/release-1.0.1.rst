release-1.0.1: new timing models on the release 1.0 layout
==========================================================

Run release-1.0.1 is ``make signoff THREADS=7 SIGNOFF_THREADS=7`` on a clean
checkout of commit 2d40e49. Its stages to GDS were built by ``make finish``
on a clean checkout of a757ed9, from an empty build folder. No stage input
differs between the two commits, so ``make signoff`` found every stage done
and ran the sign-off, the project's scripts and the views on that build.
``signoff run --release`` ran on the same build from a checkout of 2d40e49
where the locked limits are compared.

Lost parasitics
---------------

A net that bears its driver's name reads back from SPEF as that instance's
pins. The finish stage renamed such nets before extraction, but the route
stage extracted before renaming, and the ECO's setup step, which had nothing
to repair, passed its input on with the old names. In a rebuild of
release 1.0 (3b6d523) both logs still read::

    [WARNING STA-1652] .../routed.spef line ..., pin macro_clock_buffer_0:14 not found.
    [WARNING STA-1652] ... pin u_tone_hold.u_capture_gate.u_cell_SE_isolation:22 not found.

with 1,001 warnings in ``route.log`` and in ``clock_eco_setup_ss.log``, where
the printing stops. The route stage now renames before it writes the
database, a step with nothing to repair writes its renamed input, and the
threshold swaps go onto that renamed copy. Every SPEF read in the flow and in
the clock report goes through one procedure that stops on any warning.
``make signoff`` shows the clock report stopping on a copy of the final
layout with 39 nets given their drivers' names again (1,001 warnings).

==========================  ==========================  ==========================
Figure                      release 1.0 rebuild         a757ed9
==========================  ==========================  ==========================
STA-1652, ``route.log``     1,001                       0
STA-1652, clock report      1,001                       0
after the setup step
Routed setup at SS          +6.81 ps                    +6.81 ps
Crossing skew after the     57.3 ps                     57.3 ps
ECO
Final DEF and netlist       --                          identical to the rebuild
==========================  ==========================  ==========================

The lost nets were few and short, so no figure moved and the layout is the
one of release 1.0, cell for cell and wire for wire. Every ECO step had
renamed its own nets before extraction, so no repair was decided on the
incomplete parasitics.

Timing models
-------------

The models of release 1.0 came from ``write_timing_model``, which swaps the
derates out, keeps the latest clock to output only and makes no arc against
a clock that has no port. The new ones are written from the block's own
timing under the hand-off constraints, with each driving cell replaced by the
transition that it gave at its pin. An input's setup and hold constraints are
those that give the block's own slack when the top launches on a core edge
with clk_core's uncertainty, and the output tables are the latest and the
earliest arrival at loads of 1 to 64 fF.

==========================  ==========================  ==========================
At FF                       release 1.0 model           release 1.0.1 models
==========================  ==========================  ==========================
Hold through an output      8.5 to 9.4 ps optimistic    0.00 ps
                            (22.5 ps with derates)
Setup and hold at the FFT   11.4 to 11.7 ps optimistic  at most 0.01 ps
return inputs
PHY inputs                  no arcs                     at most 0.01 ps
Ports compared              one per interface           every timed port, both
                                                        checks and edges
==========================  ==========================  ==========================

The check reads both views of a corner at a top with the port delays, loads
and clock of the hand-off SDC, gives the PHY inputs two core cycles, and
compares the setup and hold slack of every timed port, rising and falling,
with the block's own. It fails on a missing arc or a difference of more than
0.5 ps either way. In this run every difference was within 0.01 ps at both
corners (3,352 slacks a corner), the reports equalled those of the views
written on the release 1.0 rebuild, and the check failed on a late view with
the arc of ``eq_data[0]`` moved onto ``eq_data[1]``::

    eq_data[0] slack_max_rise: no arc in the model, block slack ...
    check_model failed on the model with a moved arc, as it should

Testbench
---------

The register file model now counts the read enables of each tone hold bank,
and the bench checks 32 reads per bank in each symbol's readout and none
outside it. Mutant 16, which holds a bank's read enable at 1, is now caught
(in ``+test=half_reset``: ``tone hold bank 1 read with no symbol being read
out``). The sign-off's mutants report 29 of 30 caught and 17 of 20 in
control, and the survivors are 10, 94, 100 and 106. The gate-level runs
pass with the count in place.

Results
-------

::

    SIGNOFF PASS str_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS str_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is ``make signoff`` and the second ``signoff run --release``
from the checkout with the locked limits. Every project script of ``make
signoff`` passed, each fault case among them failing as it should: scan
shift, the four-state and clock-phase simulations, the clock report and its
copy with instance-named nets, the floorplan check, the PHY transition check
and the views. The clock figures are release-1's (skew 48.4 / 53.6 / 23.5 ps,
crossings 57.3 ps, insertion 320.3 / 353.6 / 353.8 ps at SS), as are setup
(+7.1 ps) and hold (+1.8 ps).

The stages to GDS took 182 minutes, against 92 in release-1, because a
rebuild of release 1.0 ran beside them on the same cores. ``make signoff``
on the finished build took 80 minutes, of which the views took 1,167 s.

Not run
-------

The DRC of each sign-off run checks a sample of windows, so the 33 windows
that no draw has reached on this layout are still unchecked. The views were
not compared with a top-level flat timing of four copies.

