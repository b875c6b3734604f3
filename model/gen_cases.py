#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py
# Testbench case generator from the reference model
# ==============================================================================

import argparse
import dataclasses
import math
import pathlib
import sys
import time

import numpy

import chest_model as model
import kernels

OP_WRITE       = 1
OP_WRITE_ERROR = 2
OP_READ        = 3
OP_READ_ERROR  = 4
OP_POLL        = 5
OP_APB_RESET   = 6
OP_WAIT        = 7
OP_IRQ         = 8
OP_END         = 15

FULL_MASK      = 0xFFFFFFFF
STATUS_ENABLED = 0x01
STATUS_IDLE    = 0x02
STATUS_RESET   = 0x04
STATUS_KERNEL  = 0x10
STATUS_LOCAL   = 0x1F
IRQ_PROTOCOL   = 0x1
IRQ_LOOP       = 0x2
IRQ_APPLY      = 0x4
IRQ_ALL        = 0x7
KERNEL_WRITE   = 1 << 31
KERNEL_WORDS   = 4

SYMBOL_SECONDS   = 1e-3 / 14
SAMPLE_SECONDS   = 1.0 / (2048 * 15e3)
SUBCARRIER_HZ    = 15e3
DSP_PER_APB      = 10.0 / 0.889
POLL_APB_CYCLES  = 150
OP_APB_CYCLES    = 4
EVENT_MARGIN     = 100

# Depth of the testbench's stimulus and expectation memories, whose last used
# entry is the end line
BENCH_DEPTH = 40000

# Loop state that an event reads must hold this many lines before the event,
# for the status crossing, and after it, for the APB reads
SETTLE_BEFORE = 250
SETTLE_AFTER  = 500

# irq follows IRQ_STATUS and IRQ_ENABLE one apb_clk cycle later, and the bench
# samples it at the last rising edge
IRQ_SETTLE = 3

# Kernel words at positions above 2 * NUM_TAPS, which no window reads
KERNEL_FIRST  = 0x25
KERNEL_SECOND = 0x5A
KERNEL_THIRD  = 0xBF
KERNEL_FOURTH = 0xE2

# Each dsp_clk reset starts while a kernel request crosses, found with the
# bench; the long one outlasts the bench's PREADY limit of 1000 apb_clk cycles
KERNEL_LIST_LINES  = 3000
KERNEL_RECOVERY    = 30
ABORT_RESET_DELAY  = 28
ABORT_RESET_LINES  = 12000
REFUSE_RESET_DELAY = 8
REFUSE_RESET_LINES = 2

# dsp_clk resets of kernel_rewrite's second part. ERROR_RESETS gives, for each
# beat outside a symbol, the idle lines before it, the lines from it to the
# reset and the reset's length. UPDATE_RESETS gives the lines from the last
# beat of a TRS pair to the reset and the reset's length. PAIR_RESETS gives
# idle lines, a length, the lines between and a second length: the second
# reset starts while the first word after the first reset is loaded and not
# yet taken. The idle lines put each change at a phase of the status crossing
# where a status word that only compared the counts would lose it, found with
# the bench.
ERROR_RESETS  = ((0, 6, 1), (0, 40, 10), (61, 60, 4))
UPDATE_RESETS = ((70, 2), (100, 5))
INSIDE_RESET  = 3
INSIDE_BEATS  = 30
PAIR_RESETS   = (2, 6, 55, 1)

# Idle lines before each read of the counts. The dsp_clk side sends no status
# word for 48 cycles after its reset, and a count then reaches the status copy
# within 130 ns, which is at most 205 lines at either speed grade.
REPORT_WAIT = 500

# Applies that clear ENABLE, at the end of kernel_rewrite. Each is sent while
# a burst of four symbols with gaps of BURST_GAP lines runs, and the first
# long gap after the burst has each length of APPLY_GAPS before the next
# symbol. An apply's hold can start from the 64th edge after a beat, so at
# 63 that symbol runs whole and the apply is taken after it, and at 64, 65
# and 66 the symbol waits from its first beat.
APPLY_GAPS   = (63, 64, 65, 66)
BURST_GAP    = 60
BURST_SYMBOLS = (0, 1, 3, 5)

# A second dsp_clk reset swept over the transfer of the first status word
# after a first one, after the applies. At each point TRS symbols 4 and 8
# and one beat outside a symbol bring both counts to 1, SWEEP_SETTLE idle
# lines let both changes be reported and cleared, and a reset of SWEEP_FIRST
# cycles follows. SWEEP_GAPS gives the idle lines between its end and a
# second reset of SWEEP_SECOND cycles, one cycle a step, from before the
# first word is loaded to after it has been acknowledged. The next point
# starts at once: its changes are reported well after the reset pair's.
SWEEP_GAPS   = range(48, 90)
SWEEP_FIRST  = 3
SWEEP_SECOND = 2
SWEEP_SETTLE = 160

# apb_clk cycles between a sweep's last poll and its closing read of
# IRQ_STATUS, and the idle lines after its last point
FINAL_WAIT  = 30
FINAL_LINES = 700

# Slot field of kernel_rewrite's loop edges, above SLOTS_PER_FRAME - 1
WRAP_SLOT = 31

# Idle lines after a paired TRS symbol, so that the next start falls after
# its correlation sums are taken but within 64 cycles of its last beat
UPDATE_GAP = 30

CASE_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def mask_of(*symbols):
    value = 0
    for symbol in symbols:
        value |= 1 << symbol
    return value


def sign_extend(value):
    return value & FULL_MASK


def register_value(config, address):
    return dict(config.register_values())[address]


def tuser(slot, symbol, subcarrier):
    return (slot << 15) | (symbol << 11) | subcarrier


# ==============================================================================
# APB operations
# ==============================================================================

@dataclasses.dataclass
class Op:
    code:    int
    address: int = 0
    mask:    int = 0
    data:    object = 0

    def encode(self, status=None):
        data = self.data(status) if callable(self.data) else self.data
        return (self.code << 92) | (self.address << 80) | (self.mask << 32) | (data & FULL_MASK)


def write(address, data):
    return Op(OP_WRITE, address, 0, data)


# The count interrupts of report points, as the model gives them: for each
# point, a poll until the bits that it sets are all set and a write that
# clears them. A report that comes twice is then read by the next poll, and
# the last one is left set for the closing read, which takes the model's
# bits at the final line after waiting FINAL_WAIT apb_clk cycles. Expanded
# once the model has run.
@dataclasses.dataclass
class ReportPolls:
    lines:      list = dataclasses.field(default_factory=list)
    final_line: int = -1

    def expand(self, result):
        ops = []
        for bits in self.bits(result):
            if bits:
                ops += [poll(model.REG_IRQ_STATUS, bits, bits), write(model.REG_IRQ_STATUS, bits)]
        final = result.status[self.final_line].interrupts & (IRQ_PROTOCOL | IRQ_LOOP)
        return ops + [wait(FINAL_WAIT), read(model.REG_IRQ_STATUS, final, mask=IRQ_PROTOCOL | IRQ_LOOP)]

    def bits(self, result):
        return [result.status[line].interrupts & (IRQ_PROTOCOL | IRQ_LOOP) for line in self.lines]


