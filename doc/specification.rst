###############################
Cornwallite-CHEST Specification
###############################

========
1 Design
========

Cornwallite-CHEST is the channel estimator of a single-antenna 5G RedCap
modem. It takes the demapper's resource elements at one per cycle, estimates
the channel on the DMRS pilots, tracks timing and frequency drift on the TRS
pilots, interpolates the pilot estimates across frequency with a Wiener filter,
and delivers one estimate per input resource element after a fixed latency of
L cycles. The block is implemented flat, as the single level ``chest``, on the
ASAP7 kit in two speed grades on one database: 1.125 GHz (889 ps) and 1.2 GHz
(833 ps) on ``dsp_clk``. The register file runs on
``apb_clk`` at 100 MHz, asynchronous to ``dsp_clk``. The block shares the
modem's DSP clock, so each slot finishes early and the clocks are gated for the
rest of it.

The interpolator's tap count ``NUM_TAPS`` is the sizing parameter of
``chest``. It was planned at 8 and may be set from 6 to 10. The first synthesis,
at 8 taps (run P7), gave 33,037 cells for the window and interpolator against
the planned 26,000 and 75,155 for the block against 50,000. ``NUM_TAPS`` is
therefore 6, the count that comes nearest both plans. Throughput does not depend
on it. The latency is L = 2 × ``NUM_TAPS`` + 12 cycles, 24 at 6 taps
(section 3).

The units are listed below with their modules, the requirements' estimates and
the corrected plan, which is the cell count of the synthesis at RTL freeze
(commit 97e90aa, runs F2 and E2) at 6 taps.

==============================  ====================  ========================================  =========================  =========
Unit                            Module                Content                                   Estimate                   Corrected
==============================  ====================  ========================================  =========================  =========
Input stage                     ``re_input``          port registers, TUSER decode, symbol      part of 8,500                    694
                                                      type, protocol checks
Gold generator                  ``gold_gen``          pilot sequence with start registers       part of 8,500                  4,129
Pilot extractor and LS          ``pilot_ls``          pilot selection, product with the         part of 8,500                  1,205
                                                      conjugate QPSK reference
DMRS buffer and time averager   ``dmrs_buffer``       two 256x64 SRAMs, replace or average      part of 8,500                  2,074
Pilot window                    ``pilot_window``      lookahead line, window, kernel address    part of 26,000                 5,462
Wiener interpolator             ``wiener_interp``     256x128 kernel SRAM,                      26,000 with the window        19,257
                                                      2 × ``NUM_TAPS`` real multipliers,
                                                      carry-save trees
TRS correlator                  ``trs_correlator``    two 256x64 SRAMs, time and frequency      part of 7,500                  4,839
                                                      correlation
Tracking loop                   ``track_loop``        CORDIC, loop filters, symbol phase        7,500 with the correlator     12,846
Rotator                         ``rotator``           phase accumulator, sine table, complex    8,000                          9,531
                                                      multiply
Register file                   ``apb_regs``          registers, crossings, kernel access       part of 8,500                  4,679
==============================  ====================  ========================================  =========================  =========

The counts are taken from the flow's synthesis report by
``scripts/unit_cells.py``. The block holds 64,743 cells, 64,738 standard cells
and the five macros, against the estimate of about 50,000. The total includes
10 cells of the top level and 12 in the reset synchronizers. The estimate's
groups compare as given below.

==================================  ========  =========  ==================================================
Group                               Estimate  Corrected  Reason for the difference
==================================  ========  =========  ==================================================
Window and interpolator               26,000     24,719  6 taps in place of the planned 8
Rotator                                8,000      9,531  mapped for delay at 889 ps (below)
TRS correlator and tracking loop       7,500     17,685  per-symbol phase multipliers, CORDIC ring and
                                                         serial measure multipliers of the loop, and the
                                                         correlator's product-pair tree
Other units                            8,500     12,808  Gold start and jump registers for DMRS and TRS,
                                                         and the register file's held copies behind the
                                                         ``apb_clk`` crossings
Block                                 50,000     64,743
==================================  ========  =========  ==================================================

Every unit is mapped with ABC's area script, which maps for delay here and gave
21% more cells than the speed script for a met period (run P7). The
corrected plan is the size that the floorplan, the power grid and the flow
are built for. No function was cut to reach the estimate, and none was added.
The locked sign-off setting of 100,000 cells is the size check's ceiling, not
the plan.

SRAM macros, clock gates and synchronizers are instantiated only inside their
wrapper modules (``sram_256x64``, ``sram_256x128``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``). The block is built to the targets below.

=======================  ======================================================
Target                   Value
=======================  ======================================================
``dsp_clk``              889 ps and 833 ps at SS, 0.63 V, 100 C, hold also met
                         at FF (section 9.1)
Clock uncertainty        27 ps setup, 8 ps hold
``apb_clk``              10 ns, asynchronous to ``dsp_clk``
Scan shift               100 MHz on both clocks
Input delay              310 ps on the RE stream, 4.5 ns on APB
Output delay             445 ps on the estimates
Estimate latency         fixed, equal for every beat, at most 32 cycles
Symbol spacing           at most 1,300 cycles for 1,272 subcarriers
Fanout                   at most 24 sinks per estimate-path register after
                         routing
Stage use                at least 60% of the period in every multiply stage,
                         SS, after routing
SLVT share               at most 32% of the cells
Utilization              54% of the L area at the start
Static IR drop           3% per rail
Routing layers           signals on M1 to M7, power on M8 and M9
=======================  ======================================================

===========================
2 Function and data formats
===========================

2.1 Stream and symbols
----------------------

The demapper delivers each OFDM symbol as one gap-free burst of N_SC beats in
subcarrier order, with TLAST on the last beat. N_SC is 12 × N_RB, with N_RB
from 6 to 106, so a symbol has 72 to 1,272 subcarriers. Gaps are allowed
between symbols only. Every beat carries its slot, symbol and subcarrier in
TUSER.

The type of a symbol follows from its symbol field l and the applied symbol
masks. The symbol is DMRS when DMRS_MASK[l] is set, TRS when TRS_MASK[l] is
set and DMRS_MASK[l] is clear, and data otherwise. A symbol field of 14 or more
gives neither type and is a protocol error (section 7).

The pilots of each type lie on a comb, as given in the table below, where δ is
DMRS_OFFSET and K0 is TRS_K0.

=====  =====================  ==============  ================================
Type   Pilot subcarriers k    Pilot index     Pilots per symbol
=====  =====================  ==============  ================================
DMRS   k - δ even             m = (k - δ)/2   N_P = N_SC/2, at most 636
TRS    (k - K0) mod 4 = 0     m = (k - K0)/4  M = N_SC/4, at most 318
=====  =====================  ==============  ================================

2.2 Number formats
------------------

The quantities that pass between units have the formats below. Complex values
are packed with Q in bits [31:16] and I in bits [15:0].

===============================  ==================================================
Quantity                         Format
===============================  ==================================================
Resource element                 16-bit two's complement I and Q
LS estimate, stored DMRS pilot   16-bit two's complement I and Q
Kernel tap                       12-bit two's complement, 10 fraction bits
Estimate                         16-bit two's complement I and Q
TRS correlation sample q         12-bit two's complement I and Q
Correlation sums CT and CF       34-bit two's complement, exact
Phase, f, g, φ, Δs, θ            24-bit two's complement, unit 2^-24 turn,
                                 wrapping modulo 2^24
Sine table entry                 15-bit unsigned, 16,384 for 1.0
===============================  ==================================================

2.3 Requantization
------------------

Every requantization rounds to nearest with ties away from zero and then
saturates, bit-exact with the reference model. The operators used in this
specification are defined as follows.

::

    rnd(x, n)   x / 2^n rounded to nearest, ties away from zero (rnd(x, 0) = x)
    sat16(x)    x limited to -32768 .. 32767
    sat12(x)    x limited to -2048 .. 2047
    wrap24(x)   x modulo 2^24, read as two's complement
    sign24(x)   a 24-bit value read as two's complement
    sign25(x)   a difference of two 24-bit values kept as 25-bit two's complement

2.4 Least-squares estimate
--------------------------

Each pilot of the symbol's own type (the DMRS comb in a DMRS symbol, the TRS
comb in a TRS symbol) is multiplied by the conjugate of its QPSK reference. With
the pilot's two sequence bits c0 and c1 (section 6) and the received sample
(yI, yQ), the estimate is formed as follows.

::

    a    = 1 - 2 c0
    b    = 1 - 2 c1
    LS_I = sat16(rnd(yI a + yQ b, 1))
    LS_Q = sat16(rnd(yQ a - yI b, 1))

The estimate carries a gain of 1/√2 against the channel. The kernels are scaled
by √2 to restore it.

2.5 DMRS buffer and time average
--------------------------------

The DMRS buffer holds one symbol's pilot estimates and defines the epoch of the
phase tracking (section 5.5). A DMRS symbol l of slot n is averaging when
DMRS_MASK[l - 1] is set (l ≥ 1), the buffer is valid at the symbol's start,
and the buffer was last written by symbol l - 1 of slot n. Every other DMRS
symbol is replacing, so only the second symbol of a double-symbol DMRS is
averaged.

The pilot value that feeds the window, and the use of the buffer, depend on the
symbol as given below.

===========================================  ===========================  =====================
Symbol                                       Pilot value                  Buffer
===========================================  ===========================  =====================
Replacing DMRS                               LS                           written with LS
Averaging DMRS                               rnd(LS + stored, 1)          written with the
                                                                          average
Other symbol, buffer valid at its start      stored pilot                 read
Other symbol, buffer empty at its start      0, every estimate INVALID    not used
===========================================  ===========================  =====================

The valid flag is cleared at the start of every DMRS symbol, by an apply
(section 8.4) and by a ``dsp_clk`` reset, and it is set at the end of an
undamaged DMRS symbol. A damaged DMRS symbol therefore leaves the buffer empty,
and the estimates of the following symbols are invalid until a DMRS symbol ends
undamaged.

2.6 Window, kernel and interpolation
------------------------------------

The estimate for subcarrier k is a weighted sum of the ``NUM_TAPS`` DMRS pilots
w to w + ``NUM_TAPS`` - 1. The window is centred on the subcarrier and held at
the band edges, and the subcarrier's position in the window selects the kernel.
N is ``NUM_TAPS`` in the lines below.

