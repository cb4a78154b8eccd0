eco-trial-1: design-rule repair in the SS hold step
===================================================

The ECO's SS hold step repairs slew and capacitance before it repairs hold.
In route-7 that step found nothing to repair, so its design-rule branch had
not run on a routed block. This trial gave the step an input with slew
violations and ran it unchanged. The trial database was not used further.

Input
-----

The input is route-7's ``routed_hold_ff.odb``, the database that the SS
hold step read in that run, with 40 drivers made weak. The 40 signal nets of
largest half-perimeter (106 to 134 um) that a single BUFx4 to BUFx12 drives
got a BUFx2 of the same threshold voltage in its place, by ``swapMaster``
in a scratch session. The core of that session::

    foreach entry [lsort -integer -decreasing -index 0 $lengths] {
      lassign $entry length inst vt
      $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
      if {[incr count] == 40} { break }
    }

The step then ran as ``make eco`` calls it, with the checkout of cdf7f80
(the same ``flow/eco.tcl`` as 3b6d523) at 7 threads::

    ECO_STEP=hold ECO_CORNER=ss ECO_INPUT=trial_weak.odb ECO_OUTPUT=trial_hold_ss.odb \
      openroad -no_init -exit flow/eco.tcl

Result
------

::

    eco_hold_ss before: setup -5.2 ps, hold 2.3 ps, 31 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco_hold_ss: 4 cells new, moved or resized, 7 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco_hold_ss after: setup -17.5 ps, hold 10.0 ps, 0 slew and 0 capacitance violations

==================  ==============  ==============
Figure              before          after
==================  ==============  ==============
slew violations     31 pins         0
hold at SS          +2.3 ps         +10.0 ps
setup at SS         -5.2 ps         -17.5 ps
routing violations  --              0
step time           --              1,349 s
==================  ==============  ==============

The 31 pins lay on two nets, which got three buffers. The other 38 weak
drivers stayed within the slew limit and were left in place, and they cost
the setup slack. In a real run the threshold step that follows would work
on that, and the trial did not run it.

The resizer warns (EST-0027) that it has no estimated parasitics when hold
repair starts. The parasitics are those of the extracted SPEF, which knows
only the nets that existed when it was read, and the kit's Liberty defines
no wire load model, so hold repair sees the three new buffers' nets without
wire. The extraction after routing showed hold at +10.0 ps, so nothing was
lost here, but hold on such nets is only known after that extraction.
