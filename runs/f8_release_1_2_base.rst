###########################################################################
Runs F8, E11, E12 and S20: the release 1.2 base with spares and revision
###########################################################################

F8 ran the whole flow of the release 1.2 working checkout with the REVISION
register (commit a30262e), the spare clusters and revision tie pairs
(62a4437) and the distant-register clock buffers (c1220e4), on 8 threads
with ``make signoff THREADS=8``. Its ECO stage, E11, ran with the threshold
recovery's setup floor of 10 ps and was stopped after the project's own
checks had started. E12 repeated the ECO stage alone with the floor at
25 ps (commit eaa1cba), and S20 is the sign-off command's run on E12. The
scripts of F8 equal those of commit 028c050, whose change to the clock
scripts is in a comment alone. Runs P11 to P17 and C6 came first and are
summarised at the end.

Timing before and after the ECO stage
=====================================

The flow's own final report on extracted parasitics gave the figures below,
in ps. E11's recovery stopped on its own estimate at 10.0 ps, and the
extracted database then read 0.3 ps.

======================================  ========  ========  ========
Figure                                  F8        E11       E12
======================================  ========  ========  ========
Recovery setup floor                    n/a       10.0      23.2
``dsp_clk`` setup at SS                 +23.2     +0.3      +21.9
``dsp_clk`` hold at FF                  -0.2      +7.2      +7.3
``apb_clk`` hold at FF                  +4.0      +9.2      +9.3
SLVT share                              28.9%     1.0%      1.5%
======================================  ========  ========  ========

E12's floor is the worst slack before the swaps (23.2 ps), which is below
the 25 ps margin. Its ECO ran one round and ended with no failing endpoint,
no slew or capacitance miss and no routing violation.

Sign-off on E12
===============

S20 ran the command with ``make signoff`` on E12::

    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks all passed, with these lines::

    XCHECK PASS
    check_floorplan: PASS
    outside the chains: 168 spare flops, 7 flops with an asynchronous clear or set
    SCAN PASS
    fanout_check: worst 12 sinks over 3594 register outputs, 0 above 24
    u_rotator        stage 2   62 registers  longest  738.0 ps  use  83.0%  ok
    vt_share: SLVT 1.5% of 68623 cells, limit 32%: PASS
    spare_report: PASS
    check_revision_ties: metal revision 0, PASS

The figures of S20 against release 1.1's S17 are given below.

=============================================  ==============  ==============
Figure                                         S17 (1.1)       S20 (1.2 base)
=============================================  ==============  ==============
``dsp_clk`` setup at SS                        +6.9 ps         +21.9 ps
Hold at FF                                     +10.0 ps        +7.3 ps
Workload power, with the stated 22 mW          39.11 mW        39.05 mW
Clock slew at TT                               57.0 ps         30.7 ps
Clock skew                                     56.3 ps         70.7 ps
Port-register skew, ``dsp_clk`` at SS          23.7 ps         27.3 ps
Static drop, worst rail                        0.52%           0.52%
Lines, branches                                98.7%, 97.4%    98.7%, 97.4%
Mutants                                        28/30, 16/20    27/30, 16/20
Synthesized cells                              65,227          65,371
Placed standard cells                          67,784          68,623
Utilization, densities                         56.2%, 44.8%,   56.8%, 45.4%,
                                               49.0%           49.6%
Wire length                                    291,528 µm      294,815 µm
Stage use, lowest                              79.0%           83.0%
Register fanout, worst                         17              12
=============================================  ==============  ==============

The clock skew rose by 14.4 ps while the worst slew fell by 26.3 ps. The
skew has no limit of its own, and the port-register skew stays within
44.45 ps. The skew is the spread of the registers' clock arrivals at SS, and
its early end moved. All 190 registers behind the Gold generator's clock
gate arrive about 14 ps earlier than in release 1.1 (mean 323.5 against
337.4 ps), and they alone lie below 330 ps. The tree built on the new
placement fed that gate from a shared chain, and the chain trim after the
tree then took out three of its buffers, the last because later registers
behind the same buffer pulled the group's mean up. The stage's log gave::

    registers behind u_gold_gen/u_clock_gate/delaybuf_12_dsp_clk 18.8 ps from the others' mean, routing shift 17.7 ps, step 27.5 ps
    registers behind delaybuf_16_dsp_clk 13.4 ps from the others' mean, routing shift 11.3 ps, step 32.5 ps
    registers behind delaybuf_15_dsp_clk -33.2 ps from the others' mean

