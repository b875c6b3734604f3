###########################
Cornwallite-CHEST Interface
###########################

=======
1 Ports
=======

The ports of ``chest`` are listed below. Ports on a clock are sampled and
driven at its rising edge. A reset value holds while the logic behind the port
is in reset, and the port names are fixed for integration and sign-off.

======================  ===  =====  ===========  ==============================================  =======
Name                    Dir  Width  Clock        Description                                     Reset
======================  ===  =====  ===========  ==============================================  =======
``dsp_clk``             in   1                   stream clock, 889 ps (10 ns in shift mode)
``apb_clk``             in   1                   register clock, 10 ns, asynchronous to
                                                 ``dsp_clk``
``dsp_rst_n``           in   1                   reset of the ``dsp_clk`` logic, active low,
                                                 asserted asynchronously
``apb_rst_n``           in   1                   reset of the ``apb_clk`` logic, active low,
                                                 asserted asynchronously
``s_axis_re_tvalid``    in   1      ``dsp_clk``  resource element valid
``s_axis_re_tready``    out  1      ``dsp_clk``  ready, a register (section 2)                   0
``s_axis_re_tdata``     in   32     ``dsp_clk``  Q in [31:16], I in [15:0], two's complement
``s_axis_re_tuser``     in   20     ``dsp_clk``  slot in [19:15], symbol in [14:11],
                                                 subcarrier in [10:0]
``s_axis_re_tlast``     in   1      ``dsp_clk``  last beat of a symbol
``m_axis_est_tvalid``   out  1      ``dsp_clk``  estimate valid                                  0
``m_axis_est_tdata``    out  32     ``dsp_clk``  estimate, Q in [31:16], I in [15:0]             0
``m_axis_est_tuser``    out  24     ``dsp_clk``  echoed TUSER and flags (section 3)              0
``m_axis_est_tlast``    out  1      ``dsp_clk``  echoed TLAST                                    0
``apb_psel``            in   1      ``apb_clk``  APB select
``apb_penable``         in   1      ``apb_clk``  APB enable
``apb_pwrite``          in   1      ``apb_clk``  APB write
``apb_paddr``           in   12     ``apb_clk``  byte address, bits [1:0] ignored
``apb_pwdata``          in   32     ``apb_clk``  write data
``apb_prdata``          out  32     ``apb_clk``  read data (section 5)                           0
``apb_pready``          out  1      ``apb_clk``  ready (section 5)                               0
``apb_pslverr``         out  1      ``apb_clk``  error response (section 5)                      0
``irq``                 out  1      ``apb_clk``  interrupt, level, registered (section 8)        0
``scan_en``             in   1      both         shift mode, opens every clock gate
``scan_in``             in   8      both         scan chain inputs, joined by the flow
``scan_out``            out  8      both         scan chain outputs, tied low before
                                                 insertion
======================  ===  =====  ===========  ==============================================  =======

``chest`` has one parameter, ``NUM_TAPS`` (6 to 10, 6 by default), which sets
the latency L = 2 × ``NUM_TAPS`` + 12, 24 cycles at 6 taps (Cornwallite-CHEST
Specification, section 3).

``dsp_clk`` may be stopped between bursts and ``apb_clk`` at any time, outside a
reset of either domain, since the wait after a reset assumes that the other
clock runs (Cornwallite-CHEST Specification, section 8.3). The other domain runs
on, and a crossing in progress completes when the clock returns. A KERNEL_CMD
write sent to the ``dsp_clk`` side waits with ``apb_pready`` low while
``dsp_clk`` is stopped, so software keeps ``dsp_clk`` running for kernel
accesses.

===================
2 Resource elements
===================

A beat is accepted at a rising edge of ``dsp_clk`` at which both
``s_axis_re_tvalid`` and ``s_axis_re_tready`` are high. The demapper delivers
each symbol as one gap-free burst in subcarrier order with TLAST on the last
beat. The block checks this order but never stalls on it, and every departure
from it is a protocol error (Cornwallite-CHEST Specification, section 7).

``s_axis_re_tready`` is a register. It is high whenever the applied ENABLE is 1
and the ``dsp_clk`` logic is out of reset, except at the two edges after an
apply that clears ENABLE starts its hold (below), so the block never
back-pressures a running stream. It is low in every other cycle, with the
following timing around a ``dsp_clk`` reset:

