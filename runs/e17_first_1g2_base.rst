##########################################################
Runs F11 and E17: the first 1.3 database, flow at 833 ps
##########################################################

F11 ran the flow of commit 20a6ce9 (the flow at 833 ps and the tracking
loop's two-cycle step multiply) in the working checkout, and E17 its ECO
stage with the routed clock balance of commit 3e5ac63, on 8 threads. F11
took 46 min to the final database and E17 31 min. Neither was signed off
in this session: the figures below are the project's own scripts on E17's
final database and SPEF (``scripts/timing_classes.tcl``,
``scripts/clock_domains.tcl``), not the sign-off command's.

The flow's final report gave +23.9 ps of setup at SS at 833 ps before the
ECO. The threshold recovery then took the worst slack to its 5 ps margin,
and the balance and its repairs left 107 failing setup endpoints after the
first round, which the second round repaired::

    clock balance: all registers at SS, mean 392.9 > 394.6 ps, spread 57.5 > 39.9 ps
    eco after round 1: failing setup endpoints (slow) 107
    clock balance: all registers at SS, mean 392.6 > 393.2 ps, spread 42.1 > 42.1 ps
    eco after round 2: failing setup endpoints (slow) 0

===========================================  ==============  ===============  ==========================
Figure                                       E15 (1.2)       E17              Target
===========================================  ==============  ===============  ==========================
Setup at SS, 833 ps                          -43.3 ps        +1.5 ps          >= 0
Setup at SS, 889 ps                          +12.7 ps        +57.5 ps         >= 37
Hold at FF                                   +11.6 ps        +9.5 ps          >= 12 (ECO margin)
Register arrivals at SS, mean                406.5 ps        392.7 ps         within 10 ps of 1.2's
Register arrivals at SS, spread              74.0 ps         42.1 ps          <= 40
Register arrivals at FF, mean, spread        236.0, 47.0 ps  227.2, 49.6 ps
Port-register skew at SS from the mean       37.8 ps         10.7 ps          <= 41.65
Worst register clock-pin slew, SS            n/a             37.8 ps          60 at TT
===========================================  ==============  ===============  ==========================

Three targets are missed. The spread of 42.1 ps is 2.1 ps over 40: the
second round found two domains outside the tolerance again after the first
round's repairs and reroutes, and its edits gave no measured gain. The mean
arrival lies 13.8 ps below 1.2's, because the tree of the 833 ps flow is
shorter before the balance (394.6 ps) and the balance keeps the mean it
finds; the top, balanced for 1.2, would see the block early. Hold at FF is
2.5 ps short of the 12 ps that a metal-only change asks. Sign-off at both
grades, the power figures, the metal-only ECO test and the DRC windows of
the 1.3 die were not run on E17.
