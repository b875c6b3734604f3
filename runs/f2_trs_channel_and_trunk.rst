##########################################################
Run record F2 and S4: TRS SRAM channel, grid pitch, trunk
##########################################################

F2 is the flow from synthesis to GDS with the changes that run S3 called
for, at commit 00e2f65, in 32 minutes (7 threads to global route, 10 after).
S4 is the whole sign-off command on F2, in 6 minutes 8 seconds on 12 cores.

Causes found in F1 and fixes
============================

Setup and slew. The failing path of S3 ran between cells at x = 45 to 47 um,
west of the first TRS SRAM, and cells at x = 69 um, in the 5.4 um channel
between the two TRS SRAMs, so each of its nets crossed the first SRAM (x =
50.4 to 67.1 um). The SRAMs block M1 to M4, and one NAND2x1 drove 26.5 fF
with a 431 ps slew on such a net. Both SRAMs had their pins on the west
edge, and the correlator loads its operand registers from either one, so the
placer split the product pair between the two pin edges. F1 met setup
after the tree with placement parasitics and read -372.5 ps at global route,
where such nets first get their detours. Fix: the first TRS SRAM is mirrored (MY) and placed 16.2 um west of
the second, so that both pin edges face one channel (``flow/floorplan.py``).

Density. The check added to ``scripts/check_floorplan.py`` reads F1's placed
database at 56.5% in the upper-left quarter and 36.7% in the lower half,
and fails it (more than 10 points apart). The upper-left units had a
region guide sized at the quarter's share, and the input stage, Gold
generator and LS a band below it in the same quarter. Fix: the guide covers
the whole quarter, and those three units are left to the placer.

VSS drop. At a pitch of 21.6 um no VSS strap above M6 crossed the second TRS
SRAM (x = 72.5 to 89.2 um). The nearest VSS M7 and M9 straps stood at
x = 69 to 71 um, so the SRAM's 4 mW reached the mesh over about 10 um of M6
straps: 3.41% with 4.27 mA in one resistor, against an average drop of
0.34%. Fix: the M7, M8 and M9 straps at a pitch of 10.8 um (``flow/pdn.tcl``).

Clock. The flow's tree started at the pin. ``flow/clock_tree.tcl`` now
builds the trunk of the specification: two BUFx12 from the left-edge pin to
(75.2, 72.9) um, where the tree builder starts with every former load.

Stage figures
=============

Setup at SS and hold at FF, from the flow's stage reports.

========================================  ===============  ==========  =========
Point                                     Setup WNS (ps)   Setup TNS   Hold (ps)
========================================  ===============  ==========  =========
after the tree, before repair             n/a              -547.6      n/a
after repair (placement parasitics)       +8.9             0           +9.8
global route, overflow 0                  +1.4             0           +10.0
final, extracted                          +27.3            0           +1.9
========================================  ===============  ==========  =========

Global route took 3 minutes 40 seconds with no overflow (F1: 10 minutes),
and detailed routing 16 minutes with 0 violations at the end, at a peak of
22.7 GB. After the tree the floorplan check reads 43.8% in the lower half
and 49.1% in the upper-left quarter.

Sign-off run S4
===============

.. code-block:: text

   signoff run signoff/chest.toml -D results=build/flow/results/asap7/chest/f3 -j 12 --out build/signoff/f2
   SIGNOFF FAIL chest (not signed off): 24 passed; failed: ir, clocks, record; open: slack, electrical

S4 ran on the results of the variant ``f3``, which were then moved to
``base``. The failures are below.

.. code-block:: text

   fail hold/func/SS: -0.002934 ns (at least 0), scan_in[6] to u_pilot_window/line_with_head[326]$_DFF_P_/SI;
        1 of 12648 endpoints miss
   fail slew/func/FF: 37 pins over; worst u_apb_regs/_4100_/A2 0.3283 ns (at most 0.32)
   fail port_skew/func/SS/dsp_clk: 0.053679 ns (at most 0.04445), u_apb_regs/update_count[3]$_SDFF_PP0_/CLK
        at 0.403, mean 0.3493; 1 of 133 port registers over
   fail pending/*: nothing fails under the pending row chest:ir: remove the row
   fail setup_slack_ns: 0.027258, recorded as -0.35435 (within 0.0178)
   fail wire_length_um: 2.834e+05, recorded as 3.0758e+05 (within 6.15e+03)

Setup passes at every corner (+27.3 ps at SS), and the drop reads 0.80% on
VDD and 0.87% on VSS, so the pending rows for slack and drop no longer hold
as written. The one hold miss and the port-register skew belong to the
ungated part of the tree: the tree builder balanced it against the gated
branches with a chain of ten delay buffers (``delaybuf_14`` to ``23``), and
``update_count[3]`` hangs 54 ps after the mean at its end. The slew misses
lie on nets in ``u_apb_regs`` and ``u_pilot_window`` at FF only. These are
left to the ECO stage (run E1). The record check fails because setup and
wire length moved from the figures recorded on S3.

==============================  ==========================  ==========================
Figure                          Value                       Source
==============================  ==========================  ==========================
setup slack, SS                 +27.3 ps                    S4
hold slack, worst corner        -2.9 ps (SS, scan input)    S4
clock latency, dsp_clk, SS      349.3 ps mean               S4
clock skew                      97.4 ps                     S4
port-register skew              53.7 ps (limit 44.45 ps)    S4
clock slew, TT                  25.2 ps (limit 60 ps)       S4
power, workload, TT             54.62 mW                    S4
IR drop                         0.80% VDD, 0.87% VSS        S4
wire length                     283,401 um, none on M1      S4
cell area                       8,490 um2                   S4
utilization of the L core       55.8% after routing         ``check_floorplan.py``
densities after routing         43.9% lower, 49.3% upper    ``check_floorplan.py``
SLVT share                      28.6% of 67,332 cells       ``vt_share.py``
largest register fanout         17 sinks                    ``fanout_check.py``
interpolator stages 1 and 2     736.6 ps and 574.0 ps       ``stage_use.tcl``
rotator stage 2 (shortest)      534.1 ps, 60.1%             ``stage_use.tcl``
scan shift                      8 chains pass               ``scan_shift.sh``
==============================  ==========================  ==========================

The pictures ``runs/f2_final.png`` (layout) and ``runs/f2_congestion.png``
(the flow's final congestion map) are of F2. The map shows no hot spot in
the TRS channel; its reddest bins lie in a band across the upper-left
quarter near its lower edge and along the notch's vertical edge.
