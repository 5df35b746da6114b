import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import channel  # noqa: E402
import ppmrx_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")


# PLAIN REFERENCE OF THE DECODER EQUATIONS
def inner_reference(metrics, apriori, order):
    m = model.log2(order)
    count = model.symbols(order)
    la = list(apriori) + [None] * (m * count - model.CODE_BITS)

    def branch(n, s, j):
        bits = [(j >> (m - 1 - i)) & 1 for i in range(m)]
        u = [bits[0] ^ s] + [bits[i] ^ bits[i - 1] for i in range(1, m)]
        total = metrics[n * order + j]
        for i in range(m):
            if u[i]:
                if la[n * m + i] is None:
                    return None, u
                total += la[n * m + i]
        return total, u

    def better(a, b):
        return b if a is None or (b is not None and b > a) else a

    alpha = [[0, None]]
    for n in range(count):
        nxt = [None, None]
        for s in (0, 1):
            if alpha[n][s] is None:
                continue
            for j in range(order):
                value, _ = branch(n, s, j)
                if value is not None:
                    nxt[j & 1] = better(nxt[j & 1], alpha[n][s] + value)
        alpha.append(nxt)
    beta = [0, 0]
    extrinsic = [0] * model.CODE_BITS
    for n in range(count - 1, -1, -1):
        new = [None, None]
        best = [[None, None] for _ in range(m)]
        for s in (0, 1):
            for j in range(order):
                value, u = branch(n, s, j)
                if value is None:
                    continue
                new[s] = better(new[s], value + beta[j & 1])
                if alpha[n][s] is None:
                    continue
                total = alpha[n][s] + value + beta[j & 1]
                for i in range(m):
                    best[i][u[i]] = better(best[i][u[i]], total)
        for i in range(m):
            position = n * m + i
            if position < model.CODE_BITS:
                extrinsic[position] = model.saturate(best[i][1] - best[i][0] - la[position])
        beta = new
    return extrinsic


def outer_reference(lc):
    def better(a, b):
        return b if a is None or (b is not None and b > a) else a

    alpha = [[0, None, None, None]]
    for t in range(model.STEPS):
        nxt = [None] * 4
        for state, u, following, c0, c1 in model.OUTER_BRANCHES:
            if alpha[t][state] is not None:
                value = alpha[t][state] + lc[2 * t] * c0 + lc[2 * t + 1] * c1
                nxt[following] = better(nxt[following], value)
        alpha.append(nxt)
    beta = [None] * (model.STEPS + 1)
    beta[model.STEPS] = [0, None, None, None]
    for t in range(model.STEPS - 1, -1, -1):
        new = [None] * 4
        for state, u, following, c0, c1 in model.OUTER_BRANCHES:
            if beta[t + 1][following] is not None:
                value = beta[t + 1][following] + lc[2 * t] * c0 + lc[2 * t + 1] * c1
                new[state] = better(new[state], value)
        beta[t] = new
    extrinsic = [0] * model.CODE_BITS
    decisions = []
    for t in range(model.STEPS):
        best = [[None, None], [None, None]]
        by_input = [None, None]
        for state, u, following, c0, c1 in model.OUTER_BRANCHES:
            if alpha[t][state] is None or beta[t + 1][following] is None:
                continue
            value = (alpha[t][state] + lc[2 * t] * c0 + lc[2 * t + 1] * c1
                     + beta[t + 1][following])
            best[0][c0] = better(best[0][c0], value)
            best[1][c1] = better(best[1][c1], value)
            by_input[u] = better(by_input[u], value)
        extrinsic[2 * t] = model.saturate(best[0][1] - best[0][0] - lc[2 * t])
        extrinsic[2 * t + 1] = model.saturate(best[1][1] - best[1][0] - lc[2 * t + 1])
        one = by_input[1]
        decisions.append(1 if one is not None and one > by_input[0] else 0)
    return extrinsic, decisions[:model.DATA_BITS]


