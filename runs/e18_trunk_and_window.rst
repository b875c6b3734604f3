##############################################################
Runs F12 and E18: the 1.3 base again, with a trunk delay
##############################################################

F12 ran the flow of F11 again on a new machine, in the working checkout,
on 8 threads, from an empty ``build/``. Its inputs equal F11's, and so do
its figures: +1.8 ps of setup at SS at 833 ps at global route and +23.9 ps
in the final report. It took 2 h 1 min, with run E18's first half hour and
a second flow run (stopped) beside it.

E18 is the ECO stage of commit 0ba7268 on F12. Its clock balance put a
chain into the common trunk to bring the registers' mean arrival back to
release 1.2's (406.5 ps at SS and 236.0 ps at FF, run E15), and edited a
gating domain only where its earliest or latest register lay outside a
window of 32 ps around that mean. A hold slack under 12 ps at FF counted as
failing, so the stage ran three rounds. The figures below are the
project's own scripts on E18's final database and SPEF
(``scripts/timing_classes.tcl``, ``scripts/clock_domains.tcl``) and the
sign-off command at both grades (``signoff run`` with ``-D results=``
E18's results, S29 for ``chest`` and S30 for ``chest_1g2``).

The trunk chain worked as planned. One BUFx6f at the trunk's second buffer
was expected to add 16.0 ps at SS and 9.2 ps at FF, and the mean ended at
411.3 ps at SS and 237.3 ps at FF, 4.8 and 1.3 ps above release 1.2's::

    clock balance: mean -13.6 ps at SS and -8.2 ps at FF from the reference 406.5 and 236.0 ps
    clock balance: trunk at dsp_clk_trunk_2, buffers {BUFx6f_ASAP7_75t_L}, +16.0 ps at SS and +9.2 ps at FF expected
    clock balance: all registers at SS, mean 392.9 > 411.4 ps, spread 57.5 > 36.3 ps
    eco after round 1: failing setup endpoints (slow) 71
    clock balance: all registers at SS, mean 412.2 > 411.3 ps, spread 46.7 > 40.5 ps
    eco after round 2: failing setup endpoints (slow) 279
    clock balance: all registers at SS, mean 409.6 > 409.6 ps, spread 41.5 > 39.7 ps
    eco after round 3: failing setup endpoints (slow) 25
    eco: 3 rounds, 32 failing endpoints left

The window did not. It left the domain means from 397.2 ps
(``u_dmrs_buffer``, 14.1 ps before the registers' mean) to 429.4 ps
(``u_re_input``, 18.1 ps after it), and the late launches from
``u_re_input`` and ``u_pilot_ls`` into the early ``u_dmrs_buffer`` and
``u_trs_correlator`` registers set the 25 failing endpoints. The balance of
the third round moved them once more, and no later round repaired them.
After the edits of rounds 2 and 3, ``u_dmrs_buffer`` spans 40.5 ps and
``u_pilot_window`` 34.3 ps between their first and last registers, which
no balance of domain means can close. The failing counts of the stage
include ``scan_en`` paths to scan-enable pins, which the flow leaves free
and sign-off holds by case analysis.

===========================================  ==============  ==============  ===============  ======================
Figure                                       E15 (1.2)       E17             E18              Target
===========================================  ==============  ==============  ===============  ======================
Setup at SS, 833 ps                          -43.3 ps        +1.5 ps         -8.1 ps (S30)    >= 0
Setup at SS, 889 ps                          +12.7 ps        +57.5 ps        +47.9 ps (S29)   >= 37
Hold at FF                                   +11.6 ps        +9.5 ps         +6.0 ps          >= 12 (ECO margin)
Register arrivals at SS, mean                406.5 ps        392.7 ps        411.3 ps         within 10 ps of 1.2's
Register arrivals at FF, mean                236.0 ps        227.2 ps        237.3 ps         within 10 ps of 1.2's
Register arrivals at SS, spread              74.0 ps         42.1 ps         47.9 ps          <= 40
Port-register skew at SS from the mean       37.8 ps         10.7 ps         14.2 ps          <= 41.65
Worst register clock-pin slew                n/a             37.8 ps SS      33.5 ps TT       60 at TT
===========================================  ==============  ==============  ===============  ======================

S30 (``chest_1g2``) failed ``slack`` with the same path and count as the
project's script::

    fail setup/func/SS: -0.00814 ns (at least 0), u_pilot_ls/s4_damage_event$_SDFF_PP0_/QN to u_trs_correlator/y_im_negated[12]$_DFFE_PP_/D; 25 of 13225 endpoints miss, by 0.07581 ns in all

S29 (``chest``, 889 ps) passed every check but ``record``, whose rows are
still release 1.2's (setup +12.7 ps, 65,371 cells synthesized; E18 gives
+47.9 ps and 63,581 cells). S30 failed ``slack`` and ``record``. Both ran
on 3 threads beside run E19 and took about an hour each. The figures they printed:

==========================  ================  ================
Figure                      S29, 889 ps       S30, 833 ps
==========================  ================  ================
Setup slack at SS           +47.9 ps          -8.1 ps
Hold slack (FF)             +6.0 ps           +6.0 ps
Workload power, with 22 mW  39.409 mW         40.376 mW
Cell area                   8,738.2 um2       8,738.2 um2
Bench latency, spread       24 cycles, 0      24 cycles, 0
Mutants                     PASS              PASS
Verdict                     SIGNOFF FAIL      SIGNOFF FAIL
==========================  ================  ================

Run E19, commit fb180fb, therefore goes back to balancing the domain means,
to within 4 ps of release 1.2's mean after the trunk chain, and leaves the
balance out of the last round so that its repairs settle what the balance
moved.