::

    c              = floor((k - δ) / 2)
    w              = clamp(c - (floor(N / 2) - 1), 0, N_P - N)
    POS            = k - (2 w + δ) + 1                      0 .. 2 N
    p_max          = 2 (w + N - 1) + δ                      subcarrier of the last window pilot
    kernel address = {DELAY_CLASS[1:0], POS[5:0]}
    est_I          = sat16(rnd(sum of tap_i × pilot_I[w + i] over i = 0 .. N - 1, 10))
    est_Q          = sat16(rnd(sum of tap_i × pilot_Q[w + i] over i = 0 .. N - 1, 10))

Tap i is bits [12i + 11 : 12i] of the kernel word, and the bits above
12 × ``NUM_TAPS`` are not used. DELAY_CLASS selects one of four delay-spread
classes. The estimate is then rotated by the tracked phase (section 5.6).

The kernel word of a beat comes either from the kernel memory or from one of
the two held kernel words beside its port (section 4.4). Both give the word
that the memory holds at that address, so the estimate never depends on which
of them serves the beat.

=========================
3 Pipeline and latency
=========================

3.1 Latency budget
------------------

The stream passes through one register stage per cycle, with the stages listed
below. Stage numbers are those at 6 taps, the built count.

===========  ======================  ============================================  =======  ========
Stage        Unit                    Content                                       6 taps   10 taps
===========  ======================  ============================================  =======  ========
S1           ``re_input``            port registers                                1        1
S2           ``re_input``,           symbol type, protocol checks, symbol          1        1
             ``dmrs_buffer``,        start, buffer mode, c_init product in
             ``gold_gen``            carry-save form
S3           ``gold_gen``,           c_init, seeding jump, four rounded LS         1        1
             ``pilot_ls``            candidates, DMRS buffer read
S4           ``pilot_ls``            LS estimate, TRS pilots to the correlator,    1        1
                                     symbol start to the tracking loop
S5           ``dmrs_buffer``         time average or buffer read                   1        1
S6 to S16    ``pilot_window``        lookahead, window position, kernel address    11       19
                                     at S16
S17          ``pilot_window``        window register, kernel read data             1        1
S18          ``wiener_interp``       copy at each multiplier group                 1        1
S19, S20     ``wiener_interp``       multiply and sum                              2        2
S21          ``wiener_interp``       round and saturate                            1        1
S22, S23     ``rotator``             complex multiply                              2        2
S24          ``rotator``             round, saturate, output registers             1        1
L                                                                                  24       32
===========  ======================  ============================================  =======  ========

The stages before the lookahead and after it add to 13 cycles, and the
lookahead takes 2 × ``NUM_TAPS`` - 1, so L = 2 × ``NUM_TAPS`` + 12. At 6 taps
L is 24, 8 cycles inside the specification's limit of 32. At 8 taps the
lookahead takes 15 cycles and L is 28, and at 10 taps L reaches 32 exactly. The
sequence seeding is explained in section 6.3. Signal names in the RTL that carry
a stage number (``s17_``, ``s21_``, ``s25_``) keep the numbering of 8 taps. At
6 taps they carry the beat at S16, S17 and S21.

The estimate for subcarrier k cannot be formed before the window's last pilot,
at subcarrier p_max, has passed S5. Inside the band p_max lies about
``NUM_TAPS`` subcarriers above k. At the lower band edge the window is held at
w = 0, so p_max = 2 × ``NUM_TAPS`` - 2 + δ, and the distance is largest at
k = 0 with δ = 1, where it is 2 × ``NUM_TAPS`` - 1. At the upper edge p_max
never passes N_SC - 1. Because a symbol arrives without gaps, a lookahead of
2 × ``NUM_TAPS`` - 1 beats completes the window of every subcarrier.

The rotator's phase path runs alongside the interpolator and adds no latency.
Its stages at 6 taps are listed below.

===========  ==================================================================
Stage        Content
===========  ==================================================================
S16          θ0 and Δs taken from the tracking loop on the symbol's first beat
S17          phase accumulator
S18, S19     table index carried with the beat
S20          quarter-wave sine and cosine tables
S21          quadrant signs, cosine and sine registers
===========  ==================================================================

At 8 taps the same steps take S17, S18, S19 to S23, S24 and S25. The rotator
takes a symbol's θ0 and Δs when the symbol's first beat is at the stage
min(12, 2 × ``NUM_TAPS`` - 1) after S5, which is S16 at 6 taps and S17 at 8
and 10 taps. The tracking loop sees the symbol start at S4 and must present θ0
and Δs within 12 cycles of that start (7 cycles as built) and hold them until
one cycle after the next symbol start at S4. A symbol whose successor starts
less than min(12, 2 × ``NUM_TAPS`` - 1) cycles after it is interrupted within
the window reach of its first beat (section 7.2). All of its estimates are then
invalid, and its phase is not needed.

3.2 Throughput
--------------

The block accepts one beat per cycle and never back-pressures a running stream.
Back-to-back symbols of 1,272 subcarriers therefore give their first estimate
beats 1,272 cycles apart, plus any gap the demapper leaves, against the limit
of 1,300. The spacing is measured between first estimate beats, so L does not
add to it.

3.3 Multiply stages
-------------------

The multiply-and-sum (S19, S20) and the rotator's complex multiply (S22, S23)
are built by ``csa_sum``, one carry-save tree for each output component. The
correlator's product pair (section 5.1) uses the same tree. The
partial products are radix-4 Booth rows. Each multiplier is recoded into digits
from -2 to 2, and each row holds one digit times the multiplicand, inverted for
a negative digit, with its sign bit inverted. One sparse row for each term
carries the +1 of the negated rows, and one constant row folds in the sign
extension of all rows. Full adders reduce three rows to two at each level, as
described in the reference document "Partitioned multiplier, add-reduce
stages", rows left over pass to the next level, and a Kogge-Stone adder closes
the tree. The pipeline register is placed after REG_LEVEL levels, a parameter
of ``csa_sum``. Rows of equal weight from all terms sit next to each other, so
that each group of three is aligned. The trees as built are listed below.

=========================  =====  ================================  ====  ======  =========
Tree                       Terms  Multiplicand × multiplier         Rows  Levels  REG_LEVEL
=========================  =====  ================================  ====  ======  =========
Interpolator, I or Q       6      16-bit pilot × 12-bit tap         43    9       5
Rotator, I or Q            2      16-bit estimate × 16-bit cosine   19    6       3
                                  or sine
Correlator product pair    2      12-bit sample × 13-bit            17    6       3
                                  multiplier
=========================  =====  ================================  ====  ======  =========

At 6 taps the interpolator tree holds 36 Booth rows, 6 negation rows and the
constant row. Its first stage takes the Booth selection and five levels, which
leave 7 rows, and this balances the remaining four levels and the final adder in
the second stage. At 8 taps the tree holds 57 rows over the same nine levels.
The rotator's first stage is kept the lighter one, because its operands travel
from the interpolator.

Every stage of these trees must use at least 60% of the period, which is
533 ps at 889 ps and 500 ps at 833 ps, at SS after routing. REG_LEVEL is chosen so that both stages of each
tree pass that floor. A stage that falls short is merged with its neighbour,
never padded.

3.4 Fanout and copies
---------------------

Every cycle the window (``NUM_TAPS`` pilots of 32 bits) and the kernel word
reach all 2 × ``NUM_TAPS`` multipliers, against the limit of 24 sinks per
estimate-path register. Both are registered once at their source (S17) and
again at each multiplier group (S18), one copy for the I tree and one for the
Q tree, so that each copy feeds one multiplier for each tap. In the Booth rows a
pilot bit then drives two select gates in each of the six rows of its product,
12 in all and 18 for the sign bit. A tap bit drives the recoding of at most two
digits, which for the sign bit of a digit includes the 17 inverting gates of
its row, at most 21 in all. The copies also shorten the wires across the lower
half, and they are kept apart through synthesis. Stream valid and symbol start
travel as one register per stage, never as one net.

3.5 Port timing
---------------

The port budgets follow from the period, the external delays and the setup
uncertainty, as given below.

=================  =========================  ================================================
Path               Budget                     Placement that meets it
=================  =========================  ================================================
RE pins to S1      889 - 310 - 27 = 552 ps    S1 registers at the inner corner, beside the
                   833 - 310 - 27 = 496 ps    RE pins
S24 to pins        889 - 445 - 27 = 417 ps    output registers directly above their pins,
                   833 - 445 - 27 = 361 ps
                                              the budget covering clock insertion,
                                              clock-to-output and wire
APB pins           10 - 4.5 = 5.5 ns          register file beside the APB pins
=================  =========================  ================================================

==========
4 Memories
==========

4.1 Macros
----------

The block holds five single-port kit SRAM macros with one access per cycle each.
They are listed below.

================================  ================  ================  ===================  ==================================
Instance                          Wrapper           Macro             Owner                Use
================================  ================  ================  ===================  ==================================
``u_dmrs_ram0``, ``u_dmrs_ram1``  ``sram_256x64``   fakeram_256x64    ``dmrs_buffer``      one symbol's DMRS pilot estimates
``u_trs_ram0``, ``u_trs_ram1``    ``sram_256x64``   fakeram_256x64    ``trs_correlator``   earlier TRS symbols' LS estimates
``u_kernel_ram``                  ``sram_256x128``  fakeram_256x128   ``wiener_interp``    Wiener kernels
================================  ================  ================  ===================  ==================================

The read data of a macro is undefined after a cycle without chip enable, so
every reader captures the data in the cycle after its read. Address and write
enable are never unknown while chip enable is high, and every write is a full
word. The macros have a typical-only Liberty view, so their arcs carry a 10%
derate, and every figure that rests on them is an estimate.

Each wrapper holds a ``clock_gate`` in front of its macro's clock pin, opened
by chip enable or by the synchronized ``dsp_clk`` reset. A macro therefore
receives a clock edge only in a cycle with an access, because the macro's
views charge clock energy on every edge whether or not it is accessed.

4.2 DMRS buffer
---------------

DMRS pilot m is stored in bank (m >> 1) & 1 at address m >> 2, in the low half
of the word (bits [31:0]) for even m and the high half for odd m. The two banks
hold 2 × 256 × 2 = 1,024 pilots against the largest symbol's 636, whose last
pilot lands at address 158. One bank of 512 places would not hold the symbol,
and interleaving word pairs between the two banks evens their load.

