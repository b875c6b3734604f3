##############################################################
Runs M0, M1 and M2: the metal-only ECO stage's test
##############################################################

M1 ran ``make eco-metal METAL_ECO=revision_m1`` on E12, the routed base of
release 1.2 in the working checkout, with the stage's scripts as committed
with this record. The change moves the metal revision to 1 and adds a read
flag that a new register holds (``eco/revision_m1``). M0 had run the same
change on a development base, P11's placement routed without the timing
ECO, and M2 resized one used spare in a copy of M1's database to see the
frozen check fail. The steps and the full cost table are in the Metal-Only
ECO note, section 4.

The stage's cost report on M1 gave these lines::

    Spares used: 10 (1 AOI21x1_ASAP7_75t_R, 1 DFFHQNx1_ASAP7_75t_R, 1 INVx2_ASAP7_75t_R, 3 NAND2x2_ASAP7_75t_R, 3 NOR2x2_ASAP7_75t_R, 1 OAI21x1_ASAP7_75t_R)
    Touched nets: 26; routed wire added 210.64 um
    Worst setup through them at SS: 4470.3 ps before, 4455.5 ps after
    Worst hold through them at FF: 34.3 ps before, 30.1 ps after
      latest arrival at SS grew by at most +36.5 ps (u_apb_regs/_1901_:u_apb_regs/_4118_/B)

The sign-off command judged M1 with ``signoff/chest_eco_metal.toml``. Its
checks are listed below.

==========================================  ====================================================
Check                                       Result on M1
==========================================  ====================================================
``frozen``                                  pass: base layers, pins and outline kept, 57 nets
                                            rerouted, no cell added, removed, resized or moved
``equiv``, ``rtl``                          pass, against the resynthesized copy
``gatesim``, ``bench``, ``coverage``        pass, with the regenerated ``kernel_rewrite``
``mutants``                                 pass, 28 of 30 and 16 of 20
``slack``, ``clocks``                       pass, +21.9 ps setup at SS, +7.3 ps hold at FF
``drc``, ``lvs``, ``routing``, ``ir``       pass
``record``                                  error: no recorded row for the configuration
==========================================  ====================================================

The ``record`` check wants a run of its own with ``--record``, whose row is
then committed. It was not made, because the base of M1 was replaced by the
next run of the ECO stage (E13) before such a run could finish, so the
stage's sign-off is open until M1 is repeated on the release base. M2's
``frozen`` check failed on the resized spare (base_layers, cells_resized 1),
as it must.

From M0 and M1 the base should keep 37 ps of setup slack at SS and 12 ps of
hold slack at FF for metal-only changes (Metal-Only ECO note, section 5).
E12 kept +21.9 ps and +7.3 ps. The threshold recovery's floor was raised to
37 ps after M1 (run E13); the hold margin was not changed.