def write_error(address, data):
    return Op(OP_WRITE_ERROR, address, 0, data)


def read(address, data, mask=FULL_MASK):
    return Op(OP_READ, address, mask, data)


def read_error(address, data=0, mask=FULL_MASK):
    return Op(OP_READ_ERROR, address, mask, data)


def poll(address, mask, data):
    return Op(OP_POLL, address, mask, data)


def apb_reset(cycles):
    return Op(OP_APB_RESET, 0, 0, cycles)


def wait(cycles):
    return Op(OP_WAIT, 0, 0, cycles)


def irq(level):
    return Op(OP_IRQ, 0, 1, level)


def end():
    return Op(OP_END)


def read_loop_state():
    return [
        read(model.REG_FREQ_STEP, lambda status: sign_extend(status.freq_step)),
        read(model.REG_TIME_DRIFT, lambda status: sign_extend(status.time_drift)),
    ]


def read_counts():
    return read(model.REG_STATUS, lambda status: status.update_count << 16 | status.error_count << 8,
                mask=0x00FFFF00)


# Set bits raise irq through the enables, then a W1C write clears them
def clear_interrupts(bits):
    return [
        read(model.REG_IRQ_STATUS, bits, mask=IRQ_ALL),
        irq(1),
        write(model.REG_IRQ_STATUS, bits),
        wait(IRQ_SETTLE),
        irq(0),
        read(model.REG_IRQ_STATUS, 0, mask=IRQ_ALL),
    ]


def load_kernel_data(word):
    return [write(model.REG_KERNEL_DATA + 4 * i, (word >> (32 * i)) & FULL_MASK)
            for i in range(KERNEL_WORDS)]


def check_kernel_data(word):
    return [read(model.REG_KERNEL_DATA + 4 * i, (word >> (32 * i)) & FULL_MASK)
            for i in range(KERNEL_WORDS)]


def kernel_write(address):
    return write(model.REG_KERNEL_CMD, KERNEL_WRITE | address)


def kernel_read(address):
    return write(model.REG_KERNEL_CMD, address)


def list_cycles(ops):
    apb_cycles = 0
    for op in ops:
        if isinstance(op, ReportPolls):
            apb_cycles += len(op.lines) * 2 * (POLL_APB_CYCLES + OP_APB_CYCLES)
        elif op.code == OP_POLL:
            apb_cycles += POLL_APB_CYCLES
        elif op.code in (OP_WAIT, OP_APB_RESET):
            apb_cycles += op.data + 1
        else:
            apb_cycles += OP_APB_CYCLES
    return math.ceil(apb_cycles * DSP_PER_APB)


# Lines from an event to the next, as check_event_spacing counts them
def event_lines(ops):
    return list_cycles(list(ops) + [end()]) + EVENT_MARGIN


def loaded_addresses(config, num_taps):
    return [config.delay_class << 6 | position for position in range(2 * num_taps + 1)]


def setup_ops(config, memory, num_taps, readback=False, before_apply=(), after_apply=()):
    identity = 0xC4E5 << 16 | model.latency(num_taps) << 8 | num_taps
    ops = [read(model.REG_ID, identity)]

    # Configuration
    for address, value in config.register_values():
        if address != model.REG_CTRL:
            ops.append(write(address, value))
    ops.append(poll(model.REG_STATUS, STATUS_LOCAL, STATUS_IDLE))

    # Kernel words of the delay class
    for address in loaded_addresses(config, num_taps):
        ops.extend(load_kernel_data(memory[address]))
        ops.append(kernel_write(address))
    if readback:
        address = config.delay_class << 6 | num_taps
        ops.append(kernel_read(address))
        ops.extend(check_kernel_data(memory[address]))

    # Enable and apply, APPLY_DONE raising irq
    ops.append(write(model.REG_CTRL, config.enable))
    ops.append(write(model.REG_IRQ_ENABLE, IRQ_APPLY))
    ops.append(irq(0))
    ops.extend(before_apply)
    ops.append(write(model.REG_APPLY, 1))
    ops.extend(after_apply)
    ops.append(poll(model.REG_APPLY, 1, 0))
    enabled = STATUS_ENABLED if config.enable else 0
    ops.append(poll(model.REG_STATUS, STATUS_LOCAL, enabled | STATUS_IDLE))
    ops.append(read(model.REG_CTRL, config.enable))
    ops.extend(clear_interrupts(IRQ_APPLY))
    ops.append(end())
    return ops


# ==============================================================================
# Channel
# ==============================================================================

def round_half_away(values):
    return numpy.sign(values) * numpy.floor(numpy.abs(values) + 0.5)


class Channel:

    def __init__(self, seed, delays_us=(0.0,), powers_db=(0.0,), freq_offset_hz=0.0, snr_db=None,
                 drift_samples=0.0, steps=(), amplitude=9000.0, integer_gain=False):
        self.rng = numpy.random.default_rng(seed)
        powers = 10.0 ** (numpy.array(powers_db) / 10.0)
        phases = self.rng.uniform(0.0, 2 * math.pi, len(powers))
        gains = numpy.sqrt(powers / powers.sum()) * numpy.exp(1j * phases)
        self.delays = numpy.array(delays_us) * 1e-6
        self.gains = gains
        self.freq_offset_hz = freq_offset_hz
        self.snr_db = snr_db
        self.drift_samples = drift_samples
        self.steps = steps
        self.amplitude = amplitude
        self.integer_gain = integer_gain

    def timing_offset(self, absolute):
        samples = self.drift_samples * absolute
        for start, step in self.steps:
            if absolute >= start:
                samples += step
        return samples * SAMPLE_SECONDS

    # Timing phase pivots on the DC subcarrier k_dc
    def response(self, absolute, n_sc, k_dc):
        frequencies = (numpy.arange(n_sc) - k_dc) * SUBCARRIER_HZ
        delays = self.delays + self.timing_offset(absolute)
        paths = self.gains[None, :] * numpy.exp(-2j * math.pi * frequencies[:, None] * delays[None, :])
        rotation = numpy.exp(2j * math.pi * self.freq_offset_hz * absolute * SYMBOL_SECONDS)
        return self.amplitude * paths.sum(axis=1) * rotation

    # Resource elements of one symbol: y = H x + noise
    def symbol_words(self, config, slot, symbol):
        n_sc = config.n_sc
        kind = config.symbol_kind(symbol)
        signs = 1 - 2 * self.rng.integers(0, 2, (n_sc, 2))
        for index, (bit_0, bit_1) in enumerate(model.reference_bits(config, slot, symbol)):
            subcarrier = model.pilot_subcarrier(config, kind, index)
            signs[subcarrier] = (1 - 2 * bit_0, 1 - 2 * bit_1)
        qpsk = signs[:, 0] + 1j * signs[:, 1]
        truth = self.response(14 * slot + symbol, n_sc, config.k_dc)

        # Integer gains make y = G (a + jb) exact, so LS returns G whatever the
        # reference bits, and a static channel gives equal TRS angles
        if self.integer_gain:
            gain = round_half_away(truth.real / math.sqrt(2)) + 1j * round_half_away(truth.imag / math.sqrt(2))
            received = gain * qpsk
        else:
            received = truth * qpsk / math.sqrt(2)
            if self.snr_db is not None:
                deviation = self.amplitude / math.sqrt(2 * 10.0 ** (self.snr_db / 10.0))
                received = received + deviation * (self.rng.standard_normal(n_sc)
                                                   + 1j * self.rng.standard_normal(n_sc))
        value_i = numpy.clip(round_half_away(received.real), -32768, 32767).astype(int)
        value_q = numpy.clip(round_half_away(received.imag), -32768, 32767).astype(int)
        words = [model.pack_iq(int(i), int(q)) for i, q in zip(value_i, value_q)]
        return words, truth


