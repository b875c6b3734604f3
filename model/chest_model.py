# ==============================================================================
# chest_model.py
# Bit-exact cycle-level reference model of the estimator
# ==============================================================================

import dataclasses
import math
from typing import Optional

NUM_TAPS       = 6
IDLE_CYCLES    = 64
UPDATE_DELAY   = 64
READY_RELEASE  = 4
ERROR_LAG      = 3
UPDATE_LAG     = 66
APPLY_MARGIN   = 1000
APPLY_LEAD     = 400
HOLD_LIMIT     = 1000
TRS_COMB       = 4
DMRS_COMB      = 2
PHASE_BITS     = 24

DMRS = "dmrs"
TRS  = "trs"
DATA = "data"
NONE = "none"

# IRQ_STATUS bits of the two counts
IRQ_PROTOCOL_ERROR = 0x1
IRQ_LOOP_UPDATE    = 0x2


def latency(num_taps):
    return 2 * num_taps + 12


class ModelError(Exception):
    pass


# ==============================================================================
# Requantization
# ==============================================================================

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap24(value):
    return signed(value, PHASE_BITS)


def split_iq(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_iq(value_i, value_q):
    return ((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF)


# ==============================================================================
# Gold sequence (TS 38.211 section 5.2.1)
# ==============================================================================

GOLD_NC     = 1600
MASK31      = (1 << 31) - 1
X1_FEEDBACK = 0x9
X2_FEEDBACK = 0xF


def parity(value):
    return bin(value).count("1") & 1


def times_x(polynomial, feedback):
    polynomial <<= 1
    if polynomial >> 31:
        polynomial = (polynomial & MASK31) ^ feedback
    return polynomial


def x_power(exponent, feedback):
    polynomial = 1
    for _ in range(exponent):
        polynomial = times_x(polynomial, feedback)
    return polynomial


# Bits n0..n0+30 of a sequence whose first 31 bits are initial_state, where
# jump = x^n0 modulo the sequence's polynomial
def window_from_jump(jump, feedback, initial_state):
    window = 0
    for i in range(31):
        window |= parity(jump & initial_state) << i
        jump = times_x(jump, feedback)
    return window


def gold_registers(m_start):
    start = GOLD_NC + 2 * m_start
    x1_window = window_from_jump(x_power(start, X1_FEEDBACK), X1_FEEDBACK, 1)
    x2_jump = x_power(start, X2_FEEDBACK)
    return x1_window, x2_jump


# DMRS: TS 38.211 section 7.4.1.1.1 with lambda-bar = 0
def dmrs_c_init(slot, symbol, n_id, n_scid):
    value = (1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid
    return value % (1 << 31)


# TRS: TS 38.211 section 7.4.1.5.2
def trs_c_init(slot, symbol, n_id):
    value = (1 << 10) * (14 * slot + symbol + 1) * (2 * n_id + 1) + n_id
    return value % (1 << 31)


class GoldGenerator:

    def __init__(self, x1_register, x2_jump, c_init):
        self.x1 = x1_register
        self.x2 = window_from_jump(x2_jump, X2_FEEDBACK, c_init)

    def next_pilot(self):
        bit_0 = (self.x1 ^ self.x2) & 1
        bit_1 = ((self.x1 ^ self.x2) >> 1) & 1
        for _ in range(2):
            self.x1 = (self.x1 >> 1) | (parity(self.x1 & X1_FEEDBACK) << 30)
            self.x2 = (self.x2 >> 1) | (parity(self.x2 & X2_FEEDBACK) << 30)
        return bit_0, bit_1


# ==============================================================================
# Least squares
# ==============================================================================

def least_squares(y_i, y_q, bit_0, bit_1):
    a = 1 - 2 * bit_0
    b = 1 - 2 * bit_1
    ls_i = sat(rnd(y_i * a + y_q * b, 1), 16)
    ls_q = sat(rnd(y_q * a - y_i * b, 1), 16)
    return ls_i, ls_q


# ==============================================================================
# CORDIC angle, 24-bit turns
# ==============================================================================

CORDIC_ITERATIONS = 20
CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << PHASE_BITS) + 0.5)
                 for i in range(CORDIC_ITERATIONS)]
HALF_TURN = 1 << (PHASE_BITS - 1)


