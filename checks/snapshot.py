import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

FILES = ["7_final.v", "7_final.def", "7_final.spef", "7_final.sdc", "1_synth.v", "2_floorplan.def", "4_place.def", "scan_chains.txt",
         "1_synth.sum"]
SOURCES = ["rtl", "tb", "constraints", "design.json"]
MACROS = "fakeram_256x64 fakeram7_256x32 fakeram7_128x64"


def digest(path):
    sum = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sum.update(block)
    return sum.hexdigest()


def synthesis_stamp(tree):
    """The flow's stamp of the synthesis inputs (1_synth.sum), computed for a source tree."""
    files = json.load(open(os.path.join(tree, "design.json")))["files"] + ["tools/synth.tcl"]
    files += sorted(os.path.relpath(path, tree) for path in glob.glob(os.path.join(tree, "constraints", "*.sdc")))
    package = open(os.path.join(tree, "rtl", "ipc_pkg.sv")).read()
    threads = re.search(r"NUM_THREADS_BUILT = (\d+)", package)
    listing = "".join(f"{digest(os.path.join(tree, path))}  {path}\n" for path in files)
    listing += f"NUM_THREADS={threads[1] if threads else 64} MACROS={MACROS}\n"
    return hashlib.sha256(listing.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/ipc")
    parser.add_argument("--out", default="build/checks/snapshot")
    parser.add_argument("--source", help="a prepared source tree (rtl, tb, constraints, design.json) that the build was made from")
    args = parser.parse_args()

    missing = [name for name in FILES if not os.path.exists(os.path.join(args.build, name))]
    if missing:
        sys.exit(f"snapshot: {args.build} has no {', '.join(missing)}")

    # A stage that is being redone leaves a later view older than an earlier one.
    early = [os.path.getmtime(os.path.join(args.build, name)) for name in ["1_synth.v", "2_floorplan.def", "4_place.def"]]
    final = min(os.path.getmtime(os.path.join(args.build, name)) for name in FILES if name.startswith("7_final"))
    if early != sorted(early) or early[-1] > final:
        sys.exit(f"snapshot: {args.build} is being rebuilt (a placed view is newer than the final one); run again when the flow is done")

    sums = {name: digest(os.path.join(args.build, name)) for name in FILES}
    stamp = os.path.join(args.out, "sums.txt")
    old = open(stamp).read() if os.path.exists(stamp) else ""
    new = "".join(f"{sums[name]}  {name}\n" for name in FILES)
    if args.source:
        tree = hashlib.sha256()
        for path in SOURCES:
            for root, _, names in sorted(os.walk(os.path.join(args.source, path))) if os.path.isdir(os.path.join(args.source, path)) else [("", [], [os.path.join(args.source, path)])]:
                for name in sorted(names):
                    tree.update(name.encode() + digest(os.path.join(root, name)).encode())
        new += f"{tree.hexdigest()}  sources {args.source}\n"
    if new == old:
        print(f"snapshot: {args.out} is up to date")
        return
    os.makedirs(args.out, exist_ok=True)
    for name in FILES:
        shutil.copyfile(os.path.join(args.build, name), os.path.join(args.out, name))
    if any(digest(os.path.join(args.out, name)) != sums[name] for name in FILES):
        sys.exit("snapshot: the build folder changed during the copy; run again")

    # SOURCES OF THE BUILD
    # The testbench, the RTL and the constraints must be those the netlist was
    # built from, while the work tree may already be ahead of the build. The
    # tree whose synthesis stamp equals the build's is taken: the last commit,
    # else the work tree.
    if args.source:
        source = os.path.join(args.out, "src")
        shutil.rmtree(source, ignore_errors=True)
        os.makedirs(source)
        for path in SOURCES:
            copy = shutil.copytree if os.path.isdir(os.path.join(args.source, path)) else shutil.copyfile
            copy(os.path.join(args.source, path), os.path.join(source, path))
        built = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(os.path.join(args.build, "7_final.v"))))
        with open(os.path.join(args.out, "source.txt"), "w") as handle:
            handle.write(f"final netlist written {built}\n")
            handle.write(f"sources {args.source}\n")
        with open(stamp, "w") as handle:
            handle.write(new)
        print(f"snapshot: final views of {built}, sources from {args.source}")
        return

    built_stamp = open(os.path.join(args.out, "1_synth.sum")).read().split()[0]
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    source = os.path.join(args.out, "src")
    shutil.rmtree(source, ignore_errors=True)
    with tempfile.TemporaryDirectory() as committed:
        archive = subprocess.run(["git", "archive", "HEAD"] + SOURCES + ["tools/synth.tcl"], capture_output=True)
        subprocess.run(["tar", "-x", "-C", committed], input=archive.stdout)
        candidates = [(committed, f"commit {head}"), (".", "the work tree")]
        chosen = next(((tree, name) for tree, name in candidates if synthesis_stamp(tree) == built_stamp), None)
        tree, name = chosen or candidates[-1]
        os.makedirs(source)
        for path in SOURCES:
            copy = shutil.copytree if os.path.isdir(os.path.join(tree, path)) else shutil.copyfile
            copy(os.path.join(tree, path), os.path.join(source, path))

    built = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(os.path.join(args.build, "7_final.v"))))
    with open(os.path.join(args.out, "source.txt"), "w") as handle:
        handle.write(f"final netlist written {built}\n")
        handle.write(f"sources {name}\n")
    if not chosen:
        sys.exit(f"snapshot: no source tree (work tree, commit {head}) matches the synthesis stamp of {args.build}")
    with open(stamp, "w") as handle:
        handle.write(new)
    print(f"snapshot: final views of {built}, sources from {name}")


if __name__ == "__main__":
    main()
