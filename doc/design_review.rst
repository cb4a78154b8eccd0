Design review
=============

Release 1.1.1
-------------

Six faults were found in release 1.1 after its sign-off. Four are in the RTL
(F-1 to F-5, the restart mark's fault in two cases), and two are budgets held
weaker than the requirements (F-6 and F-7). F-8 was found in the release's new
layout. Each row names the case, the fix and the check that covers it. Every
bench check below fails on the RTL of release 1.1 (``make bench-release-1.1``)
and passes on the release's.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 30

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - F-1
     - serious
     - The restart mark went to the first symbol that completed with the
       2-bit sequence number of the lock's first window. With four old
       windows in the FFT an old symbol took it, became the phase reference,
       and the loop drifted away from a stream with no drift.
     - ``tone_hold`` counts the windows in the FFT and gives the mark only to
       the symbol of the lock's own first window. The Interface chapter
       bounds the FFT at 30 windows.
     - ``half_reset`` run: FFT latency of 149 cycles, the new lock's first
       symbol leaves with R = 0 and the next three within 8.
   * - F-2
     - serious
     - A lost lock's first symbol, still in the FFT, ended the next lock's
       pending restart, so RESTART_WAIT read 0 too early and a slip of the
       old boundary was taken before the new lock's first symbol.
     - The mark and its result carry a lock number, and only the current
       lock's result ends its pending restart. A lost lock withdraws its
       mark.
     - ``reacquire`` run: FFT latency of 75 cycles, RESTART_WAIT reads 1
       until the new lock's first symbol is measured, and no window slips
       before it (drift 0.05 and 0.45).
   * - F-3
     - minor
     - A slip decision in the lock's first cycle was accepted, because the
       pending restart is set only at the end of that cycle.
     - A decision is accepted only from the lock's second cycle.
     - ``reacquire`` run: 16 relocks with a decision near the new lock's
       first window, none of which slips.
   * - F-4
     - minor
     - A REACQUIRE just before a window start set LAG_ERROR, because the
       lag was formed after the write pointer had restarted at row 0.
     - The written count is taken one cycle earlier, while the lock still
       holds, and stepped by 16.
     - ``half_reset`` run: REACQUIRE 7 cycles before the first beat of
       windows with eight start addresses from 16 to 112.
   * - F-5
     - minor
     - The window that ends the catch-up dropped its own slip from the
       accumulator, so 16 later slips the same way gave a lag of 79 and
       LAG_ERROR.
     - That window keeps its slip in the accumulator, and the steady lag
       stays between 80 and 128 samples.
     - ``cadence`` run: every window start has a lag of at least 80, and
       LAG_ERROR stays 0 after 16 slips.
   * - F-6
     - serious
     - The PHY inputs were modelled by a driving cell, whose delay entered
       the hold arrival and hid hold misses of about 20 ps at FF.
     - The PHY ports carry the stated 60 ps edge, 25 ps for hold, with no
       driving cell. The sign-off's sdc check demands a driving cell on
       every input, so that item is a tool row in ``signoff/pending``.
     - ``make ci-phy`` and ``make signoff-phy`` (the stated edges at every
       PHY port, failing on a driving cell and on a slower hold edge), and
       ``signoff`` slack at SS and FF.
   * - F-7
     - serious
     - The block kept the whole 2.5% IR budget, although the drops of the
       block and the chip top add.
     - The block keeps 1.25% per rail and the top the other 1.25% (DR-09).
     - ``signoff`` ir against the locked 1.25% limit.
   * - F-8
     - serious
     - In the new layout one TIELO drives three buffers far from it, at
       353 ps against the 320 ps slew limit at SS. Repair leaves tie nets
       alone, so no ECO step mended it.
     - The release's finish moves such a tie cell to the centre of its
       loads and routes its net again (``flow/tie_move.tcl``, as the grade
       does since G-13).
     - ``tie_find`` and ``tie_move`` in ``make finish``, and ``signoff``
       electrical.

Windows across a block reset
----------------------------

F-9 was found in release 1.1.1 after its layout, and release 1.1.2 mends it.
The count of windows in the FFT is now kept through ``rst_n`` and cleared only
by the new power-on reset ``por_n``. The change was reviewed against the
requirements and the plan alone, by working cases through it, which gave
F-10 to F-15.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 30

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - F-9
     - serious
     - The FFT holds nine windows over a block reset and returns them back to
       back once the block runs, seven of their type 1 beats after the next
       lock's first window has started. The block reset had cleared the
       window count, so the old symbol with that window's sequence number
       took the restart mark, and the new lock's first symbol left rotated by
       R = 19.
     - ``tone_hold`` keeps the count of windows in the FFT through ``rst_n``.
       ``por_n`` clears it and must be low whenever the FFT is reset
       (Interface, Ports and Return beats).
     - ``block_reset`` run, stale windows case: the new lock's first symbol
       leaves with R = 0 and ``first_symbol_sequence`` holds. It fails on the
       RTL of release 1.1.1 (``make bench-release-1.1.1``).
   * - F-10
     - serious
     - After ``rst_n`` the sequence restarted at 0 while the FFT still held
       older windows. An old window with sequence 0 returned just before the
       new lock's first window shares its tone slot and pilot bank, and the
       new symbol overwrites the old one before its readout.
     - After ``rst_n`` alone the next window takes the sequence after the
       last window sent whole, so returned windows keep consecutive
       sequences. ``por_n`` restarts it at 0.
     - ``block_reset`` run: the first window after each block reset carries
       the next sequence, and 30 old symbols returned one idle cycle apart
       just ahead of the new lock's first symbol leave with their own tones.
   * - F-11
     - serious
     - The plan counted a window from its start, and the Resets section from
       its last beat. A reset in mid-window would leave the count one too
       high, and every later mark four windows late.
     - The plan's tone hold section states one rule: a window counts from its
       last beat, and a second count, cleared by the reset, holds the windows
       still being sent.
     - ``block_reset`` run: resets before a window's first beat, in
       mid-window and right after its last beat.
   * - F-12
     - serious
     - The FFT does not see the core domain reset. A type 1 beat that
       arrived during it was dropped, the FFT no longer held the window, and
       the count stayed one too high.
     - A type 1 beat leaves the count at any core edge, in reset too
       (``window_returned`` in ``fft_rx``). The Interface gives the outcome
       of beats at the reset edges.
     - ``block_reset`` run: a type 1 beat during the block reset.
   * - F-13
     - serious
     - A return cut by a reset (type 1 beat before it, type 0 beats after)
       had three readings, one of which gives an old window the next mark.
     - The Interface says such a window is not sent again, and its later type
       0 beats are dropped and set FRAME_ERROR.
     - ``block_reset`` run: a return cut by a block reset.
   * - F-14
     - minor
     - ``por_n`` had no stated cycles against the FFT's own reset.
     - The FFT must hold no window of the block when ``por_n`` is first
       sampled high, and ``por_n`` stays high while the FFT keeps windows.
     - ``block_reset`` run: ``por_n`` alone in mid-traffic with the FFT
       emptied, then a register access in the first cycle after it.
   * - F-15
     - minor
     - An FFT fault that loses or adds a type 1 beat leaves the count wrong
       until the next ``por_n``, and no register shows it.
     - None in the block. The count relies on the Interface rule of one type
       1 beat for every window taken, and the plan states the limit.
     - Not covered, a listed limit.

Speed grade str_channel_1200
----------------------------

The grade's section of the specification (``doc/speed_grade.rst``) was
reviewed against the requirements by a reviewer who had no part in it,
looking for faults across budgets, modes and corners. Each finding below
names its failing case and the run or check that covers it, with its result
on the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 30

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G-1
     - serious
     - The grade's shift constraints read the release's file with
       ``source``, which the hand-off SDC writer refused, so ``make views``
       stopped at the shift mode and wrote no models, abstract or FF clock
       report.
     - The view scripts read a constraint file that sources a neighbour in
       its own folder as that neighbour's commands.
     - ``make GRADE=1200 views`` trial on the grade's placed database
       (``view_sdc_shift_ss`` and ``view_sdc_shift_ff`` pass) and
       ``make signoff-1200`` views.
   * - G-2
     - serious
     - The routed block's last step swaps thresholds for setup at SS only,
       and a hold buffer swapped to a faster flavour can lose the 12 ps of
       FF hold margin with no step after it to see it.
     - The grade times FF hold once more after the threshold step and
       repairs what misses.
     - The grade's ``eco_hold_ff`` step after ``eco_threshold_ss`` and
       signoff slack at FF in both modes.
   * - G-3
     - serious
     - The phase accumulator's read, add and write back carries the hold
       buffer of the register file's write pin, and each picosecond of FF
       padding costs about 1.9 ps of SS setup on it.
     - No change to the flow. The path's slack is followed at every stage
       of the grade's runs.
     - signoff slack at SS and FF on the grade's final layout.
   * - G-4
     - serious
     - The floorplan check held a finished layout to 53 to 55% utilization,
       which leaves the grade about 260 um2 of growth over the release.
     - A grade keeps the release's outline, so the check reports its
       utilization against that core and does not judge it. Outline, ports,
       spine, layers, taps, supply and SLVT share are judged as for the
       release.
     - ``make signoff-1200`` floorplan check.
   * - G-5
     - minor
     - In shift mode the divided trees arrive earlier than the core tree,
       and the divided-to-core paths pay 34 ps of later launch in
       functional mode, which the plan did not mention.
     - The hold section names both. The flow repairs hold in both modes.
     - signoff slack in shift mode at SS and FF, and the clock report's
       crossing skew.
   * - G-6
     - minor
     - The plan left the CORDIC stages' 58 ps to "mapping and repair"
       without figures.
     - The Thresholds section gives the launching register's sizes and
       their delays.
     - The grade's run records.
   * - G-7
     - minor
     - The sample buffer's seven failing endpoints had no remedy.
     - Named with the register file paths.
     - signoff slack on the grade's final layout.
   * - G-8
     - minor
     - Six figures in the plan were wrong: the register files' minimum
       period, the clock tree flavour, the two speed ratios, the release's
       RVT share and the crossing loss.
     - Corrected from the Liberty files and the release's reports.
     - ``doc/speed_grade.rst``.
   * - G-9
     - minor
     - The IR estimate left out VSS and mixed the macros' budgets with
       their own power.
     - Both rails are estimated by scaling the release's total power.
     - signoff ir and power on the grade's final layout.
   * - G-10
     - minor
     - A chip top that places the grade needs its budgets, uncertainty and
       clock arrivals, which only the release's integration notes gave.
     - The grade's section gives them.
     - The grade's views (``clock_skew.ss.txt``, the hand-off SDC).
   * - G-11
     - minor
     - CI judged the grade's constraints only on the release's netlist, so
       the grade's own synthesis and its SLVT check never ran there.
     - CI synthesizes the grade and runs its early check on that netlist.
     - ``make ci-grade``.
   * - G-12
     - minor
     - The table of release paths at 833 ps had no run record.
     - Recorded.
     - ``runs/grade-plan.rst``.
   * - G-13
     - serious
     - Found in run grade-1, not by the review. The TIELO that holds
       ``eq_index[0]`` to ``eq_index[2]`` sits at the west edge and drives
       their buffers 257 um away at the north-east corner, at 362 ps
       against their 320 ps slew limit at SS. Repair leaves tie nets
       alone, so every ECO step left it.
     - The finish stage first moves each tie cell that drives a pin over
       its slew limit at SS or at FF to the centre of its loads and routes
       its net again (``flow/tie_move.tcl``). The FF pass was added after
       grade-3, where a tie net missed by 0.9 ps at FF alone.
     - signoff electrical on the grade's final layout.
   * - G-14
     - serious
     - Found in run grade-2, not by the review. Sign-off found hold at FF
       on seven PHY capture paths at -2.8 ps, which the ECO steps had timed
       at +10.5 ps. The ECO steps read the constraints before extraction, so
       ``at_mean_arrival`` chose its reference register for the PHY input
       delay from latencies without wire parasitics, a register whose
       extracted latency is about 13 ps later than that of sign-off's
       choice.
     - The grade's finish stage first times PHY hold at FF with the
       constraints read after the parasitics, as sign-off does, and swaps
       the first fast buffer of each PHY path under 3 ps to its RVT flavour
       of the same footprint (``flow/hold_swap.tcl``). No wire moves.
     - signoff slack on the grade's final layout.

Release
-------

The plan was reviewed before design work against the requirements, by
reviewers who had no part in it. Each finding below was shown with a failing
case. A second reading of the plan found four more cases (R2-1 to R2-4), and
the design work and later changes found the rest (P-1 to P-12). The last column
names the testbench run, assertion, check or flow run that covers the finding,
and its result on the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 30

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-01
     - serious
     - A PHY that launches on the other core edge leaves 34 ps of setup at
       the input register, and the SDC cannot show it.
     - The divider phase is fixed by the synchronous reset and shown on
       ``phy_phase``, a core register at the south pins.
     - Every testbench run (pass): the PHY launches only on ``phy_phase`` and
       the bench checks its first rise and alternation after reset.
       ``make clock-phase`` on the release-1 netlist (pass: clk_half and
       clk_qtr rise together at the first edge after each of three resets).
   * - DR-02
     - serious
     - The core domain left reset while the divided domains held
       never-clocked state, and a register read in the first cycle after
       reset returned unreset state.
     - All three domain resets stay asserted for 16 core cycles with every
       clock running and are seen released at one core edge that is a
       clk_qtr rising edge.
     - ``+test=block_reset`` (pass): a read in the first cycle after reset
       is answered and one a cycle earlier is ignored. ``make four-state``
       on the synthesized netlist of d990783 and on the release-1 netlist
       (pass: every control output
       known from the end of reset, a read in the first cycle answered).
   * - DR-03
     - serious
     - A closed clock gate kept the configuration bank and the estimator
       unreset.
     - Every clock gate's enable is forced on while its domain is in reset,
       and every domain reset lasts two cycles of its clock.
     - ``+test=block_reset``, ``+test=reacquire`` and ``+test=loop_restart``
       (pass). ``+test=half_reset`` (pass: REACQUIRE in mid-traffic at both
       clk_half phases, the PHY word at the fifth clk_half edge after the
       beat taken as word 0) and the clk_qtr reset sweep that opens
       ``+test=double_restart`` (pass: LOOP_RESTART one to three cycles
       before a symbol's last tone beat at all four clk_qtr phases, the bank
       that waits for the reset taken as the new reference).
       Assertions that each soft reset changes off its domain's
       edges. ``make four-state`` (pass) reads registers behind the clock
       gates right after reset and gets known values.
   * - DR-04
     - serious
     - A soft reset held until the next symbol never released, and a
       pilot-table write between symbols reached two units on different
       symbols.
     - Controls act at once as stretched pulses. A one-unit setting applies
       at that unit's next symbol, and each captured pilot carries its own
       tone index.
     - ``+test=reacquire``, ``+test=loop_restart`` and ``+test=config``
       (pass: pilot writes in 33 positions around the symbol start, each
       symbol checked against one pilot set). ``+test=half_reset`` and the
       clk_qtr reset sweep of ``+test=double_restart`` (pass: each soft reset
       alone ends after two cycles of its clock, and the PHY word or pilot
       bank in the first cycle after it is taken).
   * - DR-05
     - serious
     - A loop restart with a slip in flight cleared the interlock, so the
       tagged symbol stepped the loop wrongly or a second slip was decided.
     - The in-flight flag and the tagged sequence are held in clk_core, and
       a loop restart waits while a slip is in flight.
     - ``+test=loop_restart`` (pass: 48 restarts from 36 cycles before the
       slip window to after it) and the assertion ``one_slip_in_flight``.
   * - DR-06
     - serious
     - One pilot register set was overwritten by the next symbol before
       clk_qtr took it.
     - Two pilot banks chosen by the sequence bit, each ready until clk_qtr
       acknowledges it.
     - ``+test=cadence`` (pass: 33-cycle and late returns, pilots in beats 0
       and 31 at all four clk_qtr phases) and an assertion in ``tone_hold``
       that a ready bank is never written.
   * - DR-07
     - serious
     - A slip arriving mid-window broke the window, and a 4-cycle request
       armed two windows.
     - The request is a toggle turned into a one-cycle core event, folded
       into the window's own slip register only at its first beat.
     - Assertion ``slip_fixed_in_window``. ``+test=drift_later`` and
       ``+test=drift_earlier`` (pass: 8 slips each, in the drift's
       direction, each backed by an estimate past one sample).
   * - DR-08
     - serious
     - Separate latency targets left 10 ps of the 80 ps crossing skew for
       both trees.
     - One latency target of about 320 ps at SS for every sink, divided
       trees built shorter by the divider, buffer and mux delay.
     - ``make clock-report`` after the tree and ``make signoff-clocks`` on
       the routed block of release-1 (pass: insertion 320.3 / 353.6 /
       353.8 ps, skew within the domains at most 53.6 ps, at the
       crossings at most 57.3 ps).
   * - DR-09
     - serious
     - The 2.5% IR limit is shared with the chip top, since the drops of the
       two levels add.
     - The block's limit is 1.25% per rail, measured from its own M7 pins, and
       the top keeps the other 1.25% for its grid down to those pins (plan,
       Static IR drop, and the integration notes' grid paragraph).
     - ``signoff`` ir against the locked 1.25% limit, fed at the points where
       the top's M8 straps cross the M7 pins (release-1: 1.10% on VDD and
       1.06% on VSS; the README gives the current run's figure).
   * - DR-10
     - minor
     - The outline was sized from Liberty macro area and left out hold
       buffers (55.3%).
     - Core sized from LEF outlines and hold buffers, and sized again at RTL
       freeze.
     - Floorplan check on each placed database and on the routed block
       (pass: 54.0% in release-1). The core was fixed at RTL freeze from
       the cell and macro area of route-3.
   * - DR-11
     - minor
     - Sixteen chains within one domain each could not be balanced.
     - A common maximum chain length, chains per domain as needed (24 in
       all), balanced within a domain.
     - Scan item of the floorplan check (pass: 24 chains of 284 to 293).
       ``make scan-shift`` on the release-1 netlist (pass: each chain returns
       its pattern after exactly its length).
   * - DR-12
     - minor
     - Readout paced by the pilot delivery left no idle cycle on every other
       symbol, and row-paced window starts moved in 2-cycle steps.
     - Readout 48 core cycles after each symbol's last beat, window starts
       scheduled in core cycles.
     - Every run checks the equalizer cadence against the return cadence,
       and ``+test=config`` runs the highest read rate (pass).
   * - R2-1
     - serious
     - The phase macros start from unknown data, and a loop restart kept the
       old rotation.
     - ``phase_acc`` keeps a page-valid flag cleared by the block reset, and
       the phase is always ``k * R_applied``. The first result after reset,
       lock or restart loads ``k * R``.
     - ``+test=block_reset`` (pass), and ``make four-state`` with the
       macros starting unknown (pass). ``signoff`` gatesim on release-1
       (pass).
   * - R2-2
     - serious
     - A loop restart after an odd number of slips created a false slip from
       the reset toggle.
     - The slip toggle and its core copy are reset only by the block reset.
     - ``+test=loop_restart`` (pass: two restarts after an odd number of
       slips, no false slip).
   * - R2-3
     - serious
     - Slope steps below one phase LSB were lost, so a slow drift was never
       corrected.
     - The phase is ``k * R`` with ``R`` rounded each symbol from the
       estimate in 2^-24 sample, never a sum of rounded steps.
     - ``tests/model_check.py`` at 0.1 ppm (pass: R reaches 21 after 3,000
       symbols, as expected), and every equalizer beat of the testbench is
       checked against ``k * R_applied``.
   * - R2-4
     - serious
     - A re-acquisition with a slip pending either shifted the new boundary
       or blocked every later slip.
     - A REACQUIRE cancels a slip that no window has taken and clears
       SLIP_IN_FLIGHT in the same cycle. A window already started sends all
       32 beats.
     - ``+test=reacquire`` (pass: REACQUIRE with a slip in flight, a new
       lock and a loop restart).
   * - P-1
     - serious
     - In zero-delay simulation a divided clock rises after the core
       registers have taken their new values, so a core to divided crossing
       was sampled a cycle early, unlike the hardware.
     - Core registers that a divided domain reads change only at core edges
       that are not rising edges of the reading clock.
     - Assertions ``rst_half_off_edge``, ``rst_qtr_off_edge`` and
       ``flight_off_qtr_edge``, seen to fire on copies without the fix.
   * - P-2
     - serious
     - SLIP_IN_FLIGHT set at the window that takes the slip, up to 35 cycles
       after the decision, let the estimator decide a second slip first.
     - The slip event itself sets SLIP_IN_FLIGHT.
     - Assertion ``one_slip_in_flight`` and the bench's slip flag window in
       ``+test=drift_later`` (pass).
   * - P-3
     - minor
     - The window sequence register reset to 3, and its mapped reset logic
       stayed unknown in four-state netlist simulation, so ``fft_tx_tag``
       was unknown in every window.
     - A window count that resets to 0 gives each window its sequence.
     - ``make four-state`` (pass on d990783, fail before).
   * - P-4
     - serious
     - The registered read offset of ``read_align``, merged by synthesis
       with the window start address, drove 110 rotate select pins through
       one repair buffer. At the one-cycle window read this broke the slew
       limit and held the worst setup path (route-5).
     - The offset is held in four registers, each selecting one quarter of
       every rotate stage, with keep on the registers so that synthesis
       does not merge them.
     - ``signoff`` equiv, bench and electrical on release-1 (pass, no pin
       over the slew limit, setup +7.1 ps at SS).
   * - P-5
     - minor
     - Two LOOP_RESTART writes within one symbol can meet the phase
       accumulator still settling from the first, which fires its
       assertion.
     - A LOOP_RESTART that arrives while another waits joins it, and one
       that arrives after another has acted waits until the first result
       after that one (P-7). One register in ``clock_reset``.
     - ``+test=double_restart``, 180 pairs of writes 1 to 45 cycles apart
       at all four clk_qtr phases, each acting cycle found from STATUS
       reads, with the assertion in ``phase_acc`` that no readout starts
       while the phase is settling (run eco-bench-1: pass on the patched
       RTL, fail on the released RTL).
   * - P-6
     - serious
     - A LOOP_RESTART written 2 to 29 cycles after the last tone beat of a
       lock's first symbol, after the block reset or a REACQUIRE, took that
       symbol's bank from the estimator. The restart after the lock stayed
       pending, and every later slip was dropped until the next lock
       (SLIP_COUNT 0 while DRIFT reached 8.7 samples).
     - A LOOP_RESTART waits (RESTART_WAIT) while the restart after a lock
       is pending, and that restart is no longer pending once the lock is
       lost. ``window_ctrl`` passes its pending flag to ``clock_reset``.
     - ``+test=double_restart``, restarts 2, 16 and 28 cycles after the
       last tone beat of a lock's first symbol after a REACQUIRE and after
       the block reset, restarts 8 to 3 cycles before the first window of
       the first lock after the block reset (those 6 to 8 cycles before act
       at once, the others wait for the lock's first symbol), and a write in
       the last cycle of the block reset followed by two before the first
       lock, with the slips that follow counted (run eco-bench-2: pass, 4
       slips in 44 windows after each case).
   * - P-7
     - serious
     - Two LOOP_RESTART writes 35 to 39 cycles apart gave a result 46 to 47
       cycles after the symbol's last tone beat, which fired the settling
       assertion in ``phase_acc``. Three writes 36 apart gave one at 49,
       after the readout had begun, and the new reference was lost. The
       rule of one symbol between restarts allowed both.
     - A LOOP_RESTART waits until the first result after the previous one
       has reached the core domain. One register in ``clock_reset``
       (``restart_due``), set when a restart acts and cleared by the next
       result. The worst result comes 43 cycles after the last tone beat
       (the specification, Result time).
     - ``+test=double_restart``, second writes 1 to 45 cycles after the
       first at all four clk_qtr phases, and 124 triples at all four
       phases: the third write 27 to 45 cycles after the first with the
       second at 10, which places it from 18 cycles before to 4 after the
       second's acting cycle, and three writes at equal spacings of 12, 24,
       30, 32, 34 to 40 and 45 cycles. Each is checked against the rule and
       the assertion in ``phase_acc`` (run eco-bench-2: pass, 4 third writes
       each one cycle before, in and one cycle after the acting cycle).
   * - P-8
     - minor
     - The join window of a restart that waited was counted from the end of
       its wait, which no port shows, and at one clk_qtr phase a STATUS read
       moved its end by 4 cycles.
     - No join window is counted. Every LOOP_RESTART acts as if written two
       cycles before the first STATUS read, from two cycles after its
       write, that returns RESTART_WAIT = 0 (the Interface chapter, Where
       requests meet).
     - ``+test=double_restart`` checks RESTART_WAIT on every STATUS read and
       pins the acting cycle of all 180 pairs (run eco-bench-1: pass).
       ``tests/model_check.py``, the ``restart_*`` checks of the model's
       rule (pass).
   * - P-9
     - minor
     - The model gave a window lost to a loop restart the old ``tau``, where
       DRIFT reads 0.
     - A lost window resets the model's estimator and reports ``tau`` 0 and
       ``rho`` 0 with the previous rotation.
     - ``tests/model_check.py``, ``lost_window_drift``,
       ``lost_window_rotation`` and ``lost_window_next_reference`` (pass).
   * - P-10
     - minor
     - The testbench took a LOOP_RESTART in the REACQUIRE's own CONTROL
       write as one of the new lock, so its wait for a slip in flight or for
       the old lock's restart was never modelled, and a REACQUIRE after a
       LOOP_RESTART cut that restart's wait for its first result. The model
       had no REACQUIRE.
     - The testbench ends only the waits for a slip or for the lock's
       restart when the lock drops, and keeps the wait for the result after
       an earlier LOOP_RESTART. ``acting_restarts`` takes the cycles of the
       lock drops.
     - ``+test=double_restart``, REACQUIRE and LOOP_RESTART in one write
       with the lock's restart pending, with a slip in flight, with an
       earlier LOOP_RESTART waiting for its result and with nothing pending
       (run eco-bench-2: pass, the first two act when the lock drops, the
       third waits for the result, the last acts at once).
       ``tests/model_check.py``, the ``restart_reacquire_*``,
       ``restart_after_drop_acts_at_once`` and
       ``restart_later_wait_not_ended`` checks (pass).
   * - P-11
     - minor
     - The Interface chapter did not say when the lock drops after a
       REACQUIRE, nor whether a LOOP_RESTART written a few cycles after it
       still waits for the old lock.
     - The Interface chapter bounds the drop at four cycles after the
       REACQUIRE beat and says that such a restart acts no later than the
       first STATUS read that shows the lock dropped.
     - ``+test=double_restart``, a LOOP_RESTART 0 to 6 cycles after a
       REACQUIRE with the lock's restart pending and with a slip in flight,
       STATUS read in every cycle without a write (run eco-bench-2: pass,
       LOCKED reads 0 from 3 or 4 cycles after the beat, and no restart
       acts after the first read that shows it).
   * - P-12
     - minor
     - A block reset that leaves ``divider_phase`` unreset passed every run
       of eco-bench-1 when the register started at 1, with the RTL's
       assertions left out as the mutants are run. The reset of the first
       lock then aligned the dividers by chance.
     - No change in the RTL. The restart cases of ``+test=double_restart``
       start from 13 block resets of 20 to 23 cycles.
     - ``+test=double_restart`` fails on that fault at each of the four
       start values (run eco-bench-2: fail at all four, the rest of the
       bench passes at 1 and 3).