* It falls within the cycle in which ``dsp_rst_n`` falls, so no beat is
  accepted at the first rising edge at which ``dsp_rst_n`` is low.
* It stays low while ``dsp_rst_n`` is low.
* With ``dsp_rst_n`` low at rising edge E and high at E + 1, it is low at
  E + 1, E + 2 and E + 3 and high from E + 4, when ENABLE is 1. The first beat
  after a reset can be accepted at E + 4.

An apply that changes ENABLE is taken only while the stream is idle (section
6), so ``s_axis_re_tready`` never changes inside a symbol because of it. For
an apply that clears ENABLE the ``dsp_clk`` side starts a hold at an edge H
that accepts no beat, the 64th after the last accepted beat or a later one,
and takes the apply at H + 1, and
``s_axis_re_tready`` is low at H + 1 and H + 2 and stays low after them, so a
symbol is either accepted whole or refused from its first beat. If an
``apb_clk`` reset has withdrawn the request by H + 1, the apply is not taken,
and ``s_axis_re_tready`` is high again from H + 3, outside a symbol
(Cornwallite-CHEST Specification, section 8.4).

===========
3 Estimates
===========

Every beat accepted while the ``dsp_clk`` logic is out of reset produces exactly
one estimate beat. A beat accepted at rising edge E appears on the output after
edge E + L - 1 and is taken by the equalizer at edge E + L. L is the same for
every beat and every symbol type and is read from the ID register. The output
has no TREADY, so the equalizer takes every beat. In a cycle without a beat,
``m_axis_est_tvalid``, ``m_axis_est_tdata``, ``m_axis_est_tuser`` and
``m_axis_est_tlast`` are all zero.

The fields of ``m_axis_est_tuser`` are given below. The flags are set by the
rules of the Cornwallite-CHEST Specification, section 7.2.

========  =========  ==================================================
Bits      Field      Content
========  =========  ==================================================
[19:0]    TUSER      the input beat's TUSER
[20]      INVALID    the estimate is not usable
[21]      ERROR      the beat lies in or after a protocol error
[22]      DMRS       the beat's symbol field marks a DMRS symbol
[23]      TRS        the beat's symbol field marks a TRS symbol
========  =========  ==================================================

``m_axis_est_tdata`` is zero when INVALID is set, while ``m_axis_est_tuser``
and ``m_axis_est_tlast`` still echo the input beat.

==============
4 Register map
==============

4.1 Map
-------

The registers are 32 bits wide at the byte addresses below. Bits not listed in
a register's table read as 0 and ignore writes. Configuration registers are
staged, and the staged values take effect at the next apply (section 6).

================  ==================  ======  ==============================================
Address           Name                Access  Content
================  ==================  ======  ==============================================
0x000             ID                  RO      tap count, latency, identifier
0x004             CTRL                RW      enable (staged)
0x008             APPLY               W1, RO  apply request and pending flag
0x00C             CARRIER             RW      carrier size, pilot offsets, slots (staged)
0x010             SYMBOLS             RW      DMRS and TRS symbol masks (staged)
0x014             DMRS_ID             RW      DMRS scrambling identity (staged)
0x018             TRS_ID              RW      TRS scrambling identity (staged)
0x01C             TRACKING            RW      loop gains, delay class, DC subcarrier (staged)
0x020             DMRS_X1             RW      DMRS x1 start window (staged)
0x024             DMRS_X2_JUMP        RW      DMRS x2 jump polynomial (staged)
0x028             TRS_X1              RW      TRS x1 start window (staged)
0x02C             TRS_X2_JUMP         RW      TRS x2 jump polynomial (staged)
0x040             STATUS              RO      state of both sides
0x044             IRQ_STATUS          W1C     interrupt events
0x048             IRQ_ENABLE          RW      interrupt enables
0x04C             FREQ_STEP           RO      applied frequency step f
0x050             TIME_DRIFT          RO      applied timing drift g
0x054             REVISION            RO      release and metal revision
0x060             KERNEL_CMD          RW      kernel access command
0x070 to 0x07C    KERNEL_DATA0 to     RW      kernel word
                  KERNEL_DATA3
================  ==================  ======  ==============================================

4.2 ID (0x000)
--------------

The ID register describes the built block.

