######################################
ECO Test revision_m1: Metal Revision 1
######################################

This change is the test of the metal-only ECO stage, not a release. It moves
the REVISION register's METAL field from 0 to 1 and adds a read flag that a
new register holds, so that one run of the stage swaps a revision tie and
uses a spare inverter, spare two-input gates and a spare flip-flop on a gated
``apb_clk`` net. Every locked bench run sees the same behaviour as on the
base, because no locked case reads REVISION.

=========
1 Change
=========

The patch changes the RTL, the reference model and the case generator, as
listed below.

=========================  ==========================================================
File                       Change
=========================  ==========================================================
``rtl/metal_revision.sv``  parameter VALUE selects, for each bit, the tie cell that
                           drives it; both cells of every bit keep their names
``rtl/apb_regs.sv``        METAL_REVISION = 1 into the wrapper; register
                           ``revision_read`` on the response gate's clock, set by a
                           read of REVISION and cleared by the APB reset, read as
                           REVISION[4]
``model/chest_model.py``   METAL_REVISION = 1, bit 4 of REVISION as the read flag
``model/gen_cases.py``     ``kernel_rewrite`` expects 0x00001301 on its first read of
                           REVISION and 0x00001311 on its second
``model/test_model.py``    the model's tests of REVISION follow
=========================  ==========================================================

The stage applies the patch to a copy of ``rtl/``, ``model/`` and the design
file, runs the copy's generator and takes only ``kernel_rewrite`` from it.
Every other case must come out equal to the committed one.

==============
2 Recorded run
==============

The runs of this change, with their cost and sign-off, are recorded in the
Metal-Only ECO note, section 4 (The stage's test). The change runs on the
base of release 1.2, commit 2798981 (run M3). On release 1.3's base the
stage stops at its spare selection (run M4). The change is run with ``make
eco-metal METAL_ECO=revision_m1``, and ``make eco-metal-frozen-fault`` then
shows the frozen check failing on a copy of its result with one cell
resized.
