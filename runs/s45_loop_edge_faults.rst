###########################################################
S45 and S46: loop edges of kernel_rewrite, and two faults
###########################################################

Commit 11543d8 adds a part to the bench run ``kernel_rewrite`` and two
faults that the sign-off command's ``faults`` check plants
(``tests/cases/README.rst``, Faults). The RTL, constraints and flow are
those of release 1.3, so no layout was built for it.

Faults
======

Both are one-line changes of ``rtl/track_loop.sv``:

``booth_digit4_row``
    ``rows[5]``, the +1 of a negative top Booth digit of the symbol distance
    dn, shifted by 7 instead of 8. f × dn and g × dn then come out 128 too
    small whenever the top digit is negative, which needs dn of -129 or
    less. dn is that low only after a slot field above SLOTS_PER_FRAME - 1
    (Specification, section 5.5).

``cordic_round_y_sticky``
    ``round_y`` with ``a_y[17:0] | sticky_mask`` instead of
    ``a_y[17:0] & sticky_mask``, so that rnd(y, i) in the x update rounds a
    tie of a negative y up instead of away from zero (Specification,
    section 5.2). Large correlation sums hide it: the angle moves by a few
    units, and the loop filters drop them.

Part added to kernel_rewrite
============================

After the reset inside a symbol in the second part, the run sends DMRS
symbol 2 and TRS symbols 4 and 8 of slot 31, then symbols 9 and 10 of
slot 0, with SLOTS_PER_FRAME at 10. Symbol 9's distance is
9 - 442 + 140 = -293, whose top radix-4 Booth digit is negative. The pair's
pilots are 0 but for the first two of symbol 8, which are 1, so CT = 1 and
CF = 0. The model's CORDIC gives a_t = 847,699 for CT = 1; with the tie
rounded up it gives 2,178,835 (computed with the model's ``cordic_angle``
and a copy with the changed rounding). Symbol 10 commits the pair's
update. The case has 39,425 stimulus lines (72 more) and 9,896 expected
beats. UPDATE_COUNT and ERROR_COUNT follow the same steps as before.

Runs
====

S45 is ``make check-function``, run by ``.ci/run`` on a fresh clone of
11543d8 with an empty HOME and 8 threads. The whole of ``.ci/run`` passed
in 13 min 30 s. Its function checks gave:

::

    N/A   lock         (the clone has no locked copies to compare)
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       2 of 2 items passed
    lines_percent 98.88, branches_percent 98.07
    mutants_percent 93.33 (28 of 30), control_mutants_percent 75.0 (15 of 20)

In the working checkout at 11543d8, ``signoff lock`` passes. The
survivors are the seven that ``tests/cases/README.rst`` lists. In each
fault's copy, ``kernel_rewrite`` fails and the other eleven runs pass:

::

    booth_digit4_row:
    MISMATCH beat 2224 (stim line 17936): tdata 0x25cee680 tuser 0x005002 tlast 0, expected tdata 0x25f6e6bc tuser 0x005002 tlast 0
    bench: failures beat 10 latency 0 idle 0 tready 0 apb 0 run 0 bus 0

    cordic_round_y_sticky:
    MISMATCH beat 2222 (stim line 17934): tdata 0x2cd7f9a6 tuser 0x005000 tlast 0, expected tdata 0x22aae2db tuser 0x005000 tlast 0
    bench: failures beat 71 latency 0 idle 0 tready 0 apb 0 run 0 bus 0

tuser 0x0050xx is symbol 10 of slot 0. The Booth fault shows in no beat
of symbol 9: f and g are 0 there after the reset, so the estimates turn by
0, and the fault's offset, 4,480 - 128 k for beat k, stays within half a
rotator step. In symbol 10 the update's g spreads the beats' angles, and
10 of them cross a step.

The same bench binaries were run on ``kernel_rewrite`` at 833 ps: the
design passes, and the two faults fail 10 and 71 beats.

S46 is ``signoff run signoff/chest.toml --only faults`` on a clone of
11543d8 whose ``tests/cases/kernel_rewrite`` is that of 8fd66cf, without
the part:

::

    FAIL  faults       0 of 2 items passed
            fail booth_digit4_row: no item of bench:run/test=kernel_rewrite went from pass to fail
            fail cordic_round_y_sticky: no item of bench:run/test=kernel_rewrite went from pass to fail

Not run
=======

No layout, full sign-off or release run was made of 11543d8, since it
changes no RTL, constraint or flow file. A full sign-off run now also runs
the ``faults`` check, which release 1.3's runs S41 to S44 did not have.