# ==============================================================================
# Case builder
# ==============================================================================

@dataclasses.dataclass
class EventList:
    line: int
    ops:  list


class Case:

    def __init__(self, name, config, channel, num_taps, readback=False, before_apply=(),
                 after_apply=()):
        self.name = name
        self.config = config
        self.stream_config = config
        self.channel = channel
        self.num_taps = num_taps
        memory = kernels.kernel_memory(num_taps)
        self.setup = setup_ops(config, memory, num_taps, readback, before_apply, after_apply)
        self.loaded = {address: memory[address] for address in loaded_addresses(config, num_taps)}
        self.lines = []
        self.events = []
        self.pending_event = False
        self.pending_apply = None
        self.pending_kernel = None
        self.pending_report = False
        self.pending_line_apply = None
        self.pending_point = None
        self.truth = {}

    def add(self, line):
        if self.pending_event:
            line.event = len(self.events)
            self.events[-1].line = len(self.lines)
            line.apply = self.pending_apply
            line.kernel = self.pending_kernel
            line.report = self.pending_report
            self.pending_event = False
            self.pending_apply = None
            self.pending_kernel = None
            self.pending_report = False
        if self.pending_line_apply is not None:
            line.apply = self.pending_line_apply
            self.pending_line_apply = None
        if self.pending_point is not None:
            line.report = True
            self.pending_point.lines.append(len(self.lines))
            self.pending_point = None
        self.lines.append(line)

    def emit(self, lines):
        for line in lines:
            self.add(line)

    def idle(self, count):
        for _ in range(count):
            self.add(model.Line())

    def reset(self, count):
        for _ in range(count):
            self.add(model.Line(reset=1))

    # A report event reads and clears both count interrupts
    def event(self, ops, apply=None, kernel=None, report=False):
        if len(self.events) == 15:
            raise ValueError(f"{self.name}: more than 15 event lists")
        self.events.append(EventList(-1, list(ops) + [end()]))
        self.pending_event = True
        self.pending_apply = apply
        self.pending_kernel = kernel
        self.pending_report = report

    # An apply sent by an event list that is already running, given to the
    # model at the next line
    def apply_next(self, config):
        self.pending_line_apply = config

    # The next line stands for a settled status word whose count interrupts
    # the running list reads and clears
    def report_point(self, polls):
        self.pending_point = polls

    # Operations added to the last event list, ahead of its end
    def extend_last_event(self, ops):
        self.events[-1].ops[-1:-1] = list(ops)

    def symbol_lines(self, slot, symbol):
        config = self.stream_config
        words, truth = self.channel.symbol_words(config, slot, symbol)
        self.truth[(slot, symbol)] = truth
        lines = []
        for subcarrier, word in enumerate(words):
            last = int(subcarrier == config.n_sc - 1)
            lines.append(model.Line(valid=1, data=word, user=tuser(slot, symbol, subcarrier), last=last))
        return lines

    # A TRS symbol whose pilot m gives the correlator q[m] = pilots[m], or 0
    # where pilots has no entry (Specification, section 5.1). The word
    # 16 (u + jv)(a + jb) is pilot (u, v) times the reference a + jb, since
    # LS and the reduction to 12 bits divide by 32 after removing it.
    def trs_lines(self, slot, symbol, pilots):
        config = self.stream_config
        if config.symbol_kind(symbol) != model.TRS:
            raise model.ModelError(f"{self.name}: symbol {symbol} is not a TRS symbol")
        lines = self.symbol_lines(slot, symbol)
        for index, (bit_0, bit_1) in enumerate(model.reference_bits(config, slot, symbol)):
            value_i, value_q = pilots.get(index, (0, 0))
            a = 1 - 2 * bit_0
            b = 1 - 2 * bit_1
            subcarrier = model.pilot_subcarrier(config, model.TRS, index)
            lines[subcarrier].data = model.pack_iq(16 * (value_i * a - value_q * b),
                                                   16 * (value_i * b + value_q * a))
        return lines

    def symbols(self, slot, symbols):
        for symbol in symbols:
            self.emit(self.symbol_lines(slot, symbol))


# ==============================================================================
# Cases
# ==============================================================================

def case_workload(num_taps):
    config = model.Config(enable=1, n_rb=106, dmrs_mask=mask_of(2, 11), trs_mask=mask_of(4, 8),
                          dmrs_n_id=311, trs_n_id=77, delay_class=1, k_dc=636)
    channel = Channel(101, delays_us=(-0.25, 0.0, 0.2, 0.45), powers_db=(-4.0, 0.0, -3.0, -8.0),
                      freq_offset_hz=100.0, snr_db=25.0)
    case = Case("workload", config, channel, num_taps, readback=True)
    case.idle(16)
    case.symbols(3, range(14))
    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state() + [read_counts()])
    case.idle(SETTLE_AFTER)
    return case


def case_dmrs_average(num_taps):
    config = model.Config(enable=1, n_rb=12, dmrs_mask=mask_of(2, 3, 11), trs_mask=mask_of(4, 8),
                          dmrs_n_id=1001, dmrs_n_scid=1, trs_n_id=5, freq_shift=0, time_shift=1,
                          delay_class=1, k_dc=72)
    channel = Channel(102, delays_us=(0.0, 0.3), powers_db=(0.0, -4.0), freq_offset_hz=100.0,
                      snr_db=30.0)
    case = Case("dmrs_average", config, channel, num_taps)
    case.idle(16)
    case.symbols(0, range(2, 14))
    case.idle(200)
    case.symbols(1, (2, 3, 4, 8, 10, 11, 12))
    case.idle(200)
    case.symbols(2, (3, 4, 5))
    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state() + [read_counts()])
    case.idle(SETTLE_AFTER)
    return case


