#########
Run table
#########

Every run that decided something is listed below, in order. Slack is setup
at SS and hold at FF, in ps, read by ``scripts/timing_classes.tcl`` on the
placed database with ideal clocks and placement parasitics, and for a
routed run by the sign-off command on extracted parasitics (worst hold of
any corner). Area is the flow's design area of cells and macros. Overflow
is global route's, and the DRC count is the detailed router's.

=====  ========  =====================  =========  ===========  ========  ==========  ======  ===========  ====================================
Run    Commit    Stage reached          WNS (ps)   TNS (ps)     Hold      Overflow    DRC     Area (um2)   Record
=====  ========  =====================  =========  ===========  ========  ==========  ======  ===========  ====================================
P1     (flow)    placement, 8 taps      -515.4     -453,126     n/a       not routed  n/a     n/a          p01_scan_enable_and_synthesis.rst
P2     (flow)    placement, 8 taps      -901.8     -1,156,599   n/a       not routed  n/a     n/a          p01_scan_enable_and_synthesis.rst
P3     (flow)    placement, 8 taps      -658.7     -729,589     n/a       not routed  n/a     n/a          p01_scan_enable_and_synthesis.rst
P4     (flow)    placement, 8 taps      -599.2     -629,049     n/a       not routed  n/a     n/a          p01_scan_enable_and_synthesis.rst
P5     (flow)    placement, 8 taps      -240.8     -12,663      n/a       not routed  n/a     n/a          p01_scan_enable_and_synthesis.rst
P6     (flow)    placement, 8 taps      -14.0      -36.4        n/a       not routed  n/a     n/a          p01_scan_enable_and_synthesis.rst
P7     5838396   placement, 8 taps      +0.7       0            -0.3      not routed  n/a     n/a          p01_scan_enable_and_synthesis.rst
P8     226dd34   placement, 6 taps      -106.5     -166.7       -0.3      not routed  n/a     12,475       p08_six_taps.rst
P9     ff22167   placement, 6 taps      -80.8      -252.9       -0.3      not routed  n/a     12,304       p08_six_taps.rst
P10    6130bf9   placement, 6 taps      -3.7       -6.2         -0.3      not routed  n/a     12,344       p08_six_taps.rst
R1     2c945dd   GDS, trial outline     -62.9      -264.1       -14.6     0           0       12,788       r1_first_route.rst, s02_signoff_on_r1.rst
F1     2c945dd   GDS, full sign-off     -354.3     -5,790       +2.7      0           0       12,795       s03_first_full_signoff.rst
F2     00e2f65   GDS, full sign-off     +27.3      0            -2.9      0           0       12,802       f2_trs_channel_and_trunk.rst
E1     (flow)    ECO on F2, GDS         +33.7      0            +6.8      n/a         0       12,815       e1_eco_stage.rst
E2     2f659af   ECO on F2, sign-off    +22.9      0            +7.0      n/a         0       12,816       e1_eco_stage.rst
C1     (flow)    global route, on F2    +1.4       0            +8.2      0           n/a     12,803       c1_clock_tree_balance.rst
C2     (flow)    clock tree, stopped    n/a        n/a          n/a       not routed  n/a     n/a          c1_clock_tree_balance.rst
C3     (flow)    clock tree, stopped    n/a        n/a          n/a       not routed  n/a     n/a          c1_clock_tree_balance.rst
C4     (flow)    global route, on F2    +2.0       0            +9.2      0           n/a     12,817       c1_clock_tree_balance.rst
C5     ff8460f   global route, on F2    +2.0       0            +10.0     0           n/a     12,787       c1_clock_tree_balance.rst
F3     ff8460f   GDS, sign-off timing   +34.4      0            -3.3      0           0       12,787       c1_clock_tree_balance.rst
E3     ddb6247   ECO on F3, sign-off    +34.6      0            +3.1      n/a         0       12,813       e3_incremental_eco.rst
F4     ddb6247   GDS, release run       n/a        n/a          n/a       0           0       12,787       s11_release_1_0.rst
E4     ddb6247   ECO on F4, release     +34.6      0            +3.1      n/a         0       12,813       s11_release_1_0.rst
B1     ddb6247   power on E3            n/a        n/a          n/a       n/a         n/a     12,813       b1_power_breakdown.rst
E5     ddb6247   ECO router, on E3      n/a        n/a          n/a       n/a         2,120   n/a          e5_eco_first_pass.rst
H1     ddb6247   ECO on F3, hold trial  +34.6      0            +9.6      n/a         0       n/a          h1_sram_hold.rst
D1     ddb6247   DRC, 13 seeds on E3    n/a        n/a          n/a       n/a         0       n/a          d1_drc_coverage.rst
F5     c9d4e49   GDS, 1.1 flow          +42.7      0            -0.3      0           0       12,873       f5_sram_gates_and_eco_rounds.rst
E6     2fb8202   ECO on F5, one round   n/a        n/a          -1.6      n/a         0       n/a          f5_sram_gates_and_eco_rounds.rst
E7     7e640ea   ECO on F5, two rounds  +6.9       0            +10.0     n/a         0       12,896       f5_sram_gates_and_eco_rounds.rst
B2     7e640ea   power on E7            n/a        n/a          n/a       n/a         n/a     12,896       b2_power_sram_gates.rst
F6     7e640ea   GDS, release run       +42.7      0            -0.3      0           0       12,873       s14_release_1_1_run.rst
E8     7e640ea   ECO on F6, release     +6.9       0            +10.0     n/a         17,529  12,896       s14_release_1_1_run.rst
E9     4ba16da   ECO on F5, sign-off    +6.9       0            +10.0     n/a         0       12,896       s14_release_1_1_run.rst
F7     cfcdb3a   GDS, release run       +42.7      0            -0.3      0           0       12,873       s17_release_1_1.rst
E10    cfcdb3a   ECO on F7, release     +6.9       0            +10.0     n/a         0       12,896       s17_release_1_1.rst
D2     4ba16da   DRC, 43 seeds on E9    n/a        n/a          n/a       n/a         0       n/a          d2_drc_coverage_e9.rst
P11    (flow)    global route, spares   +1.3       0            +10.0     0           n/a     n/a          f8_release_1_2_base.rst
P12    (flow)    global route, none     +1.5       0            +9.6      0           n/a     n/a          f8_release_1_2_base.rst
P13    (flow)    floorplan, LVT ties    n/a        n/a          n/a       not routed  n/a     n/a          f8_release_1_2_base.rst
P14    (flow)    floorplan, LVT ties    n/a        n/a          n/a       not routed  n/a     n/a          f8_release_1_2_base.rst
P15    (flow)    floorplan, RVT ties    n/a        n/a          n/a       not routed  n/a     n/a          f8_release_1_2_base.rst
P16    (flow)    clock tree, 1.1 cells  n/a        n/a          n/a       not routed  n/a     n/a          f8_release_1_2_base.rst
P17    (flow)    placement, tied clock  n/a        n/a          n/a       not routed  n/a     n/a          f8_release_1_2_base.rst
C6     c1220e4   ECO on F5 placement    +2.8       0            +8.8      0           0       n/a          f8_release_1_2_base.rst
F8     028c050   GDS, 1.2 working       +23.2      0            -0.2      0           0       13,006       f8_release_1_2_base.rst
E11    028c050   ECO on F8, 10 ps       +0.3       0            +7.2      n/a         0       13,021       f8_release_1_2_base.rst
E12    eaa1cba   ECO on F8, sign-off    +21.9      0            +7.3      n/a         0       13,020       f8_release_1_2_base.rst
B3     eaa1cba   power on E12           n/a        n/a          n/a       n/a         n/a     13,020       f8_release_1_2_base.rst
M0     (flow)    metal ECO, P11 route   n/a        n/a          n/a       n/a         0       n/a          m1_metal_eco_test.rst
M1     (flow)    metal ECO on E12       +21.9      0            +7.3      n/a         0       13,020       m1_metal_eco_test.rst
M2     (flow)    frozen fault on M1     n/a        n/a          n/a       n/a         n/a     n/a          m1_metal_eco_test.rst
E13    790bc5c   ECO on F8, sign-off    +21.9      0            +7.3      n/a         0       13,020       f8_release_1_2_base.rst
T1     (flow)    global route, on F8    +3.5       0            +15.0     0           n/a     13,103       s22_release_1_2.rst
T2     (flow)    global route, on F8    +3.5       0            +9.3      0           n/a     13,012       s22_release_1_2.rst
E14    35396f8   ECO on F8, shared      n/a        n/a          n/a       n/a         0       n/a          s22_release_1_2.rst
F9     35396f8   GDS, release run       +17.5      0            +2.0      0           0       13,103       s22_release_1_2.rst
E15    35396f8   ECO on F9, release     +12.7      0            +11.6     n/a         0       13,140       s22_release_1_2.rst
B4     35396f8   power on E15           n/a        n/a          n/a       n/a         n/a     13,140       s22_release_1_2.rst
M3     35396f8   metal ECO on E15       +12.7      0            +11.6     n/a         0       13,140       s22_release_1_2.rst
F10    2798981   GDS, release run       +17.5      0            +2.0      0           0       13,103       s22_release_1_2.rst
E16    2798981   ECO on F10, release    +12.7      0            +11.6     n/a         0       13,140       s22_release_1_2.rst
D3     2798981   DRC, 43 seeds on E16   n/a        n/a          n/a       n/a         0       n/a          d3_drc_coverage_e16.rst
A1     ba5c45c   timing of E15 at 833   -43.3      -16,028      +11.6     n/a         n/a     13,140       a1_budget_833.rst
A2     ba5c45c   clock paths of E15     n/a        n/a          n/a       n/a         n/a     n/a          a1_budget_833.rst
A3     ba5c45c   E15 at 833, all SLVT   -4.0       -4.4         n/a       n/a         n/a     n/a          a1_budget_833.rst
P18    20a6ce9   global route, 833 ps   +1.8       0            +15.0     0           n/a     12,984       a1_budget_833.rst
B5     8ff6791   power on E15, grades   n/a        n/a          n/a       n/a         n/a     13,140       a1_budget_833.rst
C7     3e5ac63   ECO with balance, F9   n/a        n/a          n/a       n/a         0       n/a          c7_clock_balance.rst
F11    20a6ce9   GDS, 1.3 flow, 833 ps  +23.9      0            n/a       0           0       12,984       e17_first_1g2_base.rst
E17    3e5ac63   ECO on F11, balance    +1.5       0            +9.5      n/a         0       n/a          e17_first_1g2_base.rst
F12    0ba7268   GDS, F11 again         +23.9      0            n/a       0           0       12,984       e18_trunk_and_window.rst
E18    0ba7268   ECO on F12, trunk      -8.1       -75.8        +6.0      n/a         0       n/a          e18_trunk_and_window.rst
S29    0ba7268   chest on E18, 889 ps   +47.9      0            +6.0      n/a         0       n/a          e18_trunk_and_window.rst
S30    0ba7268   chest_1g2 on E18       -8.1       -75.8        +6.0      n/a         0       n/a          e18_trunk_and_window.rst
E19    fb180fb   ECO on F12, 3 rounds   +0.7       0            +15.0     n/a         0       n/a          e19_mean_balance.rst
F13    7023f0c   GDS, status counts     +24.7      0            n/a       0           0       12,949       e20_status_reset.rst
E20    7023f0c   ECO on F13, 3 rounds   +1.1       0            +15.0     n/a         0       13,084       e20_status_reset.rst
S31    dbc2ae6   chest on E20, 889 ps   +57.1      0            +15.0     n/a         0       13,084       e20_status_reset.rst
S32    dbc2ae6   chest_1g2 on E20       +1.1       0            +15.0     n/a         0       13,084       e20_status_reset.rst
M4     dbc2ae6   metal ECO on E20       n/a        n/a          n/a       n/a         n/a     n/a          e20_status_reset.rst
B6     dbc2ae6   power on E20, grades   n/a        n/a          n/a       n/a         n/a     13,084       e20_status_reset.rst
F14    258d111   GDS, release run       +24.7      0            n/a       0           0       12,949       f14_release_run_1_3.rst
E21    258d111   ECO on F14, 3 rounds   +1.1       0            +15.0     n/a         0       13,084       f14_release_run_1_3.rst
S33    258d111   chest on E21, 889 ps   +57.1      0            +15.0     n/a         0       13,084       f14_release_run_1_3.rst
S34    258d111   chest_1g2 on E21       +1.1       0            +15.0     n/a         0       13,084       f14_release_run_1_3.rst
D4     258d111   DRC, 43 seeds on E21   n/a        n/a          n/a       n/a         0       n/a          f14_release_run_1_3.rst
F15    e0efead   GDS, count and apply   +24.6      0            n/a       0           0       12,933       e23_count_report_and_apply_hold.rst
E22    e0efead   ECO on F15, stopped    n/a        n/a          n/a       n/a         n/a     n/a          e23_count_report_and_apply_hold.rst
E23    8e4cb5e   ECO on F15, 2 rounds   +0.3       0            +13.2     n/a         0       12,976       e23_count_report_and_apply_hold.rst
S35    8e4cb5e   chest on E23, 889 ps   +56.3      0            +13.2     n/a         0       12,976       e23_count_report_and_apply_hold.rst
S36    8e4cb5e   chest_1g2 on E23       +0.3       0            +13.2     n/a         0       12,976       e23_count_report_and_apply_hold.rst
B7     8e4cb5e   power on E23, grades   n/a        n/a          n/a       n/a         n/a     12,976       e23_count_report_and_apply_hold.rst
S37    8e4cb5e   chest on E23, 889 ps   +56.3      0            +13.2     n/a         0       12,976       e23_count_report_and_apply_hold.rst
S38    8e4cb5e   chest_1g2 on E23       +0.3       0            +13.2     n/a         0       12,976       e23_count_report_and_apply_hold.rst
D5     8e4cb5e   DRC, 6 seeds on E23    n/a        n/a          n/a       n/a         0       n/a          e23_count_report_and_apply_hold.rst
F16    a3b4f5e   GDS, apply at 64       +2.6       0            n/a       0           0       12,935       e25_apply_gap_64.rst
E24    a3b4f5e   ECO on F16, 3 rounds   -0.8       -0.8         n/a       n/a         0       n/a          e25_apply_gap_64.rst
E25    9602ad5   ECO on F16, 3 rounds   +3.0       0            +15.0     n/a         0       13,016       e25_apply_gap_64.rst
S41    9602ad5   chest on E25, 889 ps   +59.0      0            +15.0     n/a         0       13,016       e25_apply_gap_64.rst
S42    9602ad5   chest_1g2 on E25       +3.0       0            +15.0     n/a         0       13,016       e25_apply_gap_64.rst
B8     9602ad5   power on E25, grades   n/a        n/a          n/a       n/a         n/a     13,016       e25_apply_gap_64.rst
S43    6082695   chest on E25, release  +59.0      0            +15.0     n/a         0       13,016       e25_apply_gap_64.rst
S44    6082695   chest_1g2, release     +3.0       0            +15.0     n/a         0       13,016       e25_apply_gap_64.rst
S45    11543d8   function checks, CI    n/a        n/a          n/a       n/a         n/a     n/a          s45_loop_edge_faults.rst
S46    11543d8   faults, 8fd66cf case   n/a        n/a          n/a       n/a         n/a     n/a          s45_loop_edge_faults.rst
D6     6082695   DRC, 5 seeds on E25    n/a        n/a          n/a       n/a         0       n/a          e25_apply_gap_64.rst
=====  ========  =====================  =========  ===========  ========  ==========  ======  ===========  ====================================

