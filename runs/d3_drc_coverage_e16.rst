###############################################################
Run D3: sign-off DRC over the die windows of release 1.2
###############################################################

D3 repeats run D2 on release 1.2's layout: the sign-off DRC alone, over the
43 seeds that D2 found to draw every window of release 1.1's die. The
database is E16, the ECO stage of the release run of 2798981, in that run's
clone (``runs/s22_release_1_2.rst``). Each run was ``signoff run
signoff/chest.toml --only drc --seed N -j 2 --out build/d3/drc_seedN``,
seven at a time and nothing else on the machine. As in D2, a seed draws 69
of the command's 342 windows of 9.504 x 9.720 µm, 81 of which lie in the
notch and 261 in the die. Windows is the number of window files that
``scripts/drc_windows.py`` placed on the grid, with those that it could not
place after the plus sign; New counts the windows that no earlier run of
the list had checked, and Union the windows checked so far. Violations and
Stock are ``drc_violations`` and ``drc_stock_markers`` of each
``report.json``. Every verdict is SIGNOFF PARTIAL, as for any run with
``--only``.

====  =======  ===  =====  ==========  =====  =============  ===========
Seed  Windows  New  Union  Violations  Stock  drc, verdict   Time
====  =======  ===  =====  ==========  =====  =============  ===========
0     69       69   69     0           43124  pass, PARTIAL  10 min 50 s
52    69       46   115    0           42521  pass, PARTIAL  10 min 48 s
45    69       31   146    0           41952  pass, PARTIAL  10 min 56 s
121   68 + 1   18   164    0           40996  pass, PARTIAL  10 min 27 s
4     69       11   175    0           43086  pass, PARTIAL  10 min 47 s
63    67 + 2   9    184    0           40292  pass, PARTIAL  10 min 29 s
11    69       3    187    0           41971  pass, PARTIAL  10 min 55 s
31    69       6    193    0           42780  pass, PARTIAL  12 min 5 s
48    69       6    199    0           42471  pass, PARTIAL  12 min 0 s
61    69       3    202    0           42248  pass, PARTIAL  12 min 23 s
14    69       4    206    0           41612  pass, PARTIAL  11 min 55 s
59    68 + 1   3    209    0           42052  pass, PARTIAL  11 min 53 s
179   69       3    212    0           43485  pass, PARTIAL  12 min 19 s
329   68 + 1   4    216    0           42698  pass, PARTIAL  12 min 1 s
207   66 + 3   3    219    0           40395  pass, PARTIAL  13 min 51 s
36    68 + 1   3    222    0           42855  pass, PARTIAL  14 min 26 s
229   69       3    225    0           41986  pass, PARTIAL  14 min 27 s
38    69       2    227    0           42375  pass, PARTIAL  14 min 45 s
214   68 + 1   2    229    0           42125  pass, PARTIAL  14 min 6 s
240   69       2    231    0           41565  pass, PARTIAL  14 min 2 s
291   68 + 1   2    233    0           40595  pass, PARTIAL  13 min 54 s
335   68 + 1   2    235    0           41313  pass, PARTIAL  12 min 11 s
361   68 + 1   2    237    0           41285  pass, PARTIAL  12 min 30 s
368   69       2    239    0           42540  pass, PARTIAL  12 min 43 s
468   69       2    241    0           42616  pass, PARTIAL  12 min 45 s
18    69       1    242    0           43910  pass, PARTIAL  12 min 41 s
23    68 + 1   0    242    0           41408  pass, PARTIAL  12 min 49 s
25    69       1    243    0           41777  pass, PARTIAL  12 min 51 s
33    68 + 1   1    244    0           42496  pass, PARTIAL  13 min 16 s
57    68 + 1   1    245    0           40002  pass, PARTIAL  13 min 7 s
84    68 + 1   1    246    0           41663  pass, PARTIAL  12 min 57 s
91    68 + 1   1    247    0           43130  pass, PARTIAL  13 min 14 s
117   69       1    248    0           42871  pass, PARTIAL  13 min 30 s
189   69       1    249    0           41633  pass, PARTIAL  13 min 18 s
199   67 + 2   1    250    0           41717  pass, PARTIAL  13 min 6 s
234   68 + 1   1    251    0           42707  pass, PARTIAL  12 min 54 s
327   68 + 1   1    252    0           41227  pass, PARTIAL  12 min 54 s
404   68 + 1   1    253    0           42312  pass, PARTIAL  12 min 59 s
427   68 + 1   1    254    0           43173  pass, PARTIAL  12 min 52 s
438   69       1    255    0           42194  pass, PARTIAL  12 min 42 s
449   69       1    256    0           41547  pass, PARTIAL  12 min 46 s
453   68 + 1   1    257    0           42963  pass, PARTIAL  12 min 58 s
469   68 + 1   1    258    0           41965  pass, PARTIAL  10 min 13 s
====  =======  ===  =====  ==========  =====  =============  ===========

Every one of the 43 runs gave ``drc`` PASS with ``drc_violations`` 0, so no
checked window holds a marker outside the stock rules, which the command
counts and does not judge (40,002 to 43,910 a run).

Run over the 43 folders, ``scripts/drc_windows.py`` prints the lines below
and exits 1, because 26 window files could not be placed::

    union: 258 of 342 windows, 258 of them in the die
    drc_windows: 26 window files could not be placed

Result
======

The sign-off DRC deck checked 258 of the 261 windows of the die on release
1.2's layout, with 0 violations in every run. The three die windows that no
placed file shows are (11, 5), (16, 6) and (17, 3), given as (column, row)
from the die's lower left corner; they may be among the 26 files that
could not be placed, which in D2 held small shapes beside a memory's edge,
but that was not shown. On release 1.1's layout the same seeds placed all
261. No further seeds were run, so those three windows are not shown as
checked on 1.2. The release run's own DRC (S24 and S25) checked the draw of
seed 0, the first row above.