A DMRS pilot arrives every second beat and a word holds two, so a bank takes at
most one read and one write every eight cycles in an averaging symbol and one
read every eight cycles in other symbols. Reads are issued ahead, so that the
stored pilot reaches S5 with its beat.

4.3 TRS store
-------------

Each bank of the TRS store holds one symbol's correlation samples q (section
5.1), two to a word. A symbol of 318 pilots fills 159 of the 256 words, against
512 places a bank. The current TRS symbol is written into the bank that does not
hold the stored symbol, while the stored symbol is read for the frequency
correlation. Each pilot writes its word, the odd pilot of a pair writing both
halves, and a paired symbol reads the stored word of each pilot. A TRS pilot
arrives every fourth beat, so each bank sees at most one access every four
cycles.

4.4 Kernel memory
-----------------

The kernel memory is addressed by {DELAY_CLASS[1:0], POS[5:0]} (section 2.6).
Each of the four classes uses 2 × ``NUM_TAPS`` + 1 of its 64 words, 13 at 6
taps and 21 at 10. The stream needs one word for every accepted beat while the
estimator is enabled, with the address presented at S16 and the data used at
S17. It never reads the memory while disabled.

Inside the band POS alternates between ``NUM_TAPS`` - 1 and ``NUM_TAPS``, so
two words serve almost every beat of a symbol. The interpolator therefore
holds two kernel words in registers beside the memory port, one entry for each
value of bit 0 of the kernel address. The content of an entry is given below.

==============  =======================  ==========================================
Field           Bits at 6 taps           Content
==============  =======================  ==========================================
Valid           1                        the entry holds a word
Tag             7                        kernel address bits [7:1], which with the
                                         entry's own bit 0 give the full address
Word            12 × ``NUM_TAPS`` = 72   the used bits of the kernel word
==============  =======================  ==========================================

A beat is served from the held word when the entry for bit 0 of its kernel
address is valid and its tag equals the address. Chip enable then stays low
in that cycle, and the held word reaches the tap copies at S18 in the same
cycle as read data would. Any other beat reads the memory, and the read data
fills the entry at S17, replacing its previous word. An entry that takes a
fill in the cycle in which a beat presents its address does not serve that
beat, because a served word is taken from the entry one cycle later.

At 6 taps a complete symbol reads the memory 12 times whatever N_SC, at the
positions of both band edges and at the first two positions of the interior.
Every other beat is served from the held words. A symbol cut short, a beat
outside a symbol or a reset can add reads, but never changes an estimate.

Every apply, every kernel access from the register file (write or read) and
every ``dsp_clk`` reset clears both valid bits, so the next read of each
address after any of them comes from the memory. A word written through the
register file is used from the first beat that follows the write, and a new
DELAY_CLASS never meets a word of the old class. The tag also holds the class
bits. The held words are not reset otherwise, and after a scan shift they are
valid only once a ``dsp_clk`` reset has cleared them. Each entry has a clock
gate of its own, which opens only for a fill of that entry or for a clear.

Software loads the kernels through the register file. An access is sent only
when the ``dsp_clk`` side reports that it is disabled, idle and out of reset and
no apply is pending. Otherwise it ends at once with an error, and the bus never
waits on the stream. The access rules are specified in the
Cornwallite-CHEST Interface, section 7.

=========================
5 Tracking and rotation
=========================

The correlator measures the TRS pilots, and the loop filters turn the
measurements into two rates. f is the phase step per symbol (frequency offset),
and g is the change of the timing slope per symbol, in phase per subcarrier
(timing drift). The rotator turns subcarrier k of symbol l by the phase below,
where φ and Δs count from the epoch set by the DMRS buffer.

::

    θ(l, k) = φ(l) + (k - K_DC) Δs(l)

The estimate therefore carries the drift since the buffer's epoch, and the
equalizer's division removes it from the data.

5.1 Correlation
---------------

The correlator works on the LS estimates p[m] of the TRS pilots, reduced to 12
bits. The time correlation accumulates over the symbol the product of each
pilot with its neighbour four subcarriers down. A TRS symbol pairs when, at its
start, a stored TRS symbol is valid with the same slot and a smaller symbol
index. A paired symbol also accumulates the frequency correlation against the
stored symbol, over a span of l - l_stored symbols (1 to 13).

::

    q[m]     = sat12(rnd(p[m], 4))                          on I and Q
    CT       = sum of q[m] × conj(q[m - 1])         over m = 1 .. M - 1
    CF       = sum of q[m] × conj(q_stored[m])      over m = 0 .. M - 1
    a × conj(b):  re = ar br + ai bi,  im = ai br - ar bi   exact

A TRS symbol is never paired with one of an earlier slot, so the first TRS
symbol of a slot only measures its slope.

Each pilot takes four cycles, one for each sum of a product pair: the real and
imaginary parts of its time product and then of its frequency product. The
pilot's two 12-bit samples are the multiplicands, and its partner's samples
(y_re, y_im) the multipliers. The pair is reduced by one ``csa_sum`` tree
(section 3.3) in two register stages, one after level 3 and one after the final
adder. An imaginary part subtracts its second product, so the multiplier is 13
bits wide and -y_im is loaded beside y_im with the operands, which leaves only a
select in front of the tree.

5.2 Angle computation
---------------------

One CORDIC in vectoring mode, built as two register stages, takes the angles
of CT and CF. The two sums are interleaved, each taking one of its 20 iterations
every two cycles, so the angle of CT is ready 42 cycles after the sums and the
angle of CF one cycle later. The angle is computed as follows, with 37-bit
internal registers because x grows by 1.647.

::

    x, y = re, im                 34-bit
    z    = 0
    if x < 0:  x, y, z = -x, -y, 0x800000
    for i = 0 .. 19:
        if y >= 0:  x, y, z = x + rnd(y, i), y - rnd(x, i), z + A[i]
        else:       x, y, z = x - rnd(y, i), y + rnd(x, i), z - A[i]
    angle = z mod 2^24
    A[i]  = round(atan(2^-i) / (2π) × 2^24)

5.3 Loop filters
----------------

At the undamaged end of a TRS symbol the loop takes a_t = angle(CT). If the
symbol paired and the stored symbol is still valid, the loop also takes
a_f = angle(CF) and updates both filters as follows.

::

    R        = RECIP[span]        RECIP[n] = round(65536 / n), n = 1 .. 13
    fm       = rnd(sign24(a_f) × R, 16)
    gm       = rnd(sign24(a_t - a_t_stored) × R, 18)
    f_filter = wrap24(f_filter + rnd(sign25(fm - f_filter), FREQ_SHIFT))
    g_filter = wrap24(g_filter + rnd(sign25(gm - g_filter), TIME_SHIFT))

Such a symbol produces an update, which advances UPDATE_COUNT. At every
undamaged end the symbol, with its slot, symbol index, a_t and bank, becomes
the stored TRS symbol. A damaged TRS symbol marks the stored symbol invalid and
produces no update. An apply (section 8.4) and a ``dsp_clk`` reset also drop the
stored symbol, so the next TRS symbol does not pair.

fm and gm are formed by two multipliers that take R two bits a cycle in
radix-4 Booth digits, with the rounding constant loaded as the start value.

fm is the phase change per symbol. a_t spans four subcarriers, so gm takes two
more bits of shift than fm and is the slope change per subcarrier per symbol. A
static delay gives the same slope in both TRS symbols of a slot, so gm is 0 and
no timing correction follows. The DMRS pilots already carry a static slope, and
only a slope change after the epoch needs correcting.

Between DMRS symbols a timing step is corrected through g only. A step between
the two TRS symbols of a slot changes the slope between them, so the loop reads
it as a drift of the step divided by the span. After the commit Δs follows the
step as a ramp of g per symbol, not at once, and the estimate converges once a
later TRS pair brings g back to zero and a DMRS epoch restarts Δs. A step
between a DMRS symbol and the first TRS symbol of a slot changes both TRS
slopes alike. The loop does not see it, and the next DMRS symbol corrects it.
Both are known properties of the drift-based correction.

5.4 Commit and update deadline
------------------------------

The filter values become the applied f and g at the start of the first symbol
that is the second or later symbol start after the producing symbol's start
and whose first beat is accepted at least 64 cycles after the producing
symbol's last beat. Normally this is symbol l + 2. The rule does not depend on
gap lengths beyond the 64 cycles, so the model matches it exactly. A pending
commit survives idle time and applies and is discarded only by a ``dsp_clk``
reset. Updates commit in the order produced, each with its own filter values at
its own due start, so an update produced while another is pending commits after
it.

The commit reads the filter values one cycle after the symbol start has reached
S4, which is at least 68 cycles after the producing symbol's last beat. The
computation from the last beat to the final filter values takes at most 65
cycles, as budgeted below.

======================================  =============  ==================
Step                                    Cycles         Cycles after the
                                                       last beat
======================================  =============  ==================
Last beat reaches the LS stage (S4)     3              3
Correlation sums handed to the loop     3 + TRS_K0     at most 9
CORDIC angles of CT and CF              43             at most 52
Measures fm and gm                      10             at most 62
Loop filters                            3              at most 65
======================================  =============  ==================

The smallest symbol has 72 beats, so an undamaged symbol l + 1 puts the first
beat of symbol l + 2 at least 73 cycles after the last beat of symbol l. The
64-cycle condition only defers a commit when symbol l + 1 is cut short.

5.5 Epoch and symbol phase
--------------------------

At every symbol start (an accepted beat with subcarrier 0) the loop takes these
steps in order:

1. The pending commit is taken if it is due (f = f_filter, g = g_filter).
2. The symbol distance is found. A = 14 × slot + l, dn = A - A_last, plus
   14 × SLOTS_PER_FRAME if negative, and dn = 0 if A_last is unknown. Then
   A_last = A.
3. A replacing DMRS symbol sets φ = 0 and Δs = 0. An averaging DMRS symbol
   sets φ = rnd(f, 1) and Δs = rnd(g, 1). Every other symbol sets
   φ = wrap24(φ + f × dn) and Δs = wrap24(Δs + g × dn).
4. The start phase is θ0 = wrap24(φ - K_DC × Δs).

