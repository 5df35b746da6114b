#!/usr/bin/env python3
import argparse
import copy
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import ppmrx_model as model  # noqa: E402

BUILD = os.environ.get("FRONTEND_BUILD", os.path.join(ROOT, "build", "frontend"))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SOURCES = [
    os.path.join(HERE, "tb_frontend.v"),
    os.path.join(ROOT, "rtl", "evt_intake.v"),
    os.path.join(ROOT, "rtl", "slot_binner.v"),
    os.path.join(ROOT, "rtl", "phase_histogram.v"),
    os.path.join(ROOT, "rtl", "mode_control.v"),
    os.path.join(ROOT, "rtl", "slot_metric.v"),
    os.path.join(ROOT, "rtl", "sync_bit.v"),
    os.path.join(ROOT, "rtl", "reset_sync.v"),
    os.path.join(ROOT, "rtl", "sram_2p_256x32.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]

# Core cycles from a window end to the close that applies its estimates,
# beyond one a histogram bin, as the RTL parameter of mode_control.
SCAN_OVERHEAD = 160
DECODER_HOLD = 1000
TAIL_ENTRIES = 360

# name, modes, stream options, register options
CASES = [
    ("o16_w80", [(16, 80)] * 3, dict(signal=6.0, background=0.04), dict(hist_window=0)),
    ("o32_fill", [(32, 80)] * 3, dict(signal=6.0, background=0.04, fill=True),
     dict(hist_window=0, dead_time=0)),
    ("o8_w160_dead", [(8, 160)] * 4,
     dict(signal=2.0, background=0.02, phase=(0.25, 0.25, 0.45, 0.45),
          report_rate=1.0 / 8000, report_length=200),
     dict(hist_window=0, dead_time=200)),
    ("o4_w320_hw1", [(4, 320)] * 4, dict(signal=6.0, background=0.3),
     dict(hist_window=1)),
    ("o8_w640", [(8, 640)] * 3, dict(signal=8.0, background=0.2),
     dict(hist_window=0)),
    ("override", [(16, 80)] * 3, dict(signal=6.0, background=0.04),
     dict(hist_window=0, control=3, metric_set=0x0215)),
    ("modestep", None, dict(signal=6.0, background=0.04), dict(hist_window=0)),
    ("drop", [(4, 80)] * 6, dict(signal=6.0, background=0.04), dict(hist_window=0)),
    ("intake_reset", [(16, 80)] * 6, dict(signal=6.0, background=0.04), dict(hist_window=0)),
    ("force_search", [(16, 80)] * 5, dict(signal=6.0, background=0.04), dict(hist_window=0)),
    ("o32_background", [(32, 80)] * 3, dict(signal=6.0, background=0.5), dict(hist_window=1)),
]

# Registers that a timed write may set
NEXT_MODE = 0x04
APPLY_AT = 0x05
APPLY_ARM = 0x06
DEAD_TIME = 0x09
SYNC = 0x0A
HIST_WINDOW = 0x0B
METRIC_SET = 0x13
WRITABLE = (NEXT_MODE, APPLY_AT, APPLY_ARM, DEAD_TIME, SYNC, HIST_WINDOW, METRIC_SET)

# Event share at which the intake is reset or the search forced. Events after
# an intake reset come 600 cycles later, after the histogram clear.
RESET_SHARE = 0.55
RESET_GAP = 600
SEARCH_SHARE = 0.6


class TracedDie(model.Die):
    """The model with a record of every slot close."""

    def __init__(self, config, hold_units=None):
        super().__init__(config)
        self.trace = []
        self.stored = None
        self.hold_units = hold_units
        self.next_mode_written = config.next_mode
        self.apply_at_written = 0
        self.write_log = []

    def host_write(self, address, value, relative):
        """A register write as reg_file makes it. With relative, FRAME is added."""
        if relative:
            value = (value + self.frame) & 0xFFFF
        self.write_log.append((address, value))
        config = self.config
        if address == NEXT_MODE:
            self.next_mode_written = value
        elif address == APPLY_AT:
            self.apply_at_written = value
        elif address == APPLY_ARM and value & 1:
            self.next_mode = self.next_mode_written
            self.apply_at = self.apply_at_written
            self.armed = True
        elif address == DEAD_TIME:
            config.dead_time = value & 0x3FF
        elif address == SYNC:
            config.sync_threshold = value & 0x1F
            config.miss_limit = ((value >> 8) & 3) or 1
        elif address == HIST_WINDOW:
            config.hist_window = value & 7
        elif address == METRIC_SET:
            config.metric_set = value

    def store_metric(self, slot, metric, when):
        self.stored = slot
        super().store_metric(slot, metric, when)

    # The erasure flag is taken from the model's own count of erased slots,
    # so that the trace follows the model's rule.
    def close_slot(self):
        count = self.count
        erased_before = self.erased_slots
        self.stored = None
        super().close_slot()
        erased = self.erased_slots - erased_before
        scale, _, erase = self.scale_hit_erase()
        metric = erase if erased else min(15, (count * scale) >> 2)
        self.trace.append((count, int(erased), self.history & 1, metric,
                           0 if self.stored is None else 1,
                           0 if self.stored is None else self.stored))

    def hand_over(self):
        super().hand_over()
        if self.hold_units is not None:
            buffer = self.handovers[-1].buffer
            self.owner_free_at[buffer] = (self.now + self.hold_units) & model.TIME_MASK


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def build_case(name, modes, stream_options, registers):
    options = dict(registers)
    changes = []
    if modes is None:
        # order 32 until one frame after lock, then 16, then 4
        probe = channel.make_stream(12, [(32, 80)] * 3, **stream_options)
        die = TracedDie(model.Config(next_mode=model.mode_word(32, 80), **options))
        for valid, data in model.entries_from_events(probe.events):
            die.entry(valid, data)
        first = min(probe.frames, key=lambda f: abs(
            f.data_start - probe.first_time - die.handovers[0].data_time)).index
        modes = [(32, 80)] * (first + 1) + [(16, 80)] + [(4, 80)] * 2
        changes = [(1, model.mode_word(16, 80)), (2, model.mode_word(4, 80))]
        stream = channel.make_stream(12, modes, **stream_options)
    else:
        stream = channel.make_stream(sum(map(ord, name)), modes, **stream_options)
    order, width = modes[0]
    config = model.Config(next_mode=model.mode_word(order, width), changes=changes, **options)
    hold = DECODER_HOLD
    hold_units = None
    if name == "drop":
        # the decoder keeps each buffer for about a frame and a half
        hold = 15000
        hold_units = model.core_cycles_to_units(hold)
    if name == "intake_reset":
        index = int(RESET_SHARE * len(stream.events))
        stream.events = stream.events[:index + 1] + [
            (cycle + RESET_GAP, data) for cycle, data in stream.events[index + 1:]]
    return stream, config, changes, hold, hold_units


def run_model(stream, config, hold_units, events=None, writes=()):
    """The model fed with the stream. writes holds (event index, address,
    value, relative) host writes, each made after the entry of its event."""
    die = TracedDie(copy.copy(config), hold_units)
    pending = sorted(writes, key=lambda write: write[0])
    index = -1
    for valid, data in model.entries_from_events(stream.events if events is None else events):
        die.entry(valid, data)
        if valid:
            index += 1
            while pending and pending[0][0] <= index:
                die.host_write(*pending.pop(0)[1:])
    # the bench runs 400 event clock cycles after the last event
    for _ in range(TAIL_ENTRIES):
        die.entry(0)
    return die


def run_model_split(stream, config, index):
    """The model up to event index, and a new model from the event after it."""
    before = TracedDie(config)
    for valid, data in model.entries_from_events(stream.events[:index + 1]):
        before.entry(valid, data)
    after = run_model(type(stream)(), config, None, stream.events[index + 1:])
    return before, after


def run_model_search(stream, config, index):
    """The model with lock dropped after event index, as FORCE_SEARCH does."""
    die = TracedDie(config)
    for count, (valid, data) in enumerate(model.entries_from_events(stream.events)):
        die.entry(valid, data)
        if valid and count == search_entry(stream, index) and die.locked:
            die.lose_lock(die.start_time)
    for _ in range(TAIL_ENTRIES):
        die.entry(0)
    return die


def search_entry(stream, index):
    return stream.events[index][0] - stream.events[0][0]


def write_case(base, stream, config, changes, hold, reset_at=0, search_at=0, writes=()):
    words = [config.next_mode, config.dead_time,
             config.sync_threshold | (((config.miss_limit) & 3) << 8),
             config.hist_window, config.control, config.metric_set,
             len(stream.events) & 0xFFFF, len(changes), hold, reset_at, search_at,
             0, len(stream.events) >> 16, len(writes)]
    if len(writes) > 64:
        raise ValueError("more than 64 timed writes")
    lines = []
    for index, address, value, relative in sorted(writes, key=lambda write: write[0]):
        if address not in WRITABLE:
            raise ValueError("the bench cannot write register 0x%02x" % address)
        lines.append((index << 32) | (int(relative) << 24) | (address << 16) | (value & 0xFFFF))
    write_hex(base + ".wr", lines, 16)
    words += [0] * (16 - len(words))
    for apply_at, mode in changes:
        words += [apply_at, mode]
    words += [0] * (32 - len(words))
    write_hex(base + ".cfg", words, 4)
    lines = []
    previous = stream.events[0][0] - 40
    for cycle, data in stream.events:
        lines.append(((cycle - previous) << 16) | data)
        previous = cycle
    write_hex(base + ".evt", lines, 8)


def compile_bench():
    os.makedirs(BUILD, exist_ok=True)
    image = os.path.join(BUILD, "tb_frontend.vvp")
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL",
                    "-DSCAN_OVERHEAD=%d" % SCAN_OVERHEAD, "-o", image] + SOURCES,
                   check=True, stderr=subprocess.DEVNULL)
    return image


