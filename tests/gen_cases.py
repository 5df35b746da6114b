#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import channel  # noqa: E402
import ppmrx_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


# DECODER UNIT VECTORS
DECODER_CASES = [
    # name, order, iterations, signal, background, scale, erased symbols, seed
    ("dec_o32", 32, 6, 3.5, 0.4, 8, 0.03, 232),
    ("dec_o16", 16, 5, 3.5, 0.4, 8, 0.03, 316),
    ("dec_o8", 8, 4, 3.5, 0.3, 8, 0.03, 208),
    ("dec_o4", 4, 5, 3.0, 0.3, 8, 0.02, 104),
    ("dec_o32_fail", 32, 4, 2.8, 0.4, 7, 0.05, 232),
]
ERASE_METRIC = 3


def decoder_case(name, order, iterations, signal, background, scale,
                 erased_symbols, seed, summary):
    rng = random.Random(seed)
    data = channel.random_bytes(rng)
    pulses = model.encode(model.bytes_to_bits(data), order)[16:]
    metrics = channel.slot_metrics(rng, pulses, order, signal, background, scale,
                                   ERASE_METRIC, erased_symbols, 0.01)
    stats = model.Stats()
    result = model.decode(metrics, order, iterations, keep=True, stats=stats)
    errors = sum(bin(a ^ b).count("1") for a, b in zip(result.data, data))

    base = os.path.join(CASES, name)
    write_hex(base + ".met", model.metric_words(metrics), 16)
    write_hex(base + ".cfg", [model.ORDER_CODE[order], iterations], 4)
    b0 = []
    for llrs in result.b0:
        b0 += model.llr_words(llrs)
    write_hex(base + ".b0", b0, 8)
    b1 = []
    for llrs in result.b1:
        b1 += model.llr_words(llrs)
    write_hex(base + ".b1", b1, 8)
    write_hex(base + ".out", model.pack_words(result.data), 8)

    saturated = sum(1 for llrs in result.b0 + result.b1 for x in llrs if abs(x) == 127)
    summary.append("%-13s order %2d  iterations %d  bit errors %4d  saturated LLRs %5d"
                   % (name, order, iterations, errors, saturated))
    summary.append("  spreads %s" % stats.as_dict())
    return errors, saturated


def decoder_cases(summary):
    for case in DECODER_CASES:
        errors, saturated = decoder_case(*case, summary=summary)
        failing = case[0].endswith("_fail")
        if failing and errors == 0:
            raise SystemExit("%s decodes without error" % case[0])
        if not failing and (errors or not saturated):
            raise SystemExit("%s has %d bit errors and %d saturated LLRs"
                             % (case[0], errors, saturated))


# TOP-LEVEL RUNS
# signal in photons a pulse, background in photons per 80 units
RUNS = [
    dict(name="workload", seed=11, order=32, width=80, frames=5, start_share=0.9,
         stream="photons", signal=6.0, background=0.5, dead_time=0, end_registers=True),
    dict(name="modestep", seed=12, order=32, width=80, start_share=0.6,
         signal=6.0, background=0.04, steps=((1, 16), (3, 4)), after=3,
         dead_time=120, report_rate=1.0 / 20000, end_registers=True),
    # The last lowlight frame comes at 1.5 photons a pulse, below the
    # decoding threshold: its codeword, decoded with bit errors, must still
    # equal the model's bit for bit, which only a marginal decode shows for
    # every iteration's extrinsics.
    dict(name="lowlight", seed=15, order=8, width=160, frames=6, start_share=0.6,
         signal=(2.0, 2.0, 2.0, 2.0, 2.0, 1.5), background=0.02,
         phase=(0.25, 0.25, 0.25, 0.45, 0.45, 0.45), errors_from=5,
         dead_time=200, report_rate=1.0 / 8000, end_registers=True),
    dict(name="resets", seed=14, order=16, width=80, frames=12, timing=True),
    dict(name="reset_min", seed=13, order=16, width=80, frames=7, timing=True),
    dict(name="late_clk", seed=16, order=4, width=80, frames=12, timing=True, end_registers=True),
    dict(name="spi", seed=17, order=4, width=80, frames=4, timing=True, end_registers=True),
    dict(name="output", seed=18, order=4, width=80, frames=12, timing=True),
    dict(name="bist", seed=19, order=16, width=80, frames=10, timing=True),
    dict(name="softreset", seed=20, order=16, width=80, frames=19, timing=True, pauses=True),
    dict(name="sync", seed=21, order=16, width=80, frames=10, timing=True),
    dict(name="estimates", seed=22, order=4, width=320, frames=5, stream="burst", start_slot=20,
         end_slot=16800, profile=((0, 1.6, 0.1), (12510, 4.5, 5.5)), phase=0.3, iter_max=2,
         hist_window=1, sync=0x010E, bit_errors=True, first_estimates=True, end_registers=True,
         lock_lost=True),
]
RUN_DEFAULTS = dict(signal=6.0, background=0.04, phase=0.5, fill=False, dead_time=40,
                    report_rate=0.0, start_share=None, iter_max=6, sync=0x020C,
                    hist_window=0, control=1, metric_set=0x0014, steps=(), timing=False,
                    stream="channel", bit_errors=False, errors_from=None, first_estimates=False,
                    end_registers=False, lock_lost=False, pauses=False, modes=None,
                    changes=(), gaps=(), after_gap=None, locks=None, trace=False,
                    decoder_resets=())
