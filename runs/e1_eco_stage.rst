###########################################################
Run record E1 and E2: ECO stage on the routed F2, S5 and S6
###########################################################

The ECO stage (``make eco``, ``flow/eco.tcl``) reads the routed and
extracted database of F2 and writes the filled database of the variant
``base_eco``, whose final report and GDS the flow then makes. It moves the
registers on ``dsp_clk`` port paths that lie more than 30 ps from the
registers' mean clock arrival, repairs slew, setup and hold at both corners
with the extracted parasitics, legalises only the new and resized cells,
and routes again.

First attempt
=============

The first attempt destroyed the wires of the changed nets and of their
neighbours in the same row, and stopped in the detailed router.

.. code-block:: text

   [ERROR DRT-1231] Pin u_track_loop/sym_theta0\[22\]$_SDFFE_PP0P_/SI does not have access point

Its fallback, every signal wire destroyed and routed again in the same
session, ended with 329 violations that the router did not clear: 268 of
metal spacing, mostly on M1 and M2 between clock nets and the supply rails.
The flow finds the access points of every cell before global routing; the
stage did not, so the flop beside the new cells kept stale ones. Fix: the
stage runs ``pin_access`` before it routes, has no fallback, and fails
when any routing violation remains.

Run E1 and sign-off run S5
==========================

.. code-block:: text

   eco: mean dsp_clk arrival at the slow corner 349.3 ps
   eco: u_apb_regs/u_status_channel/destination_data[54]$_DFF_P_ at 387.6 ps moved from
        clknet_3_0__leaf_u_apb_regs\/u_status_channel\/data_clk to clknet_0_u_apb_regs\/u_status_channel\/data_clk,
        14.1 um away, estimated 362.4 ps
   eco: u_apb_regs/update_count[3]$_SDFF_PP0_ at 403.0 ps moved from clknet_2_0__leaf_dsp_clk_trunk_2_net_regs
        to dsp_clk_trunk_2_net_regs, 22.9 um away, estimated 350.9 ps
   eco: 172 cells changed, 344 nets changed, wires destroyed on 2398 nets with their neighbours'
   eco: routing violations 0
   eco after: failing setup endpoints (slow) 0
   eco after: failing hold endpoints (fast)  0
   eco after: failing hold endpoints (slow)  0
   eco after: slew violations               6

With the access points found again, the router rerouted the whole block
(11,674 violations after its first pass, 0 after the last) and the stage
took 26 minutes 38 seconds on 10 threads, with the final report and GDS.

S5 is the whole sign-off command on E1, in 6 minutes 42 seconds on 12
cores. Setup (+33.7 ps at SS), hold (+6.8 ps at FF), the clocks (port
skew 19.4 ps, against 53.7 ps on F2), the drop, DRC, LVS and routing pass.
The equivalence, gate-level simulation and size checks could not run,
because the configuration took the synthesized netlist from the ECO
variant, which has none: the configuration now takes it from the flow's
variant. Six pins still miss the slew limit at FF, on far loads of one
44-load net in ``u_pilot_window`` that the reroute lengthened:

.. code-block:: text

   fail slew/func/FF: 6 pins over; worst u_pilot_window/_8294_/A 0.3243 ns (at most 0.32)

Fix: the stage repairs slew to 20% under the limits (``SLEW_MARGIN``).

Run E2 and sign-off runs S6 and S7
==================================

E2 is the same stage with the slew margin, from the same routed database
of F2, in 23 minutes 21 seconds on 10 threads.

.. code-block:: text

   eco before: failing hold endpoints (slow)  1
   eco before: slew violations               37
   eco: 2 port registers moved
   eco: 177 cells changed, 354 nets changed, wires destroyed on 2488 nets with their neighbours'
   eco: routing violations 0
   eco after: failing setup endpoints (slow) 0
   eco after: failing hold endpoints (fast)  0
   eco after: failing hold endpoints (slow)  0
   eco after: slew violations               0
   eco after: capacitance violations        0

The router again rerouted the whole block (11,346 violations after its
first pass, 0 after the last). S6 is the whole sign-off command on E2 with
``--record`` (``runs/signoff.csv``), in 6 minutes 26 seconds on 12 cores:
every check passed, and only the pending rows for slack, electrical and
drop failed, because nothing failed under them any more. With those rows
removed, S7, the same command without ``--record``, in 6 minutes 2
seconds:

.. code-block:: text

   signoff run signoff/chest.toml -j 12 --out build/signoff/chest
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  =================================  ==========================
Figure                          Value                              Source
==============================  =================================  ==========================
setup slack, SS                 +22.9 ps                           S7
hold slack, worst corner        +7.0 ps (FF)                       S7
clock latency, dsp_clk          352.5 ps SS, 205.6 ps FF (mean)    S7
clock skew                      100.8 ps                           S7
port-register skew, dsp_clk     14.0 ps SS (limit 44.45 ps)        S7
port-register skew, apb_clk     19.7 ps SS (limit 500 ps)          S7
clock slew, TT                  25.4 ps (limit 60 ps)              S7
power, workload, TT             54.63 mW (SRAMs 37.96 mW)          S7
IR drop                         0.80% VDD, 0.87% VSS               S7
wire length                     283,399 um, none on M1             S7
cell area                       8,505 um2, 67,509 cells            S7
DRC, LVS, routing               pass (DRC on 69 of 342 windows)    S7
utilization of the L core       55.9% after routing                ``check_floorplan.py``
densities after routing         43.9% lower, 49.4% upper           ``check_floorplan.py``
SLVT share                      28.5% of 67,509 cells              ``vt_share.py``
largest register fanout         17 sinks                           ``fanout_check.py``
interpolator stages 1 and 2     729.4 ps and 574.0 ps              ``stage_use.tcl``
rotator stage 2 (shortest)      534.2 ps, 60.1%                    ``stage_use.tcl``
scan shift                      8 chains pass                      ``scan_shift.sh``
four-state reset simulation     5 cases pass                       ``reset_xcheck.sh``
==============================  =================================  ==========================

The own checks ran by ``make own-checks`` on E2. The rotator's second
stage uses 60.1% of the period against the specification's 60%, the
closest of the project's own margins. The SRAM paths and power rest on the
macros' typical-only views and are estimates. ``runs/e2_final.png`` is the
layout of E2.

Worst paths by class on E2
==========================

``scripts/timing_classes.tcl`` on E2's database and SPEF, functional mode
with ``scan_en`` at 0, setup at SS and hold at FF. The first eight classes of
each are below; the correlator's product pair, -354.3 ps on F1, now reads
+138.1 ps (``u_trs_correlator -> u_trs_correlator/u_pair_sum``).

.. code-block:: text

   violating endpoints (slow, setup): 0, tns 0.0
     u_track_loop -> u_track_loop                                 worst     22.9  failing     0  tns       0.0
     u_gold_gen -> u_pilot_ls                                     worst     44.2  failing     0  tns       0.0
     u_dsp_reset_sync -> u_rotator                                worst     65.9  failing     0  tns       0.0
     u_apb_regs -> u_track_loop                                   worst     70.8  failing     0  tns       0.0
     u_dsp_reset_sync -> u_wiener_interp                          worst     70.8  failing     0  tns       0.0
     u_pilot_ls -> u_dmrs_buffer                                  worst     72.2  failing     0  tns       0.0
     u_dsp_reset_sync -> u_pilot_window                           worst     79.0  failing     0  tns       0.0
     port:s_axis_re_tvalid -> u_re_input                          worst     94.5  failing     0  tns       0.0
   violating endpoints (fast, hold): 0, tns 0.0
     u_track_loop -> u_apb_regs                                   worst      7.0  failing     0  tns       0.0
     port:s_axis_re_tuser -> u_re_input                           worst      8.6  failing     0  tns       0.0
     port:s_axis_re_tdata -> u_re_input                           worst      9.1  failing     0  tns       0.0
     u_apb_regs -> u_apb_regs                                     worst      9.2  failing     0  tns       0.0
     u_apb_regs -> u_gold_gen                                     worst      9.2  failing     0  tns       0.0
     u_rotator/u_quadrature_sum -> u_pilot_window                 worst      9.5  failing     0  tns       0.0
     u_pilot_window -> u_pilot_window                             worst      9.6  failing     0  tns       0.0
     u_trs_correlator -> u_track_loop                             worst      9.7  failing     0  tns       0.0
