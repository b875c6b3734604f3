###############################
Cornwallite-CHEST Design Review
###############################

=======================
1 Architecture review
=======================

The architecture was reviewed against the requirements before design work, by
readings of ordinary operation, of limits, errors and mode changes, and of the
budgets. Each fault found was shown by a failing case. The findings and their
fixes are listed below, with the test or run that covers each. The result
column gives the outcome of the sign-off command's bench check, whose eleven
runs all pass, of the four-state reset simulation and of the floorplan check on
run P9. A check that has not been run yet is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - With the stream idle every unit clock gate is closed, so a reset pulse
       never reaches the synchronously reset buffer flags, loop state and
       register groups. The next DMRS symbol is averaged with stale data.
     - high
     - The synchronized reset is ORed into every clock-gate enable of its
       domain, and the synchronizers are never gated.
     - ``dsp_reset``, ``apb_reset``, four-state reset simulation
     - pass (bench, eleven runs), four-state reset simulation pass
   * - R2
     - DMRS on symbols 2 and 11 with a 100 Hz offset are averaged without
       rotation, leaving the buffer 0.20 rad (11.5 degrees) from the channel
       of symbols 11 to 13. A buffer from an unscheduled slot is averaged the
       same way.
     - high
     - Every DMRS symbol replaces the buffer, except the second of a
       double-symbol pair in one slot, which averages with weight 1/2 and
       starts φ at f/2.
     - ``dmrs_average``
     - pass (bench, eleven runs)
   * - R3
     - TRS on symbols 4 and 8 of two slots every 20 ms pair over spans of 4,
       10, 4 and 262 symbols. The last wraps and reads -459 Hz against a true
       100 Hz.
     - high
     - Frequency pairs only the TRS symbols of one slot, scaled by the span
       from TUSER. The first TRS symbol of a slot only measures its slope.
     - ``trs_slots``, ``loop_updates``
     - pass (bench, eleven runs)
   * - R4
     - A static 0.5 µs delay gives a slope of 0.047 rad a subcarrier, which the
       DMRS pilots already carry, yet the rotator applied k times the slope,
       60 rad at k = 1,271. A ramp from k = 0 also misplaces a later timing
       step by 636 subcarriers.
     - high
     - The slope correction restarts at each replacing DMRS symbol, follows
       only the measured drift (C1), and pivots on the DC subcarrier K_DC.
     - ``static_delay``, with its one-sample step between the slot's two TRS
       symbols (symbol 6), because a step before the first TRS symbol changes
       both slopes alike and is not measured
     - pass (bench, eleven runs)
   * - R5
     - The 84 µm kernel SRAM needs half the height to be at least 84.24 µm
       plus its halo. A square L at 54% is 163 µm high, so the macro does not
       fit.
     - high
     - H is at least 173 µm, and W follows from the area.
     - floorplan check, CI placement run
     - floorplan check pass on run P9
   * - R6
     - TREADY gated by the raw reset pin is an asynchronous path to an output,
       which can split the demapper's pointer and data registers.
     - medium
     - TREADY is a register driven from the reset synchronizer and the applied
       enable.
     - ``dsp_reset``, crossing check
     - ``dsp_reset`` pass (bench, eleven runs), crossing check pass on a
       placed netlist (run S1)
   * - R7
     - A reset at beat 600 of a DMRS symbol flushes beats in flight, and the
       stream resumes mid-symbol with no defined window, phase or buffer.
     - medium
     - Flushed beats produce no estimate. Beats up to the next subcarrier-0
       beat, and estimates from the empty buffer, leave at latency L flagged
       invalid.
     - ``dsp_reset``
     - pass (bench, eleven runs)
   * - R8
     - An apply taken when the input goes idle lands on beats still in the
       pipeline at a time set by the synchronizer. An APB write or reset during
       a pending apply can corrupt or replay the held data.
     - medium
     - The apply is taken only after 64 cycles without a beat. Crossing data
       registers are not reset, and configuration writes during a pending
       apply end with PSLVERR.
     - ``apply_pending``, ``apb_reset``
     - pass (bench, eleven runs)
   * - R9
     - A kernel read during a slot either corrupts an estimate or waits about
       17,800 cycles, and a kernel access during a ``dsp_clk`` reset hangs the
       bus.
     - medium
     - A kernel access is sent only when the ``dsp_clk`` side is disabled,
       idle and out of reset and no apply is pending, and otherwise ends at
       once with PSLVERR.
     - ``apply_pending``, ``dsp_reset``, ``kernel_access``
     - pass (bench, eleven runs)
   * - R10
     - Counted from first input to last output a symbol takes 1,272 + L
       cycles, 1,303 at 10 taps. The latency table also missed the copy at
       each multiplier group.
     - medium
     - The symbol figure is the spacing of consecutive symbols' first estimate
       beats. The table counts the copy and the seeding stage, giving
       L = 2 × ``NUM_TAPS`` + 12.
     - ``workload``, latency figure of every run
     - pass (bench, eleven runs), L of 24 in every run with estimates,
       symbol spacing 1,272 cycles in ``workload``
   * - R11
     - With the register file in the lower-left, the lower half held about
       41,700 cells and three macros at 63% against 37% in the upper arm.
     - medium
     - Every unit that does not feed the interpolator or the rotator is placed
       in the upper-left quarter.
     - density after the clock tree, floorplan check
     - floorplan check fails run F1 (56.5% upper-left against 36.7% lower,
       placed); with the guide over the whole quarter, run F2 reads 49.1% and
       43.8% after the clock tree and passes