def case_trs_slots(num_taps):
    config = model.Config(enable=1, n_rb=25, dmrs_mask=mask_of(2), trs_mask=mask_of(4, 8),
                          dmrs_n_id=42, trs_n_id=513, freq_shift=1, time_shift=0, delay_class=1,
                          k_dc=150)
    channel = Channel(103, delays_us=(-0.1, 0.2), powers_db=(0.0, -6.0), freq_offset_hz=300.0,
                      snr_db=35.0, drift_samples=0.08)
    case = Case("trs_slots", config, channel, num_taps)
    case.idle(16)
    for slot in (1, 7):
        case.symbols(slot, (2, 4, 8, 9, 10, 11))
        case.idle(SETTLE_BEFORE + 50)
        case.event(read_loop_state() + [read_counts(),
                                        read(model.REG_STATUS, STATUS_ENABLED | STATUS_IDLE,
                                             mask=STATUS_LOCAL)])
        case.idle(SETTLE_AFTER + 400)
    return case


def case_static_delay(num_taps):
    config = model.Config(enable=1, n_rb=12, dmrs_mask=mask_of(2), trs_mask=mask_of(4, 8),
                          dmrs_n_id=7, trs_n_id=9, freq_shift=2, time_shift=0, delay_class=2,
                          k_dc=72)
    # The timing step lies between the TRS symbols of slot 1, since the loop
    # tracks only a change between the two TRS symbols of one slot
    channel = Channel(104, delays_us=(0.5,), powers_db=(0.0,), amplitude=20000.0, integer_gain=True,
                      steps=((14 * 1 + 6, 1.0),))
    case = Case("static_delay", config, channel, num_taps)
    case.idle(16)
    case.symbols(0, range(2, 14))
    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state())
    case.idle(SETTLE_AFTER)
    case.symbols(1, range(2, 14))
    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state())
    case.idle(SETTLE_AFTER)
    return case


def case_protocol_errors(num_taps):
    config = model.Config(enable=1, n_rb=6, dmrs_mask=mask_of(2, 11), trs_mask=mask_of(4, 8),
                          dmrs_n_id=3, trs_n_id=4, freq_shift=1, time_shift=1, delay_class=0,
                          k_dc=36)
    channel = Channel(105, delays_us=(0.0, 0.2), powers_db=(0.0, -3.0), freq_offset_hz=200.0,
                      snr_db=30.0)
    carrier = register_value(config, model.REG_CARRIER)
    register_errors = [
        read_error(0x0FC),
        write_error(model.REG_STATUS, 0),
        write_error(model.REG_CARRIER, (carrier & ~0x7F) | 5),
        write_error(model.REG_CARRIER, (carrier & ~0x7F) | 107),
        write_error(model.REG_CARRIER, carrier & ~(0x3F << 16)),
        write_error(model.REG_CARRIER, (carrier & ~(0x3F << 16)) | 33 << 16),
        read(model.REG_CARRIER, carrier),
    ]
    case = Case("protocol_errors", config, channel, num_taps, before_apply=register_errors)
    case.idle(16)
    case.symbols(0, (2,))

    # Gap inside a symbol
    lines = case.symbol_lines(0, 3)
    case.emit(lines[:31])
    case.idle(3)
    case.emit(lines[31:])
    case.symbols(0, (4,))

    # TLAST out of place
    lines = case.symbol_lines(0, 5)
    lines[40].last = 1
    case.emit(lines)

    # Subcarrier out of order, then beats outside a symbol
    lines = case.symbol_lines(0, 6)
    case.emit(lines[:50] + lines[51:])
    case.emit(lines[10:20])

    # Symbol field changed inside a symbol
    lines = case.symbol_lines(0, 7)
    lines[20].user = tuser(0, 9, 20)
    case.emit(lines)

    # Damaged TRS symbol
    lines = case.symbol_lines(0, 8)
    case.emit(lines[:60])
    case.idle(1)
    case.emit(lines[60:])

    # No TLAST on the last subcarrier
    lines = case.symbol_lines(0, 9)
    lines[-1].last = 0
    case.emit(lines)

    # Symbol field out of range
    case.symbols(0, (14,))
    case.idle(100)

    # Damaged DMRS symbol, interrupted by the next symbol
    lines = case.symbol_lines(1, 2)
    case.emit(lines[:60])
    case.symbols(1, (3, 4, 8, 11, 12, 13))

    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state() + [
        read_counts(),
        read(model.REG_IRQ_STATUS, 0x3, mask=0x3),
        irq(0),
        write(model.REG_IRQ_ENABLE, 0x3),
        wait(3),
        irq(1),
        write(model.REG_IRQ_STATUS, 0x3),
        wait(3),
        irq(0),
        read(model.REG_IRQ_STATUS, 0x0, mask=0x3),
    ])
    case.idle(SETTLE_AFTER)
    return case


def case_small_symbol(num_taps):
    dmrs_x1, dmrs_x2_jump = model.gold_registers(6 * 100)
    trs_x1, trs_x2_jump = model.gold_registers(3 * 100)
    config = model.Config(enable=1, n_rb=6, dmrs_offset=1, trs_k0=3, slots_per_frame=20,
                          dmrs_mask=mask_of(2), trs_mask=mask_of(4, 8), dmrs_n_id=500,
                          dmrs_n_scid=1, trs_n_id=700, freq_shift=0, time_shift=0, delay_class=0,
                          k_dc=36, dmrs_x1=dmrs_x1, dmrs_x2_jump=dmrs_x2_jump, trs_x1=trs_x1,
                          trs_x2_jump=trs_x2_jump)
    channel = Channel(106, delays_us=(0.0, 0.3), powers_db=(0.0, -2.0), freq_offset_hz=1000.0,
                      snr_db=30.0, amplitude=45000.0)
    case = Case("small_symbol", config, channel, num_taps, readback=True)
    case.idle(16)
    case.symbols(17, (2, 4, 8, 9, 10, 11, 12, 13))
    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state() + [read_counts()])
    case.idle(SETTLE_AFTER)
    return case


