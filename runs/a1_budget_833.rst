#########################################################
Release 1.3 timing budget at 833 ps: runs A1, A2, A3, P18
#########################################################

Before any change for release 1.3, the release 1.2 database was timed at
the 833 ps grade, and the deficit was split by cause. The database is E15,
the ECO stage of the first release run of 1.2, whose DEF equals E16's, the
release database. Every figure is at SS with the sign-off derates (5% early
and late, 10% on the SRAM arcs) and 27 ps of setup uncertainty, on E15's
extracted parasitics, read by ``scripts/timing_classes.tcl`` with
``DSP_PERIOD=833`` unless a line says otherwise.

1 Deficit by class
==================

A1 found 730 failing endpoints, with a total of -16,027.7 ps and a worst
slack of -43.3 ps. The sign-off command, run with ``signoff/chest_1g2.toml``
on the same database (checks design, slack, clocks, sdc, constrained and
exceptions), gave the same worst path and count, and passed its clock,
constraint and exception checks at 833 ps::

    FAIL  slack        47 of 48 items passed, 149 s
          fail setup/func/SS: -0.043255 ns (at least 0), u_track_loop/stage2_distance[7]$_SDFF_PP0_/QN
          to u_track_loop/stage3_drift_step[13]$_DFF_P_/D; 730 of 12999 endpoints miss, by 16.03 ns in all
    PASS  clocks       16 of 16 items passed, 273 s

The worst path of each failing class, by cause, is listed in the next
table (``CLASS_PATHS=1``). Launch and capture are the clock arrivals at the
two registers with their derates, so launch less capture less the
common-path pessimism removed (CRPR) is what the clock tree costs the path.
Data is the path from the launching clock pin to the capturing data pin.

=====================================================  =======  ======  =======  =====  ======  =====  ====
Class (launch -> capture)                              Slack    Launch  Capture  CRPR   Clock   Data   SLVT
                                                                                        cost           cells
=====================================================  =======  ======  =======  =====  ======  =====  ====
``u_track_loop`` -> ``u_track_loop``                   -43.3    409.8   355.9    47.9   6.0     810.8  12/21
``u_apb_regs`` -> ``u_track_loop``                     -41.8    431.8   358.4    12.5   60.9    762.9  0/19
``u_gold_gen`` -> ``u_pilot_ls``                       -41.0    406.8   369.5    12.5   24.8    796.9  0/12
``u_in_phase_sum`` -> ``u_in_phase_sum`` (interp.)     -39.3    388.6   345.2    34.4   9.0     807.9  0/16
``u_wiener_interp`` -> ``u_quadrature_sum``            -38.3    392.5   347.4    34.4   10.7    805.8  0/20
``u_wiener_interp`` -> ``u_in_phase_sum``              -37.7    392.5   345.5    38.8   8.2     816.8  0/21
``u_pilot_window`` -> ``u_pilot_window``               -37.1    400.2   355.0    37.4   7.8     807.0  0/9
``u_trs_correlator`` -> ``u_pair_sum``                 -37.1    404.8   350.9    47.0   6.9     810.3  0/14
``u_trs_correlator`` -> ``u_trs_correlator``           -36.8    399.7   352.0    41.5   6.2     810.9  0/16
``u_re_input`` -> ``u_gold_gen``                       -36.7    438.0   352.1    12.5   73.4    744.3  3/16
``u_pilot_ls`` -> ``u_dmrs_buffer``                    -36.7    424.8   380.6    31.1   13.1    797.7  0/16
``u_re_input`` -> ``u_dmrs_buffer``                    -36.4    435.2   377.3    31.1   26.8    795.4  0/17
``u_rotator`` -> ``u_quadrature_sum`` (rotator)        -36.3    371.9   321.7    33.3   16.9    805.9  0/18
``u_gold_gen`` -> ``u_gold_gen``                       -35.1    406.8   350.6    47.3   8.9     801.0  0/13
``u_re_input`` -> ``u_pilot_ls``                       -32.1    438.8   367.8    36.4   34.6    783.5  3/20
``u_quadrature_sum`` -> ``u_quadrature_sum`` (interp.) -31.3    391.1   347.9    34.4   8.8     804.0  0/17
``u_pilot_ls`` -> ``u_trs_correlator``                 -30.3    425.0   350.6    16.0   58.4    755.9  2/9
``u_rotator`` -> ``u_in_phase_sum`` (rotator)          -16.0    372.6   324.5    38.1   10.0     785.3  0/12
=====================================================  =======  ======  =======  =====  ======  =====  ====

Two kinds stand out. Within one gating domain the registers share most of
their clock path, and the tree costs 6 to 17 ps. Between domains the paths
part near the top of the tree (CRPR of 12.5 ps, so about 125 ps in
common), and the tree costs 25 to 73 ps: the launching domain arrives late
and the capturing one early, and both sides carry their derate over the
rest of the tree.

2 The clock tree
================