P1 to P6 ran the flow scripts while they were being written, before their
first commit, so they have no commit of their own. Their hold and area were
not recorded. E1 ran the ECO stage of commit 2f659af without its slew
margin, a version that was not committed. C1 to C4 ran versions of the clock
tree stage that were not committed, from F2's placed database. C1, C4 and C5
stop at global route, whose slack is the flow's own report at that stage.
F3's slack is the sign-off command's timing group alone, before the ECO.
F4 was not timed before its ECO stage. F5's slack is the flow's own final
report, E6's hold and E7's figures the sign-off command's timing group
alone (S13). E8's DRC count is the sign-off routing check's (S14), since the
ECO's own scratch routing ended with none. F7's and E10's DEFs equal F5's
and E9's, so their figures are those of F5 and of S17 on E10.

P11 to P17 ran the spare and revision tie scripts before their commit
62a4437, from the 1.2 synthesis (P16 from release 1.1's netlist with
stand-in ties), and their slack is the flow's own report at global route.
C6 ran the clock step of commit c1220e4 on F5's placed database through
routing and release 1.1's ECO stage, and its figures are the sign-off
command's clocks and slack groups alone. F8's and E11's slack is the flow's
own final report, and E11 was not signed off. E12's figures are those of
sign-off run S20, and E13's those of S21. M0 to M2 ran the metal-only ECO stage before its commit,
and M1's slack is the sign-off command's on its result.