def case_dsp_reset(num_taps):
    config = model.Config(enable=1, n_rb=24, dmrs_mask=mask_of(2, 11), trs_mask=mask_of(4, 8, 12),
                          dmrs_n_id=65535, trs_n_id=1023, freq_shift=0, time_shift=1, delay_class=1,
                          k_dc=144)
    channel = Channel(107, delays_us=(-0.1, 0.15), powers_db=(0.0, -3.0), freq_offset_hz=200.0,
                      snr_db=30.0, drift_samples=0.05)
    case = Case("dsp_reset", config, channel, num_taps)
    case.idle(16)

    # Reset in mid-symbol, then a beat held until tready
    case.symbols(0, (2, 3))
    lines = case.symbol_lines(0, 4)
    case.emit(lines[:150])
    case.reset(4)
    case.emit(lines[150:])
    case.symbols(0, (5, 11, 12, 13))
    case.idle(300)

    # Non-default loop state, read between its commit and the next update
    case.symbols(1, (2, 4, 8, 9))
    lines = case.symbol_lines(1, 10)
    case.emit(lines[:SETTLE_BEFORE + 10])
    case.event(read_loop_state() + [
        read(model.REG_IRQ_STATUS, IRQ_PROTOCOL | IRQ_LOOP, mask=IRQ_ALL),
        irq(0),
    ])
    case.emit(lines[SETTLE_BEFORE + 10:])
    case.symbols(1, (11, 12, 13))
    case.idle(500)

    # Reset while idle, with kernel and status accesses during it
    case.reset(2)
    case.event([
        wait(3),
        read(model.REG_STATUS, STATUS_RESET, mask=STATUS_RESET),
        write_error(model.REG_KERNEL_CMD, KERNEL_WRITE | (config.delay_class << 6) | num_taps),
        read(model.REG_STATUS, STATUS_RESET, mask=STATUS_RESET),
    ])
    case.reset(298)
    case.idle(SETTLE_BEFORE)
    case.event(read_loop_state() + [read(model.REG_STATUS, 0, mask=STATUS_RESET)])
    case.idle(SETTLE_AFTER)

    # Empty buffer, then a new epoch with cleared loop state
    case.symbols(2, (1, 2, 3))
    case.idle(64)

    # Short resets swept across the status crossing's phases. Each one falls
    # while IDLE is 1 and leaves it 0, so a status word reloaded too soon
    # after the reset differs from the one being taken.
    for _ in range(60):
        case.reset(5)
        case.idle(97)
    return case


def case_apb_reset(num_taps):
    config_a = model.Config(enable=1, n_rb=12, dmrs_mask=mask_of(2), trs_mask=mask_of(4, 8),
                            dmrs_n_id=10, trs_n_id=11, freq_shift=1, time_shift=1, delay_class=1,
                            k_dc=72)
    config_b = dataclasses.replace(config_a, dmrs_n_id=20, k_dc=60)
    config_c = dataclasses.replace(config_a, dmrs_n_id=30)
    channel = Channel(108, delays_us=(0.0, 0.25), powers_db=(0.0, -3.0), freq_offset_hz=150.0,
                      snr_db=30.0, drift_samples=0.05)
    case = Case("apb_reset", config_a, channel, num_taps)
    case.idle(16)

    # Apply while streaming, held until the gap
    lines = case.symbol_lines(0, 2)
    case.emit(lines[:50])
    case.event([
        write(model.REG_DMRS_ID, config_b.dmrs_n_id),
        write(model.REG_TRACKING, register_value(config_b, model.REG_TRACKING)),
        write(model.REG_APPLY, 1),
        read(model.REG_APPLY, 1, mask=1),
        write_error(model.REG_SYMBOLS, 0),
        write_error(model.REG_APPLY, 1),
        write_error(model.REG_CTRL, 0),
        read(model.REG_CTRL, 1),
        read(model.REG_SYMBOLS, register_value(config_b, model.REG_SYMBOLS)),
        poll(model.REG_APPLY, 1, 0),
        read(model.REG_IRQ_STATUS, IRQ_APPLY, mask=IRQ_APPLY),
        irq(1),
        write(model.REG_IRQ_STATUS, IRQ_APPLY),
        wait(IRQ_SETTLE),
        irq(0),
        read(model.REG_IRQ_STATUS, 0, mask=IRQ_APPLY),
        read(model.REG_CTRL, 1),
    ], apply=config_b)
    case.emit(lines[50:])
    case.symbols(0, range(3, 10))
    case.idle(1500)
    case.stream_config = config_b

    # Apply withdrawn by an apb_clk reset while streaming
    lines = case.symbol_lines(1, 2)
    case.emit(lines[:50])
    case.event([
        write(model.REG_DMRS_ID, config_c.dmrs_n_id),
        write(model.REG_APPLY, 1),
        read(model.REG_APPLY, 1, mask=1),
        apb_reset(3),
        read(model.REG_CARRIER, register_value(model.Config(), model.REG_CARRIER)),
        read(model.REG_APPLY, 0, mask=1),
        write_error(model.REG_KERNEL_CMD, KERNEL_WRITE | (config_a.delay_class << 6) | num_taps),
    ])
    case.emit(lines[50:])
    case.symbols(1, range(3, 10))
    case.idle(1500)

    # Old configuration still applied
    case.symbols(2, (2, 3, 4))
    case.idle(64)
    return case


def case_apply_pending(num_taps):
    config = model.Config(enable=1, n_rb=24, dmrs_mask=mask_of(2), trs_mask=mask_of(4, 8),
                          dmrs_n_id=900, trs_n_id=901, freq_shift=0, time_shift=0, delay_class=1,
                          k_dc=144)
    config_next = dataclasses.replace(config, k_dc=100)
    channel = Channel(109, delays_us=(0.0, 0.2), powers_db=(0.0, -5.0), freq_offset_hz=300.0,
                      snr_db=35.0, drift_samples=0.1)

    # A kernel write just after the enabling apply is refused
    target = config.delay_class << 6 | num_taps
    junk = [write(model.REG_KERNEL_DATA + 4 * i, 0x5A5A5A5A) for i in range(4)]
    case = Case("apply_pending", config, channel, num_taps, before_apply=junk,
                after_apply=[write_error(model.REG_KERNEL_CMD, KERNEL_WRITE | target)])
    case.idle(16)

    # Update from symbol 8 pending across the gap and the apply
    case.symbols(0, (2, 4, 8, 9))
    case.idle(100)
    case.event([
        write(model.REG_TRACKING, register_value(config_next, model.REG_TRACKING)),
        write(model.REG_APPLY, 1),
        poll(model.REG_APPLY, 1, 0),
        read(model.REG_IRQ_STATUS, IRQ_APPLY, mask=IRQ_APPLY),
        irq(1),
        write(model.REG_IRQ_STATUS, IRQ_APPLY),
        wait(IRQ_SETTLE),
        irq(0),
    ], apply=config_next)
    case.idle(1500)
    case.stream_config = config_next
    case.symbols(0, (10, 11, 12))
    case.idle(64)
    return case


