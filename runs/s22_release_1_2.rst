##################################################################
Release 1.2 runs: T1, T2, E14, F9, E15, S22, S23, B4, M3, F10, E16
##################################################################

Release 1.2 was run twice on a fresh clone with no ``build/``. The first
release run, of commit 35396f8, passed every check but ``record``, whose
recorded figures were those of release 1.1. A run of its own with
``--record`` renewed them, and commit 2798981 holds the renewed
``runs/signoff.csv`` and nothing else new. The release run of 2798981 is
the one that names release 1.2. Commit 35396f8 first changed the clock
tree's chain trim and the hold repairs' aim, which the trial runs T1 and T2
judged at global route.

Changes of commit 35396f8
=========================

Chain trim by gating domain
---------------------------

On E13 the clock skew was 70.7 ps, and the 190 registers behind the Gold
generator's clock gate arrived 41.6 ps before the registers' mean at SS,
the earliest domain of the block. The chain trim after the tree had taken
three buffers out ahead of that gate, since later registers behind the same
buffers pulled the group's mean up. The trim now keeps a buffer where its
removal would leave any gating domain behind it more than 10 ps before the
others' mean, after the routing shift (specification section 10.5).

Hold repairs aimed 15 ps past zero
----------------------------------

Run M1 asked the base to keep 12 ps of hold slack at FF for metal-only
changes (Metal-Only ECO note, section 5), and E12 kept 7.3 ps with the
repairs aimed 10 ps past zero. ``HOLD_SLACK_MARGIN`` is now 15 ps.

Shared ECO splice
-----------------

The timing ECO and the metal-only ECO held the same 120 lines of scratch
routing and wiring splice, found by ``duplicates``. Both now source
``flow/eco_splice.tcl``. E14 ran the ECO stage of 35396f8 on F8 with the
earlier 10 ps aim, in the working checkout: one round, 185 cells and 356
nets changed, 923 nets routed again and written back, as in E13, and its
DEF and SPEF equal E13's apart from their header lines.

Trial runs T1 and T2
====================

T1 and T2 took F8's placed database through the clock tree stage of
35396f8 and global routing, with the repairs' aim at 15 ps (T1) and 10 ps
(T2). The flow's report at global route:

=================================  ==========  ==========  ==========
Figure                             F8          T2          T1
=================================  ==========  ==========  ==========
Setup at SS, ``dsp_clk``           +1.3 ps     +3.5 ps     +3.5 ps
Hold at FF, ``dsp_clk``            +10.0 ps    +9.3 ps     +15.0 ps
Cells after global route                       67,319      68,577
Design area                        13,006 µm²  13,012 µm²  13,103 µm²
=================================  ==========  ==========  ==========

``scripts/clock_domains.tcl`` at SS on the databases after the tree stage,
with placement parasitics, gave the Gold generator's registers 383.0 ps
against a mean of 429.2 ps on F8 and 447.3 ps against 445.9 ps on T1, and
a spread of all ``dsp_clk`` register arrivals of 87.7 ps on F8 and 58.2 ps
on T1.

First release run: F9, E15, S22 and S23
=======================================

A fresh clone of 35396f8, with no ``build/``, ran ``make signoff
THREADS=8`` in 80 min 42 s, with a peak of 23.1 GB. It ran in a folder
outside the project's own, so the ``lock`` check had nothing to compare and
was not applicable. F9's global route equalled T1's (+3.5 ps, +15.0 ps).
Its final report before the ECO stage gave setup +17.5 ps at SS and hold
+2.0 ps at FF, with 0 router violations. E15, the ECO stage, ran one round:
485 cells and 915 nets changed, 2,167 nets routed again in the scratch
session with 0 violations, 0 failing endpoints left.

The project's own checks on E15 passed::

    XCHECK PASS
    utilization 57.3%
    density of the lower half: 46.0%
    density of the upper-left quarter: 50.4%
    outside the chains: 168 spare flops, 7 flops with an asynchronous clear or set
    check_floorplan: PASS
    SCAN PASS
    fanout_check: worst 12 sinks over 3594 register outputs, 0 above 24
    u_rotator        stage 2   62 registers  longest  741.7 ps  use  83.4%  ok
    STAGE PASS
    vt_share: SLVT 1.3% of 70242 cells, limit 32%: PASS
    spares: 1176 cells in 84 clusters, 1.67% of 70242 standard cells without fill, decap and taps; 0 used
    spare_report: PASS               (farthest register 12.80 µm from an XOR2 spare, reach 15 µm)
    check_revision_ties: metal revision 0, PASS

