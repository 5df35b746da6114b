"""Write the bench and cases of the current RTL into build/bench.

tb/ppmrx_tb.sv and tests/cases hold the bench and cases of release 1.0.
The RUN-clear intake reset added in release 1.1 changed the bench's
softreset run and its case; those changes are the tb/ and tests/cases/
sections of eco/patches/30_bench.patch and eco/patches/40_cases.patch.
Later changes are the patches in tb/patches, applied after them in name
order. This script copies the bench and the cases to build/bench and
applies all of these there, so design.json's bench is the one of the
current RTL. A patch or section that does not apply cleanly stops it.
The cases of release 1.2 are then generated from the model into the
copy (tests/gen_cases.py --later).
"""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

PATCHES = ["eco/patches/30_bench.patch", "eco/patches/40_cases.patch"]
PARTS = ("tb/", "tests/cases/")


def sections(path):
    """The file sections of a unified diff that touch the bench or the cases."""
    with open(path) as handle:
        text = handle.read()
    found = []
    for part in re.split(r"(?m)^(?=--- a/)", text):
        match = re.match(r"--- a/(\S+)", part)
        if match and match.group(1).startswith(PARTS):
            found.append((match.group(1), part))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/bench")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(os.path.join(args.out, "tb"))
    shutil.copy("tb/ppmrx_tb.sv", os.path.join(args.out, "tb"))
    shutil.copytree("tests/cases", os.path.join(args.out, "tests", "cases"))

    applied = 0
    own = sorted(glob.glob("tb/patches/*.patch"))
    steps = [(name, patch, text) for patch in PATCHES for name, text in sections(patch)]
    steps += [(patch, patch, open(patch).read()) for patch in own]
    for name, patch, text in steps:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", args.out],
                                input=text, capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit("bench_copy: %s of %s does not apply cleanly" % (name, patch))
        applied += 1
    if applied == len(own):
        sys.exit("bench_copy: no bench or case section in " + " ".join(PATCHES))

    cases = os.path.join(args.out, "tests", "cases")
    result = subprocess.run([sys.executable, "tests/gen_cases.py", "--later", "--out", cases],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit("bench_copy: the cases of release 1.2 were not generated")
    print("bench_copy: %s written, %d patches or sections applied" % (args.out, applied))


if __name__ == "__main__":
    main()