=================
2 Second review
=================

A second review worked concrete cases through the specification. The cases
found are listed below, with the fix as the specification now defines it and
the bench run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - With a correction of s - s0, a static delay whose slope loop has not
       settled at the DMRS epoch keeps moving s after s0 is latched. An
       undrifted channel is then rotated by several radians at the band edges.
     - high
     - The loop tracks the drift g, measured from the slope change between the
       two TRS symbols of one slot. Δs is cleared at each replacing DMRS symbol
       and advanced by g each symbol, as φ is by f. A static delay gives g = 0.
     - ``static_delay``
     - pass (bench, eleven runs)
   * - C2
     - A carrier that starts at common resource block n > 0 takes its pilots
       from sequence element 6n (DMRS) or 3n (TRS) on. A generator that always
       starts at element 0 gives wrong references, and every estimate is wrong.
     - high
     - X1 and X2_JUMP start registers for each sequence hold the windows at
       1600 + 12n (DMRS) and 1600 + 6n (TRS). Seeding takes one more stage,
       which L includes.
     - ``small_symbol``
     - pass (bench, eleven runs)
   * - C3
     - An update from the last TRS symbol before a pause waits for symbol
       l + 2, which never comes while software holds the stream to apply. An
       apply that waits for no pending update never completes.
     - high
     - The apply is taken after 64 cycles without a beat, when every update is
       computed. An uncommitted update is kept through the apply and commits
       at the first qualifying symbol start after it.
     - ``apply_pending``, ``loop_updates`` for the commit rule
     - pass (bench, eleven runs)
   * - C4
     - A kernel write issued just after an apply that enables the estimator is
       checked against a status word from before the enable. It is sent and
       written while the stream reads the kernel memory every cycle.
     - medium
     - The ``dsp_clk`` side checks the request again on arrival and refuses it
       unless disabled, idle and having seen the request low since its reset.
       The ``apb_clk`` side also refuses a kernel command while an apply is
       pending (D2). A refused access ends with PSLVERR.
     - ``apply_pending``, ``kernel_access``
     - pass (bench, eleven runs)
   * - C5
     - A DMRS symbol damaged at beat 600 has overwritten half the buffer, while
       the valid flag is still set from the previous DMRS symbol. The next
       symbols are interpolated from the mix with no flag set.
     - high
     - The valid flag is cleared at the start of every DMRS symbol and set only
       at its undamaged end. Estimates from an empty buffer are flagged
       invalid.
     - ``protocol_errors``
     - pass (bench, eleven runs)
   * - C6
     - A ``dsp_clk`` reset of a few cycles during a status transfer drops the
       request and raises it again with a new word while the ``apb_clk`` side
       still captures the old one, so a mixed or repeated word is taken.
     - medium
     - After its own reset a requester holds its request low and its data
       unchanged for four cycles of the other clock (48 ``dsp_clk`` or 2
       ``apb_clk`` cycles) and until the acknowledge is low.
     - ``dsp_reset``, which ends with sixty short resets across the status
       crossing, and the assertion in ``cdc_handshake`` that the held data is
       still for a destination cycle before its take
     - pass (bench, eleven runs). With the status holdoff removed,
       ``dsp_reset`` fails on the assertion.

