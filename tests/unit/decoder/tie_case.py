#!/usr/bin/env python3
"""Decoder vectors with equal slot metrics, written by the reference model.

Every branch then ties, so the outer decisions test the strict comparison.
"""
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import ppmrx_model as model  # noqa: E402


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def tie_case(folder, name, order, iterations, metric):
    count = model.symbols(order) * order
    metrics = [metric] * count
    result = model.decode(metrics, order, iterations, keep=True)
    base = os.path.join(folder, name)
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


if __name__ == "__main__":
    os.makedirs(sys.argv[1], exist_ok=True)
    tie_case(sys.argv[1], "dec_tie_o8", 8, 2, 5)