=========  ========  ======  ========================  ====================================
Bits       Field     Access  Reset                     Description
=========  ========  ======  ========================  ====================================
[7:0]      TAPS      RO      ``NUM_TAPS``              interpolator tap count
[15:8]     LATENCY   RO      2 × ``NUM_TAPS`` + 12     latency L in ``dsp_clk`` cycles
[31:16]    IDENT     RO      0xC4E5                    block identifier
=========  ========  ======  ========================  ====================================

At 6 taps, the default, the register reads 0xC4E51806.

4.3 CTRL (0x004)
----------------

CTRL holds the staged enable.

=========  ========  ======  ======  ============================================
Bits       Field     Access  Reset   Description
=========  ========  ======  ======  ============================================
[0]        ENABLE    RW      0       the estimator accepts and estimates beats
=========  ========  ======  ======  ============================================

4.4 APPLY (0x008)
-----------------

APPLY starts an apply and shows whether one is pending.

=========  ==============  ======  ======  ============================================
Bits       Field           Access  Reset   Description
=========  ==============  ======  ======  ============================================
[0]        APPLY_PENDING   W1, RO  0       writing 1 starts an apply, writing 0 has no
                                           effect, reading gives APPLY_PENDING
=========  ==============  ======  ======  ============================================

4.5 CARRIER (0x00C)
-------------------

CARRIER sets the carrier size, the pilot comb offsets and the frame length.

=========  =================  ======  ======  ===================================================
Bits       Field              Access  Reset   Description
=========  =================  ======  ======  ===================================================
[6:0]      N_RB               RW      106     resource blocks, 6 to 106, N_SC = 12 × N_RB
[8]        DMRS_OFFSET        RW      0       DMRS comb offset δ
[13:12]    TRS_K0             RW      0       TRS comb offset K0
[21:16]    SLOTS_PER_FRAME    RW      10      slots per frame, 1 to 32
=========  =================  ======  ======  ===================================================

A write with N_RB outside 6 to 106 or SLOTS_PER_FRAME outside 1 to 32 ends with
PSLVERR and changes nothing.

4.6 SYMBOLS (0x010)
-------------------

SYMBOLS marks the DMRS and TRS symbols of a slot, bit l for symbol l.

=========  ==========  ======  =======  ==============================================
Bits       Field       Access  Reset    Description
=========  ==========  ======  =======  ==============================================
[13:0]     DMRS_MASK   RW      0x0004   DMRS symbols
[29:16]    TRS_MASK    RW      0x0110   TRS symbols, a DMRS symbol taking precedence
=========  ==========  ======  =======  ==============================================

4.7 DMRS_ID (0x014)
-------------------

DMRS_ID holds the DMRS scrambling inputs of c_init.

=========  ========  ======  ======  ==============================================
Bits       Field     Access  Reset   Description
=========  ========  ======  ======  ==============================================
[15:0]     N_ID      RW      0       scrambling identity
[16]       N_SCID    RW      0       scrambling selector
=========  ========  ======  ======  ==============================================

4.8 TRS_ID (0x018)
------------------

TRS_ID holds the TRS scrambling identity of c_init.

=========  ========  ======  ======  ==============================================
Bits       Field     Access  Reset   Description
=========  ========  ======  ======  ==============================================
[9:0]      N_ID      RW      0       scrambling identity
=========  ========  ======  ======  ==============================================

4.9 TRACKING (0x01C)
--------------------

TRACKING sets the loop gains, the kernel class and the rotation pivot.

=========  ============  ======  ======  =====================================================
Bits       Field         Access  Reset   Description
=========  ============  ======  ======  =====================================================
[2:0]      FREQ_SHIFT    RW      2       frequency loop gain, 2^-FREQ_SHIFT
[6:4]      TIME_SHIFT    RW      2       timing loop gain, 2^-TIME_SHIFT
[9:8]      DELAY_CLASS   RW      0       delay-spread class, upper kernel address bits
[26:16]    K_DC          RW      636     DC subcarrier, pivot of the timing correction
=========  ============  ======  ======  =====================================================

4.10 Sequence start registers (0x020 to 0x02C)
----------------------------------------------

DMRS_X1, DMRS_X2_JUMP, TRS_X1 and TRS_X2_JUMP hold the start of each pilot
sequence, computed as given in the Cornwallite-CHEST Specification, section
6.2. Each has the single field below.