A2 traced the clock path of three registers on E15 (a scratch script on
``flow/clock_nets.tcl``, arrivals at SS with the late derate):

==============================  ======================================  ===================
Part of the path                Cells                                   Arrival after it
==============================  ======================================  ===================
Trunk from the left edge        2 BUFx12                                77 ps
Top of the tree                 2 or 3 BUFx12                           135 to 170 ps
Balancing chain ahead of gate   0 (rotator), 3 (tracking loop),         170 to 307 ps
                                5 (RE input) BUFx12
Clock gate                      ICGx1, 29 to 48 ps                      218 to 340 ps
Gate's own tree                 3 or 4 BUFx12                           367 to 437 ps
==============================  ======================================  ===================

The tree is 9 to 14 cells deep because every gate's own tree is 3 or 4
levels of BUFx12 at a fanout of 3 to 14, and the tree builder balances the
gates by buffer chains of up to five cells ahead of the faster ones. The
rotator's gate, with no chain and a slow gate (48 ps into a fanout of five
buffers), sets the latest branch that every chain is matched to. Per
gating domain (``scripts/clock_domains.tcl`` at SS), the domains' own
spreads are 3 to 22 ps, while their means lie from 371.6 ps (rotator, 10
deep) to 437.0 ps (RE input, 14 deep): the 74.0 ps spread of all
registers is the spread of the domain means.

3 What threshold flavour can give
=================================

A3 swapped every combinational cell outside the clock network to its SLVT
twin, in memory (``FLAVOUR_PROBE=1``, 60,972 cells, the dont-touch spares
left out). Every class but one then passed, by 27.9 ps
(``u_apb_regs`` -> ``u_track_loop``) or more, and the worst class
was left at -4.0 ps with 21 of its 22 cells in SLVT::

    violating endpoints (slow, setup): 2, tns -4.4
      u_track_loop -> u_track_loop      worst     -4.0  failing     2  tns      -4.4
      u_apb_regs -> u_track_loop        worst     27.9  failing     0  tns       0.0
      u_re_input -> u_gold_gen          worst     41.9  failing     0  tns       0.0

Flavour reaches every class but that one. The leakage target bounds it:
run B1 measured 9.6 nW per SLVT cell at TT, so the 0.15 mW target leaves
room for about 12,000 SLVT cells, 17% of the block, less what LVT takes.
The failing paths of the other classes hold 2 to 21 cells each, and 730
endpoints fail, so the SLVT that they need is well under that bound.

4 Budget
========

The attempts follow from the three runs.

=====================================  =============================================  ==========================
Cause                                  Classes                                        Remedy
=====================================  =============================================  ==========================
Data path that flavour cannot close    ``u_track_loop`` step multiply (-43.3 ps,      RTL, first
                                       -4.0 ps all SLVT)
Domain means apart (25 to 73 ps)       between domains: ``u_apb_regs``,               clock balance on routed
                                       ``u_re_input``, ``u_pilot_ls``,                parasitics (section 10.5
                                       ``u_gold_gen`` into other units                of the specification)
Data path within a domain              interpolator and rotator sums, TRS             synthesis, repair and
(-31 to -39 ps, no SLVT)               correlator, pilot window, Gold generator       SLVT within the leakage
                                                                                      target
=====================================  =============================================  ==========================

The tracking loop's step multiply is the one class that only the RTL can
close, so its change comes first. The domain spread is the tree's, and is
balanced on the routed database. The rest is left to the flow at 833 ps,
with the SLVT aim at the tree set from the leakage target.

5 What the flow gives at 833 ps
===============================

P18 was started on the release 1.2 RTL with the flow of commit ba5c45c (the
flow at 833 ps, the SLVT aim of 14% at the tree), to see what synthesis,
placement, sizing and flavour give before any RTL change. The tracking
loop's RTL changed while it ran, and the flow's content stamps made it
synthesize again twice, so its last pass ran the RTL of commit 20a6ce9 and
its database after the tree equals that of F11, the flow of that commit
(the same checksum). P18 therefore gives no figure of the 1.2 RTL at
833 ps. F11's own reports at global route, which P18 repeated:

==================================  ====================  ====================
Figure                              F9 (1.2, 889 ps)      F11 (1.3, 833 ps)
==================================  ====================  ====================
Synthesized cells                   65,371                63,581
Setup at SS after the tree repair   not kept              +7.4 ps
Setup at SS at global route         +1.3 ps (F8)          +1.8 ps
Hold at FF at global route          +15.0 ps (T1)         +15.0 ps
SLVT share at global route          not kept              13.1% (9,018 cells)
Cells after global route            68,577 (T1)           68,617
Design area                         13,103 µm²            12,984 µm²
Global route overflow               0                     0
==================================  ====================  ====================

The flow meets 833 ps at global route with SLVT on 13.1% of the cells,
within the leakage target, so sizing and flavour close the data paths that
the tracking loop's change leaves. The domain spread is left to the balance
on the routed database.
