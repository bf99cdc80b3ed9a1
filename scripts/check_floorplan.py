#!/usr/bin/env python3
"""Checks a placed block against its floorplan targets."""
import argparse
import collections
import fnmatch
import json
import re
import sys

import defread

EDGES = {"N": "north", "S": "south", "E": "east", "W": "west"}
SHOWN = 20
EPSILON = 1e-6


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def report(title, misses, found):
    for line in found[:SHOWN]:
        print(f"  miss: {line}")
    if len(found) > SHOWN:
        print(f"  miss: ... and {len(found) - SHOWN} more")
    misses.extend(f"{title}: {line}" for line in found)


def check_pins(design, rules, misses):
    x0, y0, x1, y1 = design["die"]
    counts = collections.Counter()
    found = []
    for pin in defread.need(design, "PINS").values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        rule = next((r for r in rules if matches(name, r["ports"])), None)
        if rule is None:
            found.append(f"{name} matches no pin rule")
            continue
        if not pin["places"]:
            found.append(f"{name} is not placed")
            continue
        x, y = pin["places"][0]
        distance = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        edge = min(distance, key=distance.get)
        if distance[edge] > pin["reach"] + 0.001:
            found.append(f"{name} at ({x:.3f}, {y:.3f}) is on no edge")
            continue
        counts[edge] += 1
        if edge != rule["edge"]:
            found.append(f"{name} is on the {EDGES[edge]} edge, wants {EDGES[rule['edge']]}")
            continue

        # share of the edge's length, from its south or west end
        low, high = rule.get("span", (0.0, 1.0))
        share = (y - y0) / (y1 - y0) if edge in "EW" else (x - x0) / (x1 - x0)
        if not low - EPSILON <= share <= high + EPSILON:
            found.append(f"{name} lies at {share:.0%} of the {EDGES[edge]} edge, wants {low:.0%} to {high:.0%}")
    total = sum(counts.values())
    if total == 0:
        found.append("no placed signal pin")
    print(f"pins: {total} signal pins, " + ", ".join(f"{EDGES[e]} {counts[e]}" for e in "WENS"))
    report("pins", misses, found)


def check_macros(design, cells, specs, misses):
    components = defread.need(design, "COMPONENTS").values()
    unknown = sorted({c["master"] for c in components if c["master"] not in cells})
    if unknown:
        raise defread.LayoutError(f"no LEF for {', '.join(unknown[:5])}")
    standard = [c for c in components if (cells[c["master"]]["class"] or "").startswith(("CORE", "ENDCAP"))]
    boxes = {c["name"]: defread.footprint(c, cells) for c in standard if c["x"] is not None}
    if len(boxes) < len(standard):
        report("macros", misses, [f"{len(standard) - len(boxes)} standard cells are not placed, "
                                  "so their keep-outs are not judged"])
    for spec in specs:
        found = []
        macros = [c for c in components if c["master"] == spec["master"]]
        found += [f"{m['name']} is not placed" for m in macros if m["x"] is None]
        if len(macros) != spec["count"]:
            found.append(f"{len(macros)} instances, wants {spec['count']}")
        macros = sorted((m for m in macros if m["x"] is not None), key=lambda m: (m["y"], m["x"]))
        halo_x, halo_y = spec["halo_um"]
        print(f"macros {spec['master']}: {len(macros)} placed, keep-out {halo_x} x {halo_y} um")

        # keep-outs
        for macro in macros:
            left, bottom, right, top = defread.footprint(macro, cells)
            keep = (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)
            for name, box in boxes.items():
                if box[0] < keep[2] - EPSILON and keep[0] < box[2] - EPSILON \
                        and box[1] < keep[3] - EPSILON and keep[1] < box[3] - EPSILON:
                    found.append(f"{name} lies inside the keep-out of {macro['name']}")

        # orientation
        if "orient" in spec:
            for macro in macros:
                if macro["orient"] not in spec["orient"]:
                    found.append(f"{macro['name']} is {macro['orient']}, wants {' or '.join(spec['orient'])}")
            print("  orientations: " + ", ".join(sorted({m["orient"] for m in macros})))
        if "pairs" in spec:
            rows = collections.defaultdict(list)
            for macro in macros:
                rows[round(macro["y"], 3)].append(macro)
            for y, row in sorted(rows.items()):
                row.sort(key=lambda m: m["x"])
                print(f"  row at y {y}: " + " ".join(f"{m['name']} {m['orient']}" for m in row))
                if len(row) % 2:
                    found.append(f"row at y {y} holds {len(row)} macros, not pairs")
                    continue
                for left, right in zip(row[0::2], row[1::2]):
                    if (left["orient"], right["orient"]) != (spec["pairs"]["left"], spec["pairs"]["right"]):
                        found.append(f"{left['name']} {left['orient']} and {right['name']} {right['orient']} "
                                     f"are no facing pair ({spec['pairs']['left']} left, {spec['pairs']['right']} right)")
        report(f"macros {spec['master']}", misses, found)


def check_utilization(design, cells, target, misses):
    components = defread.need(design, "COMPONENTS").values()
    counted = ("CORE", "BLOCK", "ENDCAP")
    area = 0.0
    for component in components:
        kind = cells[component["master"]]["class"] or ""
        if kind.startswith(counted) and not kind.startswith("CORE SPACER"):
            width, height = cells[component["master"]]["size"]
            area += width * height
    left, bottom, right, top = defread.core_box(design, cells)
    share = 100.0 * area / ((right - left) * (top - bottom))
    low, high = target["range_pct"]
    print(f"utilization: {area:.1f} um2 of cells, taps and macros in a core of "
          f"{right - left:.3f} x {top - bottom:.3f} um: {share:.1f}% (wants {low} to {high}%)")
    if not low <= share <= high:
        report("utilization", misses, [f"{share:.1f}% lies outside {low} to {high}%"])