=============  =========  ======  ============  ==================================
Register       Bits       Access  Reset         Description
=============  =========  ======  ============  ==================================
DMRS_X1        [30:0]     RW      0x5E485840    DMRS x1 window at the band start
DMRS_X2_JUMP   [30:0]     RW      0x0099110E    DMRS x2 jump polynomial
TRS_X1         [30:0]     RW      0x5E485840    TRS x1 window at the band start
TRS_X2_JUMP    [30:0]     RW      0x0099110E    TRS x2 jump polynomial
=============  =========  ======  ============  ==================================

4.11 STATUS (0x040)
-------------------

STATUS shows the state of both sides. The fields marked copy come from the last
status word sent by the ``dsp_clk`` side, and the others are live on
``apb_clk``.

=========  ===============  ======  ======  ==============================================================
Bits       Field            Access  Reset   Description
=========  ===============  ======  ======  ==============================================================
[0]        ENABLED          RO      0       copy, applied ENABLE
[1]        IDLE             RO      0       copy, the ``dsp_clk`` side is idle (Cornwallite-CHEST
                                            Specification, section 8.4)
[2]        DSP_RESET        RO      live    the ``dsp_clk`` reset, through a two-flop synchronizer
[3]        APPLY_PENDING    RO      0       an apply is pending (section 6)
[4]        KERNEL_BUSY      RO      live    a kernel access occupies the kernel channel (section 7)
[15:8]     ERROR_COUNT      RO      0       copy, protocol errors counted as in the Specification,
                                            section 7.3, wrapping
[23:16]    UPDATE_COUNT     RO      0       copy, loop updates produced (Specification, section
                                            5.3), wrapping
=========  ===============  ======  ======  ==============================================================

The ``dsp_clk`` side sends a new status word as soon as the previous transfer
has completed. It counts an error within 3 ``dsp_clk`` cycles of its damage
event or outside beat and an update one cycle after its filters are final
(Cornwallite-CHEST Specification, section 5.4), and a count change reaches the
copy fields within 13 ``apb_clk`` cycles while both clocks run and no reset
intervenes. The copy fields, FREQ_STEP and TIME_DRIFT read 0 after an
``apb_clk`` reset until the first word has arrived, and they keep the last
word's values during a ``dsp_clk`` reset. A ``dsp_clk`` reset shorter than two
``apb_clk`` cycles may not show in DSP_RESET. ERROR_COUNT and UPDATE_COUNT are
cleared by a ``dsp_clk`` reset.

4.12 IRQ_STATUS (0x044)
-----------------------

IRQ_STATUS records interrupt events until software clears them by writing 1.

=========  =================  ======  ======  ==============================================================
Bits       Field              Access  Reset   Description
=========  =================  ======  ======  ==============================================================
[0]        PROTOCOL_ERROR     W1C     0       ERROR_COUNT changed (section 8)
[1]        LOOP_UPDATE        W1C     0       UPDATE_COUNT changed (section 8)
[2]        APPLY_DONE         W1C     0       an apply completed (section 8)
=========  =================  ======  ======  ==============================================================

4.13 IRQ_ENABLE (0x048)
-----------------------

IRQ_ENABLE selects the events that raise ``irq``.

=========  ==========  ======  ======  ==================================================
Bits       Field       Access  Reset   Description
=========  ==========  ======  ======  ==================================================
[2:0]      ENABLE      RW      0       one enable for each bit of IRQ_STATUS
=========  ==========  ======  ======  ==================================================

4.14 FREQ_STEP (0x04C)
----------------------

FREQ_STEP reads the applied frequency step from the last status word.

=========  ========  ======  ======  ==========================================================
Bits       Field     Access  Reset   Description
=========  ========  ======  ======  ==========================================================
[31:0]     F         RO      0       f, 24-bit two's complement in 2^-24 turn, sign-extended
=========  ========  ======  ======  ==========================================================

4.15 TIME_DRIFT (0x050)
-----------------------

TIME_DRIFT reads the applied timing drift from the last status word.

=========  ========  ======  ======  ==========================================================
Bits       Field     Access  Reset   Description
=========  ========  ======  ======  ==========================================================
[31:0]     G         RO      0       g, 24-bit two's complement in 2^-24 turn, sign-extended
=========  ========  ======  ======  ==========================================================

4.16 REVISION (0x054)
---------------------

REVISION identifies the layers of the built block. RELEASE gives the release
whose layers were all made new, and METAL counts the metal-only revisions made
on the base layers of that release.

