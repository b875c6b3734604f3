#######################################################################
Runs F14, E21, S33, S34 and D4: release 1.3's base on a clean checkout
#######################################################################

A fresh clone of commit 258d111, with an empty ``build/``, ran the commands
below, in a folder beside the project's own, so that the ``lock`` check
compared the locked files. Commit 258d111 holds the RTL of 7023f0c, the
bench of dbc2ae6 and the figures that S31 and S32 recorded. ``make eco``
ran first. The project's own checks and the sign-off command at each grade
then ran side by side, with the same commands that ``make signoff`` runs one
after another.

=====  =================================================================  ==============  ===============================
Run    Command                                                            Time            Verdict
=====  =================================================================  ==============  ===============================
F14    ``make eco THREADS=8``: synthesis to GDS                           68 min          flow ends with a GDS
E21    the same command: ECO stage on F14                                 50 min          3 rounds
n/a    ``make -k own-checks``                                             5 min 47 s      every own check PASS
S33    ``signoff run signoff/chest.toml -j 5`` with ``-D synthesis=``     21 min 18 s     SIGNOFF PASS, 29 checks
       and ``-D results=`` as in ``make signoff``
S34    the same for ``signoff/chest_1g2.toml``                            21 min 0 s      SIGNOFF PASS, 29 checks
n/a    ``make handoff -j 2 THREADS=2``                                    10 min 5 s      every read-back PASS
D4     ``signoff run signoff/chest.toml --only drc --seed N -j 2``,       see D4 below    see D4 below
       the 43 seeds of D3
=====  =================================================================  ==============  ===============================

The own checks, S33 and S34 overlapped the first D4 runs, and ``make
handoff`` ran beside seven of them. Their times are therefore longer than on
an idle machine.

F14 and E21
===========

F14's final report gives a worst slack of +24.71 ps and a total negative
slack of 0 at 833 ps. Global route ends with 0 overflow, detailed route
with 0 violations, and the design area at global route is 12,949 um2, as
in F13. E21 took the same three rounds as E20, with the same balance
figures::

    clock balance: all registers at SS, mean 410.6 > 410.0 ps, spread 66.9 > 27.0 ps
    clock balance: all registers at SS, mean 408.1 > 406.6 ps, spread 28.2 > 28.1 ps
    eco after round 3: failing setup endpoints (slow) 1
    eco after round 3: hold endpoints (fast) under 12 ps 0

E21's design area is 13,084 um2, and its router ends with 0 violations, as
E20's did. As on E20, the one failing setup endpoint is in the stage's own
view, in which ``scan_en`` is free. ``scripts/layout_picture.tcl`` with
``SPARES=1`` on E21's database draws a PNG that is byte for byte
``runs/e20_final.png``. E20's DEF is not on this machine, so the two DEFs
were not compared.

Sign-off, S33 and S34
=====================

``make -k own-checks`` passed every part:

- the four-state reset check;
- the floorplan;
- the scan shift of all eight chains;
- register fanout, 11 at most;
- stage use at both periods;
- SLVT, 0.9% of 69,722 cells;
- 1,246 spares in 89 clusters, none used;
- the revision ties, at metal revision 0.

Both sign-off runs compared the recorded figures in ``runs/signoff.csv``
and passed ``record``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chest_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their figures equal those of S31 and S32:

- setup +57.08 ps at 889 ps and +1.08 ps at 833 ps, at SS;
- hold +14.97 ps at FF;
- 39.433 mW and 40.401 mW;
- 63,374 cells synthesized;
- lines 98.87% and branches 97.84%;
- 28 of 30 mutants and 15 of 20 control mutants;
- latency 24 cycles in all twelve bench runs;
- ``dsp_clk`` port-register skew 10.7 ps at SS, clock slew 44.5 ps at TT;
- static drop 0.46% on VDD and 0.52% on VSS at both grades.

Hand-off views
==============

``make handoff`` built the views of E21 at both grades, and every read-back
passed::

    LEF PASS
    LIBERTY PASS
    NETLIST PASS
    sdc_timing: build/handoff/chest_1g2_func.sdc at fast, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_1g2_func.sdc at slow, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_1g2_shift.sdc at fast, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_1g2_shift.sdc at slow, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_func.sdc at fast, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_func.sdc at slow, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_shift.sdc at fast, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_shift.sdc at slow, 440 slacks, 0 differences

Release 1.2's hand-off LEF is not on this machine. So the LEF was compared
through the floorplan stage, in the following steps:

1. ``scripts/handoff/abstract.tcl`` on F14's floorplan database writes a
   LEF that is byte for byte E21's hand-off LEF.
2. The same script on the floorplan database of a clone of 2798981
   (release 1.2, ``make floorplan THREADS=1``) writes the same bytes.

The script and ``flow/floorplan.py`` are unchanged between 2798981 and
258d111. Release 1.2's final database was not built here, so that its own
final LEF equals its floorplan LEF is shown for 1.3 alone.

No ``--release`` run was made.

D4: sign-off DRC over the die windows of E21
============================================

D4 is not recorded here yet.
