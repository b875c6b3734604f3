####################################################################
Runs F15, E22, E23, S35 to S38 and B7: one report per cleared count,
and the apply behind a hold
####################################################################

Two defects of the register file's crossings were mended in one RTL change
(commit 1562229, with the flags of both counts in one loop in e0efead), and
reached the layout by a new run from synthesis. Neither depends on the tap
count, and the bench runs 6 taps only.

The defects
===========

A count that a ``dsp_clk`` reset cleared while not 0 could be reported
twice. Its flag was cleared only on ``source_done``, the acknowledge meeting
a high request. A second ``dsp_clk`` reset drops the request at once, while
the ``apb_clk`` side may still take the held word through its synchronizer,
so the flag stayed set and the next word reported the change again. Each
count now keeps a second flag that records whether the held word carries
the first. The first flag is cleared once such a word has been
acknowledged, with the request high or low and in a reset too, and a reset
that clears a count that is not 0 sets it again and marks the held word as
not carrying it.

An apply that clears ENABLE could drop ``s_axis_re_tready`` inside a
symbol. The take was ``apply_request & idle``, where ``idle`` looks only at
earlier edges, so it could fall on an edge that accepts a symbol's first
beat, and ``s_axis_re_tready``, registered from the applied ENABLE, fell one
edge later. The input stage now starts a hold at an idle edge that accepts
no beat, and the apply is taken at the next edge. For an apply that clears
ENABLE, ``s_axis_re_tready`` is low from the hold's first edge
(Specification, section 8.4).

Bench
=====

The testbench and eleven of the twelve cases are locked, and
``kernel_rewrite`` already held the bench's fifteen event lists, so both new
parts run in its last event list with the bench's existing operations
(commit 2d1d399, ``tests/cases/README.rst``). The first part sends four
applies that clear ENABLE while bursts run, with a first long gap of 63,
64, 65 and 66 cycles before a symbol. The second sweeps a second
``dsp_clk`` reset over the first status word after a first one, 48 to 89
idle cycles after the first reset ends, one cycle a step, with both counts
at 1 before each first reset. For every report that the model gives, the
list polls IRQ_STATUS until both count bits are set and clears them; a
report that comes twice is read by the next poll, and the closing read
finds the last one still set.

On the RTL of 812076e, the commit before the mend, with the locked bench,
variants of ``kernel_rewrite`` with one new part each fail:

* the sweep, at its closing read, at 889 ps and at 833 ps::

      MISMATCH event list 15 op 176 (line 297) at 0x044: read 0x00000003, mask 0x00000003, expected 0x00000000

* single points of the sweep at second-reset gaps of 55 to 80 cycles at
  889 ps and 54 to 80 cycles at 833 ps, and at no other gap from 40 to 100;
* every apply gap: at 64 and 65 cycles the symbol is cut after its first
  beats (``tready 0, expected 1`` and wrong beats), and at 63 and 66 cycles
  ``s_axis_re_tready`` falls one edge later than the mended take gives.

With the mended RTL all twelve runs pass at 889 ps in the sign-off
command's bench check and at 833 ps with the same compiled bench and
``+period_ns=0.833``, and the single sweep points pass at both periods
from 40 to 100.

Layout
======

F15 is the flow of the RTL of e0efead from an empty ``build/``
(``make eco THREADS=8``), on 8 threads, synthesis to GDS in 56 minutes:
63,311 synthesized cells (F14: 63,374), setup +24.6 ps at SS at 833 ps and
hold -1.5 ps at FF in the flow's final report, which the ECO stage
repairs, 0 global-route overflow, 0 router violations, design area
12,933 um2.

E22 was the ECO stage on F15 at commit e0efead. It stopped in its first
round at the clock balance, 4.5 minutes in::

    clock balance: round 1, 5553 registers, mean 392.4 ps at SS and 227.8 ps at FF, target 406.5 ps, tolerance 4.0 ps
    Error: eco.tcl, 171 clock_balance: too few tree nets to measure wires: 62 loads, 1 two-pin nets

F15's tree has one two-pin net of 10 um or more above the gates, where
E21's had four, and the step asked for three. The capacitance per um only
sets the predicted load of a domain moved to another net, which the next
round measures again, so commit 8e4cb5e takes one such net as enough.

E23 is the ECO stage on F15 at 8e4cb5e, two rounds in 33 minutes. The
register mean was 14.1 ps below release 1.2's at SS, so the trunk took
one buffer, and 13 domains were edited in the first round and 2 in the
second::

    clock balance: wire capacitance 0.135 fF/um, median of 1 two-pin tree nets
    clock balance: trunk at dsp_clk_trunk_2, buffers {BUFx6f_ASAP7_75t_L}, +16.0 ps at SS and +9.2 ps at FF expected
    clock balance: round 2, 5553 registers, mean 406.5 ps at SS and 235.4 ps at FF, target 406.5 ps, tolerance 4.0 ps
    eco after round 1: hold endpoints (fast) under 12 ps 9
    eco after round 2: failing setup endpoints (slow) 0
    eco after round 2: hold endpoints (fast) under 12 ps 0

