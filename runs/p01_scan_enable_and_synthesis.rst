##########################################################
Run record P1 to P7: scan enable tree and synthesis script
##########################################################

These runs took the first full netlist at NUM_TAPS = 8 through placement on
the L floorplan (W 189.0 um, H 183.6 um, 54% of the L area). Slack is setup
at SS with ideal clocks and placement parasitics, read by a timing script
that sorts the failing endpoints by unit.

The first placement (P1) failed 2,624 endpoints, worst -515.4 ps, spread over
every arithmetic unit. The resizer had buffered ``scan_en``, which reaches
every scan flop, as one chain of 14 buffers (about 1.2 ns), and global
placement had pulled the scan flops towards that chain. A bottom fence for
the rotator (P2) made it worse (-901.8 ps) and was dropped (P3, -658.7 ps).

The scan stitch script now builds its own ``scan_en`` tree, one buffer for
every 32 flops and one for each chain, before the resizer sees the net.
With the flow's default ABC speed script (P5) 144 endpoints remained in
``track_loop`` and ``trs_correlator`` (-240.8 ps). ABC's area script, which
maps for delay on this kit, left 6 (P6, -14.0 ps), and none with the flow
settings as committed (P7, +0.7 ps), at 21% more cells.

The table below gives the runs in order.

====  ==============================  =========  ==============  ===========
Run   Change                          WNS (ps)   TNS (ps)        Failing
====  ==============================  =========  ==============  ===========
P1    first placement, speed script   -515.4     -453,126        2,624
P2    rotator fenced at the bottom    -901.8     -1,156,599      4,343
P3    fence removed                   -658.7     -729,589        3,444
P4    ABC area script                 -599.2     -629,049        3,226
P5    ``scan_en`` tree, speed script  -240.8     -12,663         144
P6    ``scan_en`` tree, area script   -14.0      -36.4           6
P7    settings as committed           +0.7       0               0
====  ==============================  =========  ==============  ===========

P7 was kept. Its cost is the SLVT share, 38.1% of the cells against the
specification's 32%, which a threshold recovery step after the clock tree
has to bring down. Hold at FF read -0.3 ps before any hold repair.

The cell count of P7 was 75,155 against the planned 50,000, of which the
window and interpolator were 33,037 (plan 26,000). The units' counts from
that synthesis are below, each with its csa_sum instances and clock gates.

==================  ========  ==============================
Unit                Cells     Plan
==================  ========  ==============================
wiener_interp       25,133    26,000 with pilot_window
pilot_window        7,904
track_loop          13,220    7,500 with trs_correlator
trs_correlator      6,403
rotator             9,682     8,000
apb_regs            ~4,630    8,500 with the units below
gold_gen            4,128
dmrs_buffer         2,073
pilot_ls            1,204
re_input            693
==================  ========  ==============================

Six taps come nearest both plans, so NUM_TAPS was set to 6 for the next
runs (record P8).