Beat k of the symbol is rotated by θ(k) = wrap24(θ0 + k × Δs). The accumulator
loads θ0 on the symbol's first beat and adds Δs on every later beat in one
cycle.

The averaged buffer lies half a symbol before the second DMRS symbol, so that
symbol starts at f/2 and g/2. The correction pivots on the DC subcarrier K_DC,
where a timing change has no effect on the phase. Symbol starts can follow each
other in consecutive cycles when symbols are interrupted, and every one of them
steps φ and Δs, so the loop accepts one symbol start per cycle. f, g, φ and Δs
change only at symbol starts.

5.6 Rotator
-----------

The rotator looks up the sine and cosine of θ in a quarter-wave table of 257
entries and multiplies, as follows.

::

    idx   = ((θ + 2^13) >> 14) mod 1024
    q     = idx[9:8]
    i     = idx[7:0]
    T[j]  = round(16384 × sin(π j / 512)),   j = 0 .. 256
    out_I = sat16(rnd(I × cos - Q × sin, 14))
    out_Q = sat16(rnd(I × sin + Q × cos, 14))

The quadrant selects the table entries as given below.

===  ===============  ===============
q    cos              sin
===  ===============  ===============
0    T[256 - i]       T[i]
1    -T[i]            T[256 - i]
2    -T[256 - i]      -T[i]
3    T[i]             -T[256 - i]
===  ===============  ===============

Rotation by 0 is the identity. The table has 1,024 steps a turn, so the phase
error is at most half a step (0.18 degree).

================================
6 Gold generator
================================

6.1 Initialization
------------------

The pilot sequence is the Gold sequence of TS 38.211 section 5.2.1, seeded at
the start of every symbol. The slot n_s is the TUSER slot field and l the
symbol field. The initial values are given below.

=====  ===================================================================  ======================
Type   c_init                                                               TS 38.211
=====  ===================================================================  ======================
DMRS   (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + N_SCID) mod 2^31       section 7.4.1.1.1,
                                                                            λ = 0
TRS    (2^10 (14 n_s + l + 1)(2 N_ID + 1) + N_ID) mod 2^31                  section 7.4.1.5.2
=====  ===================================================================  ======================

The generator keeps 31-bit windows x1w and x2w of the two sequences, bit i
holding element n + i. Each pilot of the symbol's own comb takes
c0 = x1w[0] xor x2w[0] and c1 = x1w[1] xor x2w[1], and then both windows
advance by two elements. Beats that are not pilots of the symbol's type leave
the windows unchanged.

6.2 Start registers
-------------------

The sequence index of a pilot counts from common resource block 0. For a
carrier whose subcarrier 0 lies in common resource block n, the first pilot of
the band has index m_start = 6n for DMRS and 3n for TRS. Its elements start at
n0 = 1600 + 2 × m_start, which is 1600 + 12n for DMRS and 1600 + 6n for TRS.
Software writes two start registers for each sequence, computed as follows.

::

    p1(x)   = x^31 + x^3 + 1
    p2(x)   = x^31 + x^3 + x^2 + x + 1
    X1      bit i = coefficient of x^0 in x^(n0 + i) mod p1,  i = 0 .. 30
    X2_JUMP = x^n0 mod p2,  bit j = coefficient of x^j

X1 is the window x1w at n0. X2_JUMP turns c_init into the window x2w at n0 as
follows, with R_i the jump polynomial advanced by i steps.

::

    x2w[i]  = parity(R_i and c_init),   i = 0 .. 30
    R_0     = X2_JUMP
    R_(i+1) = R_i × x mod p2     (shift left, and if bit 31 is set, clear it and xor 0xF)

The start values for n = 0 and n = 1 are listed below. The values for n = 0
are the reset values of both register pairs.

=====  ===========  ===========  ============
n      Sequence     X1           X2_JUMP
=====  ===========  ===========  ============
0      both         0x5E485840   0x0099110E
1      DMRS         0x1A45E485   0x1110E0E1
1      TRS          0x11792161   0x26444380
=====  ===========  ===========  ============

6.3 Seeding cycle
-----------------

The seeding is spread over S2 and S3, and the seeding jump lies between S3 and
S4, as listed below. c_init is formed for each beat, and the windows are
seeded from the symbol's first beat.

==========  ======================================================================
Stage       Step
==========  ======================================================================
S2          The nine partial products of (14 n_s + l + 1)(2 N_ID + 1), taken from
            the beat's TUSER and the N_ID of its symbol type, are reduced by two
            carry-save levels to two carry-save pairs.
S3          Two more carry-save levels and a carry-select addition complete the
            product. The identity terms lie below it (bits [16:0] for DMRS,
            [9:0] for TRS), so c_init modulo 2^31 is a concatenation. The
            symbol type's X2_JUMP is registered beside it.
S3 to S4    x2w is formed as the 31 parities of R_i and c_init, with R_1 to R_30
            derived from the registered X2_JUMP by the shift and xor of section
            6.2, and x1w is taken from X1. The windows are loaded as the first
            beat leaves S3, already advanced by two elements when that beat is a
            pilot of the symbol's type.
==========  ======================================================================

The windows hold the sequence for the beat at S3. The first beat of a symbol
takes its bits c0 and c1 from the seed directly, and a pilot at subcarrier 0 is
served without a wait. The LS estimate is formed at S3 as the four rounded and
saturated candidates ±(yI + yQ)/2 and ±(yI - yQ)/2, and the sequence bits only
select among them on the way into S4. The seeding costs the one stage S3 in the
latency budget.

=========================================
7 Protocol errors and flags
=========================================

7.1 Damage events
-----------------

A beat with subcarrier 0 always starts a new symbol. A symbol ends at its beat
with subcarrier N_SC - 1. A beat with any other subcarrier while no symbol is
in progress is outside a symbol, as after a reset or after a symbol has ended.

A symbol in progress becomes damaged at the first of the following events:

* a gap, which is a cycle without an accepted beat while the symbol is in
  progress
* TLAST on a beat whose subcarrier is not N_SC - 1, or no TLAST on subcarrier
  N_SC - 1
* a subcarrier out of place, which is a subcarrier other than the previous one
  plus 1, a slot or symbol field that differs from the symbol's first beat, or
  a subcarrier of N_SC or more
* a symbol field of 14 or more, which damages the symbol from its first beat
* a beat with subcarrier 0 before the symbol has ended, which interrupts it

The cycle of that event is the symbol's damage event. It is the gap cycle, the
cycle of the offending beat, or the cycle of the interrupting beat. A damaged
symbol stays in progress until a beat with subcarrier N_SC - 1 or subcarrier 0
arrives. A symbol that reaches subcarrier N_SC - 1 without a damage event ends
undamaged.

7.2 Flags
---------

Every estimate beat carries the flags below, where t_k is the cycle in which
beat k was accepted, p_max is the last pilot of its window (section 2.6) and l
is the beat's own symbol field, also for a beat outside a symbol or whose field
differs from its symbol's first beat.

=========  ======================================================================
Flag       Set when
=========  ======================================================================
ERROR      the beat is outside a symbol, or its symbol was damaged in or before
           the beat's cycle
INVALID    ERROR is set, or the estimate is built from an empty DMRS buffer, or
           the beat's symbol has its damage event in a cycle t with
           t_k < t ≤ t_k + max(0, p_max - k)
DMRS       DMRS_MASK[l] is set and l < 14
TRS        TRS_MASK[l] is set, DMRS_MASK[l] is clear and l < 14
=========  ======================================================================

The third INVALID condition marks every estimate whose window needs a pilot that
arrives at or after the damage. The estimate data is zero when INVALID is set.

7.3 Effects on state
--------------------

A damaged DMRS symbol leaves the DMRS buffer empty (section 2.5), and a damaged
TRS symbol invalidates the stored TRS symbol without an update (section 5.3).
A damaged symbol still steps φ and Δs at its start and counts as a symbol start
for the commit rule. ERROR_COUNT advances once for each damaged symbol and once
for each run of beats outside a symbol, a run ending when a symbol starts.

=======================
8 Resets and crossings
=======================

8.1 Reset distribution
----------------------

Each reset pin enters its domain through its own ``reset_sync``, two flops with
asynchronous clear and synchronous release, whose output is active high.
``apb_rst_n`` is also synchronized into ``dsp_clk`` to detect power-on. Every
other register uses a synchronous reset from its domain's synchronized reset,
because no ASAP7 scan flop has an asynchronous reset. The only exception is
``s_axis_re_tready``, which is cleared asynchronously by the synchronized
``dsp_clk`` reset. The synchronized reset is ORed into every clock-gate enable
of its domain and the synchronizers are never gated, so a reset reaches every
register while the stream is idle.

8.2 Reset effects
-----------------

A reset of one domain alone leaves the other running. The effect of each reset
is given in the table below. Both resets count as power-on when the two
synchronized resets are active together in one ``dsp_clk`` cycle.

=====================  ===================================================  ==============================
Reset                  Cleared                                              Kept
=====================  ===================================================  ==============================
``dsp_clk`` alone      beats in flight (they produce no estimate), symbol   applied configuration, kernel
                       state, DMRS buffer valid flag, stored TRS symbol,    memory, crossing data
                       f, g, both filters, φ, Δs, pending commit, A_last,   registers, all ``apb_clk``
                       ERROR_COUNT, UPDATE_COUNT, idle counter, held        state
                       kernel words, the ``dsp_clk`` side of every
                       handshake
``apb_clk`` alone      registers to their reset values, interrupt, status   all ``dsp_clk`` state, the
                       copy, pending apply withdrawn                        symbol in flight
Power-on               both of the above, and the applied configuration     kernel memory contents, which
                       to the register reset values (ENABLE = 0)            are undefined at power-on
=====================  ===================================================  ==============================

After a ``dsp_clk`` reset, beats up to the next subcarrier-0 beat are outside
a symbol, and estimates built from the empty buffer are invalid. Valid
estimates resume once a DMRS symbol has ended undamaged. The timing at the
ports is specified in the Cornwallite-CHEST Interface, section 9.

8.3 Crossings
-------------

Every signal that crosses between the clocks is listed below. Nothing else
crosses.

=================  ================  ==========================  ============================================
Crossing           Direction         Kind                        Content
=================  ================  ==========================  ============================================
Apply              apb to dsp        four-phase handshake        staged configuration
Status             dsp to apb        four-phase handshake        ENABLED, IDLE, ERROR_COUNT, UPDATE_COUNT,
                                                                 f, g
