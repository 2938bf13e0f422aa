"""Compares the slacks of each mode under its constraints as sign-off reads them and as written out.

For each mode the views folder holds the written ipc_MODE.sdc and, under check/,
MODE_signoff.slacks and MODE_written.slacks; the logs folder holds views_sdc_check_MODE.log,
the static timer's log of the run that read ipc_MODE.sdc.
"""
import argparse
import re
import sys

# The reference arrivals are written with three decimals.
TOLERANCE_PS = 0.01


def slacks(path):
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3 or words[1] not in ("max", "min"):
            raise SystemExit(f"{path}: cannot read '{line.strip()}'")
        found[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    if ("all", "max") not in found or ("all", "min") not in found:
        raise SystemExit(f"{path}: no worst slack of the design")
    return found


def read_messages(log):
    """Warnings and errors printed while the constraints were read."""
    text = open(log).read()
    section = re.search(r"^CONSTRAINTS BEGIN .*?$(.*?)^CONSTRAINTS END$", text, re.S | re.M)
    if not section:
        return ["the constraints were not read to the end"]
    return [line for line in section.group(1).splitlines() if re.search(r"warning|error", line, re.I)]


def signoff_words(sdc):
    return [line for line in open(sdc) if not line.startswith("#")
            and re.search(r"at_mean_arrival|mean_clock_arrival|\bsource\b|\$|-reference_pin", line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("modes", nargs="+")
    args = parser.parse_args()

    failures = []
    print(f"{'mode':8} {'setup, sign-off':>16} {'setup, written':>15} {'hold, sign-off':>15} {'hold, written':>14} {'groups':>7}")
    for mode in args.modes:
        signoff = slacks(f"{args.views}/check/{mode}_signoff.slacks")
        written = slacks(f"{args.views}/check/{mode}_written.slacks")
        sdc = f"{args.views}/ipc_{mode}.sdc"
        log = f"{args.logs}/views_sdc_check_{mode}.log"
        if signoff.keys() != written.keys():
            failures.append(f"{mode}: the port groups differ: {sorted(set(signoff) ^ set(written))}")
        for key in sorted(signoff.keys() & written.keys()):
            before, after = signoff[key], written[key]
            if (before is None) != (after is None) or (before is not None and abs(before - after) > TOLERANCE_PS):
                failures.append(f"{mode}: {key[0]} {key[1]} slack {before} as sign-off reads the mode, {after} as written")
        failures.extend(f"{mode}: {message}" for message in read_messages(log))
        failures.extend(f"{mode}: still needs sign-off's procedures: {line.strip()}" for line in signoff_words(sdc))
        print(f"{mode:8} {signoff[('all', 'max')]:16.3f} {written[('all', 'max')]:15.3f} "
              f"{signoff[('all', 'min')]:15.3f} {written[('all', 'min')]:14.3f} {len(signoff) // 2:7d}")

    for failure in failures:
        print(failure)
    if failures:
        print(f"CHECK mode-sdc FAIL {len(failures)} differences")
        return 1
    print(f"CHECK mode-sdc PASS every slack within {TOLERANCE_PS} ps, and no message while reading")
    return 0


if __name__ == "__main__":
    sys.exit(main())