TAIL_CYCLES = 100


# RELEASE 1.2 RUNS
# tests/bench_copy.py writes these into the bench copy (--later), since
# tests/cases keeps the cases of release 1.0.
def dark_stream_end(modes, gaps, tail_slots=5):
    """Slots of the first width from time 0 to just past the last frame."""
    time = 0
    for index, (order, width) in enumerate(modes):
        time += model.frame_slots(order) * width + (gaps[index] if index < len(gaps) else 0)
    return time // modes[0][1] + tail_slots


DENSE_STAGES = [(4, 80), (8, 80), (4, 80)]
DENSE_MODES = [DENSE_STAGES[0]] + DENSE_STAGES
DENSE_GAPS = [0] + [16 * order * width for order, width in DENSE_STAGES[:-1]]

STAGES = [(4, 80), (8, 112), (16, 80), (32, 112), (4, 80)]
STAGE_MODES = [STAGES[0]] + STAGES
STAGE_GAPS = [0] + [16 * order * width for order, width in STAGES[:-1]]

LATER_RUNS = [
    # Several photons a pulse with background, an event in most evt_clk
    # cycles, and a mode armed for a frame never reached, so that every
    # frame end and marker end while locked is a change close. A dark marker
    # then drops lock, and the first pulse after it jumps the binner over
    # the 13 slots that the idle entries left open, so the change close at
    # the marker end waits for the record queue while the event FIFO fills.
    # The width stays 80, so every window's estimates are exact.
    dict(name="fifo_dense", seed=41, order=4, width=80, stream="burst",
         modes=DENSE_MODES, gaps=DENSE_GAPS, start_slot=model.frame_slots(4) - 1300,
         end_slot=dark_stream_end(DENSE_MODES, DENSE_GAPS), profile=((0, 5.0, 0.5),), phase=0.5,
         after_gap=(800, 1.0),
         changes=[(60, mode) for mode in DENSE_STAGES[1:]], sync=0x010E, iter_max=2,
         locks=["gained", "lost"] * 2 + ["gained"], end_registers=True, trace=True),
    # A frame at each order after lock, then a dark marker with MISS_LIMIT 1
    # while the next mode is armed for a frame never reached. The mode
    # applies where the missed marker drops lock, and the transmitter
    # changes there, so the next frame starts in the new mode.
    dict(name="armed_drop", seed=42, order=4, width=80, stream="burst",
         modes=STAGE_MODES, gaps=STAGE_GAPS, start_slot=model.frame_slots(4) - 1300,
         end_slot=dark_stream_end(STAGE_MODES, STAGE_GAPS), profile=((0, 5.0, 0.05),),
         phase=0.5, changes=[(100, mode) for mode in STAGES[1:]], sync=0x010E, iter_max=2,
         locks=["gained", "lost"] * 4 + ["gained"], end_registers=True, trace=True),
    # The bench makes a decoder reset in an outer pass of iteration 1 of the
    # codewords of frames 2, 4, 6 and 8 (cfg word 31 flags them by hand-over
    # number), so those codewords are not sent and are left out of RUN.exp.
    # Each is followed by a frame at 1.5 photons a pulse, below the decoding
    # threshold, whose codeword, decoded with bit errors, must equal the
    # model's bit for bit: it starts from the state that rst_n leaves only if
    # the reset cleared every request tag in the outer decoder's pipeline.
    dict(name="outer_reset", seed=46, order=8, width=160, frames=10, start_share=0.6,
         signal=(2.0, 2.0, 2.0, 1.5, 2.0, 1.5, 2.0, 1.5, 2.0, 1.5), background=0.02,
         phase=0.25, bit_errors=True, dead_time=200, decoder_resets=(2, 4, 6, 8),
         end_registers=True),
]
TAIL_SPREAD = 40                # the bench stops RUN within this many cycles of the model's tail
STOP_READ_LEAD = 800            # the bench reads METRIC and STATUS at most this long before the last event
STOP_LEAD = 22                  # and starts the RUN clear this long before it
PAUSE_CYCLES = 1434             # RUN clear in the model's pauses
FIRST_READ_UNITS = 200000       # 50 us for the bench to read the first estimates


