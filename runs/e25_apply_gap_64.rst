#####################################################################
Runs F16, E24, E25, S41 to S44 and B8: the apply taken after the 64th
beat-free edge, laid out on a clean checkout
#####################################################################

The hold that release 1.3 put in front of every apply started only at an
idle edge, the 65th after the last accepted beat, so an apply written while
beats flow needed a gap of 65 cycles, where release 1.2 and the Interface
Specification (sections 6 and 10.2) state 64. Commit a3b4f5e lets the hold
also start at the 64th edge, where the quiet count is one below its limit,
provided that edge accepts no beat. The take at the next edge finds the
block idle and falls at the edge after the 64th beat-free edge, as in
release 1.2. For an apply that clears ENABLE, ``s_axis_re_tready`` is low
from that take edge, so a symbol offered there is refused from its first
beat (Specification, section 8.4).

Bench
=====

The model's hold may start from the 64th cycle after the last beat, and
``kernel_rewrite`` was regenerated from it (39,353 stimulus lines, 9,824
beats); no other case changed. Its four applies that clear ENABLE now
expect symbol 6 whole after a first long gap of 63 cycles, and refused from
its first beat after 64, 65 and 66 cycles. With the RTL of a3b4f5e the
twelve runs pass at 889 ps (``signoff run --only bench``) and at 833 ps
(the same binary with ``+period_ns=0.833``). The RTL before the change
fails ``kernel_rewrite`` at both periods, at 889 ps with 102 ``tready``
mismatches, the first at stimulus line 733::

    [6025.198 ns] MISMATCH stim line 733: tready 1, expected 0
    bench: failures beat 0 latency 0 idle 0 tready 102 apb 0 run 0 bus 0

``make check-function`` on a3b4f5e passed: lines 98.88%, branches 98.07%,
mutants 28 of 30 and 15 of 20, with the same seven survivors as before.

Layout
======

F16 is ``make eco THREADS=8`` on a fresh clone of a3b4f5e with an empty
``build/``. Synthesis to GDS took 70.6 minutes, with the bench and
function checks of the working checkout sharing the machine for its first
ten minutes. It synthesized 63,350 cells, global route had 0 overflow, the
router 0 violations, and its final report gave setup +2.61 ps at SS at
833 ps and one hold endpoint below zero at FF, which the ECO stage
repairs. Design area 12,935 um2.

E24 is the ECO stage in the same run, 3 rounds. Its third round repaired
23 failing endpoints at 833 ps with the repairs aimed at zero, and the
reroute left one at -0.77 ps::

    eco after round 3: failing setup endpoints (slow) 1
    eco: 3 rounds, 1 failing endpoints left

Sign-off run S40 (``chest_1g2``, ``--record``) on E24 failed ``slack`` on
that path, by 0.000768 ns, from ``u_pilot_ls/s4_tuser[1]`` to
``u_dmrs_buffer/write_word[41]``; S39 (``chest``) passed its slack check.
Both were stopped once S40 had failed. E23 had ended at +0.3 ps on the
same kind of path. Commit 9602ad5 repairs setup to 3 ps past zero in each
ECO round (``SETUP_SLACK_MARGIN``), so that the reroute of a repaired path
keeps it at or above zero; the rounds still count failures at zero.

E25 is the ECO stage of 9602ad5 on F16's routed database, in the same clone
after ``git pull``: only the ECO stage's inputs had changed, so only it ran
again, 3 rounds in 54 minutes. The register mean was 17.2 ps below release
1.2's at SS, so the trunk took one buffer and 15 domains were edited in the
first round, and 5 in the second::

    clock balance: round 2, 5553 registers, mean 405.1 ps at SS and 234.1 ps at FF, target 406.5 ps, tolerance 4.0 ps
    eco after round 1: failing setup endpoints (slow) 28
    eco after round 2: failing setup endpoints (slow) 46
    eco after round 3: failing setup endpoints (slow) 0
    eco after round 3: hold endpoints (fast) under 12 ps 0
    eco: 3 rounds, 0 failing endpoints left

The rounds changed 806, 178 and 87 cells, and routed 3,414, 881 and 428
nets again in the scratch session with 0 violations. The final report gave
setup +3.04 ps at SS at 833 ps.

Sign-off
========

S41 (``chest``, 889 ps) and S42 (``chest_1g2``, 833 ps) are ``signoff run
--record`` on E25 in the clean clone, side by side with ``make
own-checks``; they wrote ``runs/signoff.csv``, which the commit that adds
this record holds. Both gave SIGNOFF PASS with 28 checks, ``record`` being written
instead of compared.