The spare list that ``scripts/spare_report.py`` wrote from E15 equals
``doc/spare_cells.csv`` (written from E12) line for line.

S22, the sign-off run of ``make signoff``, passed every check but
``record``::

    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 8828, recorded as 8584.8 (within 172)
    SIGNOFF FAIL chest (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The recorded row was release 1.1's. The cell area grew by 2.8% with the
1,176 spares and the hold repairs' 15 ps aim, against the command's 2%.
S23, ``signoff run signoff/chest.toml --record -j 8`` on E15 in a run of its
own, gave SIGNOFF PASS, 27 checks passed, and wrote ``runs/signoff.csv``
anew: setup +12.7 ps, hold +11.6 ps, 39.21 mW, cell area 8,828.0 µm²,
295,782 µm of wire. Commit 2798981 holds that file.

``make handoff -j 4 THREADS=4`` on E15 passed every read-back::

    LEF PASS
    LIBERTY PASS
    NETLIST PASS
    sdc_timing: build/handoff/chest_func.sdc at slow, 440 slacks, 0 differences

Clock tree once routed
======================

``scripts/clock_domains.tcl`` at SS on E13 and E15 with their extracted
parasitics:

================================================  ========  ========
Figure                                            E13       E15
================================================  ========  ========
Gold generator's registers against the mean       -41.6 ps  -0.1 ps
Rotator's registers against the mean              -10.5 ps  -34.9 ps
Spread of all ``dsp_clk`` register arrivals       74.5 ps   74.0 ps
Clock skew (sign-off)                             70.7 ps   69.4 ps
Port-register skew, ``dsp_clk`` at SS (sign-off)  27.3 ps   36.2 ps
Clock latency at SS (sign-off)                    363.6 ps  379.9 ps
Worst clock slew at TT (sign-off)                 30.7 ps   30.8 ps
================================================  ========  ========

The trim fixed the Gold generator's domain, but the skew did not fall. The
estimate after the tree misjudges a domain by its depth: against the mean,
the domains 13 and 14 cells deep came 1.5 to 21 ps later once routed than
on T1's estimate, and those 9 to 11 cells deep 4.5 to 21 ps earlier. With
the chain buffers kept, the mean rose, and the rotator, 10 cells deep
behind a gate that no chain feeds, was left 34.9 ps early. Its output
registers now set the port-register skew, 36.2 ps against the limit of
44.45 ps. The fix, a routing shift by depth in the trim or a balance on the
routed tree, was not made in 1.2.

Power on E15 (run B4)
=====================

``make power-breakdown idle-power POWER_THREADS=2`` on E15, in the clone of
35396f8. Both simulations passed. Figures that rest on the SRAM views or the
stated macro power are estimates.

===============================================  ============  =========  =========
Figure                                           Target        B3 (E12)   B4 (E15)
===============================================  ============  =========  =========
Workload run, with the stated macro power        at most 44    39.08 mW   39.25 mW
Workload run, without it                         at most 22    17.08 mW   17.25 mW
Between slots, without the stated macro power    at most 2.5   1.23 mW    1.29 mW
Cell leakage at TT (without the SRAMs' 0.645)    at most 0.15  0.046 mW   0.045 mW
Cell leakage at SS                               recorded      0.368 mW   0.362 mW
Slot energy at 15 kHz, without stated power                    1,542 nJ   1,606 nJ
Slot energy at 30 kHz, without stated power                    927 nJ     961 nJ
===============================================  ============  =========  =========

The sign-off power of the workload run is 39.21 mW (S22).

Metal-only ECO test on E15 (runs M3, S27 and S28)
=================================================

``make eco-metal METAL_ECO=revision_m1 THREADS=4`` ran the stage's test on
E15 in the clone of 35396f8, with the shared splice of that commit. It took
11 spares (2 INVx2, 3 NAND2x2, 3 NOR2x2, AOI21x1, OAI21x1 and the
flip-flop) in clusters c58, c62 and c63, moved 35 pins, touched 27 nets and
13 cells, and routed 65 nets in the scratch session with 0 violations and
every cell as in the base. Its cost, from the stage's report:

=============================================  ======================
Figure                                         M3
=============================================  ======================
Routed wire added                              199.1 µm, 27 nets
Setup at SS, ``apb_prdata[4]``                 4,530.2 to 4,480.2 ps
Later arrival at a read net's own loads, SS    +35.2 ps at most
Hold at FF, the new register                   31.7 ps
Earlier arrival at a base net's own loads, FF  4.9 ps at most
Loaded clock net's slew at TT                  11.8 to 16.4 ps
=============================================  ======================

The project's own checks passed on M3 (metal revision 1, SLVT 1.3%, 168
spare flops and 7 others outside the chains). S27, the stage's own sign-off
run, passed 28 checks, ``frozen`` among them with 0 changes to the base
layers, pins and outline, and stopped with an error in ``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for chest_eco_metal: run once with --record, and commit it
    SIGNOFF FAIL chest_eco_metal (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

S28, ``signoff run signoff/chest_eco_metal.toml --record -j 6`` on M3 in a
run of its own, gave::

    SIGNOFF PASS chest_eco_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and wrote the ``chest_eco_metal`` row of ``runs/signoff.csv`` (setup
+12.7 ps, hold +11.6 ps, 65,407 cells synthesized from the changed RTL),
which is committed after the release run.

Release run of 2798981: F10, E16, S24, S25 and S26
===================================================

A fresh clone of commit 2798981, with no ``build/``, ran the commands below
in turn, in a folder beside the project's own, so that the ``lock`` check
compared the locked files. Commit 2798981 holds the RTL, flow, scripts and
constraints of 35396f8 and the figures that S23 recorded.

=====  ===============================================================  =====================  ==========================
Run    Command                                                          Time                   Verdict
=====  ===============================================================  =====================  ==========================
F10    ``make signoff THREADS=8``: synthesis to GDS                     71 min 7 s in all      flow ends with a GDS
E16    the same command: ECO stage on F10                               (within the above)     1 round, 0 failing endpoints
S24    the same command: own checks and ``signoff run``, 8 threads      (within the above)     own checks PASS, SIGNOFF PASS
n/a    ``make handoff -j 4 THREADS=4``                                  2 min 32 s             every read-back PASS
S25    ``signoff run signoff/chest.toml --release -j 6``                8 min 50 s             SIGNOFF PASS
S26    ``signoff run signoff/chest.toml --record -j 5``                 10 min 38 s            SIGNOFF PASS
=====  ===============================================================  =====================  ==========================

M3 and S28 ran in the clone of 35396f8 during the first half hour of
``make signoff``, and ``make handoff``, S25 and S26 ran side by side, so
the times are longer than on an idle machine. ``make signoff`` peaked at
23.2 GB.

F10's final DEF equals F9's, and E16's equals E15's, line for line apart
from the header (``diff`` with lines starting ``#``, ``DATE`` and
``VERSION`` left out). The synthesized netlist of F10 has the same 65,371
cells as F9's, and differs from it in 1,390 lines, each the name that a
driver's output net takes among equal nets (such as ``carries[0]`` for
``g_prefix[3].carry_propagate[0]``). The flow's reports, the own checks and
the sign-off figures therefore equal those of F9, E15 and S22 above.

S24 ran the project's own checks (as on E15, all passing) and the sign-off
command::

    PASS  lock         3 of 3 items passed
    ...
    PASS  record       18 of 18 items passed
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +12.7 ps at SS, hold +11.6 ps at FF, 39.21 mW, clock skew
69.4 ps, port-register skew 36.2 ps, clock slew 30.8 ps at TT, drop 0.46%
and 0.52%, lines 98.7%, branches 97.4%, mutants 27 of 30 and 16 of 20,
latency 24 cycles in all twelve runs and symbol spacing 1,272 cycles.

``make handoff`` built the views of E16 and every read-back passed::

    LEF PASS
    LIBERTY PASS
    NETLIST PASS
    sdc_timing: build/handoff/chest_func.sdc at fast, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_func.sdc at slow, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_shift.sdc at fast, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_shift.sdc at slow, 440 slacks, 0 differences

Its LEF is byte for byte that of release 1.1, so the pins and outline are
unchanged.

The release bars were then applied in S25 (``--release``), with nothing
open::

    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S26, ``--record`` in a run of its own, gave SIGNOFF PASS with 28 checks
passed (``record`` not compared, as it writes the figures), and the
``runs/signoff.csv`` that it wrote equals the file of 2798981 (``git
status`` of the clone clean). The ``chest_eco_metal`` row from S28 is
committed after 2798981.

Not run
=======

No run of 1.2 simulated the LVS netlist ``chest_lvs.v``. The sign-off DRC
runs its deck on a sample of the die's windows, as the command does; run D3
(``runs/d3_drc_coverage_e16.rst``) repeated D2's 43 seeds on E16 and
checked 258 of the die's 261 windows with 0 violations, and three windows
are not shown as checked. Balancing the clock tree on the routed database,
which the skew above asks for, was not tried.