def check_layers(settings, misses):
    # the flow's own routing-layer setting, as the stages read it
    text = defread.read_text(settings["file"])
    found = []
    seen = re.findall(r"-(signal|clock)\s+M(\d+)-M(\d+)", text)
    if not seen:
        raise defread.LayoutError(f"{settings['file']}: no '-signal Mi-Mj' routing-layer setting")
    limit = int(settings["top_layer"].lstrip("M"))
    for kind, low, high in seen:
        print(f"routing layers ({settings['file']}): {kind} M{low} to M{high}, limit {settings['top_layer']}")
        if int(high) > limit:
            found.append(f"{kind} nets route up to M{high}, above {settings['top_layer']}")
    report("routing layers", misses, found)


def through_pins(master, pin, rules):
    # pin that an input pin of a pass-through cell or block leads to
    for rule in rules:
        if fnmatch.fnmatchcase(master, rule["master"]):
            pattern = "^" + re.escape(rule["from"]).replace(r"\*", "(.*)") + "$"
            hit = re.match(pattern, pin)
            if hit:
                return rule["kind"], rule["to"].replace("*", hit.group(1) if hit.groups() else "")
    return None, None


def check_scan(design, scan, misses):
    components = defread.need(design, "COMPONENTS")
    nets = defread.need(design, "NETS")
    pins = defread.need(design, "PINS")
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    flops = {name for name, c in components.items() if matches(c["master"], scan["flops"])}
    found = []
    chained = set()
    inputs = [p for p in pins if p.startswith(scan["in"].split("{")[0])]
    if len(inputs) != scan["chains"]:
        found.append(f"{len(inputs)} scan input ports, wants {scan['chains']}")
    for net, connections in nets.items():
        fanout = sum(1 for inst, pin in connections if inst in flops and pin == scan["flop_in"])
        if fanout > 1:
            found.append(f"{net} feeds {fanout} scan inputs")

    for chain in range(scan["chains"]):
        source, sink = scan["in"].format(chain), scan["out"].format(chain)
        start = net_of.get(("PIN", source))
        if start is None:
            found.append(f"{source} is on no net")
            continue

        # breadth-first walk along scan inputs, buffers and blocks
        queue = collections.deque([(start, frozenset(), collections.Counter())])
        seen = {start}
        result, wrong = None, set()
        while queue and result is None:
            net, path, kinds = queue.popleft()
            for inst, pin in nets[net]:
                if inst == "PIN":
                    if pin == sink:
                        result = (path, kinds)
                    elif pin != source and pins.get(pin, {}).get("direction") == "OUTPUT":
                        wrong.add(pin)
                    continue
                if inst in flops and pin == scan["flop_in"]:
                    outputs, kind = scan["flop_out"], "flop"
                else:
                    if inst not in components:
                        raise defread.LayoutError(f"net {net} names no component {inst}")
                    kind, output = through_pins(components[inst]["master"], pin, scan["through"])
                    outputs = [output] if kind else []
                for output in outputs:
                    following = net_of.get((inst, output))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, path | {inst} if kind == "flop" else path,
                                      kinds + collections.Counter({kind: 1})))
        if result is None:
            ends = f", reaches {', '.join(sorted(wrong))}" if wrong else ""
            found.append(f"{source} does not reach {sink}{ends}")
            continue
        path, kinds = result
        chained |= path
        print(f"scan chain {chain}: {source} -> {sink}: " +
              ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        if kinds["flop"] + kinds["block"] == 0:
            found.append(f"{source} reaches {sink} through no scan flop")
    print(f"scan: {len(chained)} of {len(flops)} scan flops on the chains")
    report("scan", misses, found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", help="floorplan targets, e.g. scripts/floorplan_targets/htf_sector.json")
    parser.add_argument("--def", dest="def_file", help="placed DEF in place of the targets' one")
    parser.add_argument("--lef", nargs="+", help="LEF files in place of the targets' ones")
    parser.add_argument("--settings", help="flow settings file in place of the targets' one")
    args = parser.parse_args()

    misses = []
    try:
        with open(args.targets, encoding="utf-8") as handle:
            targets = json.load(handle)
        def_file = defread.expand(args.def_file or targets["def"])
        lef_files = [defread.expand(path) for path in (args.lef or targets["lef"])]
        design = defread.read_def(def_file)
        cells = defread.read_lef(lef_files)
        x0, y0, x1, y1 = design["die"]
        print(f"read {def_file}: die {x1 - x0:.3f} x {y1 - y0:.3f} um, "
              f"{len(defread.need(design, 'COMPONENTS'))} components, {len(defread.need(design, 'PINS'))} pins, "
              f"{len(defread.need(design, 'NETS'))} nets")
        print(f"read {len(lef_files)} LEF files: {len(cells)} cells and sites")
        check_pins(design, targets["pins"], misses)
        check_macros(design, cells, targets["macros"], misses)
        check_scan(design, targets["scan"], misses)
        if "utilization" in targets:
            check_utilization(design, cells, targets["utilization"], misses)
        check_layers(dict(targets["layers"], file=args.settings or targets["layers"]["file"]), misses)
    except (OSError, ValueError, KeyError, defread.LayoutError) as error:
        kind = "missing key" if isinstance(error, KeyError) else "error"
        print(f"ERROR ({kind}): {error}")
        print("FAIL: the floorplan check could not run")
        return 2
    if misses:
        print(f"FAIL: {len(misses)} misses against {args.targets}")
        return 1
    print(f"PASS: pins, macros, scan chains, utilization and routing layers meet {args.targets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
