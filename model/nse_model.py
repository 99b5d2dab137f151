# Tubesnout-NSE reference model

import operator
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "nse_pkg.sv")

SYMBOLS_PER_POL = 16
LANES = 32
PATTERNS = 64
COUNT_MODULO = 1 << 16
SUM_MODULO = 1 << 48
FIT_LATENCY = 1024
WINDOW_MIN = 4096
WINDOW_MAX = 262144

RING_ENERGY = (2, 10, 18)
RING_GAIN = (181, 81, 60)

# intercept numerator coefficients of R[1..LAGS] and the divisor c
INTERCEPT = {
    2: ((2, -1), 1),
    3: ((4, 1, -2), 3),
    4: ((2, 1, 0, -1), 2),
}


def read_lags(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no LAGS in {path}")
    return int(match.group(1))


def history_for(lags):
    return max(lags, 2)


# numbers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def quotient(numerator, denominator):
    """q(x, y) = sat32(trunc(256 x / y)), or 0 for y = 0."""
    if denominator == 0:
        return 0
    return sat32(trunc_div(256 * numerator, denominator))


# symbols

def pack_symbol(i, q, code):
    return ((code & 15) << 16) | ((q & 255) << 8) | (i & 255)


def unpack_symbol(symbol):
    return signed(symbol, 8), signed(symbol >> 8, 8), (symbol >> 16) & 15


def ring_of_code(code):
    outer = (code & 3) in (0, 3), ((code >> 2) & 3) in (0, 3)
    return outer[0] + outer[1]


def pattern_energy(pattern):
    return sum(RING_ENERGY[(pattern >> shift) & 3] for shift in (0, 2, 4))


USED_PATTERNS = [(a << 4) | (b << 2) | c for a in range(3) for b in range(3) for c in range(3)]

_error_cache = {}


def error_unit(symbol):
    """Return (r, t, ring) of one 20-bit symbol."""
    cached = _error_cache.get(symbol)
    if cached is not None:
        return cached
    i, q, code = unpack_symbol(symbol)
    level_i = 2 * (code & 3) - 3
    level_q = 2 * ((code >> 2) & 3) - 3
    error_i = i - 32 * level_i
    error_q = q - 32 * level_q
    u = error_i * level_i + error_q * level_q
    v = error_q * level_i - error_i * level_q
    ring = ring_of_code(code)
    gain = RING_GAIN[ring]
    result = (clamp((u * gain) >> 8, -255, 255), clamp((v * gain) >> 8, -255, 255), ring)
    _error_cache[symbol] = result
    return result


# window accumulation

class Window:
    """Bins of every lane and lag sums of one window."""

    def __init__(self, lags, saturating=False):
        self.lags = lags
        self.saturating = saturating
        self.held = [False] * LANES
        self.overflow = {}
        self.history = history_for(lags)
        self.counts = [[0] * PATTERNS for _ in range(LANES)]
        self.sums = [[0] * PATTERNS for _ in range(LANES)]
        self.amplitude = [0] * (lags + 1)
        self.phase = [0] * (lags + 1)
        self.valid_cycles = 0

    def add_word(self, word, sign=1, cycle=None):
        """Add (sign 1) or remove (sign -1) one valid tap word.

        word holds two lists, one for each polarization, of HISTORY + 16
        symbols in time order. In the saturating revision a lane whose count
        would pass 65,535 keeps its bins for the rest of the window, and
        cycle is recorded as its overflow.
        """
        if self.saturating and sign < 0 and any(self.held):
            raise ValueError("a saturated window cannot remove a word")
        history = self.history
        for pol in range(2):
            units = [error_unit(symbol) for symbol in word[pol]]
            radial = [unit[0] for unit in units]
            tangential = [unit[1] for unit in units]
            rings = [unit[2] for unit in units]
            base = pol * SYMBOLS_PER_POL
            for j in range(SYMBOLS_PER_POL):
                n = history + j
                pattern = (rings[n - 2] << 4) | (rings[n - 1] << 2) | rings[n]
                lane = base + j
                if self.saturating and sign > 0:
                    if self.held[lane]:
                        continue
                    if self.counts[lane][pattern] == COUNT_MODULO - 1:
                        self.held[lane] = True
                        self.overflow[lane] = cycle
                        continue
                self.counts[base + j][pattern] += sign
                self.sums[base + j][pattern] += sign * (radial[n] * radial[n] + tangential[n] * tangential[n])
            current_r = radial[history:]
            current_t = tangential[history:]
            for k in range(self.lags + 1):
                self.amplitude[k] += sign * sum(map(operator.mul, current_r, radial[history - k:history - k + 16]))
                self.phase[k] += sign * sum(map(operator.mul, current_t, tangential[history - k:history - k + 16]))
        self.valid_cycles += sign

    def copy(self):
        other = Window(self.lags, self.saturating)
        other.held = self.held[:]
        other.overflow = dict(self.overflow)
        other.counts = [row[:] for row in self.counts]
        other.sums = [row[:] for row in self.sums]
        other.amplitude = self.amplitude[:]
        other.phase = self.phase[:]
        other.valid_cycles = self.valid_cycles
        return other

    def lane_count(self, lane, pattern):
        return self.counts[lane][pattern] % COUNT_MODULO

    def lane_sum(self, lane, pattern):
        return self.sums[lane][pattern] % SUM_MODULO

    def bins(self):
        """C(p) and S(p), summed over the lanes after the 16-bit wrap."""
        count = [sum(self.lane_count(lane, p) for lane in range(LANES)) for p in range(PATTERNS)]
        total = [sum(self.lane_sum(lane, p) for lane in range(LANES)) for p in range(PATTERNS)]
        return count, total

    def results(self):
        return fit(self.bins(), self.amplitude, self.phase, 32 * self.valid_cycles, self.lags)


def fit(bins, amplitude, phase, symbols, lags):
    count, total = bins
    nb = a1 = a2 = s0 = s1 = 0
    for p in USED_PATTERNS:
        energy = pattern_energy(p)
        nb += count[p]
        a1 += count[p] * energy
        a2 += count[p] * energy * energy
        s0 += total[p]
        s1 += total[p] * energy
    d = nb * a2 - a1 * a1
    na = a2 * s0 - a1 * s1
    coefficients, divisor = INTERCEPT[lags]
    x_amplitude = sum(c * amplitude[k + 1] for k, c in enumerate(coefficients))
    x_phase = sum(c * phase[k + 1] for k, c in enumerate(coefficients))
    return {
        "SYMBOL_COUNT": symbols,
        "no_fit": int(symbols == 0 or d == 0),
        "ASE_FLOOR": quotient(na, d),
        "NLI_AMPLITUDE": quotient(x_amplitude, divisor * symbols),
        "NLI_PHASE": quotient(x_phase, divisor * symbols),
        "POWER_AMPLITUDE": quotient(amplitude[0], symbols),
        "POWER_PHASE": quotient(phase[0], symbols),
        "debug": {"Nb": nb, "A1": a1, "A2": a2, "S0": s0, "S1": s1, "D": d, "Na": na,
                  "X_R": x_amplitude, "X_T": x_phase, "R": list(amplitude), "T": list(phase)},
    }


RESULT_NAMES = ("SYMBOL_COUNT", "no_fit", "ASE_FLOOR", "NLI_AMPLITUDE", "NLI_PHASE",
                "POWER_AMPLITUDE", "POWER_PHASE")


def result_tuple(results):
    return tuple(results[name] for name in RESULT_NAMES)


# stimulus generator

MASK32 = 0xFFFFFFFF

MODE_DATA = 0
MODE_FULLSCALE = 1
MODE_COMB = 2

RINGS_UNIFORM = 0
RINGS_INNER = 1
RINGS_CYCLE = 2
RINGS_DOMINANT = 3
RINGS_ROTATE = 4
RINGS_RAMP = 5

DOMINANT_THRESHOLD = 160


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def code_for_ring(ring, bits):
    b0 = bits & 1
    b1 = (bits >> 1) & 1
    b2 = (bits >> 2) & 1
    if ring == 0:
        level_i, level_q = 1 + b0, 1 + b1
    elif ring == 2:
        level_i, level_q = 3 * b0, 3 * b1
    elif b2:
        level_i, level_q = 3 * b0, 1 + b1
    else:
        level_i, level_q = 1 + b0, 3 * b1
    return level_i | (level_q << 2)


class Stream:
    """Tap stimulus, the same cycle by cycle as the testbench generator."""

    def __init__(self, lags, seed, mode=MODE_DATA, rings=RINGS_UNIFORM, nli=0,
                 history_mode=0, threshold=256, gaps=(), program=None):
        if seed & MASK32 == 0:
            raise ValueError("seed must be nonzero")
        self.history = history_for(lags)
        self.state = seed & MASK32
        self.mode = mode
        self.rings = rings
        self.nli = nli
        self.history_mode = history_mode
        self.threshold = threshold
        self.gaps = list(gaps)
        self.program = dict(program or {})
        self.walk = [[0, 0], [0, 0]]
        self.last = [[0] * self.history, [0] * self.history]
        self.cycle = -1
        self.step()

    def draw(self):
        self.state = xorshift32(self.state)
        return self.state

    def in_gap(self, cycle):
        return any(first <= cycle <= last for first, last in self.gaps)

    def code(self, bits, pol, j, cycle_ring, force):
        rings = self.rings
        if rings == RINGS_UNIFORM:
            return bits
        if rings == RINGS_INNER:
            return code_for_ring(0, bits)
        if rings == RINGS_CYCLE:
            return code_for_ring(cycle_ring, bits)
        if rings == RINGS_DOMINANT:
            if force and pol == 0 and 4 <= j <= 7:
                return code_for_ring(2, bits)
            return bits
        if rings == RINGS_RAMP:
            return code_for_ring(0 if self.cycle < j + 3 * pol else 2, bits)
        return code_for_ring((16 * (self.cycle + 2) + j) % 3, bits)

    def symbol(self, pol, j, cycle_ring, force, current):
        x = self.draw()
        if self.mode == MODE_COMB:
            code = code_for_ring(1 if j & 3 == 0 else 2, x & 15)
            level_i = 2 * (code & 3) - 3
            level_q = 2 * ((code >> 2) & 3) - 3
            if j & 3 == 3:
                return pack_symbol(-128 if level_i > 0 else 127, -128 if level_q > 0 else 127, code)
            return pack_symbol(32 * level_i, 32 * level_q, code)
        if self.mode == MODE_FULLSCALE:
            code = self.code((x >> 16) & 15, pol, j, cycle_ring, force)
            i = signed(x, 8)
            q = signed(x >> 8, 8)
            if (x >> 20) & 1:
                i = 127 if (x >> 21) & 1 else -128
            if (x >> 22) & 1:
                q = 127 if (x >> 23) & 1 else -128
            return pack_symbol(i, q, code)
        code = self.code(x & 15, pol, j, cycle_ring, force)
        level_i = 2 * (code & 3) - 3
        level_q = 2 * ((code >> 2) & 3) - 3
        error_i = ((x >> 4) & 15) + ((x >> 8) & 15) - 15
        error_q = ((x >> 12) & 15) + ((x >> 16) & 15) - 15
        if self.nli:
            walk = self.walk[pol]
            if current:
                walk[0] += ((x >> 20) & 7) - ((x >> 23) & 7) - (walk[0] >> 3)
                walk[1] += ((x >> 26) & 7) - ((x >> 29) & 7) - (walk[1] >> 3)
            amplitude, phase = walk
            error_i += (amplitude * level_i - phase * level_q) >> 1
            error_q += (amplitude * level_q + phase * level_i) >> 1
        i = clamp(32 * level_i + error_i, -128, 127)
        q = clamp(32 * level_q + error_q, -128, 127)
        return pack_symbol(i, q, code)

    def step(self):
        """Advance one cycle and return (valid, word)."""
        cycle = self.cycle
        valid = 0
        if cycle >= 0:
            threshold = self.threshold
            if 0 < threshold < 256:
                valid = int((self.draw() & 255) < threshold)
            else:
                valid = int(threshold >= 256)
            if self.in_gap(cycle):
                valid = 0
        cycle_ring = 0
        force = 0
        if self.rings == RINGS_CYCLE:
            cycle_ring = self.draw() % 3
            cycle_ring = self.program.get(cycle, cycle_ring)
        elif self.rings == RINGS_DOMINANT:
            force = int((self.draw() & 255) < DOMINANT_THRESHOLD)
        current = [[self.symbol(pol, j, cycle_ring, force, True) for j in range(SYMBOLS_PER_POL)]
                   for pol in range(2)]
        if self.history_mode:
            earlier = [[self.symbol(pol, h - self.history, cycle_ring, force, False)
                        for h in range(self.history)] for pol in range(2)]
        else:
            earlier = self.last
        word = [earlier[pol] + current[pol] for pol in range(2)]
        self.last = [current[pol][-self.history:] for pol in range(2)]
        self.cycle = cycle + 1
        return valid, word


def pack_tap(word):
    """Tap word as one integer, symbol m of pol at bit (pol (16 + HISTORY) + m) 20."""
    value = 0
    per_pol = len(word[0])
    for pol in range(2):
        for m, symbol in enumerate(word[pol]):
            value |= symbol << ((pol * per_pol + m) * 20)
    return value


def stream_cycles(lags, params, cycles):
    stream = Stream(lags, **params)
    return [stream.step() for _ in range(cycles)]


def window_of_stream(lags, params, length, saturating=False):
    """Results of one window that is exactly the first length cycles of a stream."""
    stream = Stream(lags, **params)
    window = Window(lags, saturating)
    for cycle in range(length):
        valid, word = stream.step()
        if valid:
            window.add_word(word, cycle=cycle)
    return window


def offset_table(lags, params, length, low, high, windows=2):
    """Results of windows 0 .. windows-1 for each start offset low..high."""
    cycles = stream_cycles(lags, params, high + windows * length)
    table = {}
    for index in range(windows):
        window = Window(lags)
        first = low + index * length
        for valid, word in cycles[first:first + length]:
            if valid:
                window.add_word(word)
        for offset in range(low, high + 1):
            if offset > low:
                leaving = cycles[offset - 1 + index * length]
                entering = cycles[offset - 1 + (index + 1) * length]
                if leaving[0]:
                    window.add_word(leaving[1], -1)
                if entering[0]:
                    window.add_word(entering[1])
            table[(offset, index)] = window.results()
    return table
