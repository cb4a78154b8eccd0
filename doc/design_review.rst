Design review
=============

The plan was reviewed before design work against the requirements, by
reviewers who had no part in it. Each finding below was shown with a failing
case. A second reading of the plan found four more cases (R2-1 to R2-4). The
last column names the testbench run, assertion or flow run that covers the
finding, and its result on the run named in the README.

====== ========= ============================================ ================================================ ===============================================
Case   Severity  Failing case                                 Fix or reason for none                           Covered by
====== ========= ============================================ ================================================ ===============================================
DR-01  serious   A PHY that launches on the other core edge   The divider phase is fixed by the synchronous    Testbench (every run): the PHY launches only
                 leaves 34 ps of setup at the input           reset and shown on ``phy_phase``, a core         on ``phy_phase`` and checks its first rise and
                 register, and the SDC cannot show it.        register at the south pins.                      alternation after reset. Netlist simulation of
                                                                                                               the divided clocks after reset: not built yet.
DR-02  serious   The core domain left reset while the         All three domain resets stay asserted for 16     ``+test=block_reset``: a register read in the
                 divided domains held never-clocked state,    core cycles with every clock running and are     first cycle after reset is answered. Four-state
                 and a register read in the first cycle       released on a core edge that is a clk_qtr        simulation: not built yet.
                 after reset returned unreset state.          rising edge.
DR-03  serious   A closed clock gate kept the configuration   Every clock gate's enable is forced on while     ``+test=block_reset``, ``+test=reacquire`` and
                 bank and the estimator unreset.              its domain is in reset, and every domain reset   ``+test=loop_restart``. Four-state simulation
                                                              lasts at least two cycles of its clock.          of gated registers: not built yet.
DR-04  serious   A soft reset held until the next symbol      Controls act at once as stretched pulses. A      ``+test=reacquire``, ``+test=loop_restart``
                 never released, and a pilot-table write      one-unit setting applies at that unit's next     and ``+test=config`` (pilot writes in every
                 between symbols reached two units on         symbol, and each captured pilot carries its      idle position, each symbol checked against one
                 different symbols.                           own tone index.                                  pilot set).
DR-05  serious   A loop restart with a slip in flight         The in-flight flag and the tagged sequence are   ``+test=loop_restart`` (a restart in each cycle
                 cleared the interlock, so the tagged         held in clk_core, and a loop restart waits       between a slip decision and the return of its
                 symbol stepped the loop wrongly or a second  while a slip is in flight.                       tagged symbol) and an assertion of at most one
                 slip was decided.                                                                             slip in flight.
DR-06  serious   One pilot register set was overwritten by    Two pilot banks chosen by the sequence bit,      ``+test=cadence`` (33- and late cadence, pilots
                 the next symbol before clk_qtr took it.      each ready until clk_qtr acknowledges it.        in beats 0 and 31) and an assertion that a
                                                                                                               ready bank is never written.
DR-07  serious   A slip arriving mid-window broke the         The request is a toggle turned into a one-cycle  Assertion that a window's slip is constant
                 window, and a 4-cycle request armed two      core event, folded into the window's own slip    over its 32 beats. ``+test=drift_later`` and
                 windows.                                     register only at its first beat.                 ``+test=drift_earlier`` (one slip per
                                                                                                               decision).
DR-08  serious   Separate latency targets left 10 ps of the   One latency target of about 320 ps at SS for     Skew and insertion script on every routed
                 80 ps crossing skew for both trees.          every sink, divided trees built shorter by the   database: not built yet (clock tree not run).
                                                              divider, buffer and mux delay.
DR-09  serious   The 2.5% IR limit was read as shared with    No change. The block is one hardened level, and  ``signoff ir`` with the stated sources: not
         as      the chip top.                                its 2.5% is measured from its own M7 pins. The   run yet.
         reported                                             top's drop to those pins is the top's budget.
DR-10  minor     The outline was sized from Liberty macro     Core sized from LEF outlines and hold buffers,   Utilization in the floorplan check on each
                 area and left out hold buffers (55.3%).      about 173 x 108 um, sized again at RTL freeze.   placed database.
DR-11  minor     Sixteen chains within one domain each        A common maximum chain length, chains per        Scan check in the floorplan check. Scan shift
                 could not be balanced.                       domain as needed (24 in all), balanced within    simulation: not built yet.
                                                              a domain.
DR-12  minor     Readout paced by the pilot delivery left     Readout 48 core cycles after each symbol's last  Every run checks the equalizer cadence against
                 no idle cycle on every other symbol, and     beat, window starts scheduled in core cycles.    the return cadence. ``+test=config`` runs the
                 row-paced window starts moved in 2-cycle                                                      highest read rate.
                 steps.
R2-1   serious   The phase macros start from unknown data,    ``phase_acc`` keeps a page-valid flag, cleared   ``+test=block_reset``, and gate-level
                 and a loop restart kept the old rotation.    by the block reset, and the phase is always      simulation from random memory contents.
                                                              ``k * R_applied``. The first result after
                                                              reset, lock or restart loads ``k * R``.
R2-2   serious   A loop restart after an odd number of slips  The slip toggle and its core copy are reset     ``+test=loop_restart`` after an odd number of
                 created a false slip from the reset toggle.  only by the block reset.                         slips.
R2-3   serious   Slope steps below one phase LSB were lost,   The phase is ``k * R`` with ``R`` rounded from   Reference model check at low drift.
                 so a slow drift was never corrected.         the 2^-24 sample estimate each symbol, never a
                                                              sum of rounded steps.
R2-4   serious   A re-acquisition with a slip pending either  A REACQUIRE cancels a slip that no window has    ``+test=reacquire``.
                 shifted the new boundary or blocked every    taken and clears SLIP_IN_FLIGHT in the same
                 later slip.                                  cycle. A window already started sends all 32
                                                              beats.
====== ========= ============================================ ================================================ ===============================================