============================
3 Changes settled in the RTL
============================

The cases below were settled while the RTL was written, and they change the
specification. They are listed in the same form, with the fix as built and the
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - An apply that changes N_RB from 106 to 24, or the DMRS comb offset,
       leaves the buffer valid with pilots at the old subcarriers. The next
       data symbol is interpolated from them with no flag set, and a TRS
       symbol of the new carrier can pair with a stored symbol of the old one.
     - high
     - An apply empties the DMRS buffer and drops the stored TRS symbol.
       Loop state, pending updates and counts are kept.
     - ``apply_pending``, ``apb_reset``
     - pass (bench, eleven runs)
   * - D2
     - A kernel write issued straight after the APPLY write of an enabling
       apply is checked against a status word from before the apply. It ends
       with OKAY if the crossing delivers it before the apply and with PSLVERR
       after it, so no run can expect an outcome.
     - low
     - The ``apb_clk`` side refuses a kernel command at once while
       APPLY_PENDING is 1. An access just after an enabling apply then always
       ends with PSLVERR.
     - ``apply_pending``
     - pass (bench, eleven runs)
   * - D3
     - A kernel access that ends as soon as its answer arrives leaves the
       acknowledge high for a few cycles. A second KERNEL_CMD write issued
       straight after it finds KERNEL_BUSY set and is refused.
     - medium
     - The access ends only when its handshake is back at rest, about 8 wait
       cycles. KERNEL_BUSY is then 0 after each completed access.
     - ``kernel_access``
     - pass (bench, eleven runs)

============================
4 Release 1.1 plan review
============================