The trim can only take buffers out. The distant-register buffers hold 17
registers in the middle of the spread and are not the cause, nor is any cell
of the ECO. A trim that judges a buffer by the earliest gating domain behind
it, as well as by the group's mean, would have kept the last buffer. It was
not run, so the skew of 70.7 ps is left open for the next flow change.

Power on E12 (run B3)
=====================

B3 repeated run B2's breakdown on E12 with the same scripts and windows::

    make power-breakdown idle-power POWER_DIR=build/power-e12 POWER_THREADS=2

Both simulations passed. Figures that rest on the SRAM views or the stated
macro power are estimates. The spares' leakage is in the cell figures.

===============================================  ============  =========  =========
Figure                                           Target        B2 (1.1)   B3 (E12)
===============================================  ============  =========  =========
Workload run, with the stated macro power        at most 44    39.15 mW   39.08 mW
Workload run, without it                         at most 22    17.15 mW   17.08 mW
Between slots, without the stated macro power    at most 2.5   1.24 mW    1.23 mW
Cell leakage at TT (without the SRAMs' 0.645)    at most 0.15  0.041 mW   0.046 mW
Cell leakage at SS                               recorded      0.344 mW   0.368 mW
Slot energy at 15 kHz, without stated power                    1,555 nJ   1,542 nJ
Slot energy at 30 kHz, without stated power                    934 nJ     927 nJ
===============================================  ============  =========  =========

The 25 ps floor left 1,034 SLVT cells against 583 in 1.1, which draw
0.012 mW of the cell leakage at TT.

The ECO stage with the 37 ps floor (run E13)
============================================

After run M1 gave the margin that a metal-only change asks for, E13 repeated
the ECO stage with the recovery's floor at 37 ps (commit 790bc5c), and S21
signed it off with ``make signoff THREADS=8``. The worst slack before the
swaps was again the lower figure::

    power recovery: setup floor 23.2 ps, hold floor -3.5 ps
    Vt share: SLVT 1034 (1.5%), LVT 15417, RVT 52172 of 68623 cells
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of S21 equals S20's (setup +21.9 ps, hold +7.3 ps, 39.05 mW,
slew 30.7 ps, skew 70.7 ps, 68,623 cells), and the project's own checks
passed again.

``make handoff -j 4 THREADS=4`` then built the views of E13, and every
read-back passed::

    LEF PASS
    LIBERTY PASS
    NETLIST PASS
    sdc_timing: build/handoff/chest_func.sdc at slow, 440 slacks, 0 differences

The LEF is byte for byte that of release 1.1, so the pins and outline are
unchanged, and the simulation netlist equals the one that S21's gate
simulation ran.

Earlier runs of this step
=========================

P11 took the 1.2 synthesis through placement, the clock tree and global
routing with the spares, and P12 the same without them (specification
section 11.9). P13 to P15 tried the revision ties through the floorplan
stage: LVT ties without the mark were all replaced (P13), and kept with it
(P14), while the RVT ties were kept without it (P15). P16 built the tree
with every spare flop ``dont_touch`` without an error, and P17 showed the
constraints check after detailed placement still failing on one tied
design clock. C6 carried release 1.1's placed database through the new
clock step, routing and the ECO stage, and gave a worst clock slew of
31.3 ps at TT, clock skew 54.3 ps and setup +2.8 ps after its recovery at
the 10 ps floor (specification section 10.5).

Not run
=======

F8 ran in the working checkout, not a clean one, so it is no release run.
E11 was not signed off. Detailed routing was not run for P11 to P17.
