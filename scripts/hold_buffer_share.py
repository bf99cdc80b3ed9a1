#!/usr/bin/env python3
"""Area of the hold buffers that timing repair inserted, against the standard-cell area."""
import argparse
import re
import sys

import defread

# Logic cells; taps, end caps, fill, decaps and macros are left out.
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF of a stage after hold repair")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="LEF files that size every master of the DEF ($FLOW_HOME is expanded)")
    parser.add_argument("--prefix", default="hold",
                        help="name that the repair gives its hold cells, followed by a number")
    parser.add_argument("--max", type=float, default=8.0, help="highest share in percent")
    args = parser.parse_args()

    hold_name = re.compile(rf"^{re.escape(args.prefix)}\d+$")
    try:
        cells = defread.read_lef([defread.expand(path) for path in args.lef])
        design = defread.read_def(args.design)
        components = defread.need(design, "COMPONENTS")
        area, hold_area, hold_count, logic_count, left_out = 0.0, 0.0, 0, 0, 0
        hold_masters = {}
        for component in components.values():
            cell = cells.get(component["master"])
            if cell is None:
                raise defread.LayoutError(f"no LEF for {component['master']} ({component['name']})")
            if cell["class"] not in LOGIC_CLASSES:
                left_out += 1
                continue
            width, height = cell["size"]
            logic_count += 1
            area += width * height
            if hold_name.match(component["name"]):
                hold_count += 1
                hold_area += width * height
                hold_masters[component["master"]] = hold_masters.get(component["master"], 0) + 1
        if logic_count == 0:
            raise defread.LayoutError(f"{args.design}: no standard cell")
    except (OSError, defread.LayoutError) as error:
        print(f"ERROR: {error}")
        print("FAIL: the hold buffer share could not be measured")
        return 2

    share = 100.0 * hold_area / area
    print(f"read {args.design}: {len(components)} components, {logic_count} standard cells of "
          f"{area:.2f} um2, {left_out} taps, fill, decaps and macros left out")
    masters = ", ".join(f"{count} {master}" for master, count in sorted(hold_masters.items()))
    print(f"hold cells ({args.prefix}N): {hold_count} of {hold_area:.2f} um2" + (f" ({masters})" if masters else ""))
    if share > args.max:
        print(f"FAIL: hold buffer share {share:.2f}% is above {args.max:.1f}%")
        return 1
    print(f"PASS: hold buffer share {share:.2f}% (at most {args.max:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