=========  ========  ======  ======  ==========================================================
Bits       Field     Access  Reset   Description
=========  ========  ======  ======  ==========================================================
[3:0]      METAL     RO      0       metal revision, 0 on the base layers
[15:8]     RELEASE   RO      0x13    all-layer release, major in [15:12] and minor in [11:8]
=========  ========  ======  ======  ==========================================================

Release 1.3 on its base layers reads 0x00001300. Each METAL bit is driven by a
tie cell, so its value is set by the metal layers alone and holds through
every reset. A metal-only revision changes METAL and leaves RELEASE as it is.

4.17 KERNEL_CMD (0x060)
-----------------------

A write to KERNEL_CMD starts a kernel memory access (section 7).

=========  ========  ======  ======  ==========================================================
Bits       Field     Access  Reset   Description
=========  ========  ======  ======  ==========================================================
[7:0]      ADDR      RW      0       kernel word address, {DELAY_CLASS, POS}
[31]       WRITE     RW      0       1 writes KERNEL_DATA to the word, 0 reads the word
=========  ========  ======  ======  ==========================================================

KERNEL_CMD takes the value of each write to it, whatever the outcome of the
access and including a write that ends with PSLVERR at once. A read returns the
last value written.

4.18 KERNEL_DATA0 to KERNEL_DATA3 (0x070 to 0x07C)
--------------------------------------------------

KERNEL_DATA0 to KERNEL_DATA3 hold the 128-bit kernel word, KERNEL_DATAj at
0x070 + 4j holding word bits [32j + 31 : 32j].

=========  ========  ======  ======  ==========================================================
Bits       Field     Access  Reset   Description
=========  ========  ======  ======  ==========================================================
[31:0]     DATA      RW      0       kernel word bits, loaded by an accepted read
=========  ========  ======  ======  ==========================================================

Writes to KERNEL_DATA are accepted at any time and affect only accesses started
after them.

==================
5 Register access
==================

Each transfer is decoded in its setup phase, and its response (``apb_pready``,
``apb_pslverr`` and ``apb_prdata``) is registered at the end of that phase.
Every access therefore completes in its first access cycle without a wait
state, except a KERNEL_CMD write that is sent to the ``dsp_clk`` side (section
7). The following accesses end with ``apb_pslverr``:

* any access to an unmapped address, which reads 0
* a write to a read-only register (ID, STATUS, FREQ_STEP, TIME_DRIFT or
  REVISION)
* a write to 0x004 to 0x02C or to APPLY while APPLY_PENDING is 1
* a CARRIER write with N_RB or SLOTS_PER_FRAME out of range (section 4.5)
* a KERNEL_CMD write that is refused (section 7)

None of them changes a register, except that KERNEL_CMD takes the value of
each write to it (section 4.17). A read of a staged register returns the
staged value, not the applied one.

The response outputs have the values below in every ``apb_clk`` cycle, where
the last row takes precedence over the others. A completing cycle is one in
which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are high, and a wait
state is an access cycle in which ``apb_pready`` is low.

==========================  ==============  ================================  ========================
Cycle                       ``apb_pready``  ``apb_pslverr``                   ``apb_prdata``
==========================  ==============  ================================  ========================
Idle, or setup phase        1               response of the last completed    0
                                            transfer
Completing cycle            1               1 when the access ends with       read data of a read that
                                            PSLVERR, 0 otherwise              ends with OKAY, 0
                                                                              otherwise
Wait state of a KERNEL_CMD  0               0 until the answer returns, then  0
write (section 7)                           1 if the access is refused or
                                            withdrawn
From an ``apb_clk`` reset   0               0                                 0
until the first transfer
after it is decoded
==========================  ==============  ================================  ========================

``apb_pslverr`` therefore stays high after an access that ends with PSLVERR,
through the idle cycles and the setup phase that follow, until the next
transfer is decoded. ``apb_pready`` and ``apb_pslverr`` change only at an
``apb_clk`` reset, at the end of a setup phase and in wait states, where they can
rise but never fall. A ``dsp_clk`` reset between transfers therefore leaves them
as they are.

The timing around an ``apb_clk`` reset is as follows, where A is the first
rising edge of ``apb_clk`` at which ``apb_rst_n`` is high again.

* The response outputs are reset at the first rising edge of ``apb_clk`` that
  sees the synchronized reset, which is the first edge after ``apb_rst_n``
  falls.
