#!/usr/bin/env python3
"""Decoded bits that a stale start of the outer forward pass changes.

An analysis, not a test: for every codeword of the named cases, the model
decodes it again with state 2 of the first outer forward pass (iteration 1)
started at each value in START rather than unreached, as a request tag left
in the outer decoder's pipeline by a decoder reset would start it, and
prints how many decoded bits differ from the model's own decode.

    python3 tests/stale_start.py outer_reset lowlight estimates
"""
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import gen_cases  # noqa: E402
import ppmrx_model as model  # noqa: E402

START = (-240, -120, -60, -20, 0, 20, 60, 120, 240)


def forward_from(lc, start):
    alpha = [None] * (model.STEPS + 1)
    a = list(start)
    alpha[0] = a
    for t in range(model.STEPS):
        g = model._outer_gamma(lc[2 * t], lc[2 * t + 1])
        a0, a1, a2, a3 = a
        a = [max(a0 + g[0], a1 + g[3]), max(a2 + g[1], a3 + g[2]),
             max(a0 + g[3], a1 + g[0]), max(a2 + g[2], a3 + g[1])]
        alpha[t + 1] = a
    return alpha


def decode_stale(metrics, order, iterations, value):
    """model.decode with state 2 of iteration 1's forward pass started at value."""
    iterations = max(1, iterations)
    la = [0] * model.CODE_BITS
    for iteration in range(iterations):
        last = iteration == iterations - 1
        le = model.inner_decode(metrics, la, order)
        lc = [le[p] for p in model.PERMUTATION]
        if iteration == 0 and not last:
            alpha = forward_from(lc, [0, model.NEG, value, model.NEG])
        else:
            alpha = model.outer_forward(lc)
        beta = model.outer_backward(lc)
        if last:
            return model.bits_to_bytes(model.outer_decisions(lc, alpha, beta))
        lo = model.outer_extrinsics(lc, alpha, beta)
        la = [0] * model.CODE_BITS
        for j, p in enumerate(model.PERMUTATION):
            la[p] = lo[j]


def bit_distance(a, b):
    return sum(bin(x ^ y).count("1") for x, y in zip(a, b))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    specs = {spec["name"]: spec for spec in gen_cases.RUNS + gen_cases.LATER_RUNS}
    print("start values of state 2: %s" % ", ".join(str(v) for v in START))
    for name in args.cases:
        spec = dict(gen_cases.RUN_DEFAULTS, **specs[name])
        if spec["steps"] or spec["modes"]:
            sys.exit("stale_start: %s changes mode, which this analysis does not follow" % name)
        stream = gen_cases.stream_for(spec, [(spec["order"], spec["width"])] * spec["frames"])
        die = gen_cases.receive(spec, stream, [])
        for index, handover in enumerate(die.handovers):
            errors = bit_distance(handover.data, stream.frames[handover.tx].data)
            changed = [bit_distance(decode_stale(handover.metrics, handover.order, handover.iterations, v),
                                    handover.data) for v in START]
            print("%-12s hand-over %d (frame %d, %d iterations, %4d bit errors): bits changed %s"
                  % (name, index, handover.tx, handover.iterations, errors,
                     " ".join("%3d" % c for c in changed)))


if __name__ == "__main__":
    main()