The plan of release 1.1, power recovery at the same function, was read once
against the requirements and the release 1.0 design, for faults in ordinary
operation, at limits and mode changes, and against the budgets. The findings
are listed below with the fix taken into the plan and the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - Of the 37.95 mW of SRAM power in the workload run, 22 mW is the
       stated macro power that the power check adds whatever the SRAMs do,
       and 15.13 mW is the views' 1.345 pJ on every clock edge of the
       ungated ``dsp_clk``. Fewer kernel reads alone move only the pin
       toggles, and held kernel words add register power. Between slots
       the SRAM clocks alone draw about 15 mW.
     - high
     - Each SRAM's clock is gated by its accesses inside its wrapper. Every
       power figure is given with and without the stated macro power, and
       the targets are set without it.
     - power breakdown before (run B1) and after the change (run B2)
     - SRAM clock pins 15.15 mW in the workload run and between slots (B1),
       0.74 mW and 0 (B2). Workload 17.15 mW and between slots 1.24 mW
       without the stated power (B2)
   * - P2
     - A symbol can be 72 beats long, and the tracking loop takes one symbol
       start per cycle. Its update uses 65 of the 68 cycles before the
       commit reads the filters, and one shared measure multiplier adds 10.
       No case has two symbol starts less than 60 cycles apart, so stale
       commits would pass every run.
     - high
     - No size recovery in this release. The loop's multipliers stay as
       they are.
     - ``rtl/track_loop.sv`` unchanged from release 1.0
     - unchanged
   * - P3
     - At 6 taps two held kernel words serve almost every beat inside the
       band, and no case changes the delay class at an apply or rewrites
       kernels between enabled periods. A stale word surviving an apply, a
       kernel write or a ``dsp_clk`` reset would pass every run.
     - high
     - Every apply, kernel access and ``dsp_clk`` reset clears the held
       words, and the tag holds the delay class. A new case streams,
       disables, rewrites kernel words, changes the delay class, applies
       and streams again.
     - ``kernel_rewrite``, and copies of the interpolator without two of
       the clears or without the fill rule, which fail it
     - pass (bench, twelve runs). Each copy fails ``kernel_rewrite``
       alone.
   * - P4
     - A release passes only with nothing open and without extra benches,
       while power-saving enables add mutants whose equivalence proof may
       not finish.
     - medium
     - Mutants are scored on the committed benches after each RTL change.
       If a row stays pending, the README says that 1.1 is not signed off
       and names 1.0 as the signed-off release.
     - function check after each RTL change, sign-off run S15, and the
       release run's S17 and S18
     - 28 of 30 and 16 of 20 after the SRAM gates and held words (S15, and
       S17 on the release run); the two new survivors are listed with the
       cases. The release bars passed with nothing pending and the
       committed benches alone (S18, SIGNOFF PASS, 29 checks)
   * - P5
     - Taking 7,700 cells out of the fixed outline brings utilization to
       about 50% and the upper-left quarter's density to about 34% against
       44% in the lower half.
     - medium
     - As P2, no size recovery in this release.
     - floorplan check on the release 1.1 build
     - pass on E9: 56.2% routed, densities 44.8% in the lower half and
       49.0% in the upper-left quarter

============================
5 Release 1.2 plan review
============================

The plan of release 1.2, spare cells, a metal revision field and a tested
metal-only ECO stage at the same function, was read once against the
requirements, the release 1.1 design and the sign-off command's rules for
frozen layers and equivalence. The findings are listed below with the fix
taken into the plan and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - K1
     - The unused tie of each revision bit has an open output. Dead-logic
       removal at the floorplan stage can delete it, and the tie-fanout
       repair replaces the used tie with a new cell beside its load. The
       base then holds one tie a bit, and a metal-only change of the
       revision needs a new cell.
     - high
     - Both ties of every bit are kept through synthesis, marked
       ``dont_touch`` before the floorplan stage and placed in fixed pairs
       by script. An own check finds every bit's partner tie in the final
       database.
     - runs P13 and P14 (LVT ties without and with the mark), P11, and
       ``scripts/check_revision_ties.py`` in the project's own checks
     - P13 lost all eight ties, P14 kept all eight. The check passed on
       E12 (metal revision 0) and failed on a copy of P11 with one tie
       removed
   * - K2
     - The four-state reset simulation compiles the RTL with the clock
       gate's model alone, so a wrapper that instantiates tie cells stops
       it. A wrapper with no procedure would be held to toggle coverage,
       and tie outputs never toggle.
     - high
     - The reset simulation writes plain models of both tie cells at run
       time. The sign-off command's coverage check counts no point in the
       wrapper, and an exclusion of it fails as matching nothing, so none
       is listed.
     - ``make reset-xcheck``, and the coverage check with and without an
       exclusion of ``metal_revision``
     - XCHECK PASS with the models, and FAIL (unknown module) without
       them. Coverage passes without the exclusion (lines 98.7%, branches
       97.4%) and fails with it
   * - K3
     - With only the frozen table and the synthesized netlist changed, the
       ECO's sign-off configuration still names the base RTL and the base
       ``kernel_rewrite`` case, which expects metal revision 0, so the
       ``rtl`` and ``gatesim`` checks fail on the ECO's layout.
     - high
     - The ECO's RTL, model and generator change is a patch that the stage
       applies to a copy, whose generator writes ``kernel_rewrite``. The
       stage's own configuration names the copy's design file and the
       resynthesized netlist, and freezes the base layers, pins and outline.
     - ``signoff/chest_eco_metal.toml`` on the ECO test ``revision_m1``
       (run M1)
     - ``rtl``, ``gatesim``, ``bench`` and ``equiv`` pass on M1 with the
       copy's RTL and case, and on M3, the test repeated on the release
       base (S27). S28 recorded M3's figures with ``--record`` (SIGNOFF
       PASS)
   * - K4
     - Resynthesis maps onto the whole library with new gate and net
       names, so copying the changed registers' fan-in cones copies whole
       pipeline stages, far more than the spares within reach. Resynthesis
       of the 1.2 RTL also mapped 127 cells differently in modules whose RTL
       did not change.
     - medium
     - Nets of the base proved equal or complementary to nets of the new
       logic are reused, and only the rest is mapped, onto the spares' cell
       types alone. The stage counts the spares that the change needs
       within reach and stops before routing when too few are free.
     - ``make eco-metal`` on ``revision_m1`` (run M1), and a run with the
       reach cut to 4 µm
     - M1 reused base nets for all but 9 gates and one flip-flop, 10 of
       1,092 spares. The short-reach run stopped with its count and changed
       nothing
   * - K5
     - All but 49 ``dsp_clk`` registers sit behind unit clock gates, which
       ``equiv`` proves as enables, so a spare flop on the ungated clock
       differs whenever a gate is closed. A scan flop left out of the
       chains fails the scan check.
     - high
     - Spare flops are plain flops with tied clocks, outside the chains and
       listed so by the floorplan and scan check. A used spare flop's clock
       pin moves onto the gated clock net of its register's domain and
       unit, and the stage reports slew and skew on every clock net that it
       loads.
     - floorplan and scan check on E12, and run M1
     - 175 flops outside the chains on E12, 168 of them spares. M1's spare
       flop took a leaf net of the response gate's ``apb_clk`` tree (slew
       11.8 to 16.3 ps at TT), and ``equiv`` passed

