import argparse
import sys

import klayout.db as db

# Threshold adjust layers of the kit's GDS and the width rules that its design
# rule manual applies to them beside NSELECT (NSELECT.W.1 and W.2, in nm).
LAYERS = {"SLVT": (97, 0), "LVT": (98, 0), "SRAMVT": (110, 0)}
HORIZONTAL_NM = 108
VERTICAL_NM = 54


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--baseline", type=int, help="violations of the release before, which this one may not exceed")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    lines = [f"Threshold implant widths of {args.gds}, top cell {top.name}", ""]
    total = 0
    regions = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        regions[name] = region
        horizontal = region.width_check(round(HORIZONTAL_NM * 1e-3 / dbu), False, db.Region.Projection).with_angle(90.0, False)
        vertical = region.width_check(round(VERTICAL_NM * 1e-3 / dbu), False, db.Region.Projection).with_angle(0.0, False)
        count = horizontal.size() + vertical.size()
        total += count
        lines.append(f"{name:<7}{region.count():>9} merged polygons, {horizontal.size():>6} narrower than {HORIZONTAL_NM} nm across, "
                     f"{vertical.size():>6} narrower than {VERTICAL_NM} nm high")
        for pair in list(horizontal.each())[:5]:
            box = pair.bbox()
            lines.append(f"    at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")
    overlap = (regions["LVT"] & regions["SLVT"]) + (regions["LVT"] & regions["SRAMVT"]) + (regions["SLVT"] & regions["SRAMVT"])
    lines.append(f"overlaps of two threshold layers: {overlap.count()}")
    total += overlap.count()
    if regions["LVT"].is_empty() and regions["SLVT"].is_empty():
        print(f"CHECK implant FAIL no threshold implant read from {args.gds}")
        sys.exit(1)
    verdict = "PASS" if args.baseline is None or total <= args.baseline else "FAIL"
    lines += ["", f"{total} violations" + (f" (the release before had {args.baseline})" if args.baseline is not None else "")]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print(f"CHECK implant {verdict} {total} implant width or overlap violations" +
          (f", {args.baseline} before" if args.baseline is not None else ""))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