* The synchronized reset ends after edge A + 1. A transfer is decoded at A + 2
  at the earliest and completes at A + 3.
* A transfer that meets an ``apb_clk`` reset waits with ``apb_pready`` low and
  is decoded in the first cycle after the reset, as if it had just started, so
  a write acts on the reset registers. A KERNEL_CMD write then ends with
  PSLVERR, because no status word has arrived (section 4.11).

=========
6 Apply
=========

A write of 1 to APPLY copies the staged registers 0x004 to 0x02C into the held
data of the apply crossing and sets APPLY_PENDING. The ``dsp_clk`` side takes
the whole configuration at once, in a cycle in which it is idle (STATUS.IDLE)
and out of reset. APPLY_PENDING clears and APPLY_DONE is set when its
acknowledge has returned to the ``apb_clk`` side.

Software applies between slots and keeps the stream idle from the APPLY write
until APPLY_PENDING reads 0. If beats arrive meanwhile, the apply is taken in
the first gap of 64 cycles after the request has crossed, and which gap that is
depends on the crossing. Every beat is
processed whole under either the old or the new configuration.

An apply empties the DMRS buffer and drops the stored TRS symbol, because the
new configuration may change N_RB or a comb offset. Estimates are therefore
invalid until a DMRS symbol ends undamaged, and the next TRS symbol does not
pair. The loop state, a pending loop update and the counts are kept
(Cornwallite-CHEST Specification, section 8.4).

==========================
7 Kernel memory access
==========================

A kernel word is written by loading KERNEL_DATA0 to KERNEL_DATA3 and then
writing KERNEL_CMD with WRITE = 1 and the address. It is read by writing
KERNEL_CMD with WRITE = 0, after which an accepted access has loaded the word
into KERNEL_DATA0 to KERNEL_DATA3.

On a KERNEL_CMD write the ``apb_clk`` side first checks the last status word
and the live bits. It ends the access at once with PSLVERR unless ENABLED is 0,
IDLE is 1, DSP_RESET is 0, APPLY_PENDING is 0 and KERNEL_BUSY is 0. A pending
apply refuses the access because the apply may enable the estimator before any
status word shows it. Otherwise the ``apb_clk`` side sends the request (write,
address and word) and holds ``apb_pready`` low.

The ``dsp_clk`` side checks the request on arrival. It performs the access and
answers accepted when it is disabled, idle, and has seen the request low since
its own reset ended. It answers refused otherwise. An accepted access ends with
OKAY, and a refused one with PSLVERR. The access ends only when the answer has
returned and the handshake is back at rest, which takes about 8 wait cycles.
KERNEL_BUSY is therefore 0 after each completed access. If DSP_RESET rises
while the access waits for its answer, the access ends with PSLVERR and the
request is withdrawn.

An accepted read loads the word into KERNEL_DATA0 to KERNEL_DATA3. A read that
is refused or withdrawn leaves KERNEL_DATA unchanged, and KERNEL_CMD takes the
written value in all cases (section 4.17).

The stream never reads the kernel memory while the estimator is disabled, so an
accepted access never meets a stream read.

=============
8 Interrupts
=============

An IRQ_STATUS bit is set by its event and cleared by writing 1 to it. An event
in the cycle of a clearing write leaves the bit set. PROTOCOL_ERROR and
LOOP_UPDATE are set when a status word arrives whose count differs from the
previous word's, and the first word after an ``apb_clk`` reset sets neither.
A count can advance more than once between two words, which sets the bit once.
A ``dsp_clk`` reset clears both counts, and the first word after it sets the
bit of each count that was not 0 before the reset. That bit is set once,
whatever further ``dsp_clk`` resets cut or follow the words that carry it, and
only a reset that finds a count not 0 sets it again.
APPLY_DONE is set when an apply completes. ``irq`` is the OR of IRQ_STATUS and
IRQ_ENABLE bit by bit, registered, so it follows them one ``apb_clk`` cycle
later.

=====================
9 Resets at the ports
=====================

9.1 dsp_clk reset alone
-----------------------

The stream side reacts to a ``dsp_clk`` reset as follows. Let R be the first
rising edge at which ``dsp_rst_n`` is low.

* A beat accepted at edge E is delivered when E + L ≤ R. Every later beat in
  flight is lost and produces no estimate.
