#!/usr/bin/env python3
"""Write the testbench's input files under tests/cases/<run>/."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402

COMMAND = "python3 model/make_vectors.py"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    chosen = [c for c in cases.ALL if not args.names or c.__name__ in args.names]
    for build in chosen:
        case = build()
        sizes = case.write_files(args.out, COMMAND)
        tracks = sizes[4]
        print(f"{case.name:14s} hits {sizes[0]:5d}+{sizes[1]:5d}  tracks {tracks:4d}  "
              f"skipped windows {sizes[5]}  axi ops {sizes[7]}")


if __name__ == "__main__":
    main()