Kernel access      both ways         four-phase handshake        write, address and word, and with the
                                                                 acknowledge, accepted or refused and the
                                                                 read word
DSP_RESET          dsp to apb        ``sync_2ff``                synchronized ``dsp_clk`` reset
Resets             pins              ``reset_sync``              ``dsp_rst_n`` into ``dsp_clk``,
                                                                 ``apb_rst_n`` into both clocks
=================  ================  ==========================  ============================================

Every handshake transfer is idempotent, and the data registers of a crossing
are not reset, so either side can be reset in mid-handshake without a lost,
corrupted or duplicated effect. A responder serves a request that is high when
it leaves reset, except on the kernel channel (Cornwallite-CHEST Interface,
section 7). After its own reset a requester keeps its request low and its data
unchanged for at least four cycles of the other clock, and until the
acknowledge is low, before it starts a transfer. Four ``apb_clk`` cycles are 45
``dsp_clk`` cycles at 889 ps and 48.02 at 833 ps. The ``dsp_clk`` side waits 48
cycles after its reset ends and loads its next word at the 49th edge, 40.8 ns
later at 833 ps. Four ``dsp_clk`` cycles are shorter than one ``apb_clk``
cycle, so the ``apb_clk`` side waits 2 cycles. A short reset of one side
therefore cannot raise a request with new data while the other side still
captures the previous transfer.

8.4 Apply
---------

The ``dsp_clk`` side takes the held configuration only when it is idle, which
is when no beat has been accepted in the last 64 cycles. It is idle from the
64th rising edge after the one that accepted the last beat. Once an apply's
request has crossed, the input stage starts a hold at the first edge H that
accepts no beat, from the 64th edge after the one that accepted the last beat
on, and the apply is taken at edge H + 1, when the block is idle. The first
take after a beat is therefore at the edge after the 64th edge without a beat.
A beat accepted at the 64th edge or later restarts the count, so a symbol that
starts there runs whole under the old configuration and the hold waits for the
next gap. A beat accepted at H + 1 is processed under the new configuration.
For an apply that clears ENABLE,
``s_axis_re_tready`` is low at H + 1 and H + 2 and then follows the applied
ENABLE, so no beat meets the take or follows it, and a symbol whose first beat
is offered from H + 1 waits from that beat. For any other apply
``s_axis_re_tready`` follows the new ENABLE from H + 3. A hold whose request an
``apb_clk`` reset has withdrawn by H + 1 ends without a take, and
``s_axis_re_tready`` follows the applied ENABLE again from H + 3. The idle
counter is cleared by a ``dsp_clk`` reset, so the block is not idle until 64
cycles after the reset ends. 64 cycles exceed L, so no beat is in flight when
the configuration changes. By then a loop update in progress has read the
configuration fields it uses, and its filters are final no later than the cycle
in which the new configuration takes effect (section 5.4). Software applies
between slots.

The effect of an apply on the ``dsp_clk`` state is given below. A new
configuration may change N_RB or a comb offset, so the stored pilots no longer
match the carrier and are dropped.

=====================================  ==========================================================
State                                  At an apply
=====================================  ==========================================================
Applied configuration                  replaced by the held configuration, all fields at once
DMRS buffer                            emptied, so estimates are invalid until a DMRS symbol ends
                                       undamaged
Stored TRS symbol                      dropped, so the next TRS symbol does not pair
f, g, both filters, φ, Δs, A_last      kept
Pending commit                         kept, and taken at the first qualifying symbol start
                                       after the apply
ERROR_COUNT, UPDATE_COUNT              kept
Kernel memory                          kept
Held kernel words                      cleared, so the next read of each address comes from the
                                       memory (section 4.4)
=====================================  ==========================================================

==============================
9 Clocking, gating and scan
==============================

9.1 Clocks and modes
--------------------

The clocks and modes are used with the names below in the constraints and the
sign-off configuration.

=============  ==========  ===========================================================
Name           Kind        Value
=============  ==========  ===========================================================
``dsp_clk``    clock       889 or 833 ps in ``func`` by grade, 10 ns in ``shift``
``apb_clk``    clock       10 ns in both modes, asynchronous to ``dsp_clk``
``func``       mode        ``scan_en`` = 0
``shift``      mode        ``scan_en`` = 1, both clocks at 100 MHz
=============  ==========  ===========================================================

The SDC takes the period of ``dsp_clk`` in ``func`` from ``DSP_PERIOD`` (889
or 833, in ps) and stops without it. ``signoff/chest.toml`` judges the
1.125 GHz grade and ``signoff/chest_1g2.toml`` the 1.2 GHz grade, on the same
database, with the entries that both share in ``signoff/chest_common.toml``.
The 833 ps configuration simulates its power workload at 833 ps. The flow
implements 833 ps, so every ``dsp_clk`` path keeps 56 ps more at 889 ps. That
covers the 37 ps of setup at SS that a metal-only change asks of the base
(Metal-Only ECO note, section 5), and the ECO stage's threshold recovery
keeps 5 ps at 833 ps for the difference between its timing and sign-off's.
Hold does not depend on the period, and its repairs aim 15 ps past zero at
both grades for the 12 ps that the same note asks. The neighbours' delays
stay in picoseconds at both grades, and scan shift and ``apb_clk`` keep
100 MHz.

9.2 Clock gating
----------------

Every unit has its own ``clock_gate`` (an ICGx1 cell with SE tied to
``scan_en``), enabled by the unit's pipeline valid or symbol type or by the
domain's synchronized reset. All ``dsp_clk`` registers therefore stop between
bursts. Register groups of the register file are gated by their write selects
and by the ``apb_clk`` reset. Each SRAM macro is gated by its own accesses
(section 4.1), and each held kernel word by its fills and clears (section
4.4).

9.3 Scan
--------

The design has full scan. Plain flops are swapped for SDFH scan flops and
stitched by location after placement, in 8 chains of balanced length that never
mix clocks. ``scan_in`` and ``scan_out`` exist in the RTL with the outputs tied
low and are listed as inserted. No chain ends on the first flop of a
synchronizer. The reset synchronizer flops and ``s_axis_re_tready`` have
asynchronous clears, which no ASAP7 scan flop has, so they stay out of the
chains. In ``shift`` mode SE opens every clock gate, and both reset pins are
held high. The chains are checked by a shift simulation through every chain.

9.4 Threshold voltages
----------------------

SLVT cells stay at or below 32% of all cells. LVT and RVT cells are not
restricted. Cell leakage stays at or below 0.15 mW at TT, without the SRAM
views' fixed 0.645 mW. After routing, the ECO stage swaps cells with setup
slack to a higher threshold, SLVT first, only to a master of the same
footprint so that no wire moves. It keeps 37 ps of setup slack at SS, or
the worst slack before the swaps where that is lower, and the hold slack it
found, and leaves the clock tree's cells as they are. The 37 ps is the
margin that a metal-only change asks for (run M1, Metal-Only ECO note,
section 5). Release 1.1 kept 10 ps, and on run E7 left 583 SLVT cells
(0.9%), with cell leakage at 0.041 mW at TT and 0.344 mW at SS (run B2). On
the 1.2 base the floor was the worst slack before the swaps, 23.2 ps, and
run E12 left 1,034 SLVT cells (1.5%), with cell leakage at 0.046 mW at TT
and 0.368 mW at SS, the spares included (run B3). On the release base of
1.2, with the hold repairs aimed 15 ps past zero, the floor was 17.5 ps and
run E15 left 908 SLVT cells (1.3%), with cell leakage at 0.045 mW at TT and
0.362 mW at SS (run B4).

9.5 Power breakdown
-------------------

