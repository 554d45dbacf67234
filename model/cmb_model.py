from typing import NamedTuple

# PARAMETERS

WINDOW = 200
LOOP_DELAY = 17
QUALITY_DELAY = 13
DEPTH_RE = 6
DEPTH_TB = 48
DECISION_LAG = 203
DEFAULT_TAP = 8192
ID_BASE = 0x434D4210
PENDING_RESET = 0
PROFILE_RESET = 0x804

# The decision of symbol n is pushed into the output buffer at the step that
# loads symbol n + DECISION_LAG, so that many decisions stay inside after a burst.


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CONSTELLATIONS

class Constellation(NamedTuple):
    code: int
    ni: int
    nq: int
    sh: int
    bits: int

    @property
    def step(self):
        return 1 << self.sh


CONSTELLATIONS = [
    Constellation(0, 4, 4, 8, 3),
    Constellation(1, 8, 4, 7, 4),
    Constellation(2, 8, 8, 7, 5),
    Constellation(3, 16, 8, 6, 6),
    Constellation(4, 16, 16, 6, 7),
]


def constellation(code):
    return CONSTELLATIONS[min(code, 4)]


def level(a, n, sh):
    return (2 * a - n + 1) << sh


# SUBSET LABELS

def subset_pairs(s):
    z0, z1, z2 = s & 1, (s >> 1) & 1, s >> 2
    return ((z1, 2 * z2 + (z0 ^ z1)), (z1 + 2, 2 * (1 - z2) + (z0 ^ z1)))


SUBSET_PAIRS = [subset_pairs(s) for s in range(8)]


def subset_of(r_i, r_q):
    z0 = (r_i + r_q) & 1
    z1 = r_i & 1
    z2 = ((r_i >> 1) + (r_q >> 1)) & 1
    return 4 * z2 + 2 * z1 + z0


# SLICERS AND BRANCH METRICS

