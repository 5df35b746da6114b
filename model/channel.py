import math
import random

import ppmrx_model as model


def poisson(rng, mean):
    if mean <= 0:
        return 0
    if mean > 30:
        return max(0, int(round(rng.gauss(mean, math.sqrt(mean)))))
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def random_bytes(rng, count=model.DATA_BYTES):
    return [rng.getrandbits(8) for _ in range(count)]


# SLOT-LEVEL CHANNEL
def slot_metrics(rng, pulses, order, signal, background, scale,
                 erase_metric=0, erased_symbols=0.0, erased_slots=0.0):
    """Metrics of the data symbols from Poisson slot counts.

    erased_symbols is the share of symbols whose every slot is erased and
    erased_slots the share of further single slots erased.
    """
    metrics = []
    for pulse in pulses:
        whole = rng.random() < erased_symbols
        for slot in range(order):
            if whole or rng.random() < erased_slots:
                metrics.append(erase_metric)
                continue
            count = poisson(rng, background + (signal if slot == pulse else 0.0))
            count = min(15, count)
            metrics.append(min(15, (count * scale) >> 2))
    return metrics


# TRANSMITTER AND FRONT END
class TxFrame:
    def __init__(self, index, order, width, start, data):
        self.index = index
        self.order = order
        self.width = width
        self.start = start
        self.data = data
        self.pulses = model.encode(model.bytes_to_bits(data), order)

    @property
    def end(self):
        return self.start + model.frame_slots(self.order) * self.width

    @property
    def data_start(self):
        return self.start + 16 * self.order * self.width


class Stream:
    def __init__(self):
        self.frames = []
        self.events = []        # (cycle from the RUN write, 16-bit data)
        self.times = []         # transmitter time of each event's stamp
        self.first_time = 0     # transmitter time of the first event's stamp
        self.first_stamp = 0
        self.photons = 0
        self.detected = 0
        self.lost = 0
        self.reports = 0
        self.fillers = 0

    def frame_at(self, time):
        """Index of the frame whose data part starts nearest to time."""
        return min(self.frames, key=lambda f: abs(f.data_start - time)).index


def make_stream(seed, modes, signal, background, phase=0.5, spad_dead=40,
                report_rate=0.0, report_length=40, latency=200, jitter=160,
                first_gap=40, start_share=None, tail=400, fill=False):
    """Event bus stream of back-to-back frames.

    modes holds (order, width) of every transmitted frame; signal is photons
    a pulse (one value, or one a frame), background photons in 80 units,
    phase the pulse centre as a share of the slot (one value, or one a
    frame). With fill, every cycle
    without an event carries a dead-time report. Each frame and each random
    process has its own generator, so a change to a later frame leaves the
    events before it as they were.
    """
    layout = random.Random("%s-layout" % seed)
    stream = Stream()
    time = 0
    for index, (order, width) in enumerate(modes):
        data = random_bytes(random.Random("%s-data-%d" % (seed, index)))
        frame = TxFrame(index, order, width, time, data)
        stream.frames.append(frame)
        time = frame.end
    first = stream.frames[0]
    share = layout.random()
    if start_share is None:
        start_share = 0.2 + 0.6 * share
    start = first.start + int(start_share * model.frame_slots(first.order) * first.width)
    end = stream.frames[-1].end + tail
    offset = layout.randrange(1 << 15)
    phases = phase if isinstance(phase, (list, tuple)) else [phase] * len(modes)
    signals = signal if isinstance(signal, (list, tuple)) else [signal] * len(modes)

    # photons
    photons = []
    for frame in stream.frames:
        rng = random.Random("%s-signal-%d" % (seed, frame.index))
        centre = phases[frame.index] * frame.width
        for n, pulse in enumerate(frame.pulses):
            slot_start = frame.start + (n * frame.order + pulse) * frame.width
            for _ in range(poisson(rng, signals[frame.index])):
                time = slot_start + centre - 2.0 + 4.0 * rng.random()
                if start <= time < end:
                    photons.append(time)
    rate = background / 80.0
    if rate > 0:
        rng = random.Random("%s-background" % seed)
        time = start + rng.expovariate(rate)
        while time < end:
            photons.append(time)
            time += rng.expovariate(rate)
    photons.sort()
    stream.photons = len(photons)

    # reports and detector dead time
    items = [(time, 0) for time in photons]
    if report_rate > 0:
        rng = random.Random("%s-reports" % seed)
        time = start + rng.expovariate(report_rate)
        while time < end:
            items.append((time, 1))
            stream.reports += 1
            time += rng.expovariate(report_rate)
        items.sort()
    detections = []
    blind_until = None
    for time, dead in items:
        if dead:
            detections.append((time, 1))
            blind_until = time + report_length
            continue
        if blind_until is not None and time < blind_until:
            continue
        blind_until = time + spad_dead
        detections.append((time, 0))
    stream.detected = sum(1 for _, dead in detections if not dead)

    # evt_clk cycles, one event a cycle, in time order
    rng = random.Random("%s-jitter" % seed)
    kept = []
    for time, dead in detections:
        cycle = int((time + latency + jitter * rng.random()) // model.CYCLE_UNITS)
        if kept and cycle <= kept[-1][0]:
            stream.lost += 1
            continue
        kept.append((cycle, time, dead))
    if fill:
        filled = []
        for (cycle, time, dead), following in zip(kept, kept[1:] + [None]):
            filled.append((cycle, time, dead))
            if following is None:
                break
            for empty in range(cycle + 1, following[0]):
                virtual = empty * model.CYCLE_UNITS - latency - jitter * rng.random()
                virtual = min(max(virtual, filled[-1][1]), following[1])
                filled.append((empty, virtual, 1))
                stream.fillers += 1
        kept = filled
    base = kept[0][0]
    stream.events = [(cycle - base + first_gap,
                      (dead << 15) | ((int(time) + offset) & model.STAMP_MASK))
                     for cycle, time, dead in kept]
    stream.times = [int(time) for _, time, _ in kept]
    stream.first_time = stream.times[0]
    stream.start = start
    stream.end = end
    return stream