Power is measured at TT on the final database with its extracted parasitics
and the activity of a gate-level simulation of the final netlist, at the
``dsp_clk`` period of a speed grade. ``POWER_PERIOD_NS`` (by default the
design file's first clock, 0.889 ns) sets the period of both simulations,
and every power session reads ``constraints/func.sdc`` with ``DSP_PERIOD``
at the same period in ps and stops if ``dsp_clk`` is constrained at another.
The simulation has no delays, so one netlist runs at either period. The
workload run is the testbench's ``workload`` case over the whole run, 22,198
``dsp_clk`` cycles (19,734.9 ns) at 889 ps and 22,413 cycles (18,670.9 ns)
at 833 ps, since the register setup runs on ``apb_clk``. The between-slot
figure is taken in the between-slot bench's idle stretch of 4,000 cycles,
which starts after the slot's last estimate and the event list's register
reads and ends before the bench's closing STATUS read. Its window is counted
in cycles from the stretch's first falling edge of ``dsp_clk``, cycles 0 to
3,736 (``IDLE_FROM_CYCLES``, ``IDLE_WINDOW_CYCLES``), and the bench hands it
to the activity counter when the stretch starts: 19,678.9 to 23,000.2 ns at
889 ps and 18,618.4 to 21,730.5 ns at 833 ps, with the block enabled and
applied. The activity check stops on a window that holds an RE beat, an
estimate or a toggle of ``apb_psel``, that starts before the last estimate
or before the bench set it, or whose length does not match its cycle count
at the run's period. ``make power-breakdown`` and ``make idle-power``
produce both, and ``make power-breakdown idle-power POWER_PERIOD_NS=0.833
POWER_DIR=build/power-833`` gives the 833 ps grade in a folder of its own.
Each figure is given without and with the
stated macro power of 4 mW for each 256x64 SRAM and 6 mW for the 256x128
(22 mW in all). SRAM figures rest on the macros' typical-only views and the
stated power, so they are estimates. SRAM access and clock-edge counts are
simulated.

Releases 1.0 to 1.2 took the between-slot window at fixed times, 19,500 to
23,000 ns (3,937 cycles at 889 ps), which at 833 ps would end after the run.
On the release 1.2 database (E15) the window counted in cycles gives
1.291 mW between slots at 889 ps, as run B4 gave over the fixed window, and
1.328 mW at 833 ps (run B5). The workload run there gives 17.247 mW at
889 ps and 18.205 mW at 833 ps without the stated macro power, and the slot
energy at 15 kHz is 1,606.0 nJ and 1,643.5 nJ.

Release 1.0 (run B1, on the database of run E3) and release 1.1 (run B2, on
the database of run E7) split as below, in mW.

===============================  ========  =============  ========  =============
Group                            1.0       1.0 between    1.1       1.1 between
                                 workload  slots          workload  slots
===============================  ========  =============  ========  =============
SRAM clock pins                  15.150    15.150         0.735     0.000
Clock trees below the gates      3.554     0.003          3.524     0.003
Register clock pins, gated       3.426     0.003          3.439     0.003
Combinational logic              7.818     0.005          7.140     0.004
Register data                    1.018     0.001          1.061     0.001
Clock tree above the gates       0.506     0.506          0.453     0.453
Register clock pins, ungated     0.075     0.075          0.074     0.075
Clock gate cells                 0.021     0.007          0.026     0.010
Leakage                          0.863     0.956          0.686     0.693
Total without stated power       32.432    16.706         17.147    1.241
Total with stated power          54.432    38.706         39.147    23.241
===============================  ========  =============  ========  =============

In release 1.0 every SRAM clock was the ungated ``dsp_clk``, and the views put
1.345 pJ on each clock edge, so each macro drew 3.03 mW whether it was
accessed or not. The DMRS banks were idle on 91.4% of their edges, the TRS
banks on 98.6% and 97.1%, and the kernel memory on 19.7%, and every edge
between slots was idle. The kernel memory was read on every beat, and 17,797
of its 17,810 reads returned a word already read from that address since its
last write.

In release 1.1 each macro is clocked only on its accesses and in reset
(section 4.1), and the held kernel words (section 4.4) serve all but 12 beats
of a symbol. In the workload run the DMRS banks see 1,998 clock edges each,
the TRS banks 408 and 726 and the kernel memory 272, of which 88 or 89 fall
in the run's resets. The threshold recovery of the ECO stage leaves 0.9% of
the cells SLVT, and leakage is 0.686 mW at TT and 0.989 mW at SS, of which the
SRAMs' typical view gives 0.645 mW at both corners.

The unit clock gates open on 80.7% of the cycles of the workload run, which
is the stream's occupancy. The window line gate opens on 40.5%, the TRS
correlator's on 12.0%, the tracking loop's on 4.5%, the interpolator's access
gate on 0.4% and each held kernel word's on 0.9%. Almost no data switching
falls on cycles in which a unit's stage registers hold no beat. Between
slots only the clock tree above the unit gates and the 49 registers on the
ungated ``dsp_clk`` still switch.

The energy of one slot is the workload run's energy and the between-slot
power for the rest of the slot, as below (estimates).

=======  ======  ==============  ============  =================  ================
Release  Slot    Energy without  Mean power    Energy with        Mean power with
                 stated (nJ)     without (mW)  stated (nJ)        stated (mW)
=======  ======  ==============  ============  =================  ================
1.0      15 kHz  17,016          17.02         39,016             39.02
1.0      30 kHz  8,663           17.33         19,663             39.33
1.1      15 kHz  1,555           1.55          23,555             23.55
1.1      30 kHz  934             1.87          11,934             23.87
=======  ======  ==============  ============  =================  ================

=========================================
10 Floorplan, power grid and clock tree
=========================================

10.1 Outline
------------

The die is an L. With a bounding box of W × H, the upper-right quarter
[W/2, W] × [H/2, H] is the notch for the FFT engine's buffer SRAMs and is not
part of the die. The core is the L with every edge moved in by a margin m of
1.08 µm (four rows). W and H were found for a utilization of 54% of the core,
counting cells and macros, with every flop at the size of its scan flop. Since
RTL freeze they are fixed values of the floorplan script (W = 180.576 µm,
H = 174.960 µm), so that a new netlist moves neither the die nor the macros,
pins and region guide that follow from it. The derivation below is kept as the
record of how they were found.

The kernel SRAM is 84 µm tall, 84.24 µm on the 0.27 µm row grid, and must fit
in one half of the height with its halo, so H is at least 173 µm. H was taken
as the larger of 173 µm and the side of a square bounding box, and W followed
from the area, as given below. H was rounded up so that each half holds whole
rows, and W so that W/2 holds whole 0.054 µm sites.

::

    A       = (A_cells + A_macros) / 0.54
    A_core  = (W - 2m)(H/2 - 2m) + (W/2 - 2m) H/2
    H       = max(173 µm, sqrt(4 A / 3))
    W       = (A + 2m (H/2 - 2m) + m H) / (3 H/4 - 2m)      so that A_core = A

The macro areas are listed below.

=================  =====  ===============  ==============
Macro              Count  Size (µm)        Area (µm²)
=================  =====  ===============  ==============
fakeram_256x64     4      16.72 × 42.00    2,808.96
fakeram_256x128    1      16.72 × 84.00    1,404.48
Total              5                       4,213.44
=================  =====  ===============  ==============

With the planned 50,000 cells at about 0.13 µm² each (6,500 µm²), and without
the margin, the L area is 19,840 µm². A square L would then be 163 µm high, too
low for the kernel SRAM, and H = 173 µm gives W = 153 µm. The synthesized block
is larger (section 1), so the square bounding box sets H, at 174.8 µm before
rounding, above the 173 µm floor.

The floorplan script reports the utilization of the L core for the netlist that
it places and stops when it exceeds 58%. The clock tree and the repairs added
1.9 points in run E2 (54.0% at the floorplan, 55.9% routed), and the global
placer's target density is 62%, so a netlist above 58% would leave the placer
too little room to spread around the SRAM pin edges. An 8-tap netlist kept from
the placement runs (76,333 cells, 59.9% of the fixed core) is refused.

RTL freeze is declared at commit 97e90aa, the last change to ``rtl/``: the
routed run F2, its ECO runs E1 and E2 and the sign-off runs S4 to S7 called
for no RTL change, and S7 signed off E2. The outline is fixed there, as
given below. A later RTL change carries its reason from a report, a review
finding or a failing test, and CI checks line and branch coverage on every
submission.

.. list-table:: Outline at RTL freeze (commit 97e90aa, runs F2 and E2)
   :header-rows: 1

   * - Quantity
     - Value
   * - ``NUM_TAPS``
     - 6
   * - Cells
     - 64,738 synthesized, including the 5 macros
   * - Cell area (µm²)
     - 8,164, with the flops at scan size
   * - W (µm)
     - 180.576
   * - H (µm)
     - 174.960
   * - Area of the L, 3/4 W H (µm²)
     - 23,695.2
   * - Core area of the L (µm²)
     - 22,932
   * - Die area of the bounding box, W H (µm²)
     - 31,593.6
   * - Utilization of the core at the floorplan
     - 54.0%

10.2 Placement
--------------

Each group is placed as given below. The floorplan script finds every object by
query.

===========================================  ===================================================
Group                                        Place
===========================================  ===================================================
RE pins, input stage, Gold generator, LS     at the inner corner (W/2, H/2)
DMRS SRAMs                                   lower-right quarter, side by side, hanging from
                                             the notch's horizontal edge just east of the RE
                                             pins
Kernel SRAM                                  flush with the right edge of the lower-right
                                             quarter
Interpolator                                 lower half, window at the top near the DMRS
                                             SRAMs, multiplier array below, sums feeding the
                                             rotator
Rotator and output registers                 bottom band around x = W/2, above the estimate
                                             pins
TRS SRAMs, correlator and loop               upper-left quarter, SRAMs side by side hanging
                                             from its top edge
Register file and crossings                  upper-left quarter, beside the APB pins
===========================================  ===================================================

In the plan the interpolator and rotator hold about 34,000 of the 50,000
cells, so every unit that does not feed them is placed in the upper-left
quarter. With three macros in the lower half and two in the upper-left quarter,
that estimate gives 55% in the lower half and 53% in the upper-left quarter. At
RTL freeze the window, interpolator and rotator hold 34,250 of the 64,743
cells, and the correlator, loop and register file 22,364. The floorplan script gives the
correlator, loop, register file and APB reset synchronizers a region guide
over the whole upper-left quarter, with the TRS SRAMs, and the flow removes it
after global placement. The input stage, Gold generator and LS are not
guided: the placer draws them to the RE pins at the inner corner. At run F1
they had a band of their own at the bottom of that quarter, which was placed
at 56.5% against 36.7% in the lower half; at run F2, without the band, the
two parts read 41.7% and 46.1% after placement and 43.8% and 49.1% after the
clock tree. The floorplan check fails when the two differ by more than 10
points.

The DMRS SRAMs and the kernel SRAM are placed in orientation R0, with their
pins on their west side: the DMRS SRAMs face the inner corner and the kernel
SRAM faces the interpolator. A routing channel of 5.4 µm is left between the
DMRS SRAMs for the pins of the eastern one. The second TRS SRAM sits flush
with the notch's vertical edge in R0, and the first is mirrored (MY), 16.2 µm
to its west, so that both pin edges face one channel where the correlator
reads both. At run F1 both TRS SRAMs faced west, the correlator's product
pair was placed on both sides of the first one, and its nets ran round it.
Macros sit flush with a die edge, so that no short rows lie beside them, and
keep a halo of about five buffer widths at their pins for hold repair.

10.3 Pins
---------

The pins are placed by interface as given below.

=================================  =====  ======================  ==========================================
Interface                          Pins   Edge                    Position
=================================  =====  ======================  ==========================================
RE input (``s_axis_re_*``)         55     both notch edges        within about 40 µm of the inner corner
Estimates (``m_axis_est_*``)       58     bottom                  around x = W/2, beneath the rotator
APB and ``irq``                    82     left                    0.35 H to 0.75 H
Clocks and resets                  4      left                    ``dsp_clk`` near 0.42 H
Scan                               17     left                    0.35 H to 0.75 H
=================================  =====  ======================  ==========================================

The left edge takes 103 pins in 0.4 H, about 70 µm at the fixed H of
174.96 µm, which is 0.68 µm a pin.

10.4 Power grid
---------------

Standard cells take their supply from M1 rails along the rows, doubled on M2
for the vias up to M5. Straps on M5 and M6 join the rails to a mesh on M8 and
M9, which carries only power, and the M5 straps that cross a macro join its M4
supply bars. M6 and M8 run in the same direction, and pdngen does not stack
vias from M6 to M9 through the M8 straps (PDN-0179), so straps on M7 join M6 to
M8. The M7 straps lie under the M9 straps, so that M7 keeps its signal tracks
elsewhere. The grid follows the L outline and leaves the notch empty.
The block's supply pins are on M9, and signals route on M1 to M7. The grid as
built is listed below, where the pitch is that of one VDD and VSS pair.

=====  ============  ===========  ============  ===========  ================================
Layer  Use           Width (µm)   Spacing (µm)  Pitch (µm)   Place
=====  ============  ===========  ============  ===========  ================================
M1     rails         0.018                      0.54         on the row edges
M2     rails         0.018                      0.54         over the M1 rails
M5     straps        0.12         0.072         5.4          across the rows
M6     straps        0.288        0.096         5.4          along the rows
M7     straps        0.544        2.656         10.8         under the M9 straps
M8     mesh          1.6          1.6           10.8         along the rows
M9     mesh, pins    1.6          1.6           10.8         across the rows
=====  ============  ===========  ============  ===========  ================================

pdngen places the cuts from M6 up closer than the rule deck allows, so the
grid sets their pitch to 0.078 µm for V6 and V7 and to 0.114 µm for V8. Each
macro keeps a 1.08 µm halo in the grid.

Static IR drop must stay within 3% of the supply on each rail. The block is one
level, so the whole budget is its own, from the M9 pins to the cell rails. The
analysis takes 4 mW for each 256x64 SRAM and 6 mW for the 256x128, 22 mW in
all, of which 14 mW lies in the lower-right quarter. Cell power is taken from
the activity of the sustained workload run, and the block's M9 pins are the
supply points. With straps above M6 at a pitch of 21.6 µm, no VSS strap
above M6 crossed the second TRS SRAM, and the drop read 2.40% on VDD and
3.41% on VSS there (run S3). At 10.8 µm every SRAM lies under straps of both
nets, and the drop reads 0.80% on VDD and 0.87% on VSS (run S4). Both figures
rest on the SRAMs' stated power, not on a model of their own.

10.5 Clock tree
---------------

The area centre of the L lies at (5W/12, 5H/12), as the mean of the lower half,
centred at (W/2, H/4), and the upper-left quarter, centred at (W/4, 3H/4),
weighted two to one. ``dsp_clk`` enters on the left edge near 0.42 H and runs
as a straight trunk to that point before the tree, 75.2 µm at the frozen
outline, through two BUFx12 at most 40 µm apart, placed before the tree is
built. The tree builder starts at the trunk's end with every register, clock
gate and SRAM that the port drove. Clock wires are estimated on M5 until the
clock nets are routed.
Each SRAM's clock gate and a BUFx12 that drives the macro's clock pin are
placed at that pin. The gates' clock pins join the register tree after it is
built, each through a second BUFx12 beside the gate, at the tree net whose
timed arrival at the macro pin comes nearest the registers' mean, so that the
typical-only macro views do not steer the balance of the register tree.
Other clock gates are placed at the centre of their registers. ``apb_clk`` drives only the register file and the ``apb_clk`` side
of the crossings in the upper-left quarter. Skew and insertion delay are
measured after the tree is built and recorded with the results.

The tree builder balances the ungated registers against the gated branches
with a chain of delay buffers, which left a register on a port path 54 ps
after the registers' mean arrival in run S4, against the sign-off window of
5% of the period (44.45 ps). After the tree is built, the flow takes chain
buffers out while that brings the registers behind them nearer the mean,
less a routing shift of 12.5% of the chain's delay (run C5), and hangs
registers found on inner tree buffers on leaves. The mean of a group can
hide an early gating domain behind a later one: on the placement of
release 1.2 the trim took three buffers out ahead of the Gold generator's
clock gate, its 190 registers arrived 41.6 ps before the registers' mean
once routed, and the clock skew rose to 70.7 ps (run E13). A chain buffer
therefore also stays where taking it out would leave any gating domain
behind it more than 10 ps before the others' mean, after the routing
shift. On the same placement, with the flow's estimate after the tree, the
Gold generator's registers then arrive 1.4 ps after the mean against
46.2 ps before it, and the spread of all ``dsp_clk`` register arrivals
falls from 87.7 to 58.2 ps (trial run T1, ``scripts/clock_domains.tcl``
at SS). The stage prints each gating domain's mean arrival after these
steps.

Once routed, that gain was lost to a shift that the trim does not model
(run E15 against E13, ``scripts/clock_domains.tcl`` at SS on extracted
parasitics). The Gold generator's registers came to the mean (-0.1 ps
against -41.6 ps), but the estimate after the tree misjudges a domain by
its depth: against the mean, the domains 13 and 14 cells deep came 1.5 to
21 ps later once routed than on T1's estimate, and those 9 to 11 cells deep
4.5 to 21 ps earlier. The
rotator's registers, 10 cells deep behind a gate that no chain feeds, now
arrive 34.9 ps before the mean (-10.5 ps on E13), so the spread of all
``dsp_clk`` register arrivals stays at 74.0 ps (74.5 ps on E13), the
sign-off clock skew at 69.4 ps (70.7 ps), and the port-register skew,
set by the rotator's output registers, rose to 36.2 ps against the limit
of 44.45 ps (27.3 ps).

