Release 1.1 layout ECO
======================

The ECO's scripts, its patch and ``eco/eco.mk`` run at commit ``0fb0aa3``,
where the make file includes ``eco/eco.mk`` and the release's RTL is that of
release 1.0.1. The release now holds the patched RTL and is laid out from it,
so the ECO is no longer part of the build or of CI.

Release 1.1 changes what the block does with a LOOP_RESTART that is written
while another is still taking effect. The new rule is given in the patched
Interface chapter: the second restart waits (RESTART_WAIT) until the first
result after the earlier one has reached the core, and a write during the
wait joins it. The change is made as an ECO on the final database of release
1.0.1, so that the outline, the pins, the abstract and every placed cell of
the release stay where they are, and the four placements at the chip top need
no change.

The release's RTL and flow scripts are not changed. The RTL, model,
testbench and document changes are held in ``eco/loop_restart.patch``, which
``make eco-copy`` applies to a copy of the repository under ``build/eco/src``.
The ECO stages read the release's final database and write their own under
``build/eco/str_channel``.

Logic change
------------

The patched RTL changes the next state of seven registers and adds one.

==================================  ==================================================
Register                            Change
==================================  ==================================================
``u_clock_reset.restart_due``       New. Set from the cycle a restart is accepted until
                                    the first result after its start.
``u_clock_reset.restart_wait``      Also waits while the restart after a lock is
                                    pending and while ``restart_due`` is set.
``u_clock_reset.restart_late``      Follows the new hold.
``u_clock_reset.restart_count``     Follows the new hold (three bits).
``u_clock_reset.rst_qtr``           Follows the new hold.
``u_window_ctrl.restart_pending``   Also cleared when the lock drops.
==================================  ==================================================

The ports, the clocks, the macros and every other register are unchanged.

Method
------

The patched RTL is synthesized with the release's own script. Registers,
macros and ports keep their names through synthesis, but gates and nets do
not, and ABC restructures logic far from the change, so the cones of the two
netlists cannot be compared by structure. ``eco/cones.py`` gives the register
outputs, macro outputs and input ports of both netlists the same random
values by name, and counts an endpoint as changed where the two netlists give
it other values in any of 4,096 patterns. Of 5,291 endpoints whose cones
were restructured, seven differ, the inputs of the seven registers above.
With the new register's data and clock pins, nine endpoints get new cones. The equivalence check at
sign-off then proves the final netlist against the patched synthesis.

``eco/loop_restart.tcl`` works on the release's final database:

1. The fillers are removed and listed, so that they can go back under their
   own names at the end.
2. The patched netlist's cones of the nine endpoints (42 gates and the new
   register) are created with their boundary on the release's register,
   macro and port nets. The new gates are named ``eco_N``. The changed
   registers' inputs move onto the new cones, and the gates of the old cones
   that are left without loads are removed (20 gates).
3. The new register is a scan flop (``SDFHx1``) on the clock leaf and scan
   enable branch of a kept register in its cone. It joins the nearest
   ``clk_core`` chain before a flop that is not the chain's last, so no scan
   output port moves, and the stage writes the new chain list.
4. The new cells start at the centre of the cells they connect to and are
   legalized with every other cell locked.
5. Only the touched nets are routed, as described below.

``eco/repair.tcl`` then repairs hold at FF, hold at SS, and setup and design
rules at SS, one corner a session, each step reading the parasitics that the
step before extracted. Only failing endpoints are repaired (no hold margin),
and each step routes only the nets it touched. ``eco/finish.tcl`` puts the
release's fillers back wherever no new cell took their place, fills the
remaining gaps with new fillers named ``ECO_FILLER_*``, and writes the
database, DEF, netlist and SPEF. The GDS is streamed as in the release.

Routing only the touched nets
-----------------------------

The routed database keeps the global-route guides of every net. A detailed
router that starts in a new session takes each net that has a guide as a net
to route, so in route-6 it assigned tracks to all of them over their own
wires and stopped with 9,722 broken nets. The ECO therefore clears the guides
of every net it does not route, and destroys the wires of those it does.

Wires held fixed around a new pin can leave it no legal path: with only the
82 touched nets routed, five shorts to untouched wires remained after eight
iterations. Untouched nets that have a guide within 1 um of a changed cell are
therefore routed again with the touched ones (1,198 nets in the logic step).
A step that still ends with violations routes the nets named in the DRC
report again, for up to three passes.

A neighbour that is routed again takes a new path and changes the wire and
coupling of the nets beside it, so paths with no ECO cell can lose slack. In
release-1.1b the worst setup path lost 15.5 ps on two such nets, and the
``phy_data[6]`` constraints moved 4.7 ps because a rerouted neighbour no
longer runs beside their last net. The bounds below count these nets, and
sign-off judges their timing.

Bounds
------

The ECO's sign-off configuration, ``signoff/str_channel_eco.toml``, includes
the locked limits and holds the layout to the release's final database
(``[frozen]``): ports, pins, pin order, outline, placement and clock tree
must be unchanged, except for the 20 swept gates and the new register. Its
own goals bound the frozen figures:

=================  =====  ===================================================
Figure             Bound  Reason
=================  =====  ===================================================
``cells_moved``    0      Every release cell stays where it is.
``cells_removed``  20     The swept gates of the old cones.
``cells_resized``  40     Setup repair may resize cells on paths through the
                          new cones.
``cells_added``    90     43 cone cells, and up to one repair buffer for
                          each of their 43 output nets and the chain link.
``nets_rerouted``  2,000  The touched nets and their neighbours, about 2% of
                          the block's 85,765 nets.
=================  =====  ===================================================

Release-1.1 gave 48, 20, 0, 0 and 1,083. Fillers are not counted by the
placement check, and the new fillers are not part of these figures.

The abstract LEF must be byte for byte the release's, which ``make
eco-signoff-views`` checks, and the Liberty views are written again and
compared arc by arc with the release's (``eco/lib_diff.py``).
