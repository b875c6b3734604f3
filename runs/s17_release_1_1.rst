###########################################################
Release 1.1 run at cfcdb3a: F7, E10, S17, S18 and S19
###########################################################

The release run of 1.1 took a fresh clone of commit cfcdb3a, with no
``build/``, and ran in turn the commands below. Commit cfcdb3a holds the
RTL, flow, scripts and constraints of commit 4ba16da; the commits between
them change documents only.

=====  ===============================================================  =====================  ==========================
Run    Command                                                          Time                   Verdict
=====  ===============================================================  =====================  ==========================
F7     ``make signoff THREADS=8``: synthesis to GDS                     85 min 8 s in all      flow ends with a GDS
E10    the same command: ECO stage on F7                                (within the above)     2 rounds, 0 failing endpoints
S17    the same command: own checks and ``signoff run``, 8 threads      (within the above)     own checks PASS, SIGNOFF PASS
n/a    ``make handoff -j 4 THREADS=4``                                  3 min 9 s              every read-back PASS
S18    ``signoff run signoff/chest.toml --release -j 6``                15 min 37 s            SIGNOFF PASS
S19    ``signoff run signoff/chest.toml --record -j 4``                 14 min 58 s            SIGNOFF PASS
=====  ===============================================================  =====================  ==========================

Other runs shared the machine all the while: the DRC window runs of D2
(five one-core draws and up to four two-core runs), so that up to 19
threads were asked of 15 cores during S18. The times are therefore longer
than on an idle machine. ``make signoff`` peaked at 22.2 GB.

F7 and E10
==========

F7's final DEF equals F5's, and E10's equals E9's, line for line apart from
the header (``diff`` with lines starting ``#``, ``DATE`` and ``VERSION``
left out). The synthesized netlist of F7 differs from the one that F5 read in
307 lines, all names of nets that the floorplan stage takes out with their
buffers, and has the same 65,227 cells. E10 ran two rounds, as E9::

    eco after round 1: failing hold endpoints (fast)  1
    eco after round 2: failing setup endpoints (slow) 0
    eco after round 2: failing hold endpoints (fast)  0
    eco: 2 rounds, 0 failing endpoints left

S17: make signoff
=================

The project's own checks, run on E10 by ``make signoff``::

    XCHECK PASS
    utilization 56.2%
    density of the lower half: 44.8%
    density of the upper-left quarter: 49.0%
    check_floorplan: PASS
    SCAN PASS                       (chains of 775, 776 and 850 flops, 0 mismatches)
    fanout_check: worst 17 sinks over 3594 register outputs, 0 above 24
    FANOUT PASS
    u_rotator        stage 2   62 registers  longest  702.1 ps  use  79.0%  ok
    STAGE PASS
    vt_share: SLVT 0.9% of 67784 cells, limit 32%: PASS

The sign-off command's full run (``build/signoff/chest/report.json`` of the
clone)::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal S15's on E9: setup +6.9 ps at SS, hold +10.0 ps at FF,
power 39.11 mW at TT with the stated macro power, drop 0.52%, 291,528 um of
wire, 0 router violations, 0 DRC violations in the sampled windows, lines
98.7% and branches 97.4%, mutants 28 of 30 and 16 of 20, latency 24 and
symbol spacing 1,272 cycles in all 12 bench runs.

Hand-off
========

``make handoff`` wrote the views into ``build/handoff`` of the clone::

    check_lef: 0 misses
    LEF PASS
    LIBERTY PASS
    sdc_timing: build/handoff/chest_func.sdc at fast, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_func.sdc at slow, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_shift.sdc at fast, 440 slacks, 0 differences
    sdc_timing: build/handoff/chest_shift.sdc at slow, 440 slacks, 0 differences

The LEF, the four Liberty views, both SDC files, the scan chain list and
the simulation netlist are byte for byte those that ``make handoff`` wrote
from E9 in the working checkout, and the LEF is release 1.0's.

S18: release bars
=================

::

    PASS  lock         3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command refuses ``--release`` and ``--record`` in one run (SIGNOFF
ERROR, exit 2), so the record was renewed by S19, a run of its own.

S19: record
===========

::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The file that S19 wrote equals the committed ``runs/signoff.csv``, which S15
had written from E9 (``git status`` of the clone showed no change). The
record therefore holds release 1.1's figures, and S18's record check
compared E10 with them.

Result
======

Commit cfcdb3a passed ``make signoff``, ``make handoff`` and the release
bars on a clean checkout, with the project's own checks and every
hand-off read-back passing and nothing pending (``signoff/pending`` and
``tb/pending`` are absent). Release 1.1 is commit cfcdb3a.
