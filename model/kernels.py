# ==============================================================================
# kernels.py
# Wiener interpolation kernels for the kernel memory
# ==============================================================================

import math

import numpy

SUBCARRIER_SPACING_HZ = 15e3
DELAY_SPREADS_US      = (0.5, 1.0, 2.0, 4.0)
SNR_DB                = 20.0
LS_GAIN               = math.sqrt(2.0)
TAP_BITS              = 12
TAP_FRACTION_BITS     = 10
PILOT_SPACING         = 2
POSITIONS             = 64


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# Frequency correlation of the robust uniform power-delay profile, and the
# linear MMSE interpolator w = r_kp^T (R_pp + sigma^2 I)^-1, after Li, Cimini
# and Sollenberger, "Robust channel estimation for OFDM systems with rapid
# dispersive fading channels", IEEE Trans. Commun., 1998, section III. The
# profile is taken centred on the FFT window, so the correlation is real.
def correlation(distance, delay_spread_us):
    return numpy.sinc(distance * SUBCARRIER_SPACING_HZ * delay_spread_us * 1e-6)


# Taps for the pilot window at subcarriers 0, 2, .., 2(num_taps - 1) and the
# estimate at subcarrier position - 1
def wiener_taps(num_taps, delay_spread_us, position):
    pilots = PILOT_SPACING * numpy.arange(num_taps)
    target = position - 1
    noise = 10.0 ** (-SNR_DB / 10.0)
    pilot_correlation = correlation(pilots[:, None] - pilots[None, :], delay_spread_us)
    target_correlation = correlation(target - pilots, delay_spread_us)
    return numpy.linalg.solve(pilot_correlation + noise * numpy.eye(num_taps), target_correlation)


def quantize_tap(tap):
    value = round_half_away(tap * LS_GAIN * (1 << TAP_FRACTION_BITS))
    high = (1 << (TAP_BITS - 1)) - 1
    return max(-high - 1, min(high, value))


def pack_word(taps):
    word = 0
    for i, tap in enumerate(taps):
        word |= (tap & ((1 << TAP_BITS) - 1)) << (TAP_BITS * i)
    return word


def class_words(num_taps, delay_class):
    words = []
    for position in range(POSITIONS):
        if position > 2 * num_taps:
            words.append(0)
            continue
        taps = wiener_taps(num_taps, DELAY_SPREADS_US[delay_class], position)
        words.append(pack_word([quantize_tap(tap) for tap in taps]))
    return words


def kernel_memory(num_taps):
    memory = {}
    for delay_class in range(len(DELAY_SPREADS_US)):
        for position, word in enumerate(class_words(num_taps, delay_class)):
            memory[(delay_class << 6) | position] = word
    return memory
