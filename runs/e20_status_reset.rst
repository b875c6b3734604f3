##################################################################
Runs F13, E20, S31 and S32: the status counts across a dsp_clk reset
##################################################################

A lone ``dsp_clk`` reset lost PROTOCOL_ERROR and LOOP_UPDATE. Each change
bit of the status word compared a count with the last word loaded into the
status channel, and the reset cleared the counts and left that word in
place. A count that changed just before the reset, before the next word
was loaded, was never reported, and a count that was back at its old value
before the first word after the reset looked unchanged. Commit 7023f0c
keeps, for each count, a flag that a ``dsp_clk`` reset sets when it clears
a count that is not 0. Power-on clears it, and otherwise it is cleared only
when a word that carries the change has been taken by the ``apb_clk`` side,
so a word cut by a further reset is sent again. The reference model keeps
the same flag.

The bench case is the second part of run ``kernel_rewrite`` (commit
dbc2ae6), since the sign-off command allows twelve bench runs and twelve
are listed. On the RTL before 7023f0c all seven new event lists fail, and
the run's first mismatches are::

    MISMATCH event list 9 op 3 (line 74) at 0x044: read 0x00000001, mask 0x00000007, expected 0x00000003
    MISMATCH event list 10 op 1 (line 82) at 0x044: read 0x00000000, mask 0x00000007, expected 0x00000001
    MISMATCH event list 10 op 2 (line 83) at 0x000: irq 0, expected 1
    BENCH FAIL

The change reached the layout by a new run from synthesis. F13 is the flow
of 7023f0c's RTL with the flow of release 1.3's work (``dsp_clk`` at
833 ps), on 8 threads from an empty ``build/``, in 72 minutes. E20 is the
ECO stage on F13, three rounds in 68 minutes. S31 (``chest``, 889 ps) and
S32 (``chest_1g2``, 833 ps) are ``signoff run --record`` on E20 in the
working checkout at commit dbc2ae6, whose figures commit 552fecd records.
The clock figures are ``scripts/clock_domains.tcl`` on E20's database and
SPEF.

The clock balance found the registers' mean 4.1 ps above release 1.2's
after the tree stage, so the trunk chain was not placed, and the domains
came within the tolerance in two rounds::

    clock balance: the mean lies 4.1 ps above the reference, which the trunk cannot take back
    clock balance: all registers at SS, mean 410.6 > 410.0 ps, spread 66.9 > 27.0 ps
    clock balance: all registers at SS, mean 408.1 > 406.6 ps, spread 28.2 > 28.1 ps
    eco after round 3: failing setup endpoints (slow) 1
    eco after round 3: hold endpoints (fast) under 12 ps 0

The one failing setup endpoint is in the stage's own view, in which
``scan_en`` is free. Sign-off holds ``scan_en`` at 0 in ``func`` and finds
no failing path. The ``u_dmrs_buffer`` gate's tree, which set E19's spread
of 41.5 ps, spans 13.4 ps on E20.

The table below compares E20 with E19, the best earlier attempt at the
1.3 base.

===========================================  ================  ================  =============
Figure                                       E19               E20               Target
===========================================  ================  ================  =============
Setup at SS, 833 ps                          +0.7 ps (own)     +1.1 ps (S32)     >= 0
Setup at SS, 889 ps                          not timed         +57.1 ps (S31)    >= 37
Hold at FF                                   +15.0 ps (own)    +15.0 ps (S31)    >= 12
Register arrivals at SS, mean                402.7 ps          406.7 ps          406.5 (1.2)
Register arrivals at FF, mean                232.6 ps          235.0 ps          236.0 (1.2)
Register arrivals at SS, spread              41.5 ps           31.5 ps           <= 40
Port-register skew at SS                     12.2 ps           10.7 ps (S31)     <= 41.65
Worst register clock-pin slew, TT            n/a               44.5 ps (S31)     <= 60
Workload power, TT, 889 ps                   not run           39.43 mW (S31)    <= 44
Workload power, TT, 833 ps                   not run           40.40 mW (S32)
Synthesized cells                            63,581 (F12)      63,374 (S31)
Sign-off                                     not run           PASS, PASS
===========================================  ================  ================  =============

Both runs passed every check but ``record``, which a ``--record`` run
writes instead of comparing: 28 checks each, with the own checks of ``make
own-checks`` passing (floorplan, scan shift through all eight chains, fanout
11, stage use at both periods, SLVT 0.9%, 1,246 spares in 89 clusters, the
revision ties at metal revision 0). Coverage is 98.87% of lines and 97.84%
of branches, and mutants 28 of 30 and 15 of 20, with the seven survivors
listed in the cases' notes.

B6 ran ``make power-breakdown idle-power`` on E20 at each grade's period
(``POWER_PERIOD_NS`` 0.889 and 0.833), in the working checkout at commit
dbc2ae6. The figures are without the stated macro power, and the SRAM
part rests on the macros' typical-only views and is an estimate.

=====================================  ==========  ==========  ================
Figure                                 889 ps      833 ps      Target
=====================================  ==========  ==========  ================
Workload, TT                           17.461 mW   18.433 mW   22 mW, 23.5 mW
Between slots, TT                      1.341 mW    1.382 mW    2.5 mW
Cell leakage, TT (LVT, RVT, SLVT)      0.038 mW    0.038 mW    0.15 mW
Cell leakage, SS                       0.339 mW    0.339 mW
=====================================  ==========  ==========  ================

The leakage at TT is 0.028 mW from 15,250 LVT cells, 0.005 mW from 53,872
RVT cells and 0.005 mW from 600 SLVT cells.

The metal-only ECO stage's test (``make eco-metal``, run M4) did not reach
a layout on E20. Its difference of the patched copy against the base found
23 registers of ``u_track_loop`` added and 22 removed, because synthesis
names them by number (``_20370_`` in the base, ``_20780_`` in the copy),
and the change then needed 340 spare cells, more than lie within reach::

    select_spares: the change needs 340 spare cells within 30.0 um
    select_spares: too few free spares within reach; nothing is changed

The difference also counted the 24 bits of ``a_z`` in ``u_track_loop`` as
changed. That unit's RTL changed for 1.3 in commit 20a6ce9, and which RTL
lines the numbered registers come from was not traced.
The stage had not run on a 1.3 base before, and it stays open.
