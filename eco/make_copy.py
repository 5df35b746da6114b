"""Write the patched copy of the frozen sources for release 1.1."""
import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

PARTS = ["rtl", "tb", "model", "tests"]


def sources(patches):
    files = ["design.json"] + sorted(patches)
    for part in PARTS:
        for root, _, names in os.walk(part):
            if "__pycache__" in root:
                continue
            files += [os.path.join(root, name) for name in sorted(names) if not name.endswith(".pyc")]
    return sorted(files)


def checksum(files):
    digest = hashlib.md5()
    for name in files:
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/eco1/src")
    parser.add_argument("--patches", default="eco/patches")
    parser.add_argument("--only", nargs="*", help="apply only the patches whose names hold one of these words")
    args = parser.parse_args()

    patches = sorted(glob.glob(os.path.join(args.patches, "*.patch")))
    if args.only is not None:
        patches = [name for name in patches if any(word in os.path.basename(name) for word in args.only)]
    if not patches:
        sys.exit("make_copy: no patch in " + args.patches)
    # The copy is rewritten only when a source or a patch changed, so its
    # stamp keeps its date for make.
    stamp = os.path.join(args.out, ".stamp")
    digest = checksum(sources(patches))
    if os.path.exists(stamp) and open(stamp).read().strip() == digest:
        print("make_copy: %s is up to date (%d patches)" % (args.out, len(patches)))
        return

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for part in PARTS:
        shutil.copytree(part, os.path.join(args.out, part), ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for name in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", args.out,
                                 "-i", os.path.abspath(name)], capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit("make_copy: %s does not apply cleanly" % name)
        print("make_copy: applied " + name)

    # design.json of the copy: its sources, bench, cases and model in the copy
    with open("design.json") as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(args.out, path) if path.split("/")[0] in PARTS else path

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    print("make_copy: wrote %s with %d patches" % (args.out, len(patches)))


if __name__ == "__main__":
    main()