def stream_for(spec, modes):
    if spec["stream"] == "burst":
        return burst_stream(spec["seed"], modes, spec["start_slot"], spec["end_slot"],
                            spec["profile"], spec["phase"], gaps=spec["gaps"],
                            after_gap=spec["after_gap"])
    if spec["stream"] == "photons":
        return photon_stream(spec, modes)
    return channel.make_stream(spec["seed"], modes, spec["signal"], spec["background"],
                               phase=spec["phase"], report_rate=spec["report_rate"],
                               report_length=spec["dead_time"],
                               start_share=spec["start_share"], fill=spec["fill"])


# Photons without detector dead time, so that a pulse can bring several
# events. Each event takes the first free evt_clk cycle after its time plus
# the latency, and an event that would wait past the allowed delay spread
# is lost, as in a front end whose queue is full. profile holds (first
# slot, photons a pulse, background photons a slot) from the stream start.
# gaps holds dark time in units after each frame, where the transmitter
# sends nothing.
def burst_stream(seed, modes, start_slot, end_slot, profile, phase, latency=200, spread=900,
                 gaps=(), after_gap=None):
    layout = random.Random("%s-layout" % seed)
    stream = channel.Stream()
    time = 0
    for index, (order, width) in enumerate(modes):
        data = channel.random_bytes(random.Random("%s-data-%d" % (seed, index)))
        frame = channel.TxFrame(index, order, width, time, data)
        stream.frames.append(frame)
        time = frame.end + (gaps[index] if index < len(gaps) else 0)
    width = modes[0][1]
    start = start_slot * width
    end = end_slot * width

    def level(at):
        chosen = profile[0][1:]
        for first, signal, background in profile:
            if at >= start + first * width:
                chosen = (signal, background)
        return chosen

    photons = []
    for frame in stream.frames:
        rng = random.Random("%s-signal-%d" % (seed, frame.index))
        for n, pulse in enumerate(frame.pulses):
            slot_start = frame.start + (n * frame.order + pulse) * frame.width
            signal = level(slot_start)[0]
            for _ in range(channel.poisson(rng, signal)):
                at = slot_start + phase * frame.width - 2.0 + 4.0 * rng.random()
                if start <= at < end:
                    photons.append(at)
    dark = [(frame.end, frame.end + gap) for frame, gap in zip(stream.frames, gaps) if gap]
    rng = random.Random("%s-background" % seed)
    at = start
    while at < end:
        at += rng.expovariate(level(at)[1] / width)
        if at < end and not any(low <= at < high for low, high in dark):
            photons.append(at)
    # after_gap holds a length in units and background photons a slot that
    # follow the end of every gap
    if after_gap:
        rng = random.Random("%s-after-gap" % seed)
        for _, high in dark:
            at = high + rng.expovariate(after_gap[1] / width)
            while at < high + after_gap[0]:
                photons.append(at)
                at += rng.expovariate(after_gap[1] / width)
    photons.sort()
    stream.photons = len(photons)

    kept = []
    for at in photons:
        cycle = int((at + latency) // model.CYCLE_UNITS) + 1
        if kept and cycle <= kept[-1][0]:
            cycle = kept[-1][0] + 1
        if cycle * model.CYCLE_UNITS - at > latency + spread:
            stream.lost += 1
            continue
        kept.append((cycle, at))
    offset = layout.randrange(1 << 15)
    base = kept[0][0]
    stream.events = [(cycle - base + 40, (int(at) + offset) & model.STAMP_MASK) for cycle, at in kept]
    stream.times = [int(at) for _, at in kept]
    stream.first_time = stream.times[0]
    stream.start = start
    stream.end = end
    return stream


# PEAK WORKLOAD
# Every photon is an event, as in burst_stream, and every other evt_clk cycle
# carries a dead-time report, which with DEAD_TIME 0 erases no slot. A
# report's stamp trails the previous event by its distance in cycles less up
# to one cycle, and never passes the next event, to keep the delay spread
# within the bus limit.
def photon_stream(spec, modes, tail_slots=5):
    slots = model.frame_slots(modes[0][0])
    level = ((0, spec["signal"], spec["background"]),)
    stream = burst_stream(spec["seed"], modes, int(spec["start_share"] * slots),
                          len(modes) * slots + tail_slots, level, spec["phase"])
    rng = random.Random("%s-fill" % spec["seed"])
    offset = (stream.events[0][1] - stream.times[0]) & model.STAMP_MASK
    events = []
    times = []
    photons = list(zip(stream.events, stream.times))
    for (event, time), following in zip(photons, photons[1:] + [None]):
        events.append(event)
        times.append(time)
        if following is None:
            break
        cycle = event[0]
        for empty in range(cycle + 1, following[0][0]):
            virtual = time + (empty - cycle) * model.CYCLE_UNITS - int(model.CYCLE_UNITS * rng.random())
            virtual = min(virtual, following[1])
            events.append((empty, 0x8000 | ((virtual + offset) & model.STAMP_MASK)))
            times.append(virtual)
            stream.fillers += 1
    stream.events = events
    stream.times = times
    stream.first_time = times[0]
    return stream


def config_for(spec, changes):
    return model.Config(next_mode=model.mode_word(spec["order"], spec["width"]),
                        iter_max=spec["iter_max"], dead_time=spec["dead_time"],
                        sync=spec["sync"], hist_window=spec["hist_window"],
                        control=spec["control"], metric_set=spec["metric_set"],
                        changes=changes)


def receive(spec, stream, changes, start_event=0, writes=()):
    events = stream.events[start_event:]
    die = model.run_die(config_for(spec, changes), events, TAIL_CYCLES, writes)
    die.decode_all()
    first_time = stream.times[start_event]
    for handover in die.handovers:
        handover.tx = stream.frame_at(first_time + handover.data_time)
    return die


# SIGNAL, BACKGROUND, METRIC, REC_MODE and PHASE as the die shows them
def estimate_registers(die):
    scale, hit, erase = die.scale_hit_erase()
    metric = (erase << 8) | (hit << 4) | scale
    phase = die.phase & 0xFFFF
    estimates = die.estimates
    if estimates is None:
        return [0, 0, metric, 0x0C50, phase]
    return [min(estimates.sp, 0xFFFF), min(estimates.bg, 0xFFFF), metric,
            model.mode_word(estimates.rec_order, estimates.rec_width), phase]


def first_estimate_registers(die):
    estimates = die.estimate_log[0][1]
    corrections = [value for _, value, _ in die.correction_log]
    scale, hit, erase = die.scale_hit_erase() if die.config.override else (
        estimates.scale, estimates.hit, estimates.erase)
    return [min(estimates.sp, 0xFFFF), min(estimates.bg, 0xFFFF),
            (erase << 8) | (hit << 4) | scale,
            model.mode_word(estimates.rec_order, estimates.rec_width), corrections[0] & 0xFFFF]


def check_frames(name, die, stream, bit_errors=False, errors_from=None):
    for handover in die.handovers:
        frame = stream.frames[handover.tx]
        if handover.order != frame.order or handover.width != frame.width:
            raise SystemExit("%s: frame %d received in the wrong mode" % (name, handover.tx))
        allowed = bit_errors or (errors_from is not None and handover.tx >= errors_from)
        if handover.data != frame.data and not allowed:
            errors = sum(bin(a ^ b).count("1") for a, b in zip(handover.data, frame.data))
            raise SystemExit("%s: frame %d (receiver frame %d) has %d bit errors"
                             % (name, handover.tx, handover.frame, errors))
    if die.largest_offset >= model.IDLE_LAG:
        raise SystemExit("%s: stamp offset %d reaches the idle lag" % (name, die.largest_offset))
    if die.dropped:
        raise SystemExit("%s: %d frames dropped" % (name, die.dropped))
    for earlier, later in zip(die.handovers, die.handovers[1:]):
        if model.time_diff(later.time, earlier.finish) < 0:
            raise SystemExit("%s: decoder late for frame %d" % (name, later.frame))


def run_case(spec, summary):
    spec = dict(RUN_DEFAULTS, **spec)
    name = spec["name"]
    order, width = spec["order"], spec["width"]
    changes = []
    if spec["steps"]:
        # locate the transmitted frame that gives lock, then place the changes
        probe = stream_for(spec, [(order, width)] * 3)
        lock_frame = receive(spec, probe, []).handovers[0].tx
        modes = [(order, width)] * (lock_frame + spec["steps"][0][0])
        for index, (apply_at, step_order) in enumerate(spec["steps"]):
            upto = spec["steps"][index + 1][0] if index + 1 < len(spec["steps"]) else None
            count = (upto - apply_at) if upto is not None else spec["after"]
            modes += [(step_order, width)] * count
            changes.append((apply_at, model.mode_word(step_order, width)))
    elif spec["modes"]:
        modes = spec["modes"]
        changes = [(apply_at, model.mode_word(*mode)) for apply_at, mode in spec["changes"]]
    else:
        modes = [(order, width)] * spec["frames"]
    stream = stream_for(spec, modes)
    die = receive(spec, stream, changes)
    check_frames(name, die, stream, spec["bit_errors"], spec["errors_from"])
    if spec["steps"] and die.handovers[0].tx != lock_frame:
        raise SystemExit("%s: lock moved to frame %d" % (name, die.handovers[0].tx))
    received = [h.tx for h in die.handovers]
    complete = sum(1 for frame in stream.frames if frame.end <= stream.end)
    if received != list(range(received[0], complete)):
        raise SystemExit("%s: frames %s received of %d" % (name, received, complete))
    changes_of_lock = [event for event, _, _ in die.lock_log]
    locks = spec["locks"] or (["gained", "lost"] if spec["lock_lost"] else ["gained"])
    if changes_of_lock != locks:
        raise SystemExit("%s: lock %s" % (name, changes_of_lock))
    if spec["locks"]:
        # every armed mode applies at the close whose missed marker drops lock
        lost = [slot for event, _, slot in die.lock_log if event == "lost"]
        applied = [slot for slot, _, _, _ in die.mode_log[1:]]
        if applied != lost:
            raise SystemExit("%s: modes applied at closes %s, lock lost at %s" % (name, applied, lost))

    # estimate registers at the end, which must not depend on when RUN clears
    registers = []
    if spec["end_registers"]:
        registers = estimate_registers(die)
        for tail in (TAIL_CYCLES - TAIL_SPREAD, TAIL_CYCLES + TAIL_SPREAD):
            if estimate_registers(model.run_die(config_for(spec, changes), stream.events, tail)) != registers:
                raise SystemExit("%s: estimate registers change within %d cycles of the stream end"
                                 % (name, TAIL_SPREAD))

        # From revision 1.1 the RUN clear at the end is an intake reset, so
        # the bench reads METRIC and STATUS before it and takes lock as the
        # write starts.
        def stopped(lead):
            stop = [(stream.events[-1][0] - lead, model.CONTROL, spec["control"] & ~1)]
            return model.run_die(config_for(spec, changes), stream.events, 0, stop, "1.0")

        early = stopped(STOP_READ_LEAD)
        if estimate_registers(early)[2] != registers[2] or (early.estimates is None) != (die.estimates is None):
            raise SystemExit("%s: METRIC or the estimates' state changes in the last %d cycles of the stream"
                             % (name, STOP_READ_LEAD))
        if stopped(STOP_LEAD).locked != die.locked:
            raise SystemExit("%s: lock changes in the last %d cycles of the stream" % (name, STOP_LEAD))

    first = []
    if spec["first_estimates"]:
        first = first_estimate_registers(die)
        gap = die.estimate_log[1][0] - die.estimate_log[0][0] if len(die.estimate_log) > 1 else None
        if gap is not None and gap * width < FIRST_READ_UNITS:
            raise SystemExit("%s: the second estimates follow the first after %d slots" % (name, gap))

    # restarts stand in for an intake reset at other points of the stream
    restarts = []
    if spec["timing"]:
        for share in (0.35, 0.65):
            index = int(share * len(stream.events))
            again = receive(spec, stream, changes, index)
            check_frames(name, again, stream)
            restarts.append(again.handovers[0].tx if again.handovers else None)

    # RUN cleared and set again, which from revision 1.1 restarts the time base
    pauses = []
    if spec["pauses"]:
        for share in (0.45, 0.75):
            cycle = stream.events[int(share * len(stream.events))][0]
            writes = [(cycle, model.CONTROL, spec["control"] & ~1),
                      (cycle + PAUSE_CYCLES, model.CONTROL, spec["control"])]
            paused = receive(spec, stream, changes, writes=writes)
            check_frames(name, paused, stream)
            if [event for event, _, _ in paused.lock_log] != ["gained", "lost", "gained"]:
                raise SystemExit("%s: lock %s with a pause" % (name, paused.lock_log))
            stopped = (cycle - stream.events[0][0]) * model.CYCLE_UNITS
            after = [h.tx for h in paused.handovers if h.data_time > stopped]
            if not after:
                raise SystemExit("%s: no frame received after the pause at %d" % (name, cycle))
            pauses.append(after[0])

    # codewords that a decoder reset removes, by hand-over number
    reset_mask = 0
    for tx in spec["decoder_resets"]:
        found = [index for index, handover in enumerate(die.handovers) if handover.tx == tx]
        if not found or found[0] >= 16:
            raise SystemExit("%s: no hand-over of frame %d to reset" % (name, tx))
        reset_mask |= 1 << found[0]
    decoded = die.output_bytes()
    expected = [word for index in range(len(die.handovers)) if not reset_mask >> index & 1
                for word in decoded[index * model.DATA_BYTES:(index + 1) * model.DATA_BYTES]]
    frames = [f for f in stream.frames if f.start >= stream.start] if spec["timing"] else []
    base = os.path.join(CASES, name)
    words = [model.mode_word(order, width), spec["iter_max"], spec["dead_time"],
             spec["sync"], spec["hist_window"], spec["control"], spec["metric_set"],
             len(stream.events), len(expected), len(frames), len(changes)]
    for apply_at, mode in changes:
        words += [apply_at, mode]
    words += [0] * (19 - len(words))
    words += [(1 if registers else 0) | (2 if first else 0)]
    words += registers or [0] * 5
    words += first or [0] * 5
    words += [0] * (31 - len(words))
    words += [reset_mask]
    write_hex(base + ".cfg", words, 4)
    lines = []
    previous = 0
    for cycle, data in stream.events:
        gap = cycle - previous
        if not 1 <= gap <= 0xFFFF:
            raise SystemExit("%s: gap %d out of range" % (name, gap))
        lines.append((gap << 16) | data)
        previous = cycle
    write_hex(base + ".evt", lines, 8)
    write_hex(base + ".exp", expected, 3)
    if spec["trace"]:
        trace = estimate_trace(config_for(spec, changes), stream.events)
        words[30] = len(trace)
        write_hex(base + ".cfg", words, 4)
        write_hex(base + ".est", trace, 6)
    frm = os.path.join(CASES, name + ".frm")
    if frames:
        write_hex(frm, [byte for frame in frames for byte in frame.data], 2)
    elif os.path.exists(frm):
        os.remove(frm)

    # summary
    last = die.handovers[-1]
    stream_cycles = stream.events[-1][0] + TAIL_CYCLES
    core = stream_cycles * 10000 // model.CORE_PERIOD_PS + (
        model.time_diff(last.finish, last.time) * model.UNIT_PS // model.CORE_PERIOD_PS)
    modes_seen = []
    for handover in die.handovers:
        mode = "%d/%d" % (handover.order, handover.width)
        if not modes_seen or modes_seen[-1] != mode:
            modes_seen.append(mode)
    events = len(stream.events)
    photons = sum(1 for _, data in stream.events if not data >> 15)
    summary.append(
        "%-10s tx frames %2d  codewords %2d (tx %d..%d)  events %6d (photons %5d, "
        "%.0f%% of %d cycles)  bytes %4d  frm %2d  iterations %s  modes %s  "
        "core cycles ~%d%s"
        % (name, len(stream.frames), len(die.handovers), received[0], received[-1],
           events, photons, 100.0 * events / stream_cycles, stream_cycles, len(expected),
           len(frames), "".join(str(h.iterations) for h in die.handovers),
           " > ".join(modes_seen), core,
           ("  restarts lock at tx %s" % restarts) if restarts else "")
        + (("  pauses relock at tx %s" % pauses) if pauses else ""))
    summary.append("           lock at tx %d, erased slots %d, late events %d, largest stamp offset %d"
                   % (received[0], die.erased_slots, die.late_events, die.largest_offset))
    summary.append("           estimates (slot, bg, sp, scale, hit, erase, correction) %s"
                   % [(i, e.bg, e.sp, e.scale, e.hit, e.erase, e.correction)
                      for i, e in die.estimate_log[:3]])
    summary.append("           corrections applied (slot, value, locked) %s"
                   % [c for c in die.correction_log if c[1]])


# ESTIMATE TRACE
# The values that SIGNAL, BACKGROUND and PHASE take in turn, from their reset
# value of 0, one a window. Words are {unspecified, register, value}, where
# register 0 is SIGNAL, 1 BACKGROUND and 2 PHASE, and unspecified marks a
# window in which the slot width changed before its last close, whose
# estimates the specification leaves open.
class WindowDie(model.Die):
    def __init__(self, config):
        super().__init__(config)
        self.window_start = 0
        self.windows = []

    def close_slot(self):
        counting = self.counting
        super().close_slot()
        if self.counting and not counting:
            self.window_start = self.slot_index

    def start_scan(self):
        self.windows.append((self.window_start, self.slot_index))
        super().start_scan()


def estimate_trace(config, events):
    die = WindowDie(config)
    for valid, data in model.entries_from_events(events):
        die.entry(valid, data)
    for _ in range(TAIL_CYCLES):
        die.entry(0)
    changed = []
    width = None
    for slot, _, _, mode_width in die.mode_log:
        if width is not None and mode_width != width:
            changed.append(slot)
        width = mode_width
    words = [(register << 16) for register in range(3)]
    corrections = [value for _, value, _ in die.correction_log]
    for index, (_, estimates) in enumerate(die.estimate_log):
        first, last = die.windows[index]
        open_ = any(first < slot < last for slot in changed)
        values = (min(estimates.sp, 0xFFFF), min(estimates.bg, 0xFFFF), corrections[index] & 0xFFFF)
        for register, value in enumerate(values):
            words.append((int(open_) << 20) | (register << 16) | value)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", action="append", help="decoder, or a run name")
    parser.add_argument("--out", help="folder of the cases, tests/cases by default")
    parser.add_argument("--later", action="store_true",
                        help="the runs of later releases, which the bench copy generates")
    args = parser.parse_args()
    global CASES
    if args.out:
        CASES = args.out
    os.makedirs(CASES, exist_ok=True)
    summary = []
    start = time.time()
    if args.later:
        for spec in LATER_RUNS:
            if not args.only or spec["name"] in args.only:
                run_case(spec, summary)
    elif not args.only or "decoder" in args.only:
        decoder_cases(summary)
    for spec in [] if args.later else RUNS:
        if not args.only or spec["name"] in args.only:
            run_case(spec, summary)
    for line in summary:
        print(line)
    print("generated in %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