def case_loop_updates(num_taps):
    config = model.Config(enable=1, n_rb=6, dmrs_mask=mask_of(0), trs_mask=mask_of(*range(1, 12)),
                          dmrs_n_id=12, trs_n_id=34, freq_shift=1, time_shift=1, delay_class=2,
                          k_dc=36)
    channel = Channel(110, delays_us=(0.0, 0.3), powers_db=(0.0, -4.0), freq_offset_hz=400.0,
                      snr_db=30.0, drift_samples=0.1)
    case = Case("loop_updates", config, channel, num_taps)
    case.idle(16)
    case.event([write(model.REG_IRQ_ENABLE, IRQ_LOOP), wait(IRQ_SETTLE), irq(0)])
    case.idle(200)

    # Ten updates a slot, each TRS symbol pairing with the one before
    case.symbols(4, range(14))
    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state() + [read_counts()] + clear_interrupts(IRQ_LOOP))
    case.idle(SETTLE_AFTER)

    # UPDATE_COUNT past 16, LOOP_UPDATE masked
    case.symbols(5, range(14))
    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state() + [
        read_counts(),
        read(model.REG_IRQ_STATUS, IRQ_LOOP, mask=IRQ_ALL),
        irq(1),
        write(model.REG_IRQ_ENABLE, IRQ_PROTOCOL),
        wait(IRQ_SETTLE),
        irq(0),
        write(model.REG_IRQ_STATUS, IRQ_LOOP),
    ])
    case.idle(SETTLE_AFTER)

    # Beats outside a symbol
    lines = case.symbol_lines(6, 2)
    case.emit(lines[10:20])
    case.idle(SETTLE_BEFORE + 50)
    case.event([read_counts()] + clear_interrupts(IRQ_PROTOCOL))
    case.idle(SETTLE_AFTER)

    # Spans 2 and 1 back to back, so symbol 4 starts while the update of
    # symbol 3 is still being formed. Symbol 12 starts less than 64 cycles
    # after the last beat of symbol 4, so it commits the update of symbol 3,
    # and symbol 13 commits the one of symbol 4.
    case.symbols(7, (1, 3, 4))
    case.idle(UPDATE_GAP)
    case.symbols(7, (12, 13))
    case.idle(SETTLE_BEFORE + 50)
    case.event(read_loop_state() + [
        read_counts(),
        read(model.REG_IRQ_STATUS, IRQ_LOOP, mask=IRQ_ALL),
        irq(0),
        write(model.REG_IRQ_STATUS, IRQ_LOOP),
    ])
    case.idle(SETTLE_AFTER)
    return case


def case_kernel_access(num_taps):
    config = model.Config(enable=0, n_rb=6, dmrs_mask=mask_of(2), trs_mask=mask_of(4, 8),
                          delay_class=3, k_dc=36)
    case = Case("kernel_access", config, Channel(111), num_taps, readback=True)
    generator = numpy.random.default_rng(111)
    first, second, third, fourth = [int.from_bytes(generator.bytes(16), "little") for _ in range(4)]
    case.idle(16)

    # Back-to-back accesses while disabled and idle
    case.event(
        load_kernel_data(first)
        + [kernel_write(KERNEL_FIRST), kernel_write(KERNEL_SECOND)]
        + load_kernel_data(second)
        + [kernel_write(KERNEL_THIRD), kernel_read(KERNEL_FIRST)]
        + check_kernel_data(first)
        + [kernel_read(KERNEL_THIRD)]
        + check_kernel_data(second)
        + load_kernel_data(third)
        + [kernel_write(KERNEL_THIRD), kernel_read(KERNEL_SECOND)]
        + check_kernel_data(first)
        + [kernel_read(KERNEL_THIRD)]
        + check_kernel_data(third)
        + [read(model.REG_KERNEL_CMD, KERNEL_THIRD),
           read(model.REG_STATUS, STATUS_IDLE, mask=STATUS_LOCAL)]
        + load_kernel_data(fourth))
    case.idle(KERNEL_LIST_LINES)

    # Long dsp_clk reset while a write waits; the bus ends the access
    # during the reset, before the bench gives up on PREADY
    case.event(
        [write_error(model.REG_KERNEL_CMD, KERNEL_WRITE | KERNEL_FOURTH),
         read(model.REG_STATUS, STATUS_RESET, mask=STATUS_RESET | STATUS_KERNEL)]
        + check_kernel_data(fourth)
        + [write_error(model.REG_KERNEL_CMD, KERNEL_FIRST)]
        + check_kernel_data(fourth)
        + [read(model.REG_KERNEL_CMD, KERNEL_FIRST)])
    case.idle(ABORT_RESET_DELAY)
    case.reset(ABORT_RESET_LINES)
    case.idle(KERNEL_LIST_LINES)

    # Read just after a dsp_clk reset too short to show in DSP_RESET: the
    # dsp_clk side, not yet idle, refuses it; then accesses once idle again
    case.event(
        [write_error(model.REG_KERNEL_CMD, KERNEL_FIRST)]
        + check_kernel_data(fourth)
        + [wait(KERNEL_RECOVERY),
           poll(model.REG_STATUS, STATUS_LOCAL, STATUS_IDLE),
           kernel_read(KERNEL_FIRST)]
        + check_kernel_data(first)
        + load_kernel_data(fourth)
        + [kernel_write(KERNEL_FOURTH), kernel_read(KERNEL_SECOND)]
        + check_kernel_data(first)
        + [kernel_read(KERNEL_FOURTH)]
        + check_kernel_data(fourth))
    case.idle(REFUSE_RESET_DELAY)
    case.reset(REFUSE_RESET_LINES)

    # Idle tail, so that dsp_rst_n is low for less than half the run
    case.idle(KERNEL_LIST_LINES + ABORT_RESET_LINES)
    return case


# A stream leaves held the kernel words of its last reads. Each one here ends
# with a symbol cut after two beats, which leaves the words of positions 1 and
# 2 held, and these are the first that the next stream reads. The stream's
# first beat carries the enabling apply, and the disabling one is sent early
# enough to land when the stream has ended.
def kernel_rewrite_stream(case, slot, enable, disable):
    config = case.stream_config
    lines = case.symbol_lines(slot, 2)
    case.event(enable, apply=config)
    case.emit(lines)
    case.symbols(slot, (3,))

    # A fill and a hit on one entry in consecutive cycles: symbol 5 is cut
    # after three beats, and symbol 6 starts at once
    lines = case.symbol_lines(slot, 5)
    case.emit(lines[:3])
    case.symbols(slot, (6, 7))
    case.event(disable, apply=dataclasses.replace(config, enable=0))
    case.symbols(slot, (9, 10, 11, 12, 13))
    lines = case.symbol_lines(slot + 1, 0)
    case.emit(lines[:2])
    case.idle(event_lines(disable))