# CODE AND INTERLEAVER
def test_interleaver_is_permutation():
    assert sorted(model.PERMUTATION) == list(range(model.CODE_BITS))


def test_step_bits_in_different_words():
    for t in range(model.STEPS):
        assert model.PERMUTATION[2 * t] >> 2 != model.PERMUTATION[2 * t + 1] >> 2


def test_interleaver_by_adders():
    # QPP addresses follow from two running sums
    position, increment = 0, 31 + 64
    for j in range(model.CODE_BITS):
        assert model.PERMUTATION[j] == position
        position = (position + increment) % model.CODE_BITS
        increment = (increment + 128) % model.CODE_BITS


def test_outer_code():
    rng = random.Random(3)
    data = [rng.getrandbits(1) for _ in range(model.DATA_BITS)]
    code = model.outer_encode(data)
    u = [0, 0] + data + [0] * (model.STEPS - model.DATA_BITS)
    assert len(code) == model.CODE_BITS
    for t in range(model.STEPS):
        assert code[2 * t] == u[t + 2] ^ u[t]
        assert code[2 * t + 1] == u[t + 2] ^ u[t + 1] ^ u[t]


@pytest.mark.parametrize("order", model.ORDERS)
def test_frame_layout(order):
    pulses = model.encode([0] * model.DATA_BITS, order)
    assert len(pulses) == 16 + model.symbols(order)
    assert pulses[:16] == [k % order for k in model.MARKER]
    assert model.frame_slots(order) == order * len(pulses)


@pytest.mark.parametrize("order", model.ORDERS)
def test_round_trip(order):
    rng = random.Random(order)
    data = channel.random_bytes(rng)
    pulses = model.encode(model.bytes_to_bits(data), order)[16:]
    metrics = [15 if j == pulse else 0 for pulse in pulses for j in range(order)]
    assert model.decode(metrics, order, 1).data == data
    noisy = channel.slot_metrics(rng, pulses, order, 4.0, 0.3, 8, 2, 0.03, 0.01)
    assert model.decode(noisy, order, 4).data == data


# DECODER AGAINST THE PLAIN EQUATIONS
@pytest.mark.parametrize("order", model.ORDERS)
def test_inner_decoder_exact(order):
    rng = random.Random(10 + order)
    metrics = [rng.randrange(16) for _ in range(order * model.symbols(order))]
    apriori = [rng.randint(-127, 127) for _ in range(model.CODE_BITS)]
    assert model.inner_decode(metrics, apriori, order) == inner_reference(metrics, apriori, order)


def test_outer_decoder_exact():
    rng = random.Random(20)
    lc = [rng.randint(-127, 127) for _ in range(model.CODE_BITS)]
    alpha = model.outer_forward(lc)
    beta = model.outer_backward(lc)
    extrinsic, decisions = outer_reference(lc)
    assert model.outer_extrinsics(lc, alpha, beta) == extrinsic
    assert model.outer_decisions(lc, alpha, beta) == decisions


def test_decoder_vectors_match_model():
    names = sorted(f[:-4] for f in os.listdir(CASES) if f.startswith("dec_") and f.endswith(".met"))
    assert names
    for name in names:
        base = os.path.join(CASES, name)
        words = [int(line, 16) for line in open(base + ".met")]
        order_code, iterations = [int(line, 16) for line in open(base + ".cfg")]
        order = model.ORDERS[order_code]
        metrics = [(word >> (4 * lane)) & 15 for word in words for lane in range(16)]
        metrics = metrics[:order * model.symbols(order)]
        result = model.decode(metrics, order, iterations, keep=True)
        assert [int(x, 16) for x in open(base + ".out")] == model.pack_words(result.data)
        b0 = [int(x, 16) for x in open(base + ".b0")]
        assert b0 == [w for llrs in result.b0 for w in model.llr_words(llrs)]


# OUTPUT PACKING
def test_output_packing():
    data = list(range(1, 128))
    words = model.pack_words(data)
    assert len(words) == 32
    assert words[0] == 0x01020304
    assert words[31] == (125 << 24) | (126 << 16) | (127 << 8)


