#!/usr/bin/env python3
"""Share of SLVT standard cells in a mapped netlist or a DEF."""
import argparse
import collections
import re
import sys

import defread

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s+|[A-Za-z_][\w$]*\s*)\(", re.MULTILINE)


def masters_of_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", defread.read_text(path), flags=re.DOTALL)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, flags=re.MULTILINE)
    if len(modules) != 1 or "endmodule" not in text:
        raise defread.LayoutError(f"{path}: wants one flat module, holds {len(modules)}")
    return [master for master, _ in INSTANCE.findall(text) if master != "module"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="mapped Verilog netlist (.v) or placed DEF (.def)")
    parser.add_argument("--max", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()
    try:
        if args.design.endswith(".def"):
            design = defread.read_def(args.design)
            masters = [c["master"] for c in defread.need(design, "COMPONENTS").values()]
        else:
            masters = masters_of_netlist(args.design)
        counts = collections.Counter()
        for master in masters:
            flavour = STANDARD.search(master)
            if flavour is None:
                counts["other"] += 1
            elif master.startswith(PHYSICAL):
                counts["physical"] += 1
            else:
                counts[flavour.group(1)] += 1
        cells = sum(counts[f] for f in ("R", "L", "SL", "SRAM"))
        if cells == 0:
            raise defread.LayoutError(f"{args.design}: no standard cell of the kit")
    except (OSError, defread.LayoutError) as error:
        print(f"ERROR: {error}")
        print("FAIL: the SLVT share could not be measured")
        return 2

    share = 100.0 * counts["SL"] / cells
    print(f"read {args.design}: {len(masters)} instances")
    print(f"standard cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, SRAM {counts['SRAM']}; "
          f"left out: {counts['physical']} taps, fill and decaps, {counts['other']} macros and other cells")
    if share > args.max:
        print(f"FAIL: SLVT share {share:.1f}% is above {args.max:.1f}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% (at most {args.max:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