* After edge R the outputs are zero until the first beat accepted after the
  reset reaches them.
* ``s_axis_re_tready`` follows the timing of section 2.
* Beats up to the next subcarrier-0 beat carry ERROR. Estimates built from the
  empty DMRS buffer carry INVALID until a DMRS symbol ends undamaged.
* The applied configuration and the kernel memory are kept, and the
  ``apb_clk`` side keeps running. DSP_RESET reads 1 during the reset
  (section 4.11).
* ERROR_COUNT and UPDATE_COUNT restart from 0. The copy fields of STATUS keep
  the last word until a word from after the reset arrives, and that word sets
  an interrupt bit for each count that was not 0 (section 8).

9.2 apb_clk reset alone
-----------------------

An ``apb_clk`` reset returns every register to its reset value, clears
``irq`` and withdraws a pending apply. A transfer in progress waits and is
decoded after the reset (section 5). The stream is not disturbed, including a
symbol in flight. The copy fields of STATUS read 0 until the first status word
after the reset, and that word sets no interrupt.

9.3 Power-on
------------

When the two resets overlap, so that the ``dsp_clk`` logic sees both in reset
in one cycle, the applied configuration also returns to the register reset
values. ENABLE is then 0, and ``s_axis_re_tready`` stays low after the reset
until an apply enables the estimator.

=================================
10 Requests that meet
=================================

10.1 Kernel memory
------------------

The outcome of a kernel access in each state of the stream is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Access while the estimator is enabled or not idle
     - PSLVERR in the first access cycle. The memory and KERNEL_DATA are
       unchanged, and KERNEL_CMD takes the written value.
   * - Access while disabled, idle and out of reset, with no apply pending
     - OKAY after the round trip of about 8 wait cycles. A write changes the
       word, and a read loads KERNEL_DATA.
   * - Access while DSP_RESET is 1
     - PSLVERR in the first access cycle.
   * - Access while APPLY_PENDING is 1
     - PSLVERR in the first access cycle, whatever the apply sets.
   * - Access just after an apply that sets ENABLE
     - PSLVERR. If the status word still shows the estimator disabled, the
       request is sent, and the ``dsp_clk`` side, which has taken the apply,
       refuses it.
   * - Access just after an apply that clears ENABLE
     - PSLVERR in the first access cycle while STATUS.ENABLED reads 1. OKAY
       after the round trip once a status word shows the estimator disabled
       and idle.
   * - Access in the first 64 ``dsp_clk`` cycles after a ``dsp_clk`` reset
     - PSLVERR, at once or after the round trip, because the ``dsp_clk`` side
       is not yet idle.
   * - ``dsp_clk`` reset while an access waits
     - PSLVERR and the request is withdrawn, unless the answer has already
       returned, in which case the access ends with that answer. A withdrawn
       write may or may not have reached the memory, and a withdrawn read
       leaves KERNEL_DATA unchanged.
   * - ``apb_clk`` reset while an access waits
     - The transfer waits through the reset and is decoded again after it
       (section 5). It then ends with PSLVERR, because no status word has
       arrived. The registers return to their reset values, except KERNEL_CMD,
       which takes the written value again. A write may or may not have reached
       the memory.
   * - KERNEL_CMD write while KERNEL_BUSY is 1
     - PSLVERR in the first access cycle. KERNEL_BUSY is 0 after each
       completed access and can read 1 only for a few cycles after an
       ``apb_clk`` reset that met an access.
   * - Access sent to the ``dsp_clk`` side while ``dsp_clk`` is stopped
     - Waits with ``apb_pready`` low until ``dsp_clk`` returns, and then ends
       as in the rows above. Software therefore keeps ``dsp_clk`` running for
       kernel accesses.

10.2 Configuration and apply
----------------------------

The outcome of configuration traffic against a pending apply is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to 0x004 to 0x02C while APPLY_PENDING is 1
     - PSLVERR. The staged register keeps its value, and the apply carries the
       values staged at the APPLY write.
   * - Write of 1 to APPLY while APPLY_PENDING is 1
     - PSLVERR. The pending apply is not repeated.
   * - Read of any register while APPLY_PENDING is 1
     - Completes normally.
   * - Write to IRQ_STATUS, IRQ_ENABLE or KERNEL_DATA while APPLY_PENDING
       is 1
     - Completes normally.
   * - KERNEL_CMD write while APPLY_PENDING is 1
     - PSLVERR in the first access cycle (section 10.1). KERNEL_CMD takes the
       written value.
   * - Apply while the stream is running
     - Taken in the first gap of 64 cycles after the request has crossed
       (section 6).
   * - Apply while a loop update waits for its commit
     - The apply is taken when the stream is idle, and the update commits at
       the first qualifying symbol start after it.
   * - Apply after a DMRS or TRS symbol
     - The DMRS buffer is emptied and the stored TRS symbol dropped. Estimates
       carry INVALID until a DMRS symbol ends undamaged, and the next TRS
       symbol does not pair, even in the same slot.