Changes of release 1.2 and the figures behind them
--------------------------------------------------

Each change of release 1.2 is listed below with the measured figure that
gave its reason, the commit that made it and its result on the release run
(runs F10, E16 and S24, equal to E15 and S22).

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 34

   * - Change
     - Reason, measured
     - Commit
     - Result
   * - REVISION register, tie pairs behind a wrapper (K1, K2)
     - a metal-only change of 1.1 had no revision that metal could move
     - a30262e
     - metal revision 0 on E16, 1 on M3, both ties of every bit found
   * - Spare clusters, 14 RVT cells each, 15 µm reach
     - 1.1's gate mix (INV 15.8%, XOR/XNOR 11.9%, NAND/NOR/AND/OR 21.7%,
       AOI/OAI 22.9%); 10 ps of wire at SS from a drive-2 spare
     - 62a4437
     - 1,176 spares, every register within 12.80 µm of each kind; cell
       leakage 0.045 mW at TT (B4)
   * - Buffer for registers more than 40 µm from their leaf
     - clock slew 57.0 ps at TT on the held kernel words' tag registers
       (S17)
     - c1220e4
     - 31.3 ps on 1.1's placement (C6), 30.8 ps (S24)
   * - Hand-off netlist compared with the gate simulation's
     - whether ``chest.v`` was the simulated netlist was not shown
     - 5a12c9f
     - NETLIST PASS on E13, E15 and E16
   * - Threshold recovery's setup floor at 37 ps
     - read nets' loads +36.5 ps later at SS after the ECO test (M1)
     - 790bc5c
     - floor 17.5 ps, the worst slack before the swaps; +12.7 ps after the
       ECO stage's hold repairs (S24)
   * - Hold repairs aimed 15 ps past zero
     - the ECO test asks 12 ps of hold at FF (M0, M1); E12 kept 7.3 ps
     - 35396f8
     - +11.6 ps at FF (S24), 1,258 more cells at global route (T1 against
       T2), setup at global route unchanged
   * - Chain trim judged by the earliest gating domain
     - Gold generator's registers 41.6 ps before the mean, skew 70.7 ps
       (E13)
     - 35396f8
     - Gold generator at the mean, but the rotator 34.9 ps early: skew
       69.4 ps, port-register skew 36.2 ps against 27.3 ps (S24, open)
   * - One file for the ECO stages' scratch routing and splice
     - about 120 lines repeated in both stages (``duplicates``)
     - 35396f8
     - E14's DEF and SPEF equal E13's; M3 routed and spliced 65 nets

