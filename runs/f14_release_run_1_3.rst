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

D4 repeats run D3 on E21, with the same 43 seeds. Each run was ``signoff
run signoff/chest.toml --only drc --seed N -j 2 --out build/d4/drc_seedN``
in the clone of 258d111. Two ran at a time beside the own checks, S33 and
S34, and seven at a time after them, with ``make handoff`` beside them for
10 minutes. The columns are those of D3. Windows, the window files that
``scripts/drc_windows.py`` placed on the grid, and the windows that it
could not place, after the plus sign, come from that script on each
folder. New and Union are counted from those placements in the order of
the list. Violations and Stock are ``drc_violations`` and
``drc_stock_markers`` of each ``report.json``. Every verdict is SIGNOFF
PARTIAL, as for any run with ``--only``.

====  =======  ===  =====  ==========  =====  =============  ===========
Seed  Windows  New  Union  Violations  Stock  drc, verdict   Time
====  =======  ===  =====  ==========  =====  =============  ===========
0     69       69   69     0           43527  pass, PARTIAL  22 min 22 s
52    69       45   114    0           42484  pass, PARTIAL  22 min 35 s
45    69       33   147    0           42693  pass, PARTIAL  20 min 28 s
121   69       18   165    0           41282  pass, PARTIAL  19 min 49 s
4     69       10   175    0           43539  pass, PARTIAL  20 min 14 s
63    67 + 2   9    184    0           41004  pass, PARTIAL  19 min 46 s
11    69       5    189    0           42237  pass, PARTIAL  20 min 10 s
31    69       6    195    0           43204  pass, PARTIAL  19 min 48 s
48    68 + 1   2    197    0           42570  pass, PARTIAL  20 min 5 s
61    68 + 1   1    198    0           42720  pass, PARTIAL  19 min 38 s
14    67 + 2   2    200    0           41564  pass, PARTIAL  18 min 37 s
59    69       3    203    0           42399  pass, PARTIAL  18 min 45 s
179   69       5    208    0           43750  pass, PARTIAL  19 min 0 s
329   69       5    213    0           42557  pass, PARTIAL  18 min 52 s
207   66 + 3   3    216    0           40159  pass, PARTIAL  17 min 45 s
36    68 + 1   1    217    0           42528  pass, PARTIAL  18 min 44 s
229   68 + 1   0    217    0           43240  pass, PARTIAL  20 min 43 s
38    69       2    219    0           42565  pass, PARTIAL  20 min 45 s
214   68 + 1   2    221    0           42184  pass, PARTIAL  19 min 57 s
240   69       3    224    0           41622  pass, PARTIAL  20 min 6 s
291   68 + 1   1    225    0           40699  pass, PARTIAL  19 min 29 s
335   69       2    227    0           41802  pass, PARTIAL  19 min 57 s
361   67 + 2   0    227    0           41661  pass, PARTIAL  20 min 4 s
368   69       1    228    0           42857  pass, PARTIAL  20 min 43 s
468   68 + 1   1    229    0           42941  pass, PARTIAL  20 min 28 s
18    69       1    230    0           44630  pass, PARTIAL  21 min 10 s
23    69       0    230    0           41425  pass, PARTIAL  20 min 48 s
25    69       1    231    0           42718  pass, PARTIAL  21 min 3 s
33    67 + 2   1    232    0           42388  pass, PARTIAL  20 min 33 s
57    68 + 1   0    232    0           40799  pass, PARTIAL  20 min 16 s
84    68 + 1   0    232    0           41251  pass, PARTIAL  21 min 35 s
91    68 + 1   1    233    0           42632  pass, PARTIAL  21 min 42 s
117   68 + 1   0    233    0           42605  pass, PARTIAL  22 min 10 s
189   69       1    234    0           41138  pass, PARTIAL  21 min 51 s
199   67 + 2   1    235    0           41687  pass, PARTIAL  21 min 43 s
234   69       1    236    0           43154  pass, PARTIAL  22 min 19 s
327   68 + 1   0    236    0           41778  pass, PARTIAL  21 min 45 s
404   68 + 1   1    237    0           42288  pass, PARTIAL  20 min 59 s
427   69       1    238    0           43009  pass, PARTIAL  20 min 50 s
438   68 + 1   0    238    0           43020  pass, PARTIAL  20 min 42 s
449   66 + 3   0    238    0           41497  pass, PARTIAL  20 min 31 s
453   68 + 1   0    238    0           42357  pass, PARTIAL  21 min 9 s
469   67 + 2   0    238    0           41643  pass, PARTIAL  20 min 26 s
====  =======  ===  =====  ==========  =====  =============  ===========

Every one of the 43 runs gave ``drc`` PASS with ``drc_violations`` 0, so
no checked window holds a marker outside the stock rules. The command
counts the stock markers, 40,159 to 44,630 a run, and does not judge them.

The seeds draw other windows on E21 than on E16. The 43 runs checked 238
of the die's 261 windows, against 258 on E16, so 23 windows of E21's die
are not shown as checked. Run over the 43 folders,
``scripts/drc_windows.py`` prints the lines below and exits 1, because 33
window files could not be placed::

    union: 238 of 342 windows, 238 of them in the die
    drc_windows: 33 window files could not be placed

No further seeds were drawn for the windows that are left.