def test_byte_order():
    bits = [1] + [0] * 7 + [0] * 7 + [1]
    assert model.bits_to_bytes(bits) == [0x80, 0x01]
    assert model.bytes_to_bits([0x80, 0x01]) == bits


# RECEIVER
def test_time_base_wraps():
    die = model.Die(model.Config())
    die.entry(1, 0x7FF0)
    for _ in range(3):
        die.entry(0)
    die.entry(1, (0x7FF0 + 4 * 40 + 7) & 0x7FFF)
    assert die.start_time == 0x7FF0 + 160
    assert die.count == 1


def test_idle_entries_close_slots():
    # an idle entry stands for the time R - 1024
    die = model.Die(model.Config())
    die.entry(1, 0x1000)
    for _ in range(27):
        die.entry(0)
    assert die.slot_index == 0
    die.entry(0)
    assert die.slot_index == 1


def test_early_stamp():
    die = model.Die(model.Config())
    die.entry(1, 0x0010)
    for _ in range(9):
        die.entry(0)
    die.entry(1, (0x0010 + 400 - 300) & 0x7FFF)
    assert die.slot_index == 1
    assert die.count == 1


def test_marker_score():
    for order in model.ORDERS:
        die = model.Die(model.Config())
        history = 0
        for k in range(16):
            for j in range(order):
                history = (history << 1) | (1 if j == model.MARKER[k] % order else 0)
        die.history = history
        assert die.score(order) == 16
        die.history = history << 1
        assert die.score(order) < 12


def test_estimates():
    bins = [10] * 80
    bins[30] = 1000
    estimates = model.Estimates(bins, 80, 32, 10)
    background = (80 * 10 - 50 + 1000 - 1000) * 80 // 75
    assert estimates.peak == 30
    assert estimates.bg == (background << 8) >> 10
    assert estimates.correction == 30 - 40
    signal = 1040 - background * 5 // 80
    assert estimates.sp == (signal << 13) >> 10


def test_iteration_rule():
    assert model.iteration_count(6, 32, 32, 80, 16) == 6
    assert model.iteration_count(6, 32, 16, 80, 16) == 5
    assert model.iteration_count(6, 16, 4, 80, 16) == 3
    assert model.iteration_count(6, 4, 4, 80, 16) == 2
    assert model.iteration_count(0, 32, 32, 80, 16) == 1


def test_lock_and_decode_stream():
    modes = [(16, 80)] * 3
    stream = channel.make_stream(5, modes, 6.0, 0.04)
    die = model.run_die(model.Config(next_mode=model.mode_word(16, 80), hist_window=0),
                        stream.events, 100)
    assert die.lock_log and die.lock_log[0][0] == "gained"
    handovers = die.decode_all()
    assert [h.frame for h in handovers] == [0, 1]
    for handover in handovers:
        tx = stream.frame_at(stream.first_time + handover.data_time)
        assert handover.data == stream.frames[tx].data


# HOST REQUESTS
def intake_starts(registers, writes):
    """Writes in a row, one core cycle apart, and whether each started the intake reset."""
    started = []
    for address, value in writes:
        started.append(model.INTAKE in registers.write(address, value))
        registers.cycle()
    return started


def test_intake_reset_requests():
    registers = model.Registers(0, "1.1")
    writes = [(model.CONTROL, 0x0001), (model.CONTROL, 0x0005), (model.CONTROL, 0x0003),
              (model.CONTROL, 0x0000)]
    assert intake_starts(registers, writes) == [False, False, False, True]
    registers.cycle(model.SOFT_RESET_CYCLES)
    writes = [(model.CONTROL, 0x0000), (model.CONTROL, 0x0002), (model.SOFT_RESET, 0x0006),
              (model.SOFT_RESET, 0x0001)]
    assert intake_starts(registers, writes) == [False, False, False, True]
    assert not registers.run and registers.override