Since release 1.3 the ECO stage therefore balances the gating domains on the
routed database (``flow/clock_balance.tcl``, in every round but the last).
It measures each domain's mean register arrival on the extracted parasitics
at SS and FF. Where the registers' mean lies below release 1.2's (406.5 ps
at SS and 236.0 ps at FF, run E15) by more than 2 ps, a buffer chain goes
into the common trunk, above the point where any two registers' clock
paths part, so that common path pessimism removal cancels its derate. A
domain whose mean then lies more than 4 ps from 1.2's mean has its gate
hung up to two levels higher on the tree, with up to two buffers beside
it. Every delay is measured on the routed tree and on probe cells before
any edit. The round's legalisation, scratch routing and extraction then
take the edited nets, and the last round repairs what the balance moved.
On release 1.2's routed database a first version of the step, without the
trunk chain and with a tolerance of 6 ps, took the spread of all
``dsp_clk`` register arrivals at SS from 73.5 to 30.3 ps and the
port-register skew from 37.7 to 11.3 ps (run C7). On the 1.3 base (run
E19, after its second round) the trunk chain added 16 ps, the mean lies
3.8 ps below 1.2's at SS and 3.4 ps below at FF, and the spread of
41.5 ps is set inside one gate's own tree: the first branches below the
``u_dmrs_buffer`` gate arrive 30 ps apart. The step does not shorten or
balance the gates' own trees, which set the tree's depth of 9 to 14 cells
(run A2).

The tree builder hangs every register on the nearest leaf of its gate's
tree, however far that leaf lies. Each held kernel word has 72 word
registers beside the kernel memory's read data and eight tag registers
about 60 µm away beside the address logic, and in release 1.1 the tags hung
on two leaves of the word group and saw 57.0 ps of clock slew at TT against
the limit of 60 ps (run S17). After the tree is built, the flow therefore
gathers the registers that lie more than 40 µm from their leaf buffer into
groups by gating domain and gives each group a BUFx12 at its centre. The
buffer is driven by the net that drove the old leaf buffer, so that its
registers keep their depth in the tree. On release 1.1's placed database
this added four buffers, for the tags of both held words, ten access
registers of the interpolator and one register of the kernel crossing, and
after the ECO stage the worst clock slew at TT was 31.3 ps, the clock skew
54.3 ps and the port-register skew 21.3 ps (run C6).

11 Spare cells and metal revision
==================================

Once the block is handed off, a late functional or timing fix is made in
metal alone, so that only the metal masks are redone. The block therefore
carries clusters of spare cells, fixed in place, whose inputs are tied low
and whose outputs are open, and the metal revision field of the REVISION
register is read from tie cells that a metal change can swap. The metal-only
ECO stage that uses them is described in its own note for the block owner.

11.1 Metal revision ties
------------------------

Each of the four bits of the metal revision is driven by one of two tie
cells, a TIEHIx1 and a TIELOx1, which the wrapper ``metal_revision`` holds
side by side. In the base release the tie-low cell drives the bit's read gate
and the tie-high cell's output is open, so the field reads 0. A bit is moved
to 1 by reconnecting the read gate's input to the other cell, which changes
metal only.

The floorplan stage would not keep both cells if they were the tie cells
that its tie-fanout repair handles, the LVT TIELOx1 and TIEHIx1 here. The
repair gives each load a new tie cell beside it and removes the old one, and
a tie cell without a load goes with it. In run P13, the 1.2 synthesis with
the revision ties changed to LVT, none of the eight cells was left after the
stage. Both cells of every bit are therefore marked ``dont_touch`` in the hook
that runs before that stage, and the hook fails when a bit lacks either
cell. In run P14, the same netlist with the mark, all eight cells were kept
and each tie-low cell still drove its read gate. The wrapper's RVT ties are
not of the repair's kind, and in run P15 they were kept without the mark as
well, but the mark keeps them whatever the stage's settings. In run P11 all
eight cells were present after the stage, each tie-low cell still drove its
read gate, and the repair placed 60 new tie cells for the rest of the design.

After global placement each pair is placed by script on the free sites
nearest its read gate, tie-high to the west, and fixed. The check
``scripts/check_revision_ties.py`` finds both cells of every bit in a
database, fixed, ``dont_touch`` and abutting in one row, with exactly one of
them driving the read gate, and prints the metal revision that they give. It
failed, as it must, on a copy of run P11's placed database from which the
tie-high cell of bit 2 had been removed.

Note that ``global_connect`` skips ``dont_touch`` cells, and odb refuses to
join a pin of one or to take a pin off a ``dont_touch`` net. The placement
script therefore lifts the mark while it joins the supplies of the ties and
spares, and sets it again. A metal-only ECO that moves a pin of a tie, a
spare or a spare's tie net has to do the same.

11.2 Composition
----------------

A fix after hand-off is small: a missing inversion, a changed condition of
two or three signals, a wrong bit of an adder, a path that needs a stronger
driver, or a missing register stage. The mix of release 1.1's final netlist
(run E9, 67,784 cells without fill and taps) shows which gates such logic is
built from here. The main groups are given below.