def cordic_angle(value_re, value_im):
    x = value_re
    y = value_im
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = HALF_TURN
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + rnd(y, i), y - rnd(x, i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - rnd(y, i), y + rnd(x, i), z - CORDIC_ANGLES[i]
    return z & ((1 << PHASE_BITS) - 1)


# ==============================================================================
# Rotator
# ==============================================================================

SINE_TABLE = [math.floor(16384 * math.sin(math.pi * j / 512) + 0.5) for j in range(257)]


def cos_sin(theta):
    index = ((theta + (1 << 13)) >> 14) & 1023
    quadrant = index >> 8
    step = index & 0xFF
    if quadrant == 0:
        return SINE_TABLE[256 - step], SINE_TABLE[step]
    if quadrant == 1:
        return -SINE_TABLE[step], SINE_TABLE[256 - step]
    if quadrant == 2:
        return -SINE_TABLE[256 - step], -SINE_TABLE[step]
    return SINE_TABLE[step], -SINE_TABLE[256 - step]


def rotate(value_i, value_q, theta):
    cosine, sine = cos_sin(theta)
    out_i = sat(rnd(value_i * cosine - value_q * sine, 14), 16)
    out_q = sat(rnd(value_i * sine + value_q * cosine, 14), 16)
    return out_i, out_q


# ==============================================================================
# Tracking loop arithmetic
# ==============================================================================

RECIP = [0] + [math.floor(65536 / n + 0.5) for n in range(1, 14)]


def correlate(first, second):
    total_re = 0
    total_im = 0
    for (a_i, a_q), (b_i, b_q) in zip(first, second):
        total_re += a_i * b_i + a_q * b_q
        total_im += a_q * b_i - a_i * b_q
    if signed(total_re, 34) != total_re or signed(total_im, 34) != total_im:
        raise ModelError("correlation exceeds its 34-bit accumulator")
    return total_re, total_im


def loop_filter(state, measure, shift):
    return wrap24(state + rnd(measure - state, shift))


# ==============================================================================
# Configuration and registers
# ==============================================================================

REG_ID           = 0x000
REG_CTRL         = 0x004
REG_APPLY        = 0x008
REG_CARRIER      = 0x00C
REG_SYMBOLS      = 0x010
REG_DMRS_ID      = 0x014
REG_TRS_ID       = 0x018
REG_TRACKING     = 0x01C
REG_DMRS_X1      = 0x020
REG_DMRS_X2_JUMP = 0x024
REG_TRS_X1       = 0x028
REG_TRS_X2_JUMP  = 0x02C
REG_STATUS       = 0x040
REG_IRQ_STATUS   = 0x044
REG_IRQ_ENABLE   = 0x048
REG_FREQ_STEP    = 0x04C
REG_TIME_DRIFT   = 0x050
REG_REVISION     = 0x054
REG_KERNEL_CMD   = 0x060
REG_KERNEL_DATA  = 0x070

DEFAULT_X1      = 0x5E485840
DEFAULT_X2_JUMP = 0x0099110E

# REVISION fields
# The release holds major and minor in one nibble each, and the base layers
# of a release read metal revision 0.
RELEASE        = 0x13
METAL_REVISION = 0
METAL_WIDTH    = 4


def revision_value(metal=METAL_REVISION):
    if not 0 <= metal < 1 << METAL_WIDTH:
        raise ModelError(f"metal revision {metal} does not fit {METAL_WIDTH} bits")
    return RELEASE << 8 | metal


@dataclasses.dataclass(frozen=True)
class Config:
    enable:          int = 0
    n_rb:            int = 106
    dmrs_offset:     int = 0
    trs_k0:          int = 0
    slots_per_frame: int = 10
    dmrs_mask:       int = 0x0004
    trs_mask:        int = 0x0110
    dmrs_n_id:       int = 0
    dmrs_n_scid:     int = 0
    trs_n_id:        int = 0
    freq_shift:      int = 2
    time_shift:      int = 2
    delay_class:     int = 0
    k_dc:            int = 636
    dmrs_x1:         int = DEFAULT_X1
    dmrs_x2_jump:    int = DEFAULT_X2_JUMP
    trs_x1:          int = DEFAULT_X1
    trs_x2_jump:     int = DEFAULT_X2_JUMP

    @property
    def n_sc(self):
        return 12 * self.n_rb

    def symbol_kind(self, symbol):
        if symbol >= 14:
            return NONE
        if (self.dmrs_mask >> symbol) & 1:
            return DMRS
        if (self.trs_mask >> symbol) & 1:
            return TRS
        return DATA

    def register_values(self):
        carrier = (self.n_rb | self.dmrs_offset << 8 | self.trs_k0 << 12
                   | self.slots_per_frame << 16)
        symbols = self.dmrs_mask | self.trs_mask << 16
        dmrs_id = self.dmrs_n_id | self.dmrs_n_scid << 16
        tracking = (self.freq_shift | self.time_shift << 4 | self.delay_class << 8
                    | self.k_dc << 16)
        return [
            (REG_CARRIER,      carrier),
            (REG_SYMBOLS,      symbols),
            (REG_DMRS_ID,      dmrs_id),
            (REG_TRS_ID,       self.trs_n_id),
            (REG_TRACKING,     tracking),
            (REG_DMRS_X1,      self.dmrs_x1),
            (REG_DMRS_X2_JUMP, self.dmrs_x2_jump),
            (REG_TRS_X1,       self.trs_x1),
            (REG_TRS_X2_JUMP,  self.trs_x2_jump),
            (REG_CTRL,         self.enable),
        ]


def reference_bits(config, slot, symbol):
    kind = config.symbol_kind(symbol)
    if kind == DMRS:
        c_init = dmrs_c_init(slot, symbol, config.dmrs_n_id, config.dmrs_n_scid)
        generator = GoldGenerator(config.dmrs_x1, config.dmrs_x2_jump, c_init)
        count = config.n_sc // DMRS_COMB
    elif kind == TRS:
        c_init = trs_c_init(slot, symbol, config.trs_n_id)
        generator = GoldGenerator(config.trs_x1, config.trs_x2_jump, c_init)
        count = config.n_sc // TRS_COMB
    else:
        return []
    return [generator.next_pilot() for _ in range(count)]


def pilot_subcarrier(config, kind, index):
    if kind == DMRS:
        return DMRS_COMB * index + config.dmrs_offset
    return TRS_COMB * index + config.trs_k0


# ==============================================================================
# Stimulus and records
# ==============================================================================

@dataclasses.dataclass
class Line:
    valid: int = 0
    data:  int = 0
    user:  int = 0
    last:  int = 0
    reset: int = 0
    event: int = 0
    report: bool = False
    apply: Optional[Config] = None
    kernel: Optional[dict] = None


@dataclasses.dataclass(frozen=True)
class Status:
    freq_step:    int
    time_drift:   int
    freq_filter:  int
    time_filter:  int
    error_count:  int
    update_count: int
    interrupts:   int = dataclasses.field(default=0, compare=False)


@dataclasses.dataclass
class Commit:
    symbol_index: int
    last_cycle:   int
    freq_step:    int
    time_drift:   int


@dataclasses.dataclass(frozen=True)
class Update:
    cycle:        int
    slot:         int
    symbol:       int
    freq_angle:   int
    time_angle:   int
    freq_measure: int
    time_measure: int
    freq_filter:  int
    time_filter:  int


@dataclasses.dataclass
class DmrsBuffer:
    valid:  bool = False
    writer: Optional[tuple] = None
    pilots: Optional[list] = None


@dataclasses.dataclass
class TrsStore:
    valid:  bool = False
    slot:   int = 0
    symbol: int = 0
    angle:  int = 0
    pilots: Optional[list] = None


class Symbol:

    def __init__(self, slot, symbol, kind, config, index):
        self.slot = slot
        self.symbol = symbol
        self.kind = kind
        self.config = config
        self.index = index
        self.beat_count = 0
        self.last_subcarrier = 0
        self.damaged = False
        self.damage_cycles = []
        self.averaging = False
        self.previous = None
        self.pilots = None
        self.empty = False
        self.gold = None
        self.paired = False
        self.span = 0
        self.trs_pilots = []
        self.theta0 = 0
        self.dslope = 0


@dataclasses.dataclass
class Beat:
    cycle:    int
    data:     int
    user:     int
    last:     int
    config:   Config
    symbol:   Optional[Symbol]
    position: int
    error:    bool
    lost:     bool = False
    invalid:  bool = True
    kernel:   Optional[dict] = None
    estimate: Optional[tuple] = None
    theta:    Optional[int] = None
    output:   Optional[tuple] = None


@dataclasses.dataclass
class Result:
    ready:   list
    outputs: list
    beats:   list
    status:  list
    updates: list


# ==============================================================================
# Block model
# ==============================================================================

class ChestModel:

    def __init__(self, config, kernel_memory, num_taps=NUM_TAPS):
        self.num_taps = num_taps
        self.latency = latency(num_taps)
        self.config = config
        self.kernel_memory = dict(kernel_memory)
        self.cycle = 0
        self.ready_from = 0
        self.ready_enable = config.enable
        self.last_activity = -IDLE_CYCLES - 1
        self.pending_apply = None
        self.apply_cycle = None
        self.apply_request_cycle = None
        self.apply_with_beat = False
        self.take_cycle = None
        self.low_cycles = ()
        self.beats = []
        self.updates = []

        # Counts cleared by a dsp_clk reset while not 0, and the counts of the
        # last reported status word
        self.error_cleared = False
        self.update_cleared = False
        self.reported_counts = (0, 0)
        self.error_cycle = None
        self.update_cycle = None
        self._clear_dsp_state()

    # dsp_clk reset and power-on state
    def _clear_dsp_state(self):
        self.current = None
        self.previous_outside = False
        self.buffer = DmrsBuffer()
        self.trs_store = TrsStore()
        self.freq_filter = 0
        self.time_filter = 0
        self.freq_step = 0
        self.time_drift = 0
        self.phase = 0
        self.dslope = 0
        self.pending_commits = []
        self.last_absolute = None
        self.symbol_starts = 0
        self.error_count = 0
        self.update_count = 0

    # Interrupt bits that the status words set from the last report up to this
    # cycle
    def status(self):
        error_count = self.error_count & 0xFF
        update_count = self.update_count & 0xFF
        interrupts = 0
        if self.error_cleared or error_count != self.reported_counts[0]:
            interrupts |= IRQ_PROTOCOL_ERROR
        if self.update_cleared or update_count != self.reported_counts[1]:
            interrupts |= IRQ_LOOP_UPDATE
        return Status(self.freq_step, self.time_drift, self.freq_filter, self.time_filter,
                      error_count, update_count, interrupts)

    # A report line stands for a settled status word taken by the apb side
    # and its interrupt bits cleared
    def _report(self):
        status = self.status()
        self.reported_counts = (status.error_count, status.update_count)
        self.error_cleared = False
        self.update_cleared = False

    # Stimulus
    def run(self, lines):
        ready_by_line = []
        status_by_line = []
        index = 0
        fresh = True
        hold_start = 0
        while index < len(lines):
            line = lines[index]

            # tready is registered from the applied enable, so it changes in
            # the second cycle after an apply lands. It is low in the two
            # cycles after the start of the hold for an apply that clears
            # ENABLE.
            enable = self.config.enable
            ready = (self.ready_enable == 1 and self.cycle >= self.ready_from and not line.reset
                     and not self._holding())
            if fresh:
                ready_by_line.append(int(ready))
                hold_start = self.cycle
                if line.kernel is not None:
                    self._write_kernel(index, line.kernel)
                if line.apply is not None:
                    if not line.reset:
                        self._take_held_apply()
                    if self.pending_apply is not None:
                        raise ModelError(f"line {index}: apply while another is pending")
                    self.pending_apply = line.apply
                    self.apply_request_cycle = self.cycle
                    self.apply_with_beat = bool(line.valid) and not ready
            if not line.reset:
                self._land_apply(bool(line.valid) and ready)

            if line.reset:
                if line.valid:
                    raise ModelError(f"line {index}: reset line with a beat")
                self._reset()
            elif line.valid and ready:
                self._accept(line)
            else:
                self._no_beat()

            if not line.valid or ready:
                status_by_line.append(self.status())
                if line.report:
                    self._report()
                index += 1
                fresh = True
            else:
                fresh = False
                if self.cycle - hold_start > HOLD_LIMIT:
                    raise ModelError(f"line {index}: beat held for {HOLD_LIMIT} cycles")
            self.ready_enable = enable
            self.cycle += 1

        if self.pending_apply is not None:
            raise ModelError("an apply never found the block idle")
        outputs = []
        for beat in self.beats:
            if not beat.lost:
                beat.output = self._output(beat)
                outputs.append(beat.output)
        return Result(ready_by_line, outputs, self.beats, status_by_line, self.updates)

    # Kernel words written by an event list while the stream is disabled.
    # Each beat keeps the memory of its acceptance.
    def _write_kernel(self, index, words):
        if self.config.enable or self.pending_apply is not None:
            raise ModelError(f"line {index}: kernel write while enabled or with an apply pending")
        self.kernel_memory = {**self.kernel_memory, **words}

    # tready held low for the take of an apply that clears ENABLE
    def _holding(self):
        return self.cycle in self.low_cycles

    # An apply is taken at the edge after its hold starts, whatever the line
    def _take_held_apply(self):
        if self.pending_apply is not None and self.take_cycle == self.cycle:
            self._take_apply()

    # Apply, taken only while idle, behind a hold that starts at an edge that
    # accepts no beat, from the 64th edge after the last accepted beat on; the
    # apply is taken at the next edge, when the block is idle. A beat at such
    # an edge is a symbol's first, which then runs under the old
    # configuration. For an apply that clears ENABLE the hold keeps tready
    # low at the two edges after its start.
    def _land_apply(self, beat):
        if self.pending_apply is None:
            return
        if self.take_cycle == self.cycle:
            self._take_apply()
            return
        if self.take_cycle is not None or self.cycle - self.last_activity < IDLE_CYCLES or beat:
            return

        # tready follows ENABLE, so an apply that clears it needs a fixed
        # cycle. It must be requested well before the stream's gap, so that
        # the idle count and not the crossing sets the cycle of its hold.
        disabling = self.config.enable and not self.pending_apply.enable
        if disabling and (self.cycle != self.last_activity + IDLE_CYCLES
                          or self.cycle - self.apply_request_cycle < APPLY_LEAD):
            raise ModelError("an apply that clears ENABLE is not held by the stream, so tready has no fixed cycle")
        self.take_cycle = self.cycle + 1
        if not self.pending_apply.enable:
            self.low_cycles = (self.cycle + 1, self.cycle + 2)

    def _take_apply(self):

        # An apply that sets ENABLE must come with a beat, which the disabled
        # block holds until the apply lands, since tready then has no fixed
        # cycle
        enabling = self.pending_apply.enable and not self.config.enable
        if enabling and not self.apply_with_beat:
            raise ModelError("an apply that sets ENABLE comes without a held beat, so tready has no fixed cycle")
        self.config = self.pending_apply
        self.pending_apply = None
        self.take_cycle = None

        # No beat is accepted before an enabling apply lands, so beats after it
        # need no margin
        self.apply_cycle = None if enabling else self.cycle

        # A new carrier makes the stored pilots meaningless
        self.buffer = DmrsBuffer()
        self.trs_store = TrsStore()

    def _reset(self):

        # Each count advances some cycles after its event, so a reset that
        # close to the event may come before the count does
        if self.error_cycle is not None and self.cycle - self.error_cycle <= ERROR_LAG:
            raise ModelError(f"cycle {self.cycle}: reset within {ERROR_LAG} cycles of an error event")
        if self.update_cycle is not None and self.cycle - self.update_cycle <= UPDATE_LAG:
            raise ModelError(f"cycle {self.cycle}: reset within {UPDATE_LAG} cycles of a loop update")

        # A count cleared while not 0 is reported by the next word
        status = self.status()
        self.error_cleared |= status.error_count != 0
        self.update_cleared |= status.update_count != 0

        for beat in reversed(self.beats):
            if beat.cycle < self.cycle - (self.latency - 1):
                break
            beat.lost = True
        self._clear_dsp_state()
        self.take_cycle = None
        self.low_cycles = ()
        self.ready_from = self.cycle + READY_RELEASE
        self.last_activity = self.cycle

    def _no_beat(self):
        record = self.current
        if record is not None and not record.damaged:
            self._damage(record)

    def _damage(self, record):
        if record.damaged:
            return
        record.damaged = True
        record.damage_cycles.append(self.cycle)
        self.error_count += 1
        self.error_cycle = self.cycle
        if record.kind == TRS:
            self.trs_store.valid = False

    # Accepted beat
    def _accept(self, line):

        # The crossing sets the cycle in which an apply lands, so the stimulus
        # must keep beats well clear of it
        if self.apply_cycle is not None and self.cycle < self.apply_cycle + APPLY_MARGIN:
            raise ModelError(f"cycle {self.cycle}: beat within {APPLY_MARGIN} cycles of an apply")
        self.last_activity = self.cycle
        slot = (line.user >> 15) & 0x1F
        symbol = (line.user >> 11) & 0xF
        subcarrier = line.user & 0x7FF

        # Symbol start
        if subcarrier == 0:
            if self.current is not None:
                self._damage(self.current)
            self.current = self._start_symbol(slot, symbol)
        record = self.current

        # Beat outside a symbol
        if record is None:
            if not self.previous_outside:
                self.error_count += 1
                self.error_cycle = self.cycle
            self.previous_outside = True
            self.beats.append(Beat(self.cycle, line.data, line.user, line.last, self.config,
                                   None, subcarrier, True, kernel=self.kernel_memory))
            return
        self.previous_outside = False

        # Protocol checks
        position = record.beat_count
        record.beat_count += 1
        if subcarrier != 0:
            out_of_place = (subcarrier != record.last_subcarrier + 1 or slot != record.slot
                            or symbol != record.symbol or subcarrier >= record.config.n_sc)
            if out_of_place:
                self._damage(record)
        if line.last != int(subcarrier == record.config.n_sc - 1):
            self._damage(record)
        record.last_subcarrier = subcarrier
        self.beats.append(Beat(self.cycle, line.data, line.user, line.last, self.config,
                               record, position, record.damaged, kernel=self.kernel_memory))

        if not record.damaged:
            self._pilot(record, position, line.data)

        # Symbol end
        if subcarrier == record.config.n_sc - 1:
            self.current = None
            if not record.damaged:
                self._end_symbol(record)

    def _start_symbol(self, slot, symbol):
        config = self.config
        kind = config.symbol_kind(symbol)
        record = Symbol(slot, symbol, kind, config, self.symbol_starts)
        self.symbol_starts += 1
        if symbol >= 14:
            self._damage(record)

        # Buffer and reference sequence
        buffer = self.buffer
        if kind == DMRS:
            record.averaging = (symbol >= 1 and (config.dmrs_mask >> (symbol - 1)) & 1 == 1
                                and buffer.valid and buffer.writer == (slot, symbol - 1))
            record.previous = buffer.pilots if record.averaging else None
            record.pilots = [None] * (config.n_sc // DMRS_COMB)
            buffer.valid = False
            c_init = dmrs_c_init(slot, symbol, config.dmrs_n_id, config.dmrs_n_scid)
            record.gold = GoldGenerator(config.dmrs_x1, config.dmrs_x2_jump, c_init)
        else:
            record.pilots = buffer.pilots if buffer.valid else None
            record.empty = not buffer.valid
        if kind == TRS:
            store = self.trs_store
            record.paired = store.valid and store.slot == slot and store.symbol < symbol
            record.span = symbol - store.symbol
            c_init = trs_c_init(slot, symbol, config.trs_n_id)
            record.gold = GoldGenerator(config.trs_x1, config.trs_x2_jump, c_init)

        # Due loop update
        while self.pending_commits:
            commit = self.pending_commits[0]
            if record.index < commit.symbol_index + 2:
                break
            if self.cycle < commit.last_cycle + UPDATE_DELAY:
                break
            self.freq_step = commit.freq_step
            self.time_drift = commit.time_drift
            self.pending_commits.pop(0)

        # Symbol distance
        absolute = 14 * slot + symbol
        if self.last_absolute is None:
            distance = 0
        else:
            distance = absolute - self.last_absolute
            if distance < 0:
                distance += 14 * config.slots_per_frame
        self.last_absolute = absolute

        # Phase and slope of this symbol
        if kind == DMRS and not record.averaging:
            self.phase = 0
            self.dslope = 0
        elif kind == DMRS:
            self.phase = rnd(self.freq_step, 1)
            self.dslope = rnd(self.time_drift, 1)
        else:
            self.phase = wrap24(self.phase + self.freq_step * distance)
            self.dslope = wrap24(self.dslope + self.time_drift * distance)
        record.theta0 = wrap24(self.phase - config.k_dc * self.dslope)
        record.dslope = self.dslope
        return record

    def _pilot(self, record, position, data):
        config = record.config
        y_i, y_q = split_iq(data)
        if record.kind == DMRS:
            offset = position - config.dmrs_offset
            if offset < 0 or offset % DMRS_COMB:
                return
            index = offset // DMRS_COMB
            ls_i, ls_q = least_squares(y_i, y_q, *record.gold.next_pilot())
            if record.averaging:
                old_i, old_q = record.previous[index]
                record.pilots[index] = (rnd(ls_i + old_i, 1), rnd(ls_q + old_q, 1))
            else:
                record.pilots[index] = (ls_i, ls_q)
        elif record.kind == TRS:
            offset = position - config.trs_k0
            if offset < 0 or offset % TRS_COMB:
                return
            ls_i, ls_q = least_squares(y_i, y_q, *record.gold.next_pilot())
            record.trs_pilots.append((sat(rnd(ls_i, 4), 12), sat(rnd(ls_q, 4), 12)))

    def _end_symbol(self, record):
        if record.kind == DMRS:
            self.buffer = DmrsBuffer(True, (record.slot, record.symbol), record.pilots)
        elif record.kind == TRS:
            self._end_trs(record)

    # Correlation, angles and loop filters
    def _end_trs(self, record):
        config = record.config
        pilots = record.trs_pilots
        time_angle = cordic_angle(*correlate(pilots[1:], pilots[:-1]))
        store = self.trs_store
        if record.paired and store.valid:
            freq_angle = cordic_angle(*correlate(pilots, store.pilots))
            recip = RECIP[record.span]
            freq_measure = rnd(signed(freq_angle, 24) * recip, 16)
            time_measure = rnd(signed(time_angle - store.angle, 24) * recip, 18)
            self.freq_filter = loop_filter(self.freq_filter, freq_measure, config.freq_shift)
            self.time_filter = loop_filter(self.time_filter, time_measure, config.time_shift)
            commit = Commit(record.index, self.cycle, self.freq_filter, self.time_filter)
            self.pending_commits.append(commit)
            self.update_count += 1
            self.update_cycle = self.cycle
            self.updates.append(Update(self.cycle, record.slot, record.symbol, freq_angle, time_angle,
                                       freq_measure, time_measure, self.freq_filter,
                                       self.time_filter))
        self.trs_store = TrsStore(True, record.slot, record.symbol, time_angle, pilots)

    # Output beat
    def window(self, config, subcarrier):
        delta = config.dmrs_offset
        pilot_count = config.n_sc // DMRS_COMB
        centre = (subcarrier - delta) // DMRS_COMB
        first = min(max(centre - (self.num_taps // 2 - 1), 0), pilot_count - self.num_taps)
        position = subcarrier - (DMRS_COMB * first + delta) + 1
        last_pilot = DMRS_COMB * (first + self.num_taps - 1) + delta
        return first, position, last_pilot

    def kernel_taps(self, memory, config, position):
        address = (config.delay_class << 6) | position
        if address not in memory:
            raise ModelError(f"kernel word {address:#04x} was never loaded")
        word = memory[address]
        return [signed(word >> (12 * i), 12) for i in range(self.num_taps)]

    def _output(self, beat):
        symbol_field = (beat.user >> 11) & 0xF
        kind = beat.config.symbol_kind(symbol_field)
        flag_dmrs = int(kind == DMRS)
        flag_trs = int(kind == TRS)
        record = beat.symbol
        error = beat.error
        invalid = True
        data = 0

        if record is not None:
            config = record.config
            first, position, last_pilot = self.window(config, beat.position)
            reach = max(0, last_pilot - beat.position)
            late_damage = any(beat.cycle < cycle <= beat.cycle + reach
                              for cycle in record.damage_cycles)
            invalid = error or record.empty or late_damage

        if not invalid:
            taps = self.kernel_taps(beat.kernel, config, position)
            window = record.pilots[first:first + self.num_taps]
            if any(pilot is None for pilot in window):
                raise ModelError(f"cycle {beat.cycle}: valid beat needs a pilot never received")
            sum_i = sum(tap * pilot[0] for tap, pilot in zip(taps, window))
            sum_q = sum(tap * pilot[1] for tap, pilot in zip(taps, window))
            beat.estimate = (sat(rnd(sum_i, 10), 16), sat(rnd(sum_q, 10), 16))
            beat.theta = wrap24(record.theta0 + beat.position * record.dslope)
            data = pack_iq(*rotate(*beat.estimate, beat.theta))

        beat.invalid = invalid
        user = ((beat.user & 0xFFFFF) | int(invalid) << 20 | int(error) << 21
                | flag_dmrs << 22 | flag_trs << 23)
        return data, user, beat.last
