#################################################
Run record S2: layout, timing and decks on run R1
#################################################

The sign-off groups that read the layout were run on R1's final database
and GDS, with R1's synthesized netlist, in 7 minutes 20 seconds on 6 cores:

.. code-block:: text

   signoff run signoff/chest.toml --only timing,layout,decks -D results=build/r1

The verdict was SIGNOFF FAIL, with 11 checks passed and 5 failed. The
results are below.

===========  ========================  ===================================================
Check        Result                    Note
===========  ========================  ===================================================
placement    pass, 4 of 4
grid         pass, 7 of 7
macros       pass, 11 of 11
routing      pass, 6 of 6              wire 304,910 um
antenna      n/a                       the kit has no antenna rules
drc          pass, 3 of 3              69 of 342 windows; stock-block rules not judged
lvs          pass, 7 of 7              metal and vias traced to every pin
corners      pass, 11 of 11
clocks       pass, 16 of 16
sdc          pass, 21 of 21
constrained  pass, 19 of 19
exceptions   pass, 3 of 3
parasitics   fail                      203 ``scan_enable_*`` nets without parasitics
slack        fail, 41 of 48            setup -62.9 ps, hold -14.6 ps
electrical   fail, 11 of 13            44 pins over the 320 ps slew limit
power, ir    error                     the netlist did not read back
===========  ========================  ===================================================

Two of the failures come from the scan-enable buffers' names, which equalled
their nets' names in R1: the written netlist did not read back (power, ir),
and the extraction left those nets without parasitics. The stitch script
names them apart since commit c428ccd.

The setup miss is the correlator's product pair, as in record R1.

.. code-block:: text

   fail setup/func/SS: -0.062925 ns (at least 0), u_trs_correlator/phase[0]$_SDFFE_PP0P_/QN
        to u_trs_correlator/u_pair_sum/staged[2][23]$_DFF_P_/D; 15 of 12655 endpoints miss
   fail hold/func/FF: -0.010429 ns (at least 0), scan_in[1] to
        u_pilot_window/line_with_head[339]$_DFF_P_/SI; 39 of 12648 endpoints miss
   fail slew/func/SS: 44 pins over; worst u_trs_correlator/u_pair_sum/_3396_/A2 0.3352 ns
        (at most 0.32)

The slew misses sit on the same nets, which cross the channel between the
two TRS SRAMs. The hold misses are scan inputs into the first flops of two
chains, at every corner. The function groups were not part of this run.
