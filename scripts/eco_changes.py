#!/usr/bin/env python3
"""Standard cells that an ECO added, resized, moved or removed, from the DEFs before and after it."""
import argparse
import sys

import defread

# Logic cells; taps, end caps, fill, decaps and macros are left out.
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL")


def logic_cells(path, cells):
    design = defread.read_def(path)
    found = {}
    for name, component in defread.need(design, "COMPONENTS").items():
        cell = cells.get(component["master"])
        if cell is None:
            raise defread.LayoutError(f"no LEF for {component['master']} ({name})")
        if cell["class"] not in LOGIC_CLASSES:
            continue
        if component["x"] is None:
            raise defread.LayoutError(f"{path}: {name} is not placed")
        found[name] = component
    if not found:
        raise defread.LayoutError(f"{path}: no standard cell")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF that the ECO started from")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="LEF files that give the class of every master ($FLOW_HOME is expanded)")
    parser.add_argument("--max-share", type=float, default=4.0,
                        help="highest share of the start's cells that may change, in percent")
    parser.add_argument("--max-move", type=float, default=5.0,
                        help="farthest that a cell of the start may move, across plus up or down, in um")
    args = parser.parse_args()

    try:
        cells = defread.read_lef([defread.expand(path) for path in args.lef])
        start = logic_cells(args.start, cells)
        final = logic_cells(args.final, cells)
    except (OSError, defread.LayoutError) as error:
        print(f"ERROR: {error}")
        print("FAIL: the ECO's changes could not be measured")
        return 2

    added = set(final) - set(start)
    removed = set(start) - set(final)
    resized, moved = set(), set()
    farthest, farthest_name = 0.0, None
    for name in set(start) & set(final):
        before, after = start[name], final[name]
        if before["master"] != after["master"]:
            resized.add(name)
        distance = round(abs(after["x"] - before["x"]) + abs(after["y"] - before["y"]), 6)
        if distance > 0 or before["orient"] != after["orient"]:
            moved.add(name)
        if distance > farthest:
            farthest, farthest_name = distance, name
    changed = added | removed | resized | moved
    share = 100.0 * len(changed) / len(start)

    print(f"read {args.start}: {len(start)} standard cells, and {args.final}: {len(final)} "
          "(taps, fill, decaps and macros left out)")
    print(f"added {len(added)}, resized {len(resized)}, moved {len(moved)}, removed {len(removed)}: "
          f"{len(changed)} cells changed, {share:.2f}% of the start's")
    print(f"largest move {farthest:.3f} um" + (f" ({farthest_name})" if farthest_name else ""))
    failed = False
    if share > args.max_share:
        print(f"FAIL: {share:.2f}% of the cells changed, more than {args.max_share:.1f}%")
        failed = True
    if farthest > args.max_move:
        print(f"FAIL: {farthest_name} moved {farthest:.3f} um, more than {args.max_move:.1f} um")
        failed = True
    if failed:
        return 1
    print(f"PASS: {share:.2f}% of the cells changed (at most {args.max_share:.1f}%), "
          f"none moved more than {args.max_move:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
