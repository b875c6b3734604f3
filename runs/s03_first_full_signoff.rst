##############################################
Run record F1 and S3: first full sign-off run
##############################################

F1 is ``make final`` on the base variant at commit 2c945dd, from synthesis
to GDS with the SRAMs on the M4 tracks and the scan-enable buffers named
apart from their nets. Global route reached no overflow, but its stage
report read -372.5 ps setup at SS on the slow corner (hold -9.5 ps at FF),
so F1 entered detailed routing far from met; the Makefile chains the
stages and does not stop there. Detailed routing ended with 0 violations
in 28 minutes 50 seconds. S3 is the whole sign-off command on F1, in
7 minutes 11 seconds on 12 cores, with ``--record`` (``runs/signoff.csv``).

.. code-block:: text

   signoff run signoff/chest.toml --record -j 12
   SIGNOFF FAIL chest (not signed off): 25 passed; failed: ir, slack, electrical

Every check of the function, logic, layout and decks groups passed, among
them bench, coverage, mutants, gate-level simulation on both netlists,
equivalence, the RTL comparison, crossings, structure, placement, grid,
routing, DRC and LVS. The three failures are below.

.. code-block:: text

   fail setup/func/SS: -0.35435 ns (at least 0), u_trs_correlator/y_re[10]$_DFFE_PP_/QN
        to u_trs_correlator/u_pair_sum/staged[3][23]$_DFF_P_/D; 40 of 12655 endpoints miss,
        by 5.79 ns in all
   fail slew/func/SS: 68 pins over; worst u_trs_correlator/u_pair_sum/_3480_/B 0.4428 ns
        (at most 0.32)
   fail drop/VSS: 3.4099 % (at most 3), 23.9 mV at u_trs_ram1/u_macro (80.848, 152.64)

The setup and slew failures are one cause. The cells of the correlator's
product pair lie spread around the two TRS SRAMs in the upper-left
quarter, and a NAND2x1 of the first stage drives 26 fF with a 431 ps slew.
R1 showed the same paths at -62.9 ps. F1's placement differs from R1's
only by the SRAMs' positions on the track grid, and why that costs another
290 ps was not analysed.
Keeping the correlator's cells together (a region of their own beside the
TRS SRAMs) or a repair round after routing is the next step. The VSS drop
peaks at the TRS SRAM, whose 4 mW the grid feeds from the M9 pins; VDD
reads 2.40%.

The figures of S3 and of the project's own checks on F1 are below.

==============================  ==========================  ==========================
Figure                          Value                       Source
==============================  ==========================  ==========================
setup slack, SS                 -354.3 ps                   S3
hold slack, worst corner        +2.7 ps                     S3
clock latency, dsp_clk, SS      288.6 ps mean               S3
clock skew                      85.8 ps                     S3
port-register skew              38.8 ps (limit 44.5 ps)     S3
clock slew, TT                  27.2 ps (limit 60 ps)       S3
power, workload, TT             54.66 mW                    S3
IR drop                         2.40% VDD, 3.41% VSS        S3
wire length                     307,585 um, none on M1      S3
die (bounding box)              31,594 um2                  S3
cell area                       8,483 um2                   S3
utilization of the L core       55.8% after routing         ``check_floorplan.py``
SLVT share                      28.8% of 67,195 cells       ``vt_share.py``
largest register fanout         11 sinks                    ``fanout_check.py``
interpolator stages 1 and 2     747.5 ps and 603.4 ps       ``stage_use.tcl``
rotator stage 2 (shortest)      547.1 ps, 61.5%             ``stage_use.tcl``
scan shift                      8 chains pass               ``scan_shift.sh``
==============================  ==========================  ==========================

The failures stand in ``signoff/pending`` with these figures.
