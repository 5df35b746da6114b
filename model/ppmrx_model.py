from itertools import chain
from operator import itemgetter

# CODE CONSTANTS
ORDERS = (4, 8, 16, 32)
ORDER_CODE = {4: 0, 8: 1, 16: 2, 32: 3}
MARKER = (0, 17, 5, 28, 11, 22, 3, 30, 14, 9, 25, 6, 19, 1, 26, 12)
DATA_BITS = 1016
DATA_BYTES = 127
STEPS = 1024
CODE_BITS = 2048
LLR_MAX = 127
NEG = -(1 << 40)  # minus infinity, far below any reachable metric


def log2(order):
    return order.bit_length() - 1


def symbols(order):
    m = log2(order)
    return (CODE_BITS + m - 1) // m


def frame_slots(order):
    return order * (16 + symbols(order))


def saturate(value):
    if value > LLR_MAX:
        return LLR_MAX
    if value < -LLR_MAX:
        return -LLR_MAX
    return value


# INTERLEAVER
def interleave_position(j):
    return (31 * j + 64 * j * j) % CODE_BITS


PERMUTATION = [interleave_position(j) for j in range(CODE_BITS)]


# OUTER CODE
def outer_encode(data_bits):
    if len(data_bits) != DATA_BITS:
        raise ValueError("expected 1016 data bits")
    u = list(data_bits) + [0] * (STEPS - DATA_BITS)
    code = []
    s1 = s2 = 0
    for bit in u:
        code.append(bit ^ s2)
        code.append(bit ^ s1 ^ s2)
        s1, s2 = bit, s1
    return code


def inner_encode(code_bits, order):
    m = log2(order)
    count = symbols(order)
    v = [0] * (m * count)
    for j, bit in enumerate(code_bits):
        v[PERMUTATION[j]] = bit
    slots = []
    accumulator = 0
    for n in range(count):
        slot = 0
        for i in range(m):
            accumulator ^= v[n * m + i]
            slot = (slot << 1) | accumulator
        slots.append(slot)
    return slots


def marker_slots(order):
    return [k % order for k in MARKER]


def encode(data_bits, order):
    """Slot of the pulse in every symbol of a frame, marker first."""
    return marker_slots(order) + inner_encode(outer_encode(data_bits), order)


def bytes_to_bits(data):
    bits = []
    for byte in data:
        for i in range(7, -1, -1):
            bits.append((byte >> i) & 1)
    return bits


def bits_to_bytes(bits):
    data = []
    for k in range(0, len(bits), 8):
        byte = 0
        for bit in bits[k:k + 8]:
            byte = (byte << 1) | bit
        data.append(byte)
    return data


def pack_words(data):
    """Output FIFO words of one codeword, first byte in bits 31:24."""
    padded = list(data) + [0] * (4 * 32 - len(data))
    return [(padded[4 * w] << 24) | (padded[4 * w + 1] << 16)
            | (padded[4 * w + 2] << 8) | padded[4 * w + 3] for w in range(32)]


# INNER TRELLIS TABLES
class InnerTables:
    """Index tables of the accumulate-PPM trellis for one order."""

    def __init__(self, order):
        m = log2(order)
        self.order = order
        self.m = m
        top = m - 1
        # pattern of u_2..u_m for state 0, as an index into subset sums
        self.pattern = []
        for j in range(order):
            pattern = 0
            for i in range(1, m):
                bit = ((j >> (top - i)) & 1) ^ ((j >> (top - i + 1)) & 1)
                pattern |= bit << (i - 1)
            self.pattern.append(pattern)
        group = {}
        for j in range(order):
            group.setdefault((j >> top, j & 1), []).append(j)
        self.groups = {key: _getter(value) for key, value in group.items()}
        self.first = [_getter([j for j in range(order) if (j >> top) == b])
                      for b in (0, 1)]
        self.ones = []
        self.zeros = []
        for i in range(1, m):
            ones = [j for j in range(order) if (self.pattern[j] >> (i - 1)) & 1]
            zeros = [j for j in range(order) if not (self.pattern[j] >> (i - 1)) & 1]
            self.ones.append(_getter(ones))
            self.zeros.append(_getter(zeros))
        self.top_bit = [j >> top for j in range(order)]
        self.end_state = [j & 1 for j in range(order)]