===========================================  ================  ================  =============
Figure                                       E23               E25               Target
===========================================  ================  ================  =============
Setup at SS, 833 ps                          +0.3 ps (S36)     +3.0 ps (S42)     >= 0
Setup at SS, 889 ps                          +56.3 ps (S35)    +59.0 ps (S41)    >= 37
Hold at FF                                   +13.2 ps (S35)    +15.0 ps (S41)    >= 12
Register arrivals at SS, mean, ECO round 2   406.5 ps          405.1 ps          406.5 (1.2)
Clock skew, sign-off figure                  35.4 ps (S35)     33.3 ps (S41)
Port-register skew, ``dsp_clk`` at SS        8.2 ps (S35)      12.2 ps (S41)     <= 41.65
Worst register clock-pin slew, TT            38.9 ps (S35)     32.8 ps (S41)     <= 60
Static IR drop, worst rail                   0.52% (S35)       0.52% (S41)       <= 3%
Workload power, TT, 889 ps                   39.49 mW (S35)    39.40 mW (S41)    <= 44
Workload power, TT, 833 ps                   40.46 mW (S36)    40.36 mW (S42)
Synthesized cells                            63,311 (S35)      63,345 (S41)
Standard cells, spares                       68,528, 1,190     68,914, 1,162     reach 15 um
Utilization routed, densities                56.6%, 46.1%,     56.8%, 46.2%,
                                             47.6%             48.0%
SLVT share                                   0.8%              0.6%              <= 32%
Register fanout                              13                14                <= 24
Stage use, least, 889 and 833 ps             82.6%, 88.2%      85.5%, 91.2%      >= 60%
Coverage, lines and branches                 98.88%, 98.07%    98.88%, 98.07%    >= 90%
Mutants                                      28/30, 15/20      28/30, 15/20      85%, 70%
Sign-off                                     PASS, PASS        PASS, PASS
===========================================  ================  ================  =============

``scripts/clock_domains.tcl`` was not run on E25, so the register mean is
the ECO stage's own figure at its last balance. Every own
check passed on E25: floorplan, scan shift through all eight chains,
fanout 14, stage use at both periods, SLVT 0.6%, 1,162 spares in 83
clusters with every register within 12.58 um of a spare of each kind, the
revision ties at metal revision 0, and the four-state reset simulation.
``doc/spare_cells.csv`` is now the list that ``scripts/spare_report.py``
wrote from E25.

``make handoff`` on E25 in the clean clone passed every read-back (LEF,
Liberty at both corners, netlist), with the simulation netlist byte for
byte the one that S41's gate simulation ran, and its LEF byte for byte
E23's, which is the one that the hand-off script writes from release 1.2's
floorplan database.

B8 ran ``make power-breakdown idle-power`` on E25 at each grade's period,
in the clean clone. The figures are without the stated macro power, and
the SRAM part rests on the macros' typical-only views and is an estimate.

=====================================  ==========  ==========  ================
Figure                                 889 ps      833 ps      Target
=====================================  ==========  ==========  ================
Workload, TT                           17.428 mW   18.397 mW   22 mW
Between slots, TT                      1.300 mW    1.338 mW    2.5 mW
Cell leakage, TT                       0.037 mW    0.037 mW    0.15 mW
Cell leakage, SS                       0.329 mW    0.329 mW
Slot energy at 15 kHz                  1,618.1 nJ  1,656.3 nJ
=====================================  ==========  ==========  ================

The leakage at TT is 0.028 mW from 14,708 LVT cells, 0.005 mW from 53,765
RVT cells and 0.004 mW from 441 SLVT cells.

Release runs
============

Commit 6082695 adds S41's and S42's figures and changes no flow input. In
the same clone, after ``git pull`` to 6082695, ``make eco THREADS=8`` ran
no stage, since every stage's inputs kept their content. S43 (``chest``)
and S44 (``chest_1g2``) are ``signoff run --release`` there, side by side:
both gave SIGNOFF PASS with 29 checks, ``record`` among them (18 of 18
figures within 2% of ``runs/signoff.csv``), with frozen, antenna, rebuilt,
levels and faults not applicable, and nothing open. Their figures equal
S41's and S42's: setup +59.0 ps and +3.0 ps at SS, hold +15.0 ps at FF,
workload power 39.40 and 40.36 mW.

D6 ran the sign-off DRC alone on E25 (``signoff run signoff/chest.toml
--only drc --seed N -j 2``) with seeds 52 and 45 of D3's list, beside S43
and S44, and then with seeds 121, 4 and 63, three side by side. Each gave
``drc`` PASS with 0 violations, the stock markers being those of the rules
that the command does not judge. ``scripts/drc_windows.py`` over S43's
folder and D6's five places 186 of the die's 261 windows, so 75 are not
shown as checked on E25, and it exits 1 because 2 window files of seed 63
could not be placed, as on E23 (D5).

====  =======  =====  ==========  =====  =============  ===========
Draw  Windows  Union  Violations  Stock  drc, verdict   Time
====  =======  =====  ==========  =====  =============  ===========
S43   69       69     0           42827  pass, PASS     14 min 54 s
52    69       115    0           42038  pass, PARTIAL  18 min 13 s
45    69       147    0           42559  pass, PARTIAL  18 min 23 s
121   69       168    0           40825  pass, PARTIAL  17 min 25 s
4     69       179    0           43155  pass, PARTIAL  17 min 40 s
63    67 + 2   186    0           40648  pass, PARTIAL  17 min 22 s
====  =======  =====  ==========  =====  =============  ===========

Not run on E25: the metal-only ECO test (``eco/revision_m1``, which runs
at release 1.2's commit 2798981), ``scripts/clock_domains.tcl``, and the
other DRC seeds of D4.