==========================  =======  =======  =====================================
Cells of release 1.1        Count    Share    Spare kind that rebuilds them
==========================  =======  =======  =====================================
INV                         10,717   15.8%    inverter
XOR2, XNOR2                 8,050    11.9%    XOR, with an inverter for XNOR
NAND2, NOR2, AND2, OR2      14,716   21.7%    NAND and NOR, with an inverter
AOI21, OAI21, AO21, OA21    15,533   22.9%    AOI and OAI, with an inverter
SDFH                        6,280    9.3%     flip-flop
BUF                         5,678    8.4%     buffer
ICG                         39       0.1%     none
==========================  =======  =======  =====================================

Every cluster holds the cells below, each kind for the fixes named beside
it. One cluster can build a two-to-one multiplexer (an inverter, a NAND2 and
an OAI21) or a half adder (an XOR2, a NAND2 and an inverter) on its own.

========  ====================  =====  =================================================
Kind      Master                Count  Use
========  ====================  =====  =================================================
inv       INVx2_ASAP7_75t_R     2      inversion, and XNOR, AND and OR with the others
nand2     NAND2x2_ASAP7_75t_R   2      any two-input function, multiplexers
nor2      NOR2x2_ASAP7_75t_R    2      any two-input function
aoi21     AOI21x1_ASAP7_75t_R   1      a condition of three signals, a multiplexer
oai21     OAI21x1_ASAP7_75t_R   1      a condition of three signals
xor2      XOR2x2_ASAP7_75t_R    2      a datapath bit of the adders and multipliers
buf       BUFx4_ASAP7_75t_R     1      a timing fix on a long or heavily loaded net
dff       DFFHQNx1_ASAP7_75t_R  2      a new register or a replaced one
tie_low   TIELOx1_ASAP7_75t_R   1      holds every free input of the cluster low
========  ====================  =====  =================================================

The logic gates are of drive 2 where the kit has one, so that a spare can
drive the wire to its load (section 11.4). AOI21 and OAI21 exist only up to
drive 1 among the cells that the flow may use. The flip-flop is a plain
DFFHQNx1 without scan. A used spare flip-flop takes the gated clock net of the
register that it replaces or joins, in that register's domain and unit, since
``equiv`` proves each unit's clock gate as an enable. No spare clock gate is
placed, because every unit already has a gated net near its registers and a
new gate would add a branch that the tree was not balanced for.

11.3 Threshold flavour
----------------------

Spares draw leakage for the life of the part and are used only for the odd
fix, so they are RVT. The cluster's leakage in its tied state, with every
input low, is given below from the kit's Liberty views, for one cluster and
for the 84 clusters of run P11.

===========  ===========  ============  ==============  ==============
Flavour      TT cluster   TT block      SS cluster      SS block
===========  ===========  ============  ==============  ==============
RVT          2.25 nW      0.19 µW       25.8 nW         2.17 µW
LVT          21.1 nW      1.77 µW       182.6 nW        15.3 µW
SLVT         212.0 nW     17.8 µW       1,171.5 nW      98.4 µW
===========  ===========  ============  ==============  ==============

RVT spares add 0.0002 mW to the cell leakage at TT, against the target of
0.15 mW, where SLVT spares would add 0.018 mW, an eighth of it. The cost of
RVT is speed. A used spare keeps its flavour, since a swap would change a base
layer, so a fix through it has the delay of an RVT cell at SS.

11.4 Reach
----------

Every register lies within a reach d of a spare of each kind, measured as
the Manhattan distance between cell centres, which is the shortest length
that a routed wire can have. d follows from the delay that the wire from a
used spare to its load may add at SS, which is held to 10 ps, about 1% of the
period, so that a fix costs about one gate delay and not more.

The wire is taken on M2 and M3, with the mean of the kit's values for the two
layers, r = 0.0413 kΩ/µm and c = 0.169 fF/µm. A drive-2 spare has an output
resistance R of about 3.3 kΩ, the slope of its rising delay between 5.76 fF
and 11.52 fF in the SS view (3.21 ps/fF for INVx2, 3.22 for NAND2x2, 3.19 for
NOR2x2, 3.31 for XOR2x2). The load C is a cell input of about 1 fF. The delay
that the wire adds is then

::

    t(d) = R c d + r c d² / 2 + r C d
         = 0.558 d + 0.00349 d² + 0.041 d      (ps, with d in µm)

    t(15 µm) = 8.37 + 0.79 + 0.62 = 9.8 ps

so d is 15 µm (``SPARE_REACH`` in the flow's settings). The drive-1 AOI21 and
OAI21 (6.4 ps/fF) and the flip-flop's QN output (7.3 ps/fF) add about 18 ps
and 20 ps over the same wire, which a fix through them has to allow for.

11.5 Placement
--------------

The spares are placed by ``flow/spare_cells.tcl`` after global placement and
the scan stitch, when the registers' places are known. Every cluster is four
rows of abutting cells, 1.94 µm wide and 1.08 µm high, so that it also fits
between the halos of the two DMRS SRAMs. The script finds the rows, tap
cells, macros, pin sides and ports by query and places the clusters in the
order below, each on the free sites nearest its target, fixed.

1. One cluster at the pin edge of each SRAM, outside the 5.4 µm that is left
   there for hold buffers, or at an end of the edge where another macro lies
   beyond that room (the eastern DMRS SRAM's pins face the channel between
   the DMRS SRAMs, so its cluster stands at the channel's lower end). The TRS
   SRAMs' pins face one channel and share one cluster.
2. One cluster inside the core at every run of pins on a die edge, a run
   being at most 2 d long. The RE pins over the DMRS SRAMs have no rows
   beneath, so their clusters go to the free sites nearest the run.
3. A lattice of clusters over the core, whose diamonds of Manhattan radius
   11.5 µm tile the plane. The radius is the reach less 1 µm for
   legalisation, less half the cluster's width and height, and less 1 µm by
   which a cluster may stand off its point, round a tap cell for one. Points
   that reach no register are skipped. The lattice is laid at eight phases
   along x, and the phase that needs the fewest clusters in all is kept,
   since the tap columns stand about as far apart as the lattice's points.
4. A cluster wherever registers are still out of reach, at the register that
   reaches the most of them.

No cluster lies in the notch or in a macro's halo, which hold no rows, or
within 2.16 µm of the line from the ``dsp_clk`` pin to the centre of the L's
area (section 10.5), along which the trunk is built. The SRAMs' pin rooms
are used only by clusters of step 4, for registers that no other place
reaches, such as those in the channel between the DMRS SRAMs. Clusters are
placed 1 µm inside the reach, since legalisation still moves the registers.
They are numbered from the bottom row up and from left to right, and the
cells are named ``spare_c<NN>_<kind>_<index>``, with the tie cell
``spare_c<NN>_tie_low_0`` and its net ``spare_c<NN>_tie_net``.

11.6 Protection from the flow
-----------------------------

Every spare, every tie cell and every spare's tie net is ``dont_touch`` and
fixed, so that no repair, resize, buffer removal or threshold swap reaches
them. The threshold recovery after the clock tree and the ECO stage's power
recovery skip spares by name as well. Spares are created after the scan
stitch, so no chain takes one.

The tree builder stops on a ``dont_touch`` flop whose clock pin it has to
reconnect (ODB-0370). A spare flop's clock pin is tied low and lies on no
clock net, so the builder never reaches it. Run P16 built the tree of a
placed database whose 174 spare flops were all ``dont_touch`` without an
error (release 1.1's netlist with stand-in revision ties), and every spare
kept its master, place, orientation and connections, so the flops are
``dont_touch`` like the other spares.

The check of the constraints after detailed placement fails on any
unclocked register and any unconstrained endpoint. The spare flops' tied
clock and data pins are taken out of its lists by name, and no other pin
is. The check still failed when the clock pin of one register of the design
was tied low in a copy of run P11's placed database.

11.7 Scan
---------

Spare flops are plain flops outside the chains. The floorplan and scan check
lists them and the seven flops with an asynchronous clear or set (section
9.3) as outside the chains and fails on any other flop that no chain holds.
Their coverage cost is the number of flops left unscanned, 175 of 6,455 in
run P11 (2.7%), of which 168 are spares. While a spare flop is unused its
inputs are constant, and no fault of the design's logic goes untested
because of it. A used spare flop is a register that the chains do not
reach, so the faults of its input cone are seen only where its output meets
a scanned register.

11.8 Reports
------------

``scripts/spare_report.py`` reads a database and writes the list of spares
for the block owner, with each cell's cluster, kind, function, master, place,
orientation and state (free or used). It prints the count of each kind in
every cluster and, for every register, the distance to the nearest free spare
of each kind, with their median, 90th and 99th percentiles and maximum, and it
fails when a register lies beyond the reach, when a free spare is not held by
its own cluster's tie cell, or when a spare lies in the notch, a macro's halo
or the trunk's band. The reach is a property of the base, so once a
metal-only ECO has used spares the reach of those left is printed and not
judged. The script failed, as it must, on a copy of run P11's placed
database from which the four clusters round one point had been removed (up to
207 registers beyond the reach) and one spare input had been left open. The
list is committed as ``doc/spare_cells.csv``, whose first line names the
database that it was written from.

11.9 Results
------------

Run P11 took the 1.2 synthesis through placement, the clock tree and global
routing with the spares, and run P12 took the same synthesis through the
same stages with the same scripts, without them. Detailed routing was not run
in either. Their figures are given below.

=====================================================  ==============  ==============
Figure                                                 P12             P11
=====================================================  ==============  ==============
Spare cells                                            none            1,176 in 84 clusters
Standard cells after global routing                    67,401          68,441
Utilization of the core after placement                54.2%           54.9%
Utilization of the core after global routing           56.0%           56.7%
Densities of the two parts after global routing        44.5%, 48.7%    45.3%, 49.5%
SLVT share after global routing                        28.8%           28.9%
``dsp_clk`` setup slack at SS after global routing     +1.5 ps         +1.3 ps
Hold slack at FF after global routing                  +9.6 ps         +10.0 ps
Global routing overflow                                0               0
Global routing wire length                             391,939 µm      394,004 µm
Flops outside the chains                               7               175
=====================================================  ==============  ==============

The spares are 1.72% of the cells and take 0.7 points of utilization. Setup
slack moved by 0.2 ps and the wire length by 0.5%. In run P11 every spare
kept its master, place, orientation, status and connections from placement
through the clock tree and global routing, the four revision pairs passed
their check after global routing, and every register lay within 12.80 µm of
a free spare of each kind. Over the kinds, the 99th percentile was at most
11.53 µm and the median at most 7.26 µm.