def _getter(indices):
    if len(indices) == 1:
        index = indices[0]
        return lambda values: (values[index],)
    return itemgetter(*indices)


_TABLES = {}


def inner_tables(order):
    if order not in _TABLES:
        _TABLES[order] = InnerTables(order)
    return _TABLES[order]


def subset_sums(values):
    sums = [0]
    for value in values:
        sums = sums + [s + value for s in sums]
    return sums


class Stats:
    """Largest spreads of state metrics and compared candidates."""

    def __init__(self):
        self.inner_forward = 0
        self.inner_backward = 0
        self.inner_candidates = 0
        self.outer_forward = 0
        self.outer_backward = 0
        self.outer_candidates = 0
        self.inner_forward_step = 0
        self.inner_backward_step = 0

    def as_dict(self):
        return dict(self.__dict__)


# INNER DECODER
def inner_decode(metrics, apriori, order, stats=None):
    """Inner extrinsics of v_0..v_2047 from slot metrics and a priori LLRs.

    apriori is indexed by inner position and holds 2048 values; padding
    positions are known zero.
    """
    tables = inner_tables(order)
    m = tables.m
    count = symbols(order)
    total = m * count
    la = list(apriori) + [NEG] * (total - CODE_BITS)
    pattern = tables.pattern
    groups = tables.groups
    g00, g01, g10, g11 = groups[(0, 0)], groups[(0, 1)], groups[(1, 0)], groups[(1, 1)]

    # branch bases per symbol
    bases = []
    for n in range(count):
        lam = metrics[n * order:(n + 1) * order]
        sums = subset_sums(la[n * m + 1:n * m + m])
        bases.append([lam[j] + sums[pattern[j]] for j in range(order)])

    # forward
    forward = [(0, NEG)]
    a0, a1 = 0, NEG
    for n in range(count):
        base = bases[n]
        l0 = la[n * m]
        x00 = max(g00(base))
        x01 = max(g01(base))
        x10 = max(g10(base))
        x11 = max(g11(base))
        n0 = max(a0 + max(x00, x10 + l0), a1 + max(x00 + l0, x10))
        n1 = max(a0 + max(x01, x11 + l0), a1 + max(x01 + l0, x11))
        if stats is not None and n > 0:
            stats.inner_forward = max(stats.inner_forward, abs(a0 - a1))
            stats.inner_forward_step = max(stats.inner_forward_step,
                                           max(n0, n1) - max(a0, a1))
        a0, a1 = n0, n1
        forward.append((a0, a1))

    # backward with extrinsics
    extrinsic = [0] * CODE_BITS
    b0, b1 = 0, 0
    first0, first1 = tables.first
    ones, zeros = tables.ones, tables.zeros
    end_state = tables.end_state
    top_bit = tables.top_bit
    for n in range(count - 1, -1, -1):
        base = bases[n]
        l0 = la[n * m]
        a0, a1 = forward[n]
        full = [base[j] + (b1 if end_state[j] else b0) for j in range(order)]
        x0 = max(first0(full))
        x1 = max(first1(full))
        position = n * m
        if position < CODE_BITS:
            extrinsic[position] = saturate(max(a0 + x1, a1 + x0) - max(a0 + x0, a1 + x1))
        y = (max(a0, a1 + l0), max(a0 + l0, a1))
        weighted = [full[j] + y[top_bit[j]] for j in range(order)]
        for i in range(1, m):
            position = n * m + i
            if position >= CODE_BITS:
                break
            extrinsic[position] = saturate(max(ones[i - 1](weighted))
                                           - max(zeros[i - 1](weighted)) - la[position])
        if stats is not None:
            finite = [w for w in weighted if w > NEG // 2]
            stats.inner_candidates = max(stats.inner_candidates, max(finite) - min(finite))
            stats.inner_backward = max(stats.inner_backward, abs(b0 - b1))
        x00 = max(g00(base))
        x01 = max(g01(base))
        x10 = max(g10(base))
        x11 = max(g11(base))
        n0 = max(max(x00 + b0, x01 + b1), max(x10 + b0, x11 + b1) + l0)
        n1 = max(max(x00 + b0, x01 + b1) + l0, max(x10 + b0, x11 + b1))
        if stats is not None:
            stats.inner_backward_step = max(stats.inner_backward_step,
                                            max(n0, n1) - max(b0, b1))
        b0, b1 = n0, n1
    return extrinsic


# OUTER DECODER
# state index 2 * s1 + s2, with s1 = u_{t-1} and s2 = u_{t-2}
OUTER_BRANCHES = []
for _state in range(4):
    _s1, _s2 = _state >> 1, _state & 1
    for _u in (0, 1):
        OUTER_BRANCHES.append((_state, _u, (_u << 1) | _s1, _u ^ _s2, _u ^ _s1 ^ _s2))


def _outer_gamma(l0, l1):
    return (0, l1, l0, l0 + l1)


def outer_forward(lc, stats=None):
    alpha = [None] * (STEPS + 1)
    a = [0, NEG, NEG, NEG]
    alpha[0] = a
    for t in range(STEPS):
        gamma = _outer_gamma(lc[2 * t], lc[2 * t + 1])
        a0, a1, a2, a3 = a
        # branches into state (u, s1): from (s1, 0) and (s1, 1)
        new = [
            max(a0 + gamma[0], a1 + gamma[3]),
            max(a2 + gamma[1], a3 + gamma[2]),
            max(a0 + gamma[3], a1 + gamma[0]),
            max(a2 + gamma[2], a3 + gamma[1]),
        ]
        a = new
        alpha[t + 1] = a
        if stats is not None and t >= 1:
            stats.outer_forward = max(stats.outer_forward, max(a) - min(a))
    return alpha


def outer_backward(lc, stats=None):
    beta = [None] * (STEPS + 1)
    b = [0, NEG, NEG, NEG]
    beta[STEPS] = b
    for t in range(STEPS - 1, -1, -1):
        gamma = _outer_gamma(lc[2 * t], lc[2 * t + 1])
        b0, b1, b2, b3 = b
        # state (s1, s2) goes to (0, s1) with u = 0 and (1, s1) with u = 1
        new = [
            max(gamma[0] + b0, gamma[3] + b2),
            max(gamma[3] + b0, gamma[0] + b2),
            max(gamma[1] + b1, gamma[2] + b3),
            max(gamma[2] + b1, gamma[1] + b3),
        ]
        b = new
        beta[t] = b
        if stats is not None and t <= STEPS - 2:
            stats.outer_backward = max(stats.outer_backward, max(b) - min(b))
    return beta


def outer_extrinsics(lc, alpha, beta, stats=None):
    extrinsic = [0] * CODE_BITS
    for t in range(STEPS):
        l0, l1 = lc[2 * t], lc[2 * t + 1]
        gamma = _outer_gamma(l0, l1)
        a = alpha[t]
        b = beta[t + 1]
        best = [[NEG, NEG], [NEG, NEG]]
        low = None
        high = None
        for state, u, nxt, c0, c1 in OUTER_BRANCHES:
            value = a[state] + gamma[(c0 << 1) | c1] + b[nxt]
            if value > best[0][c0]:
                best[0][c0] = value
            if value > best[1][c1]:
                best[1][c1] = value
            if stats is not None and value > NEG // 2:
                low = value if low is None or value < low else low
                high = value if high is None or value > high else high
        extrinsic[2 * t] = saturate(best[0][1] - best[0][0] - l0)
        extrinsic[2 * t + 1] = saturate(best[1][1] - best[1][0] - l1)
        if stats is not None:
            stats.outer_candidates = max(stats.outer_candidates, high - low)
    return extrinsic


def outer_decisions(lc, alpha, beta):
    bits = []
    for t in range(DATA_BITS):
        gamma = _outer_gamma(lc[2 * t], lc[2 * t + 1])
        a = alpha[t]
        b = beta[t + 1]
        best = [NEG, NEG]
        for state, u, nxt, c0, c1 in OUTER_BRANCHES:
            value = a[state] + gamma[(c0 << 1) | c1] + b[nxt]
            if value > best[u]:
                best[u] = value
        bits.append(1 if best[1] > best[0] else 0)
    return bits


# ITERATIVE DECODER
class DecodeResult:
    def __init__(self):
        self.data = None        # 127 decoded bytes
        self.b0 = []            # B0 after each inner backward pass, by inner position
        self.b1 = []            # B1 after each outer backward pass except the last
        self.decisions = []     # bytes decided after each iteration, when asked for
        self.stats = None


def decode(metrics, order, iterations, keep=False, every_iteration=False, stats=None):
    """Decode one codeword from its slot metrics in slot order.

    With every_iteration, the bytes that a decoder stopping after each
    iteration would give are kept too (the outer passes of an iteration do
    not depend on whether it is the last).
    """
    iterations = max(1, iterations)
    result = DecodeResult()
    result.stats = stats
    la = [0] * CODE_BITS
    for iteration in range(iterations):
        last = iteration == iterations - 1
        le = inner_decode(metrics, la, order, stats)
        if keep:
            result.b0.append(le)
        lc = [le[p] for p in PERMUTATION]
        alpha = outer_forward(lc, stats)
        beta = outer_backward(lc, stats)
        if every_iteration or last:
            decided = bits_to_bytes(outer_decisions(lc, alpha, beta))
            if every_iteration:
                result.decisions.append(decided)
            if last:
                result.data = decided
        if not last:
            lo = outer_extrinsics(lc, alpha, beta, stats)
            la = [0] * CODE_BITS
            for j, p in enumerate(PERMUTATION):
                la[p] = lo[j]
            if keep:
                result.b1.append(la)
    return result


def llr_words(llrs):
    """Extrinsic macro image: word i / 4, LLR i in bits 8 * (i mod 4)."""
    return [sum((llrs[4 * w + k] & 0xFF) << (8 * k) for k in range(4))
            for w in range(CODE_BITS // 4)]


def metric_words(metrics):
    """Metric buffer image: 1,024 words of 16 four-bit metrics, lane 0 lowest."""
    padded = list(metrics) + [0] * (16384 - len(metrics))
    return [sum(padded[16 * w + lane] << (4 * lane) for lane in range(16))
            for w in range(1024)]


# TIME BASE
TIME_MASK = (1 << 24) - 1
STAMP_MASK = 0x7FFF
CYCLE_UNITS = 40
IDLE_LAG = 1024
CORE_PERIOD_PS = 8470
UNIT_PS = 250


def time_diff(a, b):
    """Signed 24-bit difference a - b."""
    return ((a - b + (1 << 23)) & TIME_MASK) - (1 << 23)


def core_cycles_to_units(cycles):
    return cycles * CORE_PERIOD_PS // UNIT_PS


# MODE CONTROL CONSTANTS
SCALE_T = (5, 10, 17, 24, 34, 45, 58, 73, 92, 114, 141, 173, 211, 258)
SCAN_OVERHEAD = 160  # core cycles of a scan beyond one a bin


def mode_word(order, width):
    return (ORDER_CODE[order] << 10) | width


def mode_fields(word):
    order = ORDERS[(word >> 10) & 3]
    width = min(640, max(80, word & 0x3FF))
    return order, width


def histogram_shift(width):
    if width <= 256:
        return 0
    if width <= 512:
        return 1
    return 2


def iteration_cycles(order, lanes):
    return 2 * symbols(order) * max(1, order // lanes) + 2048 + 128


def fill_cycles(order, width):
    return (frame_slots(order) * width * 120) >> 12


def iteration_count(iter_max, order, next_order, next_width, lanes):
    limit = iter_max if iter_max else 1
    return min(limit, max(1, fill_cycles(next_order, next_width)
                          // iteration_cycles(order, lanes)))


class Estimates:
    """Results of one window scan."""

    def __init__(self, bins, width, order, window_log):
        k = histogram_shift(width)
        count = (width + (1 << k) - 1) >> k
        bins = bins[:count]
        m = log2(order)
        total = sum(bins)
        peak = bins.index(max(bins))
        window = sum(bins[(peak + d) % count] for d in range(-2, 3))
        background_window = (total - window) * count // (count - 5)
        self.total = total
        self.peak = peak
        self.bg = (background_window << 8) >> window_log
        sig = max(0, window - background_window * 5 // count)
        self.sp = (sig << (8 + m)) >> window_log
        ratio = min(1023, (self.sp << 4) // max(self.bg, 1))
        self.scale = 1 + sum(1 for threshold in SCALE_T if ratio >= threshold)
        self.hit = min(15, 1 + ((3 * self.bg) >> 8))
        self.erase = min(15, ((self.bg + (self.sp >> m)) * self.scale) >> 10)
        self.correction = (peak << k) + (1 << k) // 2 - width // 2
        if self.sp >= 4096:
            self.rec_order = 4
        elif self.sp >= 2048:
            self.rec_order = 8
        elif self.sp >= 1024:
            self.rec_order = 16
        else:
            self.rec_order = 32
        if self.bg >= 256 and width >= 160:
            self.rec_width = width // 2
        elif self.bg < 26 and self.sp < 512 and width <= 320:
            self.rec_width = 2 * width
        else:
            self.rec_width = width
        self.bins = count


# HOST REQUESTS
CONTROL = 0x01
SOFT_RESET = 0x02
SOFT_RESET_CYCLES = 16
INTAKE, DECODER, OUTPUT = 0, 1, 2
REVISIONS = ("1.0", "1.1")


class Registers:
    """CONTROL and the soft reset pulses, a core cycle a step.

    Revision 1.1 also starts the intake reset on a CONTROL write that clears
    RUN while it is set, so that the time base takes a new reference before
    RUN is set again. A 1.0 die needs the SOFT_RESET write for that.
    """

    def __init__(self, control=0, revision="1.1"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision " + revision)
        self.revision = revision
        self.run = bool(control & 1)
        self.override = bool(control & 2)
        self.pulses = [0, 0, 0]         # core cycles left, by unit

    def write(self, address, value):
        """Units whose reset the write starts. A unit in reset is not restarted."""
        requests = [False, False, False]
        if address == CONTROL:
            requests[INTAKE] = self.revision == "1.1" and self.run and not value & 1
            self.run = bool(value & 1)
            self.override = bool(value & 2)
        elif address == SOFT_RESET:
            requests = [bool((value >> unit) & 1) for unit in range(3)]
        started = []
        for unit, request in enumerate(requests):
            if request and not self.pulses[unit]:
                self.pulses[unit] = SOFT_RESET_CYCLES
                started.append(unit)
        return started

    def cycle(self, count=1):
        self.pulses = [max(0, left - count) for left in self.pulses]

    def read(self, address):
        if address == CONTROL:
            return (self.override << 1) | self.run
        if address == SOFT_RESET:
            return sum(1 << unit for unit, left in enumerate(self.pulses) if left)
        raise ValueError("no such register in the model")


# DIE CONFIGURATION
class Config:
    def __init__(self, next_mode=0x0C50, iter_max=6, dead_time=0x28, sync=0x020C,
                 hist_window=3, control=1, metric_set=0x0014, changes=(), lanes=16):
        self.next_mode = next_mode
        self.iter_max = iter_max & 0xF
        self.dead_time = dead_time & 0x3FF
        self.sync_threshold = sync & 0x1F
        self.miss_limit = ((sync >> 8) & 3) or 1
        self.hist_window = hist_window & 7
        self.control = control
        self.metric_set = metric_set
        self.changes = list(changes)  # (apply_at, next_mode) in order
        self.lanes = lanes

    @property
    def override(self):
        return bool(self.control & 2)


class Handover:
    def __init__(self, frame, order, width, next_order, next_width, metrics, time):
        self.frame = frame
        self.order = order
        self.width = width
        self.next_order = next_order
        self.next_width = next_width
        self.metrics = metrics
        self.time = time          # die time of the hand-over
        self.iterations = None
        self.data = None
        self.buffer = None
        self.start = None
        self.finish = None


# DIE
class Die:
    """Receiver and decoder from FIFO entries to output bytes.

    Slot closes are driven by entries, not by clk cycles. Where a duration
    in core cycles matters (histogram scan, decoder passes), the die time
    stands in for core time: 40 units an evt_clk cycle from the first
    event, counted on while the intake is stopped.
    """

    def __init__(self, config, revision="1.1"):
        self.config = config
        self.registers = Registers(config.control, revision)
        self.elapsed = None
        self.core_ps = 0
        self.order, self.width = 32, 80
        self.armed = True               # NEXT_MODE written before the stream
        self.next_mode = config.next_mode
        self.apply_at = 0
        self.changes = list(config.changes)
        self.started = False
        self.reference = 0
        self.now = 0
        # binner
        self.start_time = 0
        self.count = 0
        self.blind_start = 0
        self.blind_end = 0
        self.blind_active = False
        self.pending_correction = None
        self.phase = 0
        self.slot_index = 0
        # histogram and estimates
        self.histogram = [0] * 256
        self.counting = True
        self.window_slots = 0
        self.scan_end = None
        self.scan_result = None
        self.estimates = None
        self.estimate_log = []
        self.correction_log = []
        # sync
        self.history = 0
        self.locked = False
        self.position = 0
        self.frame = 0
        self.misses = 0
        self.lock_log = []
        # metric buffers
        self.turn = 0
        self.owner_free_at = [None, None]
        self.filling = None
        self.fill_buffer = None
        self.dropped = 0
        self.handovers = []
        self.mode_log = []
        self.decoder_free_at = None
        self.erased_slots = 0
        self.late_events = 0
        self.largest_offset = 0

    # metric parameters in force
    def scale_hit_erase(self):
        if self.registers.override:
            word = self.config.metric_set
            return word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF
        if self.estimates is None:
            return 4, 1, 0
        return self.estimates.scale, self.estimates.hit, self.estimates.erase

    # FIFO entries
    # An entry stands for one evt_clk cycle. None is taken while RUN is
    # clear or the intake is in reset.
    def entry(self, valid, data=0):
        self.core_ps += CYCLE_UNITS * UNIT_PS
        self.registers.cycle(self.core_ps // CORE_PERIOD_PS)
        self.core_ps %= CORE_PERIOD_PS
        if self.elapsed is not None:
            self.elapsed += CYCLE_UNITS
        if not self.registers.run or self.registers.pulses[INTAKE]:
            return
        stamp = data & STAMP_MASK
        dead = (data >> 15) & 1
        if not self.started:
            if not valid:
                return
            self.started = True
            if self.elapsed is None:
                self.elapsed = 0
            self.reference = stamp
            self.start_time = stamp
            self.count = 0
            t = stamp
        else:
            self.reference = (self.reference + CYCLE_UNITS) & TIME_MASK
            if valid:
                d = (stamp - self.reference) & STAMP_MASK
                if d >= 1 << 14:
                    d -= 1 << 15
                self.largest_offset = max(self.largest_offset, abs(d))
                t = (self.reference + d) & TIME_MASK
            else:
                t = (self.reference - IDLE_LAG) & TIME_MASK
        self.now = self.elapsed & TIME_MASK
        while time_diff(t, self.start_time) >= self.width:
            self.close_slot()
        if not valid:
            return
        phase = time_diff(t, self.start_time)
        if phase < 0:
            self.late_events += 1
            return
        if dead:
            self.blind_start = t
            self.blind_end = (t + self.config.dead_time) & TIME_MASK
            self.blind_active = True
            return
        if self.count < 15:
            self.count += 1
        if self.counting:
            index = phase >> histogram_shift(self.width)
            if self.histogram[index] < 0xFFFFFFFF:
                self.histogram[index] += 1

    # host writes
    def write(self, address, value):
        started = self.registers.write(address, value)
        if INTAKE in started:
            self.intake_reset()
        if address == CONTROL and value & 4 and self.locked:
            self.lose_lock(self.start_time)
        return started

    # MODE, PHASE, the hit history and the buffers that the decoder holds
    # are kept. The history refills before the estimates of the first
    # window allow a lock.
    def intake_reset(self):
        if self.locked:
            self.lose_lock(self.start_time)
        self.started = False
        self.count = 0
        self.blind_start = 0
        self.blind_end = 0
        self.blind_active = False
        self.pending_correction = None
        self.histogram = [0] * 256
        self.counting = True
        self.window_slots = 0
        self.scan_end = None
        self.scan_result = None
        self.estimates = None
        self.frame = 0

    # slot close
    def close_slot(self):
        config = self.config
        scan_done = self.scan_end is not None and time_diff(self.now, self.scan_end) >= 0
        if scan_done:
            self.finish_scan()

        erased = self.slot_erased()
        count = self.count
        self.erased_slots += erased
        scale, hit_threshold, erase = self.scale_hit_erase()
        metric = erase if erased else min(15, (count * scale) >> 2)
        hit = 0 if erased or count < hit_threshold else 1
        self.history = ((self.history << 1) | hit) & ((1 << 512) - 1)
        closed_start = self.start_time
        self.slot_index += 1

        # window
        if self.counting:
            self.window_slots += 1
            if self.window_slots == 1 << (10 + config.hist_window):
                self.start_scan()
        elif scan_done:
            # counting restarts with the slot that opens at this close
            self.counting = True
            self.window_slots = 0

        # sync and frame position
        order = self.order
        span = 16 * order
        if self.locked:
            position = self.position
            if position >= span:
                self.store_metric(position - span, metric, closed_start)
            if position == span - 1:
                if self.score(order) >= config.sync_threshold:
                    self.misses = 0
                else:
                    self.misses += 1
                    if self.misses >= config.miss_limit:
                        self.lose_lock(closed_start)
            if self.locked:
                position += 1
                if position == frame_slots(order):
                    position = 0
                    self.frame = (self.frame + 1) & 0xFFFF
                self.position = position
        elif self.estimates is not None and self.score(order) >= config.sync_threshold:
            self.locked = True
            self.frame = 0
            self.position = span
            self.misses = 0
            self.lock_log.append(("gained", self.elapsed + time_diff(closed_start, self.reference),
                                  self.slot_index))
            self.arm_next()

        # next slot
        self.start_time = (self.start_time + self.width) & TIME_MASK
        self.count = 0
        if self.pending_correction is not None:
            correction = self.pending_correction
            if self.locked:
                limit = self.width // 8
                correction = max(-limit, min(limit, correction))
            self.start_time = (self.start_time + correction) & TIME_MASK
            self.phase = correction
            self.correction_log.append((self.slot_index, correction, self.locked))
            self.pending_correction = None
        self.apply_mode()
        if self.filling is not None and self.filling_done:
            self.hand_over()

    # The blind interval of the latest dead-time report erases the slots
    # whose middle lies in it, and ends at the first close whose middle is
    # past it.
    def slot_erased(self):
        if not self.blind_active:
            return False
        centre = (self.start_time + self.width // 2) & TIME_MASK
        if time_diff(centre, self.blind_end) >= 0:
            self.blind_active = False
            return False
        return time_diff(centre, self.blind_start) >= 0

    def score(self, order):
        history = self.history
        top = 16 * order - 1
        total = 0
        for k in range(16):
            total += (history >> (top - k * order - MARKER[k] % order)) & 1
        return total

    def lose_lock(self, when):
        self.locked = False
        self.misses = 0
        self.position = 0
        if self.filling is not None:
            self.filling = None
            self.fill_buffer = None
        self.lock_log.append(("lost", self.elapsed + time_diff(when, self.reference),
                              self.slot_index))

    def apply_mode(self):
        if not self.armed:
            return
        if self.locked and not (self.position == 0 and self.frame == self.apply_at):
            return
        self.order, self.width = mode_fields(self.next_mode)
        self.armed = False
        self.mode_log.append((self.slot_index, self.frame if self.locked else None,
                              self.order, self.width))
        self.arm_next()

    def arm_next(self):
        # the testbench arms each change after lock and after the previous one
        if self.changes and self.locked and not self.armed:
            self.apply_at, self.next_mode = self.changes.pop(0)
            self.armed = True

    # histogram scan
    def start_scan(self):
        self.counting = False
        bins = self.histogram
        self.scan_result = Estimates(bins, self.width, self.order,
                                     10 + self.config.hist_window)
        self.histogram = [0] * 256
        cycles = self.scan_result.bins + SCAN_OVERHEAD
        self.scan_end = (self.now + core_cycles_to_units(cycles)) & TIME_MASK

    def finish_scan(self):
        self.estimates = self.scan_result
        self.estimate_log.append((self.slot_index, self.estimates))
        self.pending_correction = self.estimates.correction
        self.scan_end = None

    # metric buffers
    def store_metric(self, slot, metric, when):
        if slot == 0:
            buffer = self.turn
            free_at = self.owner_free_at[buffer]
            if free_at is not None and time_diff(self.now, free_at) < 0:
                self.dropped += 1
                self.filling = None
            else:
                self.owner_free_at[buffer] = None
                self.turn ^= 1
                self.fill_buffer = buffer
                self.filling = []
                self.fill_order = self.order
                self.fill_width = self.width
                self.fill_frame = self.frame
                self.fill_time = self.elapsed + time_diff(when, self.reference)
        if self.filling is not None:
            self.filling.append(metric)

    @property
    def filling_done(self):
        return len(self.filling) == self.fill_order * symbols(self.fill_order)

    def hand_over(self):
        handover = Handover(self.fill_frame, self.fill_order, self.fill_width,
                            self.order, self.width, self.filling, self.now)
        handover.buffer = self.fill_buffer
        handover.data_time = self.fill_time
        handover.iterations = iteration_count(self.config.iter_max, handover.order,
                                              self.order, self.width, self.config.lanes)
        start = self.now
        if self.decoder_free_at is not None and time_diff(self.decoder_free_at, start) > 0:
            start = self.decoder_free_at
        cycles = handover.iterations * iteration_cycles(handover.order, self.config.lanes)
        handover.start = start
        handover.finish = (start + core_cycles_to_units(cycles)) & TIME_MASK
        self.decoder_free_at = handover.finish
        self.owner_free_at[self.fill_buffer] = handover.finish
        self.handovers.append(handover)
        self.filling = None
        self.fill_buffer = None

    # decoding and output
    def decode_all(self):
        for handover in self.handovers:
            if handover.data is None:
                handover.data = decode(handover.metrics, handover.order,
                                       handover.iterations).data
        return self.handovers

    def output_bytes(self):
        stream = []
        for handover in self.decode_all():
            for index, byte in enumerate(handover.data):
                stream.append(((1 if index == 0 else 0) << 8) | byte)
        return stream


def entries_from_events(events):
    """FIFO entries, one an evt_clk cycle, from (cycle, data) events."""
    previous = None
    for cycle, data in events:
        if previous is not None:
            for _ in range(cycle - previous - 1):
                yield 0, 0
        yield 1, data
        previous = cycle


def run_die(config, events, tail_cycles=0, writes=(), revision="1.1"):
    """Die fed with events. writes holds (cycle, address, value) host writes,
    cycles counted as in events, each made before the entry of its cycle."""
    die = Die(config, revision)
    pending = sorted(writes)
    cycle = events[0][0] if events else 0
    for valid, data in chain(entries_from_events(events), [(0, 0)] * tail_cycles):
        while pending and pending[0][0] <= cycle:
            die.write(*pending.pop(0)[1:])
        die.entry(valid, data)
        cycle += 1
    return die
