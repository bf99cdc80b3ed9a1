#!/usr/bin/env python3
"""Measures the channels between stacked partitions of the top and the columns of core beside the stacks."""
import argparse
import json
import sys

import defread

EPSILON = 0.001


def columns_of(boxes):
    # partitions whose x spans overlap stand in one column
    columns = []
    for name, box in sorted(boxes.items(), key=lambda item: item[1][0]):
        if columns and box[0] < columns[-1]["right"] - EPSILON:
            columns[-1]["members"].append((name, box))
            columns[-1]["right"] = max(columns[-1]["right"], box[2])
        else:
            columns.append({"left": box[0], "right": box[2], "members": [(name, box)]})
    return columns


def check(design, cells, spec):
    misses = []
    components = defread.need(design, "COMPONENTS").values()
    boxes = {c["name"]: defread.footprint(c, cells) for c in components if c["master"] == spec["master"]}
    core = defread.core_box(design, cells)
    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {len(boxes)} {spec['master']} instances")
    if len(boxes) != spec["count"]:
        misses.append(f"{len(boxes)} {spec['master']} instances, wants {spec['count']}")
    columns = columns_of(boxes)

    # channels inside each column
    for number, column in enumerate(columns):
        members = sorted(column["members"], key=lambda member: member[1][1])
        print(f"column {number}: x {column['left']:.3f} to {column['right']:.3f}, "
              + ", ".join(name for name, _ in members))
        for (lower, low_box), (upper, up_box) in zip(members, members[1:]):
            channel = up_box[1] - low_box[3]
            print(f"  channel {lower} / {upper}: {channel:.3f} um")
            if channel > spec["max_channel_um"] + EPSILON:
                misses.append(f"channel {lower} / {upper} is {channel:.3f} um, at most {spec['max_channel_um']}")

    # free columns of core beside the stacks; a stack may sit flush with the core edge
    edges = [core[0]] + [x for column in columns for x in (column["left"], column["right"])] + [core[2]]
    for left, right in zip(edges[0::2], edges[1::2]):
        width = right - left
        print(f"  free column x {left:.3f} to {right:.3f}: {width:.3f} um")
        if width < -EPSILON or EPSILON < width < spec["min_column_um"] - EPSILON:
            misses.append(f"column x {left:.3f} to {right:.3f} is {width:.3f} um, "
                          f"at least {spec['min_column_um']} or flush")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", help="top floorplan targets, e.g. scripts/floorplan_targets/htf_top.json")
    parser.add_argument("--def", dest="def_file", help="placed DEF in place of the targets' one")
    parser.add_argument("--lef", nargs="+", help="LEF files in place of the targets' ones")
    args = parser.parse_args()
    try:
        with open(args.targets, encoding="utf-8") as handle:
            targets = json.load(handle)
        spec = targets["channels"]
        def_file = defread.expand(args.def_file or targets["def"])
        lef_files = [defread.expand(path) for path in (args.lef or targets["lef"])]
        design = defread.read_def(def_file)
        cells = defread.read_lef(lef_files)
        print(f"read {def_file} and {len(lef_files)} LEF files")
        misses = check(design, cells, spec)
    except (OSError, ValueError, KeyError, defread.LayoutError) as error:
        print(f"ERROR: {error}")
        print("FAIL: the channel check could not run")
        return 2
    for miss in misses:
        print(f"  miss: {miss}")
    if misses:
        print(f"FAIL: {len(misses)} misses")
        return 1
    print(f"PASS: channels at most {spec['max_channel_um']} um, free columns at least {spec['min_column_um']} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
