###############################################################
Run E19: domain means within 4 ps, after the trunk delay
###############################################################

E19 is the ECO stage of commit fb180fb on F12, on 8 threads, the third
attempt at the 1.3 base after E17 and E18. The trunk chain of E18 stays,
the gating domains are balanced by their mean to within 4 ps of release
1.2's mean (406.5 ps at SS), and the third and last round repairs without
balancing. The figures below are the project's own scripts
(``scripts/timing_classes.tcl`` at 833 ps, ``scripts/clock_domains.tcl``)
on the database and SPEF that the second round wrote, copied before the
third round started, and on those of the third round::

    clock balance: trunk at dsp_clk_trunk_2, buffers {BUFx6f_ASAP7_75t_L}, +16.0 ps at SS and +9.2 ps at FF expected
    clock balance: all registers at SS, mean 392.9 > 409.0 ps, spread 57.5 > 36.4 ps
    eco after round 1: failing setup endpoints (slow) 7
    eco after round 1: hold endpoints (fast) under 12 ps 30
    clock balance: domains reach 13.1 ps below their mean and 27.9 ps above, so the spread stays within 49.0 ps at the tolerance
    clock balance: all registers at SS, mean 412.2 > 405.7 ps, spread 45.7 > 41.0 ps
    eco after round 2: failing setup endpoints (slow) 3
    eco after round 2: hold endpoints (fast) under 12 ps 7
    eco after round 3: failing setup endpoints (slow) 198
    eco after round 3: hold endpoints (fast) under 12 ps 0

===========================================  ==============  ===============  ================  ======================
Figure                                       E15 (1.2)       E18              E19, round 2      Target
===========================================  ==============  ===============  ================  ======================
Setup at SS, 833 ps                          -43.3 ps        -8.1 ps          +0.7 ps           >= 0
Hold at FF                                   +11.6 ps        +6.0 ps          +10.4 ps          >= 12 (ECO margin)
Hold at FF after round 3                     n/a             n/a              +15.0 ps          >= 12 (ECO margin)
Register arrivals at SS, mean                406.5 ps        411.3 ps         402.7 ps          within 10 ps of 1.2's
Register arrivals at FF, mean                236.0 ps        237.3 ps         232.6 ps          within 10 ps of 1.2's
Register arrivals at SS, spread              74.0 ps         47.9 ps          41.5 ps           <= 40
Port-register skew at SS from the mean       37.8 ps         14.2 ps          12.2 ps           <= 41.65
Worst register clock-pin slew at SS          n/a             37.8 ps          38.2 ps           60 at TT
===========================================  ==============  ===============  ================  ======================

The domain means now lie within 7.7 ps of the registers' mean, and the
spread is set inside one domain. The ``u_dmrs_buffer`` gate's own tree,
built by the tree stage, parts at its first level, and the four leaves
below ``clkbuf_1_1__f_u_dmrs_buffer/gclk`` (leaves 12, 13, 17 and 18, 33
registers) arrive at 426.4 to 429.7 ps, against 388.2 to 408.1 ps for the
other 20 leaves. That span of 41.5 ps alone is the block's spread. The
balance moves a domain as a whole and cannot close it; a step that
balances the first branches of a gate's tree, or the tree stage's own
balance of that gate, is left for the next attempt. ``u_pilot_window``'s
gate spans 34.1 ps in the same way. The 3 failing setup endpoints that
the stage counted after round 2 are not among the paths of
``scripts/timing_classes.tcl``, which holds ``scan_en`` by case analysis as
sign-off does and finds the worst ``dsp_clk`` path at +0.7 ps. Which paths
they are was not read.

After the third round, which repaired without balancing, the worst
``dsp_clk`` setup path keeps +0.7 ps at 833 ps and hold at FF is +15.0 ps,
and the register arrivals are those of round 2 (mean 402.7 ps, spread
41.5 ps). The stage counted 198 failing setup endpoints in its own view, in
which ``scan_en`` is free; the project's script, with ``scan_en`` held,
finds none. E19's final report, GDS and sign-off runs did not finish in
this session, and its power, the metal-only ECO test on it and its DRC
windows were not run.
