import gzip
import os
import re

FAMILIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz", "OA_{vt}_{corner}_nldm_211120.lib.gz",
            "SEQ_{vt}_{corner}_nldm_220123.lib", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def library_files(platform, corner):
    return [os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + family.format(vt=vt, corner=corner))
            for vt in FLAVOURS.values() for family in FAMILIES]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def leakage(platform, corner):
    """Each cell's leakage in W: the state-independent leakage_power group, as the timer's default."""
    cells = {}
    for path in library_files(platform, corner):
        text = read_text(path)
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w)W"', text)
        if not unit:
            raise ValueError(f"{path}: no leakage unit")
        scale = {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}[unit[1]]
        starts = [(found.start(), found[1]) for found in re.finditer(r"^\s*cell\s*\((\w+)\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            plain = [float(group[1]) for group in re.finditer(r"leakage_power\s*\(\)\s*\{\s*value\s*:\s*([-\d.eE+]+)\s*;\s*(?:related_pg_pin[^;]*;\s*)?\}", body)]
            if not plain:
                raise ValueError(f"{path}: {name} has no state-independent leakage")
            cells[name] = sum(plain) * scale
    return cells


def flavour(cell):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return FLAVOURS[found[1]] if found else None


def twin(cell, vt):
    """The same cell in another flavour (LVT, RVT, SLVT)."""
    suffix = {value: key for key, value in FLAVOURS.items()}[vt]
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_" + suffix, cell)