T1 and T2 ran the clock tree stage of commit 35396f8 and global routing on
F8's placed database, with the hold repairs' aim at 15 ps (T1) and at the
earlier 10 ps (T2), before that commit; their slack is the flow's own report
at global route. E14 ran the ECO stage of commit 35396f8, whose scratch
routing and splice are shared with the metal-only ECO, on F8 with the
earlier 10 ps aim: its DEF and SPEF equal E13's, apart from their header
lines, so its figures are E13's. F9 and E15 are the first release run of
1.2 on a clean checkout of 35396f8: F9's slack is the flow's own final
report, and E15's that of sign-off runs S22 and S23. F10 and E16 are the
release run of 2798981, whose flow, scripts and constraints are those of
35396f8; their figures are those of sign-off run S24. M3 is the metal-only
ECO test ``revision_m1`` on E15, and its slack is the sign-off command's on
its result.

A1 to A3 and B5 ran on E15, the first release run of 1.2, whose DEF equals
E16's. A1's slack is ``scripts/timing_classes.tcl`` at 833 ps with E15's
SPEF (the sign-off command's slack check gave the same), and its hold the
sign-off command's at FF, which the period does not change. A2 traced clock
paths with a scratch script, and A3 is A1 with every data cell swapped to
SLVT in memory. P18 was started on the release 1.2 RTL with the flow of
commit ba5c45c, but synthesized again as the tracking loop's RTL changed,
and its last pass equals F11 (commit 20a6ce9) through global routing; its
slack is the flow's own report there. B5 ran ``make power-breakdown idle-power`` of commit 8ff6791
at 889 ps and at 833 ps.

F11's slack is the flow's own final report at 833 ps, and E17's the
project's ``scripts/timing_classes.tcl`` at 833 ps on its SPEF; neither was
signed off. F11's area is its design area at global route.

The pictures ``runs/p10_place.png``, ``runs/r1_final.png``,
``runs/f1_final.png``, ``runs/f2_final.png``, ``runs/e2_final.png``,
``runs/e3_final.png`` and ``runs/e9_final.png`` are drawn by
``scripts/layout_picture.tcl``, and ``runs/e12_final.png`` by the same script
with ``SPARES=1``, which draws the spare clusters in green and the revision
ties in the second highlight colour. ``runs/f2_congestion.png`` is the flow's
own congestion map of F2.

F12 ran the flow inputs of F11 again on a new machine, and its global
route and final report equal F11's. E18's slack is that of sign-off runs
S30 (833 ps, setup) and S29 (889 ps, hold), which ran on E18 with ``-D
results=`` and are not a sign-off of it. E19's figures are ``scripts/timing_classes.tcl``'s at 833 ps on the
database of its third round, which was not signed off.

F13's slack is the flow's own final report at 833 ps, and its area the
design area at global route. E20's slack is that of S32 at 833 ps and its
hold that of S31. S31 and S32 are ``signoff run --record`` of ``chest`` and
``chest_1g2`` on E20, and M4 stopped at the spare selection of the
metal-only ECO stage. B6 ran ``make power-breakdown idle-power`` on E20 at
889 ps and at 833 ps.

F14, E21, S33 and S34 ran on a fresh clone of 258d111 with an empty
``build/``: ``make eco THREADS=8``, then the project's own checks and both
sign-off configurations side by side, with the commands of ``make
signoff``. F14's slack is the flow's own final report at 833 ps, E21's
slack that of S34 and its hold that of S33. D4 ran the sign-off DRC alone
on E21 over the 43 seeds of D3.

F15's slack is the flow's own final report at 833 ps, and its area the
design area of that report. E22 stopped at the clock balance of its first
round, before any edit. E23's slack is that of S36 at 833 ps and its hold
that of S35, and its area the design area of its final report. S35 and S36
are ``signoff run --record`` of ``chest`` and ``chest_1g2`` on E23, and S37
and S38 the same without ``--record``, all in the working checkout at
8e4cb5e with F15's and E23's results. B7 ran ``make power-breakdown
idle-power`` on E23 at 889 ps and at 833 ps. D5 ran the sign-off DRC alone
on E23 with the first six seeds of D3's list.

F16, E24, E25 and the runs on E25 ran on a fresh clone with an empty
``build/``. F16's slack is the flow's own final report at 833 ps, and its
area the design area of that report. E24's slack is its own final report
at 833 ps, where sign-off run S40 failed by the same 0.77 ps; S39 and S40,
``--record`` runs on E24, were stopped and wrote nothing. E25 is the ECO
stage of 9602ad5 on F16, after ``git pull`` in the same clone. E25's slack
is that of S42 at 833 ps and its hold that of S41, and its area the design
area of its final report. S41 and S42 are ``signoff run --record`` of
``chest`` and ``chest_1g2`` on E25 at 9602ad5; S43 and S44 ``signoff run
--release`` at 6082695, which commits S41's and S42's figures and changes no
flow input, so ``make eco`` there ran no stage. B8 ran ``make
power-breakdown idle-power`` on E25 at 889 ps and at 833 ps. D6 ran the
sign-off DRC alone on E25 with seeds 52, 45, 121, 4 and 63.

S45 is the function checks of ``make check-function`` that ``.ci/run``
ran on a fresh clone of 11543d8, and S46 the ``faults`` check alone on a
clone of 11543d8 whose case ``kernel_rewrite`` is that of 8fd66cf. Neither
built a layout.