def slice_axis(y, n, sh):
    s = 1 << sh
    result = []
    for r in range(4):
        k = (y + (n + 3 - 2 * r) * s) // (8 * s)
        k = max(0, min(n // 4 - 1, k))
        a = r + 4 * k
        q = (y - level(a, n, sh)) >> (sh - 1)
        result.append((a, max(-15, min(15, q))))
    return result


class Metrics(NamedTuple):
    bm: list
    u: list
    points: list
    rel: int


def branch_metrics(y_i, y_q, const):
    slices_i = slice_axis(y_i, const.ni, const.sh)
    slices_q = slice_axis(y_q, const.nq, const.sh)
    bm, u, points = [], [], []
    for s in range(8):
        (ri0, rq0), (ri1, rq1) = SUBSET_PAIRS[s]
        d0 = slices_i[ri0][1] ** 2 + slices_q[rq0][1] ** 2
        d1 = slices_i[ri1][1] ** 2 + slices_q[rq1][1] ** 2
        h = 1 if d1 < d0 else 0
        a_i = slices_i[ri1 if h else ri0][0]
        a_q = slices_q[rq1 if h else rq0][0]
        bm.append(min(255, d0, d1))
        u.append(h + 2 * (a_i >> 2) + 2 * (const.ni // 4) * (a_q >> 2))
        points.append((a_i, a_q))
    rel = 15 - min(15, min(bm) // 4)
    return Metrics(bm, u, points, rel)


# TRELLIS

class Branch(NamedTuple):
    previous: int
    subset: int
    z1: int
    z2: int


def trellis_branch(state, p):
    a1, b1, c1 = state >> 2, (state >> 1) & 1, state & 1
    b, c = p >> 1, p & 1
    z1 = a1 ^ b
    z2 = b1 ^ c
    return Branch(4 * c1 + p, 4 * z2 + 2 * z1 + c1, z1, z2)


TRELLIS = [[trellis_branch(state, p) for p in range(4)] for state in range(8)]


def metric_less(a, b):
    return ((a - b) & 0xFFF) >= 2048


def acs(pm, bm):
    new_pm, dec = [], []
    for state in range(8):
        m = [(pm[br.previous] + bm[br.subset]) & 0xFFF for br in TRELLIS[state]]
        w01 = 1 if metric_less(m[1], m[0]) else 0
        w23 = 3 if metric_less(m[3], m[2]) else 2
        w = w23 if metric_less(m[w23], m[w01]) else w01
        new_pm.append(m[w])
        dec.append(w)
    return new_pm, dec


def best_state(pm):
    def pick(low, high):
        return high if metric_less(pm[high], pm[low]) else low
    left = pick(pick(0, 1), pick(2, 3))
    right = pick(pick(4, 5), pick(6, 7))
    return pick(left, right)


def exchange(sr, dec):
    result = []
    for state in range(8):
        br = TRELLIS[state][dec[state]]
        result.append([br.subset] + sr[br.previous][:DEPTH_RE - 1])
    return result


# TRANSMITTER

class Encoder:
    def __init__(self, state=0):
        self.state = state

    def encode(self, info):
        z1, z2, u = info & 1, (info >> 1) & 1, info >> 2
        a, b, c = self.state >> 2, (self.state >> 1) & 1, self.state & 1
        self.state = 4 * (b ^ z1) + 2 * (c ^ z2) + a
        return 4 * z2 + 2 * z1 + a, u


def map_point(s, u, const):
    r_i, r_q = SUBSET_PAIRS[s][u & 1]
    columns = const.ni // 4
    a_i = r_i + 4 * ((u >> 1) % columns)
    a_q = r_q + 4 * (u >> columns.bit_length())
    return a_i, a_q


def point_value(point, const):
    return level(point[0], const.ni, const.sh), level(point[1], const.nq, const.sh)


class Rng:
    """splitmix64, so that cases do not depend on the Python release."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next() % limit

    def noise(self, spread):
        # Sum of four uniform values, close to Gaussian with sigma near 1.2 * spread.
        if spread <= 0:
            return 0
        return sum(self.below(2 * spread + 1) - spread for _ in range(4))


class Path(NamedTuple):
    gain: tuple     # complex gain, Q14
    echo: tuple     # complex gain of the one-symbol echo, Q14
    spread: int     # noise spread per component


def channel_sample(path, point, previous, rng, scale=16384, extra=0):
    g_i, g_q = path.gain
    e_i, e_q = path.echo
    acc_i = g_i * point[0] - g_q * point[1] + e_i * previous[0] - e_q * previous[1]
    acc_q = g_i * point[1] + g_q * point[0] + e_i * previous[1] + e_q * previous[0]
    acc_i = (acc_i * scale) >> 14
    acc_q = (acc_q * scale) >> 14
    spread = path.spread + extra
    x_i = sat(((acc_i + (1 << 13)) >> 14) + rng.noise(spread), 12)
    x_q = sat(((acc_q + (1 << 13)) >> 14) + rng.noise(spread), 12)
    return x_i, x_q


def modulate(codes, rng):
    encoder = Encoder()
    infos, values = [], []
    for code in codes:
        const = constellation(code)
        info = rng.below(1 << const.bits)
        s, u = encoder.encode(info)
        infos.append(info)
        values.append(point_value(map_point(s, u, const), const))
    return infos, values


def channel(path, values, rng, fades=()):
    """fades: (begin, end, extra noise spread, gain scale in Q14 or None) by symbol index."""
    samples = []
    previous = (0, 0)
    for index, value in enumerate(values):
        extra, scale = 0, 16384
        for begin, end, spread, gain in fades:
            if begin <= index < end:
                extra = spread
                scale = 16384 if gain is None else gain
        samples.append(channel_sample(path, value, previous, rng, scale, extra))
        previous = value
    return samples


def branch_words(samples, markers, base, start, count, skip=None, unmarked=()):
    """Words (marker, sample, symbol) of a branch that starts at symbol start; samples[0]
    is symbol base. skip = (symbol, length) drops symbols, as a receiver relock does."""
    words = []
    j = start
    while len(words) < count:
        if skip and j == skip[0]:
            j += skip[1]
        words.append((j in markers and j not in unmarked, samples[j - base], j))
        j += 1
    return words


def stream_word(sample, marker):
    return (int(marker) << 32) | ((sample[1] & 0xFFF) << 16) | (sample[0] & 0xFFF)


def stream_sample(word):
    return signed(word, 12), signed(word >> 16, 12)


# REGISTERS

class Registers:
    def __init__(self, taps):
        self.taps = taps
        self.ctrl = 1
        self.good_limit = 0x10
        self.margin = 0
        self.profiles = [PROFILE_RESET] * 16
        self.conv_valid = 0
        self.good_valid = 0
        self.conv = [None] * 256
        self.good = [None] * 256
        self.skew = False
        self.slip = False
        self.symbols = 0
        self.frames = 0

    def write(self, address, data):
        address &= 0xFFC
        if address == 0x004:
            self.ctrl = data & 1
        elif address == 0x008:
            self.margin = data & 0xFF
        elif address == 0x00C:
            self.good_limit = data & 0xFFFF
        elif 0x040 <= address <= 0x07C:
            self.profiles[(address - 0x040) >> 2] = data & 0xF07
        elif address == 0x100:
            self.skew = self.skew and not data & 1
            self.slip = self.slip and not data & 2
        elif address == 0x10C:
            self.conv_valid = data & 0xFFFF
            self.good_valid = data >> 16 & 0xFFFF
        elif 0x400 <= address <= 0x7FC:
            self.conv[(address - 0x400) >> 2] = data & 0xFFFFFFFF
        elif 0x800 <= address <= 0xBFC:
            self.good[(address - 0x800) >> 2] = data & 0xFFFFFFFF

    def read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_BASE + self.taps
        if address == 0x004:
            return self.ctrl
        if address == 0x008:
            return self.margin
        if address == 0x00C:
            return self.good_limit
        if 0x040 <= address <= 0x07C:
            return self.profiles[(address - 0x040) >> 2]
        if address == 0x100:
            return int(self.skew) | int(self.slip) << 1 | 1 << 2
        if address == 0x104:
            return self.symbols & 0xFFFFFFFF
        if address == 0x108:
            return self.frames & 0xFFFFFFFF
        if address == 0x10C:
            return self.good_valid << 16 | self.conv_valid
        if 0x400 <= address <= 0xBFC:
            bank = self.conv if address < 0x800 else self.good
            word = bank[(address & 0x3FC) >> 2]
            if word is None:
                raise ValueError("read of an unwritten bank word at 0x%03x" % address)
            return word
        return 0

    def frame_parameters(self, profile):
        value = self.profiles[profile]
        return constellation(value & 7), value >> 8 & 15, self.ctrl


# COEFFICIENTS

def default_taps(taps):
    return [[(DEFAULT_TAP if k == 0 else 0, 0) for k in range(taps)] for _ in range(2)]


def store_set(bank, profile, tap_set):
    for b in range(2):
        for k, (c_i, c_q) in enumerate(tap_set[b]):
            bank[16 * profile + 4 * b + k] = (c_i & 0xFFFF) << 16 | (c_q & 0xFFFF)


def load_set(bank, profile, taps):
    tap_set = []
    for b in range(2):
        row = []
        for k in range(taps):
            word = bank[16 * profile + 4 * b + k]
            if word is None:
                raise ValueError("valid set of profile %d has an unwritten word" % profile)
            row.append((signed(word >> 16, 16), signed(word, 16)))
        tap_set.append(row)
    return tap_set


def ffe(tap_set, lines):
    acc_i = acc_q = 0
    for b in range(2):
        for (c_i, c_q), (x_i, x_q) in zip(tap_set[b], lines[b]):
            acc_i += c_i * x_i - c_q * x_q
            acc_q += c_i * x_q + c_q * x_i
    return sat(acc_i >> 14, 12), sat(acc_q >> 14, 12)


def lms_deltas(error, lines, mu):
    s_i = -1 if error[0] < 0 else 1
    s_q = -1 if error[1] < 0 else 1
    # Round to nearest: a floored shift drifts every tap by half a step per update
    half = (1 << mu) >> 1
    return [[((s_i * x_i + s_q * x_q + half) >> mu, (s_q * x_i - s_i * x_q + half) >> mu)
             for x_i, x_q in row] for row in lines]


def apply_deltas(tap_set, deltas):
    return [[(sat(c_i - d_i, 16), sat(c_q - d_q, 16))
             for (c_i, c_q), (d_i, d_q) in zip(row, delta_row)]
            for row, delta_row in zip(tap_set, deltas)]


# BANK WORD

def pack_bank_word(dec, u, profile, rel):
    word = 0
    for state, d in enumerate(dec):
        word |= d << (2 * state)
    for s, value in enumerate(u):
        word |= value << (16 + 5 * s)
    return word | profile << 56 | rel << 60


def bank_dec(word, state):
    return word >> (2 * state) & 3


def bank_u(word, s):
    return word >> (16 + 5 * s) & 31


# CORE

class Symbol(NamedTuple):
    x0: tuple
    x1: tuple
    frame_start: bool
    profile: int


class Record(NamedTuple):
    y: tuple
    points: list
    const: Constellation
    lines: list
    gen: int
    mu: int
    adapt: int


class CoreResult(NamedTuple):
    words: list         # traceback bank words, one a step
    starts: list        # frame start flags, one a step
    errors: list        # e(n), None for the last symbols
    marginal: list
    taps: list          # coefficients at the end
    frame_log: list     # (symbol, profile, swap, good, source)
    frozen: list        # updates suppressed by MARGIN


# MARGINAL-DECISION FREEZE

def margin_thresholds(symbols, first, changes=None, lead=QUALITY_DELAY):
    """T that judges e(n) for every symbol n. Frame k takes changes[k] when given, else the
    T of the frame before (first for frame 0). A frame starting at f judges e(n) from
    n = f - lead up to the next start less lead, the quality window."""
    changes = changes or {}
    starts = [n for n, symbol in enumerate(symbols) if symbol.frame_start]
    values = []
    value = first
    for k in range(len(starts)):
        value = changes.get(k, value)
        values.append(value)
    thresholds = []
    k = 0
    for n in range(len(symbols)):
        while k + 1 < len(starts) and starts[k + 1] - lead <= n:
            k += 1
        thresholds.append(values[k] if values else first)
    return thresholds


def freezes(error, threshold):
    return threshold != 0 and (abs(error[0]) > threshold or abs(error[1]) > threshold)


def run_core(symbols, regs, thresholds=None):
    if thresholds is None:
        thresholds = [regs.margin] * len(symbols)
    taps = regs.taps
    tap_set = default_taps(taps)
    lines = [[(0, 0)] * taps for _ in range(2)]
    generation = 0
    current = None
    frame_begin = 0
    const, mu, adapt = constellation(4), 0, 0
    pm = [0] * 8
    sr = [[0] * DEPTH_RE for _ in range(8)]
    pending = {}
    landing = {}
    words, starts, errors, marginal, frame_log, frozen = [], [], [], [], [], []

    for n, symbol in enumerate(symbols):
        if n == 0 and not symbol.frame_start:
            raise ValueError("the first stepped symbol must start a frame")

        # FRAME START
        if symbol.frame_start:
            profile = symbol.profile
            end_set = tap_set
            good = None
            source = "keep"
            if current is not None:
                low = max(0, frame_begin - QUALITY_DELAY)
                count = sum(marginal[low:n - QUALITY_DELAY])
                good = count <= regs.good_limit
                if good:
                    store_set(regs.good, current, end_set)
                    regs.good_valid |= 1 << current
                if profile != current:
                    store_set(regs.conv, current, end_set)
                    if good:
                        regs.conv_valid |= 1 << current
                    else:
                        regs.conv_valid &= ~(1 << current)
            swap = profile != current
            if swap:
                if regs.conv_valid >> profile & 1:
                    tap_set = load_set(regs.conv, profile, taps)
                    source = "converged"
                elif regs.good_valid >> profile & 1:
                    tap_set = load_set(regs.good, profile, taps)
                    source = "last-good"
                generation ^= 1
                current = profile
            frame_log.append((n, profile, swap, good, source if swap else "same"))
            const, mu, adapt = regs.frame_parameters(profile)
            frame_begin = n
            regs.frames += 1

        # UPDATE LANDING
        update = landing.pop(n, None)
        if update is not None and update[0] == generation:
            tap_set = apply_deltas(tap_set, update[1])

        # FFE AND COMBINER
        for b, x in enumerate((symbol.x0, symbol.x1)):
            lines[b] = [x] + lines[b][:-1]
        y = ffe(tap_set, lines)

        # SLICERS, METRICS, ACS
        metrics = branch_metrics(y[0], y[1], const)
        pm, dec = acs(pm, metrics.bm)
        words.append(pack_bank_word(dec, metrics.u, current, metrics.rel))
        starts.append(symbol.frame_start)
        pending[n] = Record(y, metrics.points, const, [list(row) for row in lines],
                            generation, mu, adapt)

        # SURVIVORS AND TENTATIVE DECISION
        sr = exchange(sr, dec)
        t = n - (DEPTH_RE - 1)
        if t >= 0:
            record = pending.pop(t)
            point = record.points[sr[best_state(pm)][DEPTH_RE - 1]]
            value = point_value(point, record.const)
            error = (record.y[0] - value[0], record.y[1] - value[1])
            half = record.const.step >> 1
            errors.append(error)
            marginal.append(abs(error[0]) > half or abs(error[1]) > half)
            frozen.append(freezes(error, thresholds[t]))
            if record.adapt and not frozen[t]:
                landing[t + LOOP_DELAY] = (record.gen,
                                           lms_deltas(error, record.lines, record.mu))

    while len(errors) < len(symbols):
        errors.append(None)
    regs.symbols = max(0, len(symbols) - DECISION_LAG)
    return CoreResult(words, starts, errors, marginal, tap_set, frame_log, frozen)


# TRACEBACK

def trace_bank(words, start, state):
    for m in range(start + DEPTH_TB - 1, start - 1, -1):
        state = TRELLIS[state][bank_dec(words[m], state)].previous
    return state


def traceback(words, starts):
    """Decision words {tuser, tdata[15:0]} of every symbol that a full bank period follows."""
    banks = len(words) // DEPTH_TB
    decisions = []
    for bank in range(banks - 1):
        start = bank * DEPTH_TB
        state = trace_bank(words, start + DEPTH_TB, 0)
        block = []
        for m in range(start + DEPTH_TB - 1, start - 1, -1):
            word = words[m]
            br = TRELLIS[state][bank_dec(word, state)]
            info = 4 * bank_u(word, br.subset) + 2 * br.z2 + br.z1
            block.append(int(starts[m]) << 16 | (word >> 56 & 15) << 12
                         | (word >> 60) << 8 | info)
            state = br.previous
        decisions.extend(reversed(block))
    return decisions


# FRAME BINDING

class Stored(NamedTuple):
    marker: bool
    frame: int
    event: int
    sample: tuple
    tag: object


def write_side(branches, order):
    """branches: per branch a list of (marker, sample, tag); order: (branch, index) in
    acceptance order, branch 0 first within a cycle. Returns the FIFO contents with
    frame numbers and new-frame event indices, the events and the SKEW events."""
    frame = 0
    events = []
    skew_events = []
    fifos = [[None] * len(words) for words in branches]
    open_branch = None
    open_frame = open_event = count = 0
    for b, index in order:
        marker, sample, tag = branches[b][index]
        if marker:
            if open_branch is not None and open_branch != b:
                fifos[b][index] = Stored(True, open_frame, open_event, sample, tag)
                open_branch = None
            else:
                frame = (frame + 1) % 8
                events.append((b, index, tag))
                open_branch, open_frame, open_event, count = b, frame, len(events) - 1, 0
                fifos[b][index] = Stored(True, frame, open_event, sample, tag)
        else:
            fifos[b][index] = Stored(False, 0, -1, sample, tag)
            if open_branch == b:
                count += 1
                if count > WINDOW:
                    open_branch = None
                    skew_events.append((b, index))
    return fifos, events, skew_events


def lockstep_order(lengths):
    order = []
    for index in range(max(lengths)):
        for b in range(2):
            if index < lengths[b]:
                order.append((b, index))
    return order


def bind_profiles(lines):
    """lines: (mode, profile) for each new-frame event; returns each frame's profile."""
    pending = PENDING_RESET
    bound = []
    for mode, profile in lines:
        if mode != 2:
            pending = profile
        bound.append(pending)
        if mode == 2:
            pending = profile
    return bound


class Paired(NamedTuple):
    symbol: Symbol
    tags: tuple


def read_side(fifos, bound):
    heads = [0, 0]
    in_frame = False
    slip = False
    paired = []
    while True:
        words = [fifos[b][heads[b]] if heads[b] < len(fifos[b]) else None for b in range(2)]
        if in_frame:
            if None in words:
                break
            m0, m1 = words[0].marker, words[1].marker
            if m0 != m1 or (m0 and words[0].frame != words[1].frame):
                slip = True
                in_frame = False
                continue
            profile = bound[words[0].event] if m0 else 0
            paired.append(Paired(Symbol(words[0].sample, words[1].sample, m0, profile),
                                 (words[0].tag, words[1].tag)))
            heads = [heads[0] + 1, heads[1] + 1]
            continue
        moved = False
        for b in range(2):
            if words[b] is not None and not words[b].marker:
                heads[b] += 1
                moved = True
        if moved:
            continue
        if None in words:
            break
        age = (words[1].frame - words[0].frame) % 8
        if age == 0:
            in_frame = True
        elif age <= 3:
            heads[0] += 1
        else:
            heads[1] += 1
    return paired, slip


# CASE

class Outcome(NamedTuple):
    paired: list
    core: CoreResult
    decisions: list
    regs: Registers
    skew_events: list
    events: list
    fifos: list


def run_case(branches, lines, config, taps, order=None, margins=None, lead=QUALITY_DELAY):
    """margins: {frame index: T} for MARGIN writes that apply from that frame start."""
    regs = Registers(taps)
    for address, data in config:
        regs.write(address, data)
    if order is None:
        order = lockstep_order([len(words) for words in branches])
    fifos, events, skew_events = write_side(branches, order)
    if len(lines) != len(events):
        raise ValueError("%d sideband lines for %d frames" % (len(lines), len(events)))
    bound = bind_profiles(lines)
    paired, slip = read_side(fifos, bound)
    symbols = [p.symbol for p in paired]
    thresholds = margin_thresholds(symbols, regs.margin, margins, lead)
    core = run_core(symbols, regs, thresholds)
    if margins:
        regs.margin = margins[max(margins)]
    regs.skew = bool(skew_events)
    regs.slip = slip
    decisions = traceback(core.words, core.starts)
    return Outcome(paired, core, decisions, regs, skew_events, events, fifos)