def case_kernel_rewrite(num_taps):
    config_a = model.Config(enable=0, n_rb=6, dmrs_mask=mask_of(2), trs_mask=mask_of(4, 8),
                            dmrs_n_id=321, trs_n_id=123, freq_shift=1, time_shift=1, delay_class=1,
                            k_dc=36)
    config_b = dataclasses.replace(config_a, delay_class=2)
    channel = Channel(112, delays_us=(0.0, 0.3), powers_db=(0.0, -3.0), snr_db=30.0)
    memory = kernels.kernel_memory(num_taps)

    # Both classes are loaded at setup, which leaves the estimator disabled
    second = {address: memory[address] for address in loaded_addresses(config_b, num_taps)}
    loads = []
    for address, word in second.items():
        loads.extend(load_kernel_data(word))
        loads.append(kernel_write(address))

    # REVISION read, refused write, read again unchanged
    revision = model.revision_value()
    loads.extend([
        read(model.REG_REVISION, revision),
        write_error(model.REG_REVISION, FULL_MASK),
        read(model.REG_REVISION, revision),
    ])
    case = Case("kernel_rewrite", config_a, channel, num_taps, before_apply=loads)
    case.loaded.update(second)
    config_a = dataclasses.replace(config_a, enable=1)
    config_b = dataclasses.replace(config_b, enable=1)
    case.stream_config = config_a

    # New words for positions of the first class: the two held at the end of
    # a stream, the two inside the band and two more, taken from the widest
    # class
    rewritten = {}
    for position in (1, 2, 5, 6, 3, 2 * num_taps):
        address = config_a.delay_class << 6 | position
        rewritten[address] = memory[3 << 6 | position]
        if rewritten[address] == memory[address]:
            raise model.ModelError(f"kernel_rewrite: word {address:#04x} is not changed")
    held = config_a.delay_class << 6 | 1
    if memory[config_b.delay_class << 6 | 1] == rewritten[held]:
        raise model.ModelError("kernel_rewrite: both classes hold the same word at position 1")

    enable = [write(model.REG_CTRL, 1), write(model.REG_APPLY, 1)]
    disable = [
        write(model.REG_CTRL, 0),
        write(model.REG_APPLY, 1),
        poll(model.REG_APPLY, 1, 0),
        poll(model.REG_STATUS, STATUS_LOCAL, STATUS_IDLE),
        read(model.REG_IRQ_STATUS, IRQ_APPLY, mask=IRQ_APPLY),
        irq(1),
        write(model.REG_IRQ_STATUS, IRQ_APPLY),
        wait(IRQ_SETTLE),
        irq(0),
    ]

    # Original words
    case.idle(16)
    kernel_rewrite_stream(case, 0, enable, disable)

    # Held and other words rewritten, one read back, same class
    rewrite = []
    for address, word in rewritten.items():
        rewrite.extend(load_kernel_data(word))
        rewrite.append(kernel_write(address))
    rewrite.append(kernel_read(held))
    rewrite.extend(check_kernel_data(rewritten[held]))
    case.event(rewrite, kernel=rewritten)
    case.idle(event_lines(rewrite))
    kernel_rewrite_stream(case, 2, enable, disable)

    # Delay class changed
    tracking = [write(model.REG_TRACKING, register_value(config_b, model.REG_TRACKING))]
    case.event(tracking)
    case.idle(event_lines(tracking))
    case.stream_config = config_b
    lines = case.symbol_lines(4, 2)
    case.event(enable, apply=config_b)
    case.emit(lines)
    case.symbols(4, (3, 5, 6))
    case.idle(event_lines(enable))
    case.event([
        read(model.REG_IRQ_STATUS, IRQ_APPLY, mask=IRQ_APPLY),
        write(model.REG_IRQ_STATUS, IRQ_APPLY),
        read(model.REG_STATUS, STATUS_ENABLED | STATUS_IDLE, mask=STATUS_ENABLED | STATUS_IDLE),
    ])
    case.idle(SETTLE_AFTER)

    # Counts cleared by lone dsp_clk resets
    count_resets(case)

    # Applies that clear ENABLE while beats flow, and a second reset swept
    # over the first status word after a first one, run by the last list
    apply_gaps(case)
    reset_sweep(case)
    return case


# Each apply that clears ENABLE is sent by the last list while a burst runs.
# The list waits until STATUS shows the stream busy before the first, and
# sends each later one once the apply before it has enabled the stream
# again. A waiting symbol's first beat comes with the enabling apply.
def apply_gaps(case):
    enabled = case.stream_config
    disabled = dataclasses.replace(enabled, enable=0)
    ops = [poll(model.REG_STATUS, STATUS_IDLE, 0)]
    for slot, gap in enumerate(APPLY_GAPS, start=10):
        ops += [
            write(model.REG_CTRL, 0),
            write(model.REG_APPLY, 1),
            poll(model.REG_APPLY, 1, 0),
            read(model.REG_IRQ_STATUS, IRQ_APPLY, mask=IRQ_APPLY),
            write(model.REG_IRQ_STATUS, IRQ_APPLY),
            write(model.REG_CTRL, 1),
            write(model.REG_APPLY, 1),
            poll(model.REG_APPLY, 1, 0),
            write(model.REG_IRQ_STATUS, IRQ_APPLY),
        ]
        case.apply_next(disabled)
        for index, symbol in enumerate(BURST_SYMBOLS):
            if index:
                case.idle(BURST_GAP)
            case.symbols(slot, (symbol,))
        case.idle(gap)
        if gap >= model.IDLE_CYCLES:
            case.apply_next(enabled)
            case.symbols(slot, (6,))
        else:
            case.symbols(slot, (6,))
            case.idle(model.IDLE_CYCLES + 2)
            case.apply_next(enabled)
            case.symbols(slot, (7,))
    case.extend_last_event(ops)


def reset_sweep(case):
    polls = ReportPolls()
    case.idle(SWEEP_SETTLE)
    for gap in SWEEP_GAPS:
        case.symbols(14, (4, 8))
        case.add(case.symbol_lines(14, 6)[3])
        case.idle(SWEEP_SETTLE - 1)
        case.report_point(polls)
        case.idle(1)
        case.reset(SWEEP_FIRST)
        case.idle(gap)
        case.reset(SWEEP_SECOND)
        case.report_point(polls)
        case.idle(1)
    case.idle(FINAL_LINES - 1)
    polls.final_line = len(case.lines)
    case.idle(1)
    case.extend_last_event([polls])


# STATUS and the count interrupts, which the model gives for the words since
# the last report, then both interrupts cleared
def report_counts(first):
    ops = []
    if first:
        ops += [write(model.REG_IRQ_ENABLE, IRQ_PROTOCOL | IRQ_LOOP), wait(IRQ_SETTLE)]
    ops += [
        read(model.REG_STATUS,
             lambda status: (status.update_count << 16 | status.error_count << 8
                             | STATUS_ENABLED | STATUS_IDLE),
             mask=0x00FFFF00 | STATUS_LOCAL),
        read(model.REG_IRQ_STATUS, lambda status: status.interrupts, mask=IRQ_ALL),
        irq(lambda status: int(status.interrupts != 0)),
        write(model.REG_IRQ_STATUS, IRQ_PROTOCOL | IRQ_LOOP),
        wait(IRQ_SETTLE),
        irq(0),
        read(model.REG_IRQ_STATUS, 0, mask=IRQ_ALL),
    ]
    return ops