6 Release 1.3 plan review
=========================

The plan of release 1.3, the same block closed at a 1.2 GHz speed grade
with two sign-off configurations on one database and the clock tree
balanced on its routed parasitics, was read once against the requirements,
the release 1.2 design and records, and the sign-off command's rules on
includes, the lock, power and record. The findings are listed below with
the fix taken into the plan and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The 833 ps configuration's workload would be simulated at 889 ps,
       the design file's first clock, so its power check fails, and the
       drop at 1.2 GHz rests on that figure. The power scripts assume
       889 ps and a fixed between-slot window that ends after the run at
       833 ps.
     - high
     - ``signoff/chest_1g2.toml`` and its ECO variant run the workload with
       ``+period_ns=0.833`` ahead of the one that sign-off appends; modes
       and power stay out of the shared ``signoff/chest_common.toml``. The
       power scripts take ``POWER_PERIOD_NS`` and count the between-slot
       window in cycles.
     - run B5 (``make power-breakdown idle-power`` at both periods on
       E15), and the power check of ``chest_1g2``
     - B5: 1.291 mW between slots at 889 ps, equal to B4, and 1.328 mW at
       833 ps; the window check failed on four bad windows
   * - G2
     - At 833 ps the 1.2 database misses by about 39 ps, which flavour
       cannot give within the leakage target, and a plan that tries the RTL
       last ends with the grade pending.
     - high
     - The 1.2 database is timed at 833 ps by class and the deficit split
       by cause before any flow run; the RTL change on the class that only
       the RTL can close comes first; the SLVT aim and the threshold
       recovery's margin follow from the leakage target and the two grades.
     - runs A1 to A3 (``runs/a1_budget_833.rst``), commit 20a6ce9, F11
     - A3: with every data cell in SLVT only the tracking loop's step
       multiply fails (-4.0 ps); after its change F11 meets 833 ps at
       global route with 13.1% SLVT
   * - G3
     - A tree with less insertion delay clocks the block early at a top
       balanced for 1.2, taking time from the RE input's setup and the
       equalizer's hold.
     - high
     - The mean insertion delay stays within 10 ps of 1.2's at each
       corner. The balance on the routed database puts a buffer into the
       common trunk for what the tree lost, and aims every gating domain at
       1.2's mean.
     - runs E18 and E19 (``scripts/clock_domains.tcl`` on their
       databases), and the hand-off Liberty's clock figures of the final
       database
     - E18: 411.3 ps at SS and 237.3 ps at FF against 406.5 and 236.0 ps;
       E19 after its second round: 402.7 and 232.6 ps. The hand-off
       Liberty of 1.3 was not written
   * - G4
     - The metal-only ECO test's patch holds 1.2's release value as context
       and in its expected reads, so it no longer applies once the field
       reads 1.3.
     - medium
     - The patch is regenerated against the 1.3 sources in the commit that
       moves the field, and the patched copy's model tests run once.
     - commit 25fe1aa
     - the patch applies to the 1.3 sources, the copy's 19 model tests
       pass, and its generator writes every case but ``kernel_rewrite``
       equal to the committed ones
   * - G5
     - The recorded figures hold no row for ``chest_1g2`` and 1.2's setup
       slack for ``chest``, so a release run that records at the closing
       commit fails ``record``.
     - medium
     - Each configuration is recorded with ``--record`` in a run of its
       own on a build of the candidate commit, and those figures alone
       make the closing commit.
     - the release 1.3 record
     - see the release 1.3 record

