##########################################################
Run D2: sign-off DRC over every die window of release 1.1
##########################################################

D2 runs the sign-off DRC alone over enough draws of the sign-off command
that every window of the die is checked at least once, on release 1.1's
database. The database is E9, ``build/flow/results/asap7/chest/v11_eco`` in
the working checkout. Its DEF equals that of E10, the release run's ECO
stage (``runs/s17_release_1_1.rst``), and its GDS equals E10's in every
record but the 193 date stamps of the library and its structures (the
record types BGNLIB and BGNSTR; sha256 93acfc4d for E9 and ac5e4faa for E10).

Draws
=====

As in D1, a seed draws 69 of the command's 342 windows of 9.504 x 9.720 µm,
81 of which lie in the notch and 261 in the die. The draws of seeds 0 to 480
were read on E9 from runs that were stopped once their window files were
written (about 90 s each on one core, five at a time). In these draws every
one of the 261 die windows was drawn at least once. With seeds 0 to 420,
five had not been drawn yet: (18, 2), (18, 5) and (18, 7) over the kernel
memory at the right edge, (13, 7) over a DMRS memory, and (3, 16), a window
of logic beside a TRS memory. Windows are given as (column, row), from the
die's lower left corner.

Full runs
=========

The seeds to run in full were taken one at a time, each the seed whose draw
added the most die windows to those of the runs already started. Each run
was ``signoff run signoff/chest.toml --only drc --seed N -j 2 --out
build/h9/drc_seedN -D synthesis=build/flow/results/asap7/chest/v11 -D
results=build/flow/results/asap7/chest/v11_eco``, up to six at a time,
while the release run of 1.1 shared the machine. Windows is the number of
window files that ``scripts/drc_windows.py`` placed on the grid, with those
that it could not place after the plus sign. New counts the windows that no
earlier run of the list had checked, and Union the windows checked so far.
Violations and Stock are ``drc_violations`` and ``drc_stock_markers`` of each
``report.json``. Every verdict is SIGNOFF PARTIAL, as for any run with
``--only``. The time of seed 63 was lost when the loop that started it was
stopped; its run finished and wrote its report.

====  =======  ===  =====  ==========  =====  =============  ===========
Seed  Windows  New  Union  Violations  Stock  drc, verdict   Time
====  =======  ===  =====  ==========  =====  =============  ===========
0     69       69   69     0           42494  pass, PARTIAL  15 min 4 s
52    69       48   117    0           41659  pass, PARTIAL  15 min 51 s
45    69       32   149    0           42011  pass, PARTIAL  14 min 41 s
121   68 + 1   19   168    0           40688  pass, PARTIAL  13 min 22 s
4     69       11   179    0           42819  pass, PARTIAL  13 min 26 s
63    67 + 2   8    187    0           40434  pass, PARTIAL  not timed
11    69       4    191    0           41289  pass, PARTIAL  15 min 10 s
31    69       7    198    0           41985  pass, PARTIAL  15 min 14 s
48    69       4    202    0           41726  pass, PARTIAL  12 min 51 s
61    69       4    206    0           41948  pass, PARTIAL  12 min 53 s
14    69       3    209    0           41703  pass, PARTIAL  13 min 37 s
59    67 + 2   3    212    0           41058  pass, PARTIAL  13 min 38 s
179   69       3    215    0           42934  pass, PARTIAL  13 min 56 s
329   68 + 1   4    219    0           42168  pass, PARTIAL  13 min 43 s
207   66 + 3   3    222    0           39885  pass, PARTIAL  12 min 32 s
36    68 + 1   2    224    0           42515  pass, PARTIAL  13 min 31 s
229   69       3    227    0           41969  pass, PARTIAL  13 min 46 s
38    69       2    229    0           42168  pass, PARTIAL  14 min 25 s
214   68 + 1   2    231    0           41482  pass, PARTIAL  13 min 31 s
240   69       2    233    0           41460  pass, PARTIAL  14 min 20 s
291   68 + 1   2    235    0           40738  pass, PARTIAL  13 min 49 s
335   68 + 1   2    237    0           40552  pass, PARTIAL  13 min 54 s
361   68 + 1   2    239    0           41584  pass, PARTIAL  14 min 8 s
368   69       2    241    0           42174  pass, PARTIAL  14 min 28 s
468   69       2    243    0           42463  pass, PARTIAL  13 min 56 s
18    69       1    244    0           43270  pass, PARTIAL  13 min 43 s
23    68 + 1   1    245    0           41250  pass, PARTIAL  15 min 13 s
25    69       1    246    0           41652  pass, PARTIAL  15 min 31 s
33    68 + 1   1    247    0           42086  pass, PARTIAL  15 min 49 s
57    68 + 1   1    248    0           39914  pass, PARTIAL  15 min 15 s
84    68 + 1   1    249    0           40941  pass, PARTIAL  15 min 13 s
91    68 + 1   1    250    0           42201  pass, PARTIAL  16 min 15 s
117   69       1    251    0           42101  pass, PARTIAL  14 min 59 s
189   69       1    252    0           41018  pass, PARTIAL  14 min 35 s
199   67 + 2   1    253    0           40884  pass, PARTIAL  14 min 17 s
234   68 + 1   1    254    0           42478  pass, PARTIAL  14 min 26 s
327   68 + 1   1    255    0           40917  pass, PARTIAL  14 min 8 s
404   68 + 1   1    256    0           41804  pass, PARTIAL  13 min 41 s
427   68 + 1   1    257    0           42317  pass, PARTIAL  14 min 24 s
438   69       1    258    0           41782  pass, PARTIAL  14 min 21 s
449   68 + 1   1    259    0           40690  pass, PARTIAL  14 min 19 s
453   68 + 1   1    260    0           42091  pass, PARTIAL  14 min 56 s
469   68 + 1   1    261    0           41035  pass, PARTIAL  14 min 43 s
====  =======  ===  =====  ==========  =====  =============  ===========

Every one of the 43 runs gave ``drc`` PASS with ``drc_violations`` 0, so no
checked window holds a marker outside the stock rules. The stock markers are
those of the rules that stock blocks break too, which the command counts
and does not judge (39,885 to 43,270 a run).

Run over the 43 folders, ``scripts/drc_windows.py`` prints the lines below
and exits 1, because 28 window files could not be placed::

    union: 261 of 342 windows, 261 of them in the die
    drc_windows: 28 window files could not be placed

Of the 28 files, 25 hold 32 small shapes each. In the two of them that
were looked at, the 32 shapes form one object of about 0.1 x 0.3 µm beside a
memory's edge, with no other layout, so the file does not show which window
it is. Three files hold 68 or 70 small shapes along a few wires, fewer than
the 100 that the script needs to place a file. The union of 261 windows
comes from the placed files alone.

Result
======

The sign-off DRC deck checked all 261 windows of the die on release 1.1's
layout, over 43 seeds, with 0 violations in every run. The release run's own
DRC (S17 and S18) checked the draw of seed 0, the first row above. The M4
overlap of 12 nm that D1 found on E3 is a stock rule (M4.S.5), and whether
the kit's M4 corner rule applies to it was not settled in D2 either.