# Two edges of the loop's arithmetic, which the estimates of symbol 10 show
# (Specification, sections 5.2 and 5.5):
# - The DMRS symbol and the TRS pair lie in slot WRAP_SLOT, above
#   SLOTS_PER_FRAME - 1, and symbols 9 and 10 in slot 0. Symbol 9's
#   distance is still negative once the frame is added, 9 - 442 + 140 =
#   -293, so the top radix-4 Booth digit of dn is negative.
# - The pair's pilots make the CORDIC's sums tiny. Symbol 4's pilots are
#   all 0, and symbol 8's first two are 1, so CT = 1 and CF = 0. The
#   vectoring of CT = 1 meets ties of a negative y in rnd(y, i). Rounded
#   away from zero, as rnd does, they give a_t = 847,699; rounded up, they
#   would give 2,178,835.
# Symbol 10 commits the pair's update, so that a_t reaches the slope g by
# which its estimates turn from beat to beat. Symbol 9 still has f = g = 0
# from the reset, so its estimates turn by 0 and show neither edge.
def loop_edges(case):
    case.symbols(WRAP_SLOT, (2,))
    case.emit(case.trs_lines(WRAP_SLOT, 4, {}))
    case.emit(case.trs_lines(WRAP_SLOT, 8, {0: (1, 0), 1: (1, 0)}))
    case.symbols(0, (9, 10))


def report_after_wait(case, first=False):
    case.idle(REPORT_WAIT)
    case.event(report_counts(first), report=True)
    case.idle(SETTLE_AFTER)


# Each count changes shortly before a dsp_clk reset, mostly before a status
# word has carried the change, so that only the reset can report it
def count_resets(case):
    (first_distance, first_length), (second_distance, second_length) = UPDATE_RESETS
    slot = 5

    # Loop update, whose reset also clears the error count of the streams
    case.symbols(slot, (4, 8))
    case.idle(first_distance - 1)
    case.reset(first_length)
    report_after_wait(case, first=True)

    # One beat outside a symbol, then the reset with no beat after it
    for lead, distance, length in ERROR_RESETS:
        slot += 1
        case.idle(lead)
        case.add(case.symbol_lines(slot, 6)[3])
        case.idle(distance - 1)
        case.reset(length)
        report_after_wait(case)

    # Loop update again, then one beat outside a symbol after the reset, so
    # that ERROR_COUNT is 1 and reported
    slot += 1
    case.symbols(slot, (4, 8))
    case.idle(second_distance - 1)
    case.reset(second_length)
    case.add(case.symbol_lines(slot, 6)[3])
    report_after_wait(case)

    # Reset inside a symbol. Its other beats are outside a symbol, so the
    # count is 1 again before the first word after the reset. A DMRS symbol
    # fills the buffer that the reset emptied, and symbols 9 and 10 commit
    # the update of a TRS pair, which brings UPDATE_COUNT to 1.
    slot += 1
    lines = case.symbol_lines(slot, 6)
    case.emit(lines[:INSIDE_BEATS])
    case.reset(INSIDE_RESET)
    case.emit(lines[INSIDE_BEATS:])
    loop_edges(case)
    report_after_wait(case)

    # Both counts at 1 and reported. The second reset cuts the first word
    # after the first reset before the apb side has taken it.
    lead, first_length, between, second_length = PAIR_RESETS
    case.idle(lead)
    case.reset(first_length)
    case.idle(between)
    case.reset(second_length)
    report_after_wait(case)


CASES = {
    "workload":        case_workload,
    "dmrs_average":    case_dmrs_average,
    "trs_slots":       case_trs_slots,
    "static_delay":    case_static_delay,
    "protocol_errors": case_protocol_errors,
    "small_symbol":    case_small_symbol,
    "dsp_reset":       case_dsp_reset,
    "apb_reset":       case_apb_reset,
    "apply_pending":   case_apply_pending,
    "loop_updates":    case_loop_updates,
    "kernel_access":   case_kernel_access,
    "kernel_rewrite":  case_kernel_rewrite,
}


# ==============================================================================
# Model run and files
# ==============================================================================

def settled_status(case, result, line):
    status = result.status[line]
    if status.freq_step != status.freq_filter or status.time_drift != status.time_filter:
        raise model.ModelError(f"{case.name} line {line}: loop read while an update is pending")
    first = max(0, line - SETTLE_BEFORE)
    last = min(len(result.status), line + SETTLE_AFTER)
    for index in range(first, last):
        if result.status[index] != status:
            raise model.ModelError(f"{case.name} line {line}: status changes at line {index}")
    return status


def check_event_spacing(case):
    for current, following in zip(case.events, case.events[1:]):
        needed = list_cycles(current.ops) + EVENT_MARGIN
        if following.line - current.line < needed:
            raise model.ModelError(f"{case.name}: event at line {following.line} starts within "
                                   f"{needed} lines of the one at line {current.line}")


def run_case(case):
    check_event_spacing(case)
    chest = model.ChestModel(case.config, case.loaded, case.num_taps)
    result = chest.run(case.lines)
    for kind, count in (("stimulus lines", len(case.lines)), ("expected beats", len(result.outputs))):
        if count >= BENCH_DEPTH:
            raise model.ModelError(f"{case.name}: {count} {kind}, the testbench holds {BENCH_DEPTH - 1}")
    return result


def stim_word(line, ready):
    return (line.data | line.user << 32 | line.valid << 52 | line.last << 53 | line.reset << 54
            | line.event << 56 | ready << 60)


def write_case(case, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "regs.hex", "w") as handle:
        for op in case.setup:
            handle.write(f"{op.encode():024X}\n")

    with open(folder / "events.hex", "w") as handle:
        for event in case.events:
            status = None
            if any(not isinstance(op, ReportPolls) and callable(op.data) for op in event.ops):
                status = settled_status(case, result, event.line)
            for op in event.ops:
                expanded = op.expand(result) if isinstance(op, ReportPolls) else [op]
                for each in expanded:
                    handle.write(f"{each.encode(status):024X}\n")
        if not case.events:
            handle.write(f"{end().encode():024X}\n")

    with open(folder / "stim.hex", "w") as handle:
        for line, ready in zip(case.lines, result.ready):
            handle.write(f"{stim_word(line, ready):016X}\n")
        handle.write(f"{1 << 63:016X}\n")

    with open(folder / "expect.hex", "w") as handle:
        for data, user, last in result.outputs:
            handle.write(f"{data | user << 32 | last << 56:016X}\n")
        handle.write(f"{1 << 63:016X}\n")


def build(name, num_taps=model.NUM_TAPS):
    case = CASES[name](num_taps)
    result = run_case(case)
    return case, result


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (default: all)")
    parser.add_argument("--num-taps", type=int, default=model.NUM_TAPS)
    parser.add_argument("--output", type=pathlib.Path, default=CASE_FOLDER)
    arguments = parser.parse_args()

    for name in arguments.names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        start = time.time()
        case, result = build(name, arguments.num_taps)
        write_case(case, result, arguments.output / name)
        print(f"{name:16s} {len(case.lines):6d} stim lines {len(result.outputs):6d} beats "
              f"{len(case.events):2d} event lists {time.time() - start:5.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