10.3 Resets in mid-handshake
----------------------------

The outcome of each reset during each crossing transfer is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``apb_clk`` reset while an apply is pending
     - The apply is withdrawn. The order is free, so the ``dsp_clk`` side has
       either taken it before seeing the request fall or never takes it.
       STATUS.ENABLED shows the result once a status word arrives.
   * - ``dsp_clk`` reset while an apply is pending
     - The request stays high, and the ``dsp_clk`` side takes the apply once it
       is idle after the reset. An apply taken before the reset may be taken
       again, which applies the same configuration and again empties the DMRS
       buffer and drops the stored TRS symbol.
   * - ``dsp_clk`` reset during a status transfer
     - The ``dsp_clk`` side holds its request low and its word unchanged for 48
       cycles and until the acknowledge is low. The ``apb_clk`` side keeps the
       last complete word and never takes a mixed or repeated one.
   * - ``apb_clk`` reset during a status transfer
     - The copy fields read 0 until the next word, which sets no interrupt.
       The ``apb_clk`` side serves a request that is high when it leaves
       reset.
   * - ``apb_clk`` reset during an APB transfer
     - The transfer waits with ``apb_pready`` low and is decoded in the first
       cycle after the reset, as if it had just started (section 5). A write
       of 1 to APPLY then starts a new apply, and a KERNEL_CMD write ends with
       PSLVERR.
   * - ``dsp_clk`` reset during a kernel access
     - As in section 10.1.
   * - ``apb_clk`` reset during a kernel access
     - As in section 10.1.
   * - Both resets together
     - Power-on (section 9.3).

10.4 Errors inside a symbol
---------------------------

The outcome of protocol errors at the ports is given below. The flags and the
damage event follow the Cornwallite-CHEST Specification, section 7.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Gap, TLAST or subcarrier out of place inside a symbol
     - Every later beat of the symbol carries ERROR, and earlier beats whose
       window reaches the damage carry INVALID. Every beat still leaves at
       latency L. ERROR_COUNT advances by one.
   * - Several errors in one symbol
     - Only the first is a damage event, and ERROR_COUNT advances once.
   * - Subcarrier-0 beat inside a symbol
     - The old symbol is damaged in that cycle, and the new symbol starts
       normally.
   * - Beats outside a symbol
     - Each carries ERROR, and each run of them advances ERROR_COUNT once.
   * - Damaged DMRS symbol
     - The DMRS buffer is empty, and the estimates of later symbols carry
       INVALID until a DMRS symbol ends undamaged.
   * - Damaged TRS symbol
     - No loop update. The stored TRS symbol is dropped, so the next TRS symbol
       of the slot does not pair.

10.5 Tracking
-------------

The outcome of TRS symbols and loop updates is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two TRS symbols in a slot
     - The first measures its slope and is stored. The second pairs with it,
       produces an update and advances UPDATE_COUNT, and the update is applied
       by the commit rule, normally from the symbol two after it.
   * - Three or more TRS symbols in a slot
     - Each later one pairs with the one before it.
   * - TRS symbols in different slots
     - They never pair. The first TRS symbol of a slot produces no update.
   * - Update pending across an apply
     - Kept and committed at the first qualifying symbol start after the
       apply, even when the apply disables and a later one enables the
       estimator. New loop gains act from the next filter step.
   * - Update pending at a ``dsp_clk`` reset
     - Discarded.
   * - Timing step between the two TRS symbols of a slot
     - Measured as a drift. The correction follows the step as a ramp of g per
       symbol from the commit on, until the estimate converges
       (Cornwallite-CHEST Specification, section 5.3).
   * - Timing step between a DMRS symbol and the first TRS symbol of a slot
     - Not measured, because both TRS slopes agree. The next DMRS symbol
       corrects it.