def run_intake_bench():
    """The intake alone: late core clock, overflow, two-entry pops, reset."""
    image = os.path.join(BUILD, "tb_intake.vvp")
    sources = [os.path.join(HERE, "tb_intake.v")] + [
        path for path in SOURCES
        if os.path.basename(path) in ("evt_intake.v", "sync_bit.v", "reset_sync.v",
                                      "sg13g2_udp.v", "sg13g2_stdcell.v")]
    subprocess.run(["iverilog", "-g2012", "-o", image] + sources, check=True,
                   stderr=subprocess.DEVNULL)
    output = subprocess.run(["vvp", "-n", image], check=True, capture_output=True,
                            text=True).stdout
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    passed = any(line.endswith(" 0 failed") for line in output.splitlines())
    return passed and not failures, failures


def run_bench(image, base):
    log = base + ".log"
    subprocess.run(["vvp", "-n", image, "+case=" + base, "+log=" + log],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return log


def parse_log(path):
    result = dict(slots=[], estimates=[], locks=[], modes=[], handovers=[],
                  dropped=[], overflows=[], writes=[], summary=None, reset=None, search=None)
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields:
            continue
        kind = fields[0]
        if kind == "S":
            count, erased, scale, erase, hit, data, slot = map(int, fields[1:])
            metric = erase if erased else min(15, (count * scale) >> 2)
            result["slots"].append((count, erased, hit, metric, data, slot if data else 0))
        elif kind == "E":
            result["estimates"].append(tuple(int(x) for x in fields[1:]))
        elif kind == "L":
            result["locks"].append((fields[1], int(fields[2])))
        elif kind == "M":
            index_, order, width = map(int, fields[1:])
            result["modes"].append((index_, model.ORDERS[order], width))
        elif kind == "H":
            frame, buffer, order, width, next_order, next_width = map(int, fields[1:])
            words = []
            for line in lines[index:index + 1024]:
                high, low = line.split()[1:]
                words.append((int(high, 16) << 64) | int(low, 16))
            index += 1024
            result["handovers"].append((frame, buffer, model.ORDERS[order], width,
                                        model.ORDERS[next_order], next_width, words))
        elif kind == "D":
            result["dropped"].append(int(fields[1]))
        elif kind == "O":
            result["overflows"].append(int(fields[1]))
        elif kind == "R":
            result["reset"] = (int(fields[1]), int(fields[2]), len(result["handovers"]),
                               len(result["estimates"]), len(result["locks"]))
        elif kind == "F":
            result["search"] = (int(fields[1]), int(fields[2]))
        elif kind == "P":
            result["writes"].append((int(fields[2]), int(fields[3])))
        elif kind == "X":
            result["summary"] = dict(zip(fields[1::2], map(int, fields[2::2])))
    return result


def buffer_metrics(words, count):
    """Metrics in slot order from lines of {second macro, first macro} words.

    Line w holds both macro words at address w / 2; slot d is in word d / 16,
    lane d mod 16, bits 32 * (word mod 2) + 4 * (lane mod 8) of its macro.
    """
    metrics = []
    for slot in range(count):
        word, lane = slot // 16, slot % 16
        line = words[word]
        shift = 64 * (lane // 8) + 32 * (word % 2) + 4 * (lane % 8)
        metrics.append((line >> shift) & 0xF)
    return metrics


def split_log(rtl):
    """The bench log before and after an intake reset."""
    closes, records, handovers, estimates, locks = rtl["reset"]
    before = dict(rtl, slots=rtl["slots"][:records], handovers=rtl["handovers"][:handovers],
                  estimates=rtl["estimates"][:estimates], locks=rtl["locks"][:locks],
                  modes=[m for m in rtl["modes"] if m[0] <= closes], dropped=[])
    after = dict(rtl, slots=rtl["slots"][records:], handovers=rtl["handovers"][handovers:],
                 estimates=[(e[0] - closes,) + e[1:] for e in rtl["estimates"][estimates:]],
                 locks=[(kind, index - records) for kind, index in rtl["locks"][locks:]
                        if (kind, index) != ("lost", records)],
                 modes=[(m[0] - closes,) + m[1:] for m in rtl["modes"] if m[0] > closes],
                 dropped=[])
    return before, after


def compare_reset(die_before, die_after, rtl):
    problems = []
    if rtl["reset"] is None:
        return ["no intake reset seen"]
    before, after = split_log(rtl)
    # the reset drops lock and the frame being filled, and the entries
    # still in the FIFO, so only the closes the bench made are compared
    die_before.trace = die_before.trace[:len(before["slots"])]
    die_before.lock_log.append(("lost", 0, len(before["slots"])))
    before["locks"] = before["locks"] + [("lost", len(before["slots"]))] \
        if not before["locks"] or before["locks"][-1][0] != "lost" else before["locks"]
    problems += ["before reset: " + p for p in compare("", die_before, before, prefix=True)]
    # the new model arms the starting mode again, which the die already has
    die_after.mode_log = [entry for entry in die_after.mode_log
                          if (entry[2], entry[3]) != (die_before.order, die_before.width)]
    problems += ["after reset: " + p for p in compare("", die_after, after, buffers=False)]
    return problems


def compare_search(die, rtl):
    """Everything but the data flags of the closes near the forced search."""
    if rtl["search"] is None:
        return ["no FORCE_SEARCH seen"]
    _, records = rtl["search"]
    model_lost = [index for kind, _, index in die.lock_log if kind == "lost"]
    if not model_lost or abs(model_lost[0] - records) > 16:
        return ["lock lost: model %s rtl at %d" % (model_lost, records)]
    low, high = min(model_lost[0], records) - 2, max(model_lost[0], records) + 2
    for index in range(low, high):
        die.trace[index] = die.trace[index][:4] + (0, 0)
        rtl["slots"][index] = rtl["slots"][index][:4] + (0, 0)
    die.lock_log = [(kind, 0, index) for kind, _, index in die.lock_log if kind != "lost"]
    rtl["locks"] = [entry for entry in rtl["locks"] if entry[0] != "lost"]
    return compare("", die, rtl)


def compare(name, die, rtl, prefix=False, buffers=True):
    problems = []
    summary = rtl["summary"]
    if summary is None:
        return ["no summary line"]
    for key in ("stalls", "overflows", "owned_writes"):
        if summary[key]:
            problems.append("%s %d" % (key, summary[key]))

    # slot closes
    model_slots = die.trace
    rtl_slots = rtl["slots"]
    length = min(len(model_slots), len(rtl_slots))
    for index in range(length):
        if model_slots[index] != rtl_slots[index]:
            problems.append("slot %d: model %s rtl %s" % (index, model_slots[index],
                                                          rtl_slots[index]))
            break
    if len(rtl_slots) < len(model_slots) and not prefix:
        problems.append("slot closes: model %d rtl %d" % (len(model_slots), len(rtl_slots)))

    # estimates
    model_estimates = []
    corrections = {entry[0] - 1: entry[1] for entry in die.correction_log}
    for slot_index, estimates in die.estimate_log:
        model_estimates.append((slot_index, estimates.scale, estimates.hit, estimates.erase,
                                estimates.sp, estimates.bg, corrections.get(slot_index)))
    if prefix:
        model_estimates = model_estimates[:len(rtl["estimates"])]
    for index, expected in enumerate(model_estimates):
        seen = rtl["estimates"][index] if index < len(rtl["estimates"]) else None
        if seen != expected:
            problems.append("estimate %d: model %s rtl %s" % (index, expected, seen))
            break

    # lock and modes
    model_locks = [(kind, index) for kind, _, index in die.lock_log]
    if model_locks != rtl["locks"]:
        problems.append("locks: model %s rtl %s" % (model_locks, rtl["locks"]))
    model_modes = [(index, order, width) for index, _, order, width in die.mode_log]
    if model_modes != rtl["modes"]:
        problems.append("modes: model %s rtl %s" % (model_modes, rtl["modes"]))

    # hand-overs and metric words
    if len(die.handovers) != len(rtl["handovers"]):
        problems.append("hand-overs: model %d rtl %d" % (len(die.handovers),
                                                         len(rtl["handovers"])))
    for handover, seen in zip(die.handovers, rtl["handovers"]):
        frame, buffer, order, width, next_order, next_width, words = seen
        expected = (handover.frame, handover.buffer if buffers else buffer, handover.order,
                    handover.width, handover.next_order, handover.next_width)
        if expected != (frame, buffer, order, width, next_order, next_width):
            problems.append("hand-over: model %s rtl %s" % (expected, seen[:6]))
            continue
        metrics = buffer_metrics(words, len(handover.metrics))
        if metrics != handover.metrics:
            first = next(i for i, (a, b) in enumerate(zip(metrics, handover.metrics)) if a != b)
            problems.append("frame %d metrics differ from slot %d" % (frame, first))
    if die.dropped != len(rtl["dropped"]):
        problems.append("dropped: model %d rtl %d" % (die.dropped, len(rtl["dropped"])))
    return problems


# HAND-MADE STREAMS
# Times are in 250 ps units of the transmitter, whose frames follow each
# other from time 0. The evt_clk cycle c presents its event at time 40 c
# plus the clock phase. Every photon of a pulse has the stamp of the slot
# middle.
class HandStream(channel.Stream):
    def __init__(self, seed, modes):
        super().__init__()
        self.seed = seed
        self.delays = []
        time = 0
        for index, (order, width) in enumerate(modes):
            data = channel.random_bytes(random.Random("%s-data-%d" % (seed, index)))
            frame = channel.TxFrame(index, order, width, time, data)
            self.frames.append(frame)
            time = frame.end

    def slot_time(self, frame, slot):
        return self.frames[frame].start + slot * self.frames[frame].width

    def event_at(self, time):
        """Index of the last event stamped before time."""
        return max(0, sum(1 for stamp in self.times if stamp < time) - 1)

    @property
    def entries(self):
        return self.events[-1][0] - self.events[0][0] + 1


def pulse_photons(stream, photons, start, end, blank_from=None, background=0.0):
    """Photons of the pulses from start to end. photons is a count or a
    function of a generator, background the photons in 80 units at random
    times. Markers of frames from blank_from on stay dark."""
    items = []
    for frame in stream.frames:
        rng = random.Random("%s-photons-%d" % (stream.seed, frame.index))
        for symbol, pulse in enumerate(frame.pulses):
            count = photons(rng) if callable(photons) else photons
            if blank_from is not None and frame.index >= blank_from and symbol < 16:
                continue
            time = frame.start + (symbol * frame.order + pulse) * frame.width + frame.width // 2
            if start <= time < end:
                items += [(time, 0)] * count
        rng = random.Random("%s-background-%d" % (stream.seed, frame.index))
        time = frame.start
        while background > 0:
            time += rng.expovariate(background / 80.0)
            if time >= frame.end:
                break
            if start <= time < end:
                items.append((int(time), 0))
    return items


def present(stream, items, low, high=None, first=None, phase=0):
    """Each event in the first free cycle at least low units after its stamp
    (first units for the first event). An event that would come more than
    high units after its stamp is lost in the front end."""
    kept = []
    for time, dead in sorted(items):
        least = first if first is not None and not kept else low
        cycle = -(-(time + least - phase) // model.CYCLE_UNITS)
        if kept:
            cycle = max(cycle, kept[-1][0] + 1)
            if high is not None and cycle * model.CYCLE_UNITS + phase - time > high:
                stream.lost += 1
                continue
        kept.append((cycle, time, dead))
    offset = random.Random("%s-offset" % stream.seed).randrange(1 << 15)
    base = kept[0][0]
    stream.events = [(cycle - base + 40, (dead << 15) | ((time + offset) & model.STAMP_MASK))
                     for cycle, time, dead in kept]
    stream.times = [time for _, time, _ in kept]
    stream.first_time = stream.times[0]
    stream.photons = sum(1 for _, _, dead in kept if not dead)
    stream.reports = len(kept) - stream.photons
    stream.delays = [cycle * model.CYCLE_UNITS + phase - time for cycle, time, _ in kept]
    check_legal(stream)
    return stream


def check_legal(stream):
    """One event a cycle, stamps in time order, delays within 1,024 units."""
    cycles = [cycle for cycle, _ in stream.events]
    if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
        raise ValueError("%s: two events in one cycle" % stream.seed)
    if any(later < earlier for earlier, later in zip(stream.times, stream.times[1:])):
        raise ValueError("%s: stamps out of time order" % stream.seed)
    spread = max(stream.delays) - min(stream.delays)
    if spread > 1024:
        raise ValueError("%s: delays spread over %d units" % (stream.seed, spread))


def burst_stream(seed, size, spacing, duration):
    """Bursts of size events with one stamp in consecutive cycles, the
    stamps spacing units apart, so that every cycle carries an event."""
    stream = HandStream(seed, [])
    items = []
    for burst in range(duration // spacing):
        items += [(10000 + burst * spacing, 0)] * size
    return present(stream, items, 100)


def at_least_one(mean):
    def draw(rng):
        return max(1, channel.poisson(rng, mean))
    return draw


def lock_frame(stream, die):
    """Transmitted frame whose marker gave the model's first lock."""
    gained = next(entry for entry in die.lock_log if entry[0] == "gained")
    time = stream.first_time + gained[1]
    return min(stream.frames, key=lambda frame: abs(frame.data_start - frame.width - time)).index


# RECEIVER LIMIT CASES
class Case:
    def __init__(self, stream, config, writes=(), checks=()):
        self.stream = stream
        self.config = config
        self.writes = list(writes)
        self.checks = list(checks)


def no_overflow(die, rtl):
    problems = []
    if rtl["overflows"]:
        problems.append("event FIFO overflow (STATUS bit 4) at close %d" % rtl["overflows"][0])
    summary = rtl["summary"] or {}
    if summary.get("stalls"):
        problems.append("%d core cycles of closes stalled for scan results"
                        % summary["stalls"])
    return problems


def same_writes(die, rtl):
    if die.write_log != rtl["writes"]:
        return ["register writes: model %s rtl %s" % (die.write_log, rtl["writes"])]
    return []


def case_pulses(name, order, width, photons, low, frames=None, slots=None, high=None,
                first=None, phase=0, registers=None, arm=False):
    """Pulses of several photons from 1,300 slots before the end of the
    first frame, for the given frames or slots. With arm, NEXT_MODE equal to
    MODE is armed for FRAME + 50 soon after lock."""
    stream = HandStream(name, [(order, width)] * (frames or 2))
    start = stream.slot_time(0, model.frame_slots(order) - 1300)
    end = stream.frames[-1].end if slots is None else start + slots * width
    present(stream, pulse_photons(stream, photons, start, end), low, high, first, phase)
    config = model.Config(next_mode=model.mode_word(order, width), hist_window=0,
                          **(registers or {}))
    writes = []
    if arm:
        frame = lock_frame(stream, run_model(stream, config, None))
        index = stream.event_at(stream.frames[frame].data_start + 1000 * width)
        writes = [(index, NEXT_MODE, model.mode_word(order, width), False),
                  (index, APPLY_AT, 50, True),
                  (index, APPLY_ARM, 1, False)]
    return Case(stream, config, writes, [no_overflow, same_writes])


def case_burst(name, size, spacing):
    stream = burst_stream(name, size, spacing, 30 * 4000)
    config = model.Config(next_mode=model.mode_word(4, 80), hist_window=0)
    return Case(stream, config, (), [no_overflow])


def case_scan_width(name):
    """Width 494 down to 131 at FRAME + 2 and back up at FRAME + 1, the
    transmitter changing at the same frames. Background photons reach every
    bin of the wide width, and the window that spans the way back up counts
    into bins above the narrow width's."""
    wide, narrow = (4, 494), (4, 131)

    def make(modes):
        stream = HandStream(name, modes)
        start = stream.slot_time(0, model.frame_slots(4) - 1250)
        end = stream.frames[-1].start + 1300 * stream.frames[-1].width
        return present(stream, pulse_photons(stream, 5, start, end, background=0.05), 100,
                       phase=20)

    config = model.Config(next_mode=model.mode_word(*wide), hist_window=0, control=3,
                          metric_set=0x0034)
    probe = make([wide] * 3)
    frame = lock_frame(probe, run_model(probe, config, None))
    stream = make([wide] * (frame + 2) + [narrow, wide])
    down = stream.event_at(stream.frames[frame].data_start + 200 * wide[1])
    up = stream.event_at(stream.frames[frame + 2].start + 500 * narrow[1])
    writes = [(down, NEXT_MODE, model.mode_word(*narrow), False),
              (down, APPLY_AT, 2, True),
              (down, APPLY_ARM, 1, False),
              (up, NEXT_MODE, model.mode_word(*wide), False),
              (up, APPLY_AT, 1, True),
              (up, APPLY_ARM, 1, False)]
    return Case(stream, config, writes, [no_overflow, same_writes])


def case_dead_wrap(name):
    """One dead-time report early in the stream, 2^24 + 500 units before the
    middle of a marker pulse slot of the eighth frame."""
    order, width = 4, 600
    stream = HandStream(name, [(order, width)] * 8)
    symbol = 5
    last = stream.frames[7]
    middle = last.start + (symbol * order + model.MARKER[symbol] % order) * width + width // 2
    report = middle - (1 << 24) - 500
    start = stream.slot_time(0, 1100)
    end = last.data_start + 100 * width
    photons = [item for item in pulse_photons(stream, 2, start, end)
               if not report <= item[0] < report + 1023]
    present(stream, photons + [(report, 1)], 100)
    config = model.Config(next_mode=model.mode_word(order, width), hist_window=0, control=3,
                          metric_set=0x0014, sync=0x0110, dead_time=1023)

    def erasures(die, rtl):
        problems = []
        for who, flags, locks in (
                ("model", [slot[1] for slot in die.trace],
                 [(kind, index) for kind, _, index in die.lock_log]),
                ("rtl", [slot[1] for slot in rtl["slots"]], rtl["locks"])):
            erased = [index for index, flag in enumerate(flags) if flag]
            if not erased:
                problems.append("%s: the report erased no slot" % who)
            elif erased[-1] - erased[0] > 1:
                late = next(index for index in erased if index - erased[0] > 1)
                problems.append("%s: slot %d erased %d slots after the report's blind interval, "
                                "which holds at most two slot middles"
                                % (who, late, late - erased[0]))
            if [kind for kind, _ in locks] != ["gained"]:
                problems.append("%s: locks %s, expected one gain and no loss" % (who, locks))
        return problems

    return Case(stream, config, (), [no_overflow, erasures])


def case_miss_limit(name, limit, misses):
    """Markers dark from the frame after lock on, MISS_LIMIT 3 lowered to
    limit in the data after the first miss. misses dark markers are sent."""
    order, width = 8, 80
    config = model.Config(next_mode=model.mode_word(order, width), hist_window=0, sync=0x030C)

    def make(frames, blank_from=None):
        stream = HandStream(name, [(order, width)] * frames)
        start = stream.slot_time(0, model.frame_slots(order) - 1300)
        end = stream.frames[-1].data_start + 100 * width
        photons = pulse_photons(stream, 3, start, end, blank_from)
        return present(stream, photons, 100, phase=20)

    probe = make(3)
    frame = lock_frame(probe, run_model(probe, config, None))
    stream = make(frame + misses + 1, frame + 1)
    index = stream.event_at(stream.frames[frame + 1].data_start + 2000 * width)
    writes = [(index, SYNC, 0x000C | (limit << 8), False)]
    span = model.frame_slots(order)

    def dropped_at_second_miss(die, rtl):
        problems = []
        for who, locks in (("model", [(kind, index) for kind, _, index in die.lock_log]),
                           ("rtl", rtl["locks"])):
            gained = [index for kind, index in locks if kind == "gained"]
            lost = [index for kind, index in locks if kind == "lost"]
            if not gained:
                problems.append("%s: lock never gained" % who)
                continue
            expected = gained[0] + 2 * span
            if not lost:
                problems.append("%s: lock kept through %d missed markers, expected a drop at "
                                "the second (close %d)" % (who, misses, expected))
            elif lost[0] != expected:
                seen = "missed marker %d" % ((lost[0] - gained[0]) // span) \
                    if (lost[0] - gained[0]) % span == 0 else "close %d" % lost[0]
                problems.append("%s: lock dropped at %s, expected at the second (close %d)"
                                % (who, seen, expected))
        return problems

    return Case(stream, config, writes, [no_overflow, same_writes, dropped_at_second_miss])


# name, builder
LIMIT_CASES = [
    ("pulse5_o4", lambda name: case_pulses(name, 4, 80, 5, 100, frames=3, phase=20)),
    ("spread_o32", lambda name: case_pulses(name, 32, 80, at_least_one(1.0), 100, slots=8000,
                                            high=140, first=1000, phase=20)),
    ("armed_o8", lambda name: case_pulses(name, 8, 80, 4, 100, frames=5, phase=20, arm=True)),
    ("burst4", lambda name: case_burst(name, 4, 160)),
    ("burst20", lambda name: case_burst(name, 20, 800)),
    ("scan_width", case_scan_width),
    ("dead_wrap", case_dead_wrap),
    ("miss_lowered", lambda name: case_miss_limit(name, 1, 5)),
    ("miss_zero", lambda name: case_miss_limit(name, 0, 2)),
]


def run_limit_case(image, name, builder):
    case = builder(name)
    base = os.path.join(BUILD, name)
    write_case(base, case.stream, case.config, [], DECODER_HOLD, writes=case.writes)
    die = run_model(case.stream, case.config, None, writes=case.writes)
    rtl = parse_log(run_bench(image, base))
    problems = []
    if rtl["summary"] is not None:
        for check in case.checks:
            problems += check(die, rtl)
    problems += compare(name, die, rtl)
    stream = case.stream
    figures = "entries %d events %d (%.2f a cycle) slots %d locks %d hand-overs %d" % (
        stream.entries, len(stream.events), len(stream.events) / stream.entries,
        len(rtl["slots"]), len(rtl["locks"]), len(rtl["handovers"]))
    return problems, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    model.SCAN_OVERHEAD = SCAN_OVERHEAD
    image = compile_bench()
    passed = failed = 0
    known = ["intake"] + [case[0] for case in CASES] + [case[0] for case in LIMIT_CASES]
    for name in arguments.cases:
        if name not in known:
            failed += 1
            print("FAIL %s: no such case" % name)
    if not arguments.cases or "intake" in arguments.cases:
        good, failures = run_intake_bench()
        if good:
            passed += 1
            print("PASS intake: late core clock, overflow, pops, intake reset")
        else:
            failed += 1
            print("FAIL intake")
            for line in failures:
                print("  " + line)
    for name, modes, stream_options, registers in CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        stream, config, changes, hold, hold_units = build_case(name, modes, stream_options,
                                                               registers)
        base = os.path.join(BUILD, name)
        if name == "intake_reset":
            index = int(RESET_SHARE * len(stream.events))
            write_case(base, stream, config, changes, hold, reset_at=index)
            rtl = parse_log(run_bench(image, base))
            problems = compare_reset(*run_model_split(stream, config, index), rtl=rtl)
        elif name == "force_search":
            index = int(SEARCH_SHARE * len(stream.events))
            write_case(base, stream, config, changes, hold, search_at=index)
            rtl = parse_log(run_bench(image, base))
            problems = compare_search(run_model_search(stream, config, index), rtl)
        else:
            write_case(base, stream, config, changes, hold)
            die = run_model(stream, config, hold_units)
            rtl = parse_log(run_bench(image, base))
            problems = compare(name, die, rtl)
            if name == "o16_w80":
                # the comparison must see a model that differs by one unit
                # of scan delay
                model.SCAN_OVERHEAD = SCAN_OVERHEAD + 1
                wrong = run_model(stream, config, hold_units)
                model.SCAN_OVERHEAD = SCAN_OVERHEAD
                if compare(name, wrong, rtl):
                    passed += 1
                    print("PASS bench_check: a model one cycle off is reported")
                else:
                    failed += 1
                    print("FAIL bench_check: a model one cycle off is not reported")
        summary = rtl["summary"] or {}
        figures = ("slots %d estimates %d locks %d hand-overs %d dropped %d "
                   "scan latency %s margin %s" % (
                       len(rtl["slots"]), len(rtl["estimates"]), len(rtl["locks"]),
                       len(rtl["handovers"]), len(rtl["dropped"]),
                       summary.get("scan_latency"), summary.get("ready_margin")))
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, figures))
            for problem in problems[:8]:
                print("  " + problem)
        else:
            passed += 1
            print("PASS %s: %s" % (name, figures))
    for name, builder in LIMIT_CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        problems, figures = run_limit_case(image, name, builder)
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, figures))
            for problem in problems[:8]:
                print("  " + problem)
        else:
            passed += 1
            print("PASS %s: %s" % (name, figures))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
