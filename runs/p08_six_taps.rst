#################################################
Run record P8 to P10: six taps and the correlator
#################################################

NUM_TAPS went from 8 to 6 after the first synthesis (record P1 to P7). The
synthesized netlist then held 64,375 cells with the five macros (P9), of
which 24,719 in the window and interpolator, against the plans of 50,000
and 26,000. The outline shrank to W 180.0 um and H 175.0 um at 54.0% of
the L area.

The first placement at six taps (P8) failed setup on four endpoints, all
inside the tracking units. The timing script gave these classes.

.. code-block:: text

   violating endpoints (slow, setup): 4, tns -166.7
     u_trs_correlator -> u_trs_correlator   2 endpoints  wns -106.5  tns -153.0
     u_track_loop -> u_track_loop           2 endpoints  wns   -7.4  tns  -13.8

The correlator's worst path ran from an operand register through a plain
12 x 12 product of 25 logic levels (945 ps of arrival). The product pair
(one sum of two products in each phase) now goes through ``csa_sum``, the
Booth carry-save tree of the interpolator, with the same two register
stages (P9). That left the negation of the second multiplier in front of
the tree.

.. code-block:: text

   violating endpoints (slow, setup): 13, tns -252.9
     u_trs_correlator -> u_trs_correlator/u_pair_sum   worst  -80.8  failing  3
     u_track_loop -> u_track_loop                      worst  -24.2  failing 10

The negated multiplier is now loaded beside its operand, so only a select
sits in front of the tree (P10). The correlator then has 120.1 ps to spare,
and three endpoints miss by a few picoseconds.

.. code-block:: text

   violating endpoints (slow, setup): 3, tns -6.2
     u_track_loop -> u_track_loop      worst  -3.7  failing  2
     u_re_input -> u_pilot_ls          worst  -0.1  failing  1
     u_gold_gen -> u_pilot_ls          worst  55.7  failing  0

The track_loop endpoints are the per-symbol phase products (f x dn and
g x dn). P10 is within the trial netlist's aim of -44 ps at placement, with
the clock tree, hold repair and threshold recovery still to come. The
table below compares the three runs.

====  ==================================  ========  ========  =========  ========
Run   Change                              WNS (ps)  TNS (ps)  Failing    Cells
====  ==================================  ========  ========  =========  ========
P8    six taps                            -106.5    -166.7    4          66,171
P9    correlator pair on ``csa_sum``      -80.8     -252.9    13         64,375
P10   negated multiplier loaded           -3.7      -6.2      3          64,743
====  ==================================  ========  ========  =========  ========

The cell counts are of the synthesized netlist with its five macros
(``scripts/unit_cells.py``). P10's outline is W 180.576 um by H 174.960 um,
with 54.0% of the L core used at the floorplan and 53.8% after placement.
Hold at FF reads -0.3 ps before any hold repair. SLVT cells are 34.9% of the
placed cells (``scripts/vt_share.py``), over the specification's 32%.

The picture of P10 shows the upper-left quarter, which holds the tracking
units and the register file, more densely filled than the lower half, where
the region around the interpolator has gaps. Density was not analysed
further at this stage.

The floorplan check (``scripts/check_floorplan.py``) passes on P10. It was
seen to fail on a copy of an earlier placed database in which
``u_kernel_ram`` had been moved into the lower-left quarter in orientation
MY: it reported four failures (outside its quarter, wrong orientation, a
row in its keep-out, and 5,555 cells in its keep-out). The copy is not
kept.
