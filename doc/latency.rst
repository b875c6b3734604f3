################################
Cornwallite-CHEST Latency Note
################################

==========
1 Latency
==========

``chest`` delivers the estimate of every resource element a fixed L = 24
``dsp_clk`` cycles after the element was accepted. A beat accepted on
``s_axis_re`` at rising edge E (``s_axis_re_tvalid`` and ``s_axis_re_tready``
high) leaves as its estimate beat on ``m_axis_est`` after edge E + L - 1 and is
taken by the equalizer at edge E + L. L is the same for every subcarrier,
symbol type, symbol size (72 to 1,272 subcarriers) and slot, so the
equalizer's data delay line must hold each resource element for 24
``dsp_clk`` cycles from the edge at which ``chest`` accepts it.

The figures of the delay line are listed below.

=================================  ============================  ===============================
Figure                             Value                         Run or source
=================================  ============================  ===============================
L                                  24 ``dsp_clk`` cycles         sign-off runs S41 and S42
Time at 889 ps                     21.336 ns                     L × period
Time at 833 ps                     19.992 ns                     L × period
``NUM_TAPS``                       6, fixed in this release      RTL of release 1.3 (a3b4f5e)
ID register, LATENCY field [15:8]  24 (ID reads 0xC4E51806)      sign-off runs S41 and S42
Specification's limit              32 cycles
=================================  ============================  ===============================

Estimates leave in the order in which their beats were accepted, one for each
accepted beat. ``m_axis_est`` has no TREADY, so the equalizer takes every beat.
``m_axis_est_tuser[19:0]`` and ``m_axis_est_tlast`` echo the input beat's TUSER
and TLAST, so the equalizer can check that its delayed data and the estimate
belong to the same resource element.

=========
2 Budget
=========

L is built from the register stages of the Cornwallite-CHEST Specification,
section 3.1 (Latency budget), which are summarized below.

==========  ==============================================  =======  ======================
Stages      Content                                         6 taps   Any tap count
==========  ==============================================  =======  ======================
S1 to S5    port registers, symbol type and Gold seeding,   5        5
            LS estimate, time average or buffer read
S6 to S16   lookahead for the edge-anchored window          11       2 × ``NUM_TAPS`` - 1
S17         window register, kernel read data               1        1
S18         copy at each multiplier group                   1        1
S19, S20    multiply and sum                                2        2
S21         round and saturate                              1        1
S22, S23    rotator complex multiply                        2        2
S24         round, saturate, output registers               1        1
L                                                           24       2 × ``NUM_TAPS`` + 12
==========  ==============================================  =======  ======================

The lookahead is set by the band edge. The window of subcarrier 0 is held at
the first ``NUM_TAPS`` DMRS pilots, and with a comb offset of 1 its last pilot
arrives 2 × ``NUM_TAPS`` - 1 beats later. A symbol arrives without gaps, so
that lookahead completes the window of every subcarrier, and at the upper edge
no window reaches past the symbol's last beat. The rotator's phase path runs
beside the interpolator and adds no stage.

L is 28 at 8 taps and reaches the specification's limit of 32 at 10 taps.
``NUM_TAPS`` is a synthesis parameter, so L cannot change by register or mode.
The Cornwallite-CHEST Specification (sections 1 and 3.1), the
Cornwallite-CHEST Interface (sections 1 and 4.2) and the RTL, whose ID
register reports 2 × ``NUM_TAPS`` + 12, agree on this formula.

==============
3 Measurement
==============

The testbench pairs each estimate beat with the accepted input beats in order
and counts the ``dsp_clk`` edges from the edge that accepted the beat to the
edge that samples its estimate. Any beat whose count differs from L fails the
run. The sign-off bench check takes the largest and smallest counts over all
runs and requires at most 32 and a spread of 0.

The runs below are the bench check of sign-off run S41 (``signoff run`` of
``signoff/chest.toml`` on run E25 of release 1.3, RTL of a3b4f5e), at
889 ps. S41 reported a latency of 24 cycles, a spread of 0 and a symbol
spacing of 1,272 cycles, and S42, the run of ``signoff/chest_1g2.toml``
on the same database, the same. Earlier releases gave the same figures for
the runs that they had: S15 and S17 (release 1.1), S24 (release 1.2) and
release 1.0's run S9 for the first eleven runs. The held kernel words of
release 1.1 serve a beat in the same cycle as a read of the kernel memory,
so they leave L unchanged.

