#!/usr/bin/env python3
import argparse
import multiprocessing
import random

import channel
import ppmrx_model as model

ITERATIONS = (1, 2, 4, 6)


def metric_rule(signal, background, order):
    """Scale and erasure metric that the window scan gives for exact estimates."""
    bg = int(background * 256)
    sp = int(signal * 256)
    ratio = min(1023, (sp << 4) // max(bg, 1))
    scale = 1 + sum(1 for threshold in model.SCALE_T if ratio >= threshold)
    erase = min(15, ((bg + (sp >> model.log2(order))) * scale) >> 10)
    return scale, erase


def point(job):
    order, signal, background, erased, codewords, seed = job
    scale, erase = metric_rule(signal, background, order)
    frames = [0] * len(ITERATIONS)
    bits = [0] * len(ITERATIONS)
    for index in range(codewords):
        rng = random.Random("%d-%d-%s-%s-%d" % (seed, order, signal, erased, index))
        data = channel.random_bytes(rng)
        pulses = model.encode(model.bytes_to_bits(data), order)[16:]
        metrics = channel.slot_metrics(rng, pulses, order, signal, background, scale,
                                       erase, erased)
        result = model.decode(metrics, order, max(ITERATIONS), every_iteration=True)
        for column, iterations in enumerate(ITERATIONS):
            decided = result.decisions[iterations - 1]
            errors = sum(bin(a ^ b).count("1") for a, b in zip(decided, data))
            bits[column] += errors
            frames[column] += 1 if errors else 0
    return job, scale, erase, frames, bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--codewords", type=int, default=40)
    parser.add_argument("--background", type=float, default=0.2)
    parser.add_argument("--signals", default="2.25,2.5,2.75,3.0")
    parser.add_argument("--orders", default="32,16")
    parser.add_argument("--erased", default="0,0.1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    jobs = [(int(order), float(signal), args.background, float(erased), args.codewords, args.seed)
            for order in args.orders.split(",")
            for erased in args.erased.split(",")
            for signal in args.signals.split(",")]
    if args.jobs > 1:
        with multiprocessing.Pool(min(args.jobs, 4)) as pool:
            results = pool.map(point, jobs)
    else:
        results = [point(job) for job in jobs]

    total_bits = args.codewords * model.DATA_BITS
    header = ["order", "erased", "Ks", "scale", "erase"]
    header += ["FER %d" % i for i in ITERATIONS] + ["BER %d" % i for i in ITERATIONS]
    rows = []
    for (order, signal, _, erased, _, _), scale, erase, frames, bits in results:
        row = [str(order), "%d%%" % round(100 * erased), "%.2f" % signal, str(scale), str(erase)]
        row += ["%d/%d" % (f, args.codewords) for f in frames]
        row += ["%.1e" % (b / total_bits) if b else "0" for b in bits]
        rows.append(row)
    widths = [max(len(r[c]) for r in rows + [header]) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(v.ljust(w) for v, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