def test_intake_reset_on_1_0():
    registers = model.Registers(1, "1.0")
    assert intake_starts(registers, [(model.CONTROL, 0x0000)]) == [False]
    assert registers.read(model.SOFT_RESET) == 0
    assert intake_starts(registers, [(model.SOFT_RESET, 0x0001)]) == [True]


def test_intake_reset_length():
    # neither request restarts a pulse that the other started
    registers = model.Registers(1, "1.1")
    assert registers.write(model.CONTROL, 0x0000) == [model.INTAKE]
    readings = []
    for cycle in range(20):
        if cycle == 6:
            assert registers.write(model.SOFT_RESET, 0x0003) == [model.DECODER]
        readings.append(registers.read(model.SOFT_RESET) & 1)
        registers.cycle()
    assert readings == [1] * 16 + [0] * 4
    assert registers.write(model.SOFT_RESET, 0x0001) == [model.INTAKE]
    assert registers.write(model.CONTROL, 0x0001) == []
    assert registers.write(model.CONTROL, 0x0000) == []


# RUN CLEARED AND SET AGAIN
PAUSE_STREAM = []
PAUSE_AT = 25000


def pause_stream():
    if not PAUSE_STREAM:
        PAUSE_STREAM.append(channel.make_stream(6, [(16, 80)] * 4, 6.0, 0.04))
    return PAUSE_STREAM[0]


def pause_config():
    return model.Config(next_mode=model.mode_word(16, 80), hist_window=0)


def paused_die(revision, pause, soft_reset=False):
    """A die whose host clears RUN in the second frame and sets it again pause cycles later."""
    stream = pause_stream()
    stop = stream.events[0][0] + PAUSE_AT
    writes = [(stop, model.CONTROL, 0x0000), (stop + pause, model.CONTROL, 0x0001)]
    if soft_reset:
        writes.append((stop + pause // 2, model.SOFT_RESET, 0x0001))
    die = model.run_die(pause_config(), stream.events, 100, writes, revision)
    after = []
    for handover in die.decode_all():
        if handover.data_time >= (stop - stream.events[0][0]) * model.CYCLE_UNITS:
            tx = stream.frame_at(stream.first_time + handover.data_time)
            after.append(handover.data == stream.frames[tx].data)
    return die, stop, after


def test_run_clear_resets_intake():
    stream = pause_stream()
    stop = [(stream.events[0][0] + PAUSE_AT, model.CONTROL, 0x0000)]
    die = model.run_die(pause_config(), stream.events, 0, stop, "1.1")
    assert [event for event, _, _ in die.lock_log] == ["gained", "lost"]
    assert die.estimates is None and die.frame == 0 and not die.started
    assert die.registers.read(model.SOFT_RESET) == 0
    die = model.run_die(pause_config(), stream.events, 0, stop, "1.0")
    assert die.locked and die.estimates is not None and die.started


def test_pause_relocks():
    die, stop, after = paused_die("1.1", 1434)
    assert [event for event, _, _ in die.lock_log] == ["gained", "lost", "gained"]
    stopped = (stop - pause_stream().events[0][0]) * model.CYCLE_UNITS
    window = (1 << 10) * 80
    assert abs(die.lock_log[1][1] - stopped) < model.IDLE_LAG + 80
    assert die.lock_log[2][1] > stopped + 1434 * model.CYCLE_UNITS + window
    assert after == [True]
    assert die.late_events == 0


def test_pause_on_1_0():
    # After 1,434 cycles (57,360 units, 24,592 modulo the 15-bit stamp) the
    # stale reference runs about 8,200 units ahead of the stamps, so every
    # event falls behind the open slot and lock is never found again.
    die, _, after = paused_die("1.0", 1434)
    assert die.late_events > 1000
    assert after == [False]
    assert die.lock_log[-1][0] == "lost"
    die, _, after = paused_die("1.0", 1434, soft_reset=True)
    assert after == [True]
    assert die.late_events == 0