S35 (``chest``, 889 ps) and S36 (``chest_1g2``, 833 ps) are ``signoff run
--record`` on E23 in the working checkout at 8e4cb5e, side by side with
``make own-checks``; they wrote ``runs/signoff.csv``. S37 and S38 are the
same configurations without ``--record``, side by side with ``make
handoff``, and compare that file. The clock figures are
``scripts/clock_domains.tcl`` on E23's database and SPEF at each corner.

===========================================  ================  ================  =============
Figure                                       E20               E23               Target
===========================================  ================  ================  =============
Setup at SS, 833 ps                          +1.1 ps (S32)     +0.3 ps (S36)     >= 0
Setup at SS, 889 ps                          +57.1 ps (S31)    +56.3 ps (S35)    >= 37
Hold at FF                                   +15.0 ps (S31)    +13.2 ps (S35)    >= 12
Register arrivals at SS, mean                406.7 ps          405.6 ps          406.5 (1.2)
Register arrivals at FF, mean                235.0 ps          235.0 ps          236.0 (1.2)
Register arrivals at SS, spread              31.5 ps           32.3 ps           <= 40
Port-register skew at SS                     10.7 ps (S31)     8.2 ps (S35)      <= 41.65
Worst register clock-pin slew, TT            44.5 ps (S31)     38.9 ps (S35)     <= 60
Static IR drop, VDD and VSS                  0.46%, 0.52%      0.46%, 0.52%      <= 3%
Workload power, TT, 889 ps                   39.43 mW (S31)    39.49 mW (S35)    <= 44
Workload power, TT, 833 ps                   40.40 mW (S32)    40.46 mW (S36)
Synthesized cells                            63,374 (S31)      63,311 (S35)
Standard cells, spares                       69,722, 1,246     68,528, 1,190     reach 15 um
Utilization routed, densities                57.1%, 46.5%,     56.6%, 46.1%,
                                             48.5%             47.6%
SLVT share                                   0.9%              0.8%              <= 32%
Register fanout                              11                13                <= 24
Stage use, least, 889 and 833 ps             84.1%, 89.8%      82.6%, 88.2%      >= 60%
Coverage, lines and branches                 98.87%, 97.84%    98.88%, 98.07%    >= 90%
Mutants                                      28/30, 15/20      28/30, 15/20      85%, 70%
Sign-off                                     PASS, PASS        PASS, PASS
===========================================  ================  ================  =============

S35 and S36 passed 28 checks each, ``record`` being written instead of
compared; S37 and S38 passed 29 each. Every own check passed: floorplan,
scan shift through all eight chains, fanout 13, stage use at both periods,
SLVT 0.8%, 1,190 spares in 85 clusters with every register within reach,
the revision ties at metal revision 0, and the four-state reset
simulation. The mutants' seven survivors are those listed in the cases'
notes. ``make handoff`` on E23 passed every read-back, with the simulation
netlist checked against S35's gate simulation, and its LEF is byte for
byte E21's. The setup slack at 833 ps is thinner than E20's, and no further
ECO round was run for it.

B7 ran ``make power-breakdown idle-power`` on E23 at each grade's period,
in the working checkout at 8e4cb5e. The figures are without the stated
macro power, and the SRAM part rests on the macros' typical-only views and
is an estimate.

=====================================  ==========  ==========  ================
Figure                                 889 ps      833 ps      Target
=====================================  ==========  ==========  ================
Workload, TT                           17.527 mW   18.502 mW   22 mW
Between slots, TT                      1.312 mW    1.351 mW    2.5 mW
Cell leakage, TT                       0.037 mW    0.037 mW    0.15 mW
Cell leakage, SS                       0.331 mW    0.331 mW
Slot energy at 15 kHz                  1,631.6 nJ  1,670.9 nJ
=====================================  ==========  ==========  ================

The leakage at TT is 0.028 mW from 14,764 LVT cells, 0.005 mW from 53,244
RVT cells and 0.004 mW from 520 SLVT cells.

D5 ran the sign-off DRC alone on E23 (``signoff run signoff/chest.toml
--only drc --seed N -j 2``) with the first six seeds of D3's list, six
runs side by side. Each gave ``drc`` PASS with 0 violations; the stock
markers are those of the 16 rules that the command does not judge.
``scripts/drc_windows.py`` over the six folders places 185 of the die's
261 windows, so 76 are not shown as checked on E23, and it exits 1 because
2 window files of seed 63 could not be placed. Seed 0 drew the same 69
windows as S37, with the same 43,311 stock markers.

====  =======  ===  =====  ==========  =====  =============  ===========
Seed  Windows  New  Union  Violations  Stock  drc, verdict   Time
====  =======  ===  =====  ==========  =====  =============  ===========
0     69       69   69     0           43311  pass, PARTIAL  22 min 45 s
52    69       44   113    0           43155  pass, PARTIAL  23 min 9 s
45    69       31   144    0           42435  pass, PARTIAL  23 min 19 s
121   69       21   165    0           41285  pass, PARTIAL  21 min 55 s
4     69       13   178    0           43247  pass, PARTIAL  22 min 43 s
63    67 + 2   7    185    0           41673  pass, PARTIAL  22 min 14 s
====  =======  ===  =====  ==========  =====  =============  ===========

Not run on E23: a clean checkout of its commits, ``--release``, the
metal-only ECO test (``eco/revision_m1``, which runs at release 1.2's
commit 2798981), and the 43 DRC seeds of D4.