===================  ===========  ======  ================  ======
Testbench run        Subcarriers  Beats   Latency (cycles)  Result
===================  ===========  ======  ================  ======
``workload``         1,272        17,808  24 to 24          pass
``dsp_reset``        288          5,161   24 to 24          pass
``trs_slots``        300          3,600   24 to 24          pass
``static_delay``     144          3,456   24 to 24          pass
``dmrs_average``     144          3,168   24 to 24          pass
``apb_reset``        144          2,736   24 to 24          pass
``loop_updates``     72           2,386   24 to 24          pass
``apply_pending``    288          2,016   24 to 24          pass
``protocol_errors``  72           1,149   24 to 24          pass
``small_symbol``     72           576     24 to 24          pass
``kernel_rewrite``   72           9,824   24 to 24          pass
``kernel_access``                 0       not measured      pass
All runs             72 to 1,272  51,880  24 to 24          pass
===================  ===========  ======  ================  ======

The runs cover DMRS, TRS and data symbols in slots 0 to 7 and 17, with both
resets, applies and protocol errors in mid-traffic. ``kernel_access`` keeps
the estimator disabled and accepts no beat. ``kernel_rewrite`` rewrites
kernel words and changes DELAY_CLASS between enabled periods; its second
part resets ``dsp_clk`` alone just after each count has changed, and its
third part sends applies that clear ENABLE while bursts run and sweeps a
second ``dsp_clk`` reset over the first status word. S41 also passed the
same runs on the synthesized netlist and on the final netlist of E25, each
from four start states.

Release 1.2 adds the REVISION register and spare cells, and no stage of the
estimate path changed. Sign-off run S24, of the release run of commit
2798981 on its run E16, reported the same latency of 24 cycles in all
twelve runs, a spread of 0 and a symbol spacing of 1,272 cycles, on the RTL
and on both netlists, as did S20 on the working checkout's E12. A
metal-only ECO must keep L, and the stage's sign-off repeats every bench
run with the latency goals: S27, on the ECO test M3 with its regenerated
``kernel_rewrite``, reported 24 cycles in all twelve runs and a spread of
0.

Outside the recorded runs, a copy of the testbench of commit 5f00bc8 at 8 and
10 taps, with cases from ``model/gen_cases.py --num-taps`` and behavioural
models of the clock gate and the SRAMs, passed six of the runs above
(``workload``, ``small_symbol``, ``dsp_reset``, ``protocol_errors``,
``dmrs_average``, ``trs_slots``) bit-exact at latencies of 28 and 32 cycles.

=================
4 Special cases
=================

L holds in every case below, and a beat either leaves at latency L or never
leaves. The outcomes follow the Cornwallite-CHEST Interface, sections 3 and 9,
and the flags the Cornwallite-CHEST Specification, section 7.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Seen on ``m_axis_est``
   * - Gap between symbols
     - The same gap, L cycles later. ``m_axis_est_tvalid``, ``_tdata``,
       ``_tuser`` and ``_tlast`` are all zero in its cycles, and the symbol's
       last estimates are not held back by it.
   * - Gap, TLAST or subcarrier out of place inside a symbol
     - Every beat still leaves at L. Later beats of the symbol carry ERROR,
       and earlier beats whose window reaches the error carry INVALID.
   * - INVALID beat
     - ``m_axis_est_tdata`` is zero, and TUSER and TLAST are echoed, at L.
   * - ``dsp_clk`` reset
     - With R the first rising edge at which ``dsp_rst_n`` is low, a beat
       accepted at edge E leaves when E + L ≤ R. The beats accepted in the
       L - 1 cycles before R leave no estimate. The outputs are zero until the
       first beat accepted after the reset leaves, L cycles after it.
   * - After a ``dsp_clk`` reset
     - ``s_axis_re_tready`` is high from the fourth rising edge at which
       ``dsp_rst_n`` is high. Beats up to the next subcarrier-0 beat carry
       ERROR, and estimates carry INVALID until a DMRS symbol ends undamaged.
   * - ``apb_clk`` reset
     - The stream is not disturbed.
   * - Apply
     - It is taken only after 64 cycles without an accepted beat, so no beat is
       in flight.
   * - Estimator disabled
     - ``s_axis_re_tready`` is low, so no beat is accepted and no estimate
       leaves.

At a ``dsp_clk`` reset the equalizer's delay line holds the data of up to
L - 1 = 23 beats whose estimates are lost. It can drop them with the reset, or
match each estimate to its data by the echoed TUSER.
