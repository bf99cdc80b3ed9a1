#!/usr/bin/env python3
"""Copy of a stitched netlist in which the middle scan flop has its enable tied low."""
import pathlib
import re
import sys

FLOP = re.compile(r"\bSDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);")


def main():
    if len(sys.argv) != 3:
        print("usage: break_chain.py NETLIST COPY")
        return 2
    source, target = map(pathlib.Path, sys.argv[1:])
    text = source.read_text()
    flops = list(FLOP.finditer(text))
    if not flops:
        print(f"FAIL: {source} holds no scan flop")
        return 2
    flop = flops[len(flops) // 2]
    pins, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
    if count != 1:
        print(f"FAIL: {flop.group(1)} has no SE pin")
        return 2
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:flop.start(2)] + pins + text[flop.end(2):])
    print(f"{target}: SE of {flop.group(1)} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
