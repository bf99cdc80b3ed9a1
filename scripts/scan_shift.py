#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, with every chain flushed."""
import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

FLOP = re.compile(r"^SDF[HL]x")
PASS_THROUGH = {
    "BUF": ("A", "Y", 0),
    "HB": ("A", "Y", 0),
    "INV": ("A", "Y", 1),
    "DLL": ("D", "Q", 0),
}
FLAVOUR = re.compile(r"(_ASAP7_75t_)(L|SL)\b")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
BENCH = pathlib.Path(__file__).resolve().parents[1] / "tests" / "scan" / "tb_scan_shift.sv"
BENCH_WIDTH = 8


class NetlistError(Exception):
    pass


# netlist reading

def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.findall(r"\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|[(){},;.=:]",
                      text)


def bits_of(name, width_range):
    if width_range is None:
        return [name]
    high, low = width_range
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    """Modules of a flat gate netlist: ports with their bits, instances and assigns."""
    try:
        text = pathlib.Path(path).read_text(encoding="utf-8", errors="replace")
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}") from None
    tokens = tokens_of(text)
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise NetlistError(f"{path}: wants '{token}', finds {found}")
        position += 1

    def name():
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: ends inside a statement")
        word = tokens[position]
        position += 1
        return word[1:] if word.startswith("\\") else word

    def width(word):
        numbers = [int(n) for n in re.findall(r"\d+", word)]
        return (numbers[0], numbers[-1])

    def expression(module):
        """Bits of a connection, most significant first."""
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        word = tokens[position]
        if CONSTANT.match(word):
            position += 1
            digits = word.split("'")[1][1:].replace("_", "")
            if word.split("'")[1][0] not in "bB":
                raise NetlistError(f"{path}: constant {word} is not binary")
            size = int(word.split("'")[0] or len(digits))
            return ["1'b" + bit for bit in digits.rjust(size, "0")[-size:]]
        net = name()
        if position < len(tokens) and tokens[position].startswith("["):
            select = width(tokens[position])
            position += 1
            return bits_of(net, select) if select[0] != select[1] else [f"{net}[{select[0]}]"]
        return module["buses"].get(net, [net])

    def modules_of_tokens():
        nonlocal position
        while position < len(tokens):
            if tokens[position] != "module":
                raise NetlistError(f"{path}: wants a module, finds {tokens[position]}")
            position += 1
            module = {"name": name(), "ports": {}, "order": [], "buses": {}, "instances": [], "assigns": []}
            modules[module["name"]] = module
            expect("(")
            while tokens[position] != ")":
                module["order"].append(name())
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    select = None
                    if tokens[position].startswith("["):
                        select = width(tokens[position])
                        position += 1
                    while True:
                        net = name()
                        if select is not None:
                            module["buses"][net] = bits_of(net, select)
                        if keyword != "wire":
                            module["ports"][net] = (keyword, bits_of(net, select))
                        if tokens[position] == ",":
                            position += 1
                            continue
                        expect(";")
                        break
                elif keyword == "assign":
                    position += 1
                    left = expression(module)
                    expect("=")
                    right = expression(module)
                    expect(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                    module["assigns"] += list(zip(left, right))
                else:
                    master = name()
                    instance = name()
                    pins = {}
                    expect("(")
                    while tokens[position] != ")":
                        expect(".")
                        pin = name()
                        expect("(")
                        pins[pin] = expression(module) if tokens[position] != ")" else []
                        expect(")")
                        if tokens[position] == ",":
                            position += 1
                    position += 1
                    expect(";")
                    module["instances"].append((master, instance, pins))
            position += 1

    try:
        modules_of_tokens()
    except IndexError:
        raise NetlistError(f"{path}: ends inside a module") from None
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# chain tracing

def pass_through(master):
    for prefix, pins in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


class Chains:
    """Scan chains of one module, traced from scan_in[i] to scan_out[i]."""

    def __init__(self, module, partitions=None):
        self.module = module
        self.partitions = partitions or {}
        self.loads = {}
        for master, instance, pins in module["instances"]:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((master, instance, pin, len(bits) - 1 - position, pins))
        self.assigned = {}
        for left, right in module["assigns"]:
            self.assigned.setdefault(right, []).append(left)
        ports = module["ports"]
        if "scan_in" not in ports or "scan_out" not in ports:
            raise NetlistError(f"{module['name']}: no scan_in or scan_out port")
        self.inputs = list(reversed(ports["scan_in"][1]))
        self.outputs = list(reversed(ports["scan_out"][1]))

    def next_stops(self, net):
        """Chain elements that a net reaches through buffers, inverters and lockups."""
        parity, queue, stops = {net: 0}, [net], []
        while queue:
            current = queue.pop()
            targets = [(target, 0) for target in self.assigned.get(current, [])]
            for master, instance, pin, bit, pins in self.loads.get(current, []):
                through = pass_through(master)
                if FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, pins, parity[current]))
                elif master in self.partitions and pin == "scan_in":
                    stops.append(("partition", instance, (master, bit, pins), parity[current]))
                elif through is not None and pin == through[0]:
                    targets += [(target, through[2]) for target in pins.get(through[1], [])]
            for target, inversion in targets:
                if target not in parity:
                    parity[target] = parity[current] ^ inversion
                    queue.append(target)
            if current in self.outputs:
                stops.append(("output", current, None, parity[current]))
        return stops

    def trace(self):
        chains = []
        visited = set()
        for index, start in enumerate(self.inputs):
            net, length, parity, elements = start, 0, 0, []
            while True:
                stops = self.next_stops(net)
                if len(stops) != 1:
                    what = ", ".join(stop[1] for stop in stops[:4]) or "no scan flop, partition or scan output"
                    raise NetlistError(f"chain {index}: net {net} after {length} flops reaches {what}")
                kind, name, detail, inversions = stops[0]
                parity ^= inversions
                if kind == "output":
                    if name != self.outputs[index]:
                        raise NetlistError(f"chain {index} ends on {name}")
                    break
                if kind == "flop":
                    outputs = detail.get("QN", [])
                    if len(outputs) != 1:
                        raise NetlistError(f"chain {index}: {name} has no QN net")
                    net = outputs[0]
                    length += 1
                    parity ^= 1
                    key = name
                else:
                    master, bit, pins = detail
                    inner = self.partitions[master][bit]
                    outputs = pins.get("scan_out", [])
                    net = outputs[len(outputs) - 1 - bit]
                    length += inner["length"]
                    parity ^= inner["inverted"]
                    key = (name, bit)
                if key in visited:
                    raise NetlistError(f"chain {index} passes {name} twice")
                visited.add(key)
                elements.append((kind, name) if kind == "flop" else (kind, name, bit))
            chains.append({"length": length, "inverted": parity, "elements": elements})
        flops = [instance for master, instance, _ in self.module["instances"] if FLOP.match(master)]
        loose = [flop for flop in flops if flop not in visited]
        return chains, len(flops), loose


# simulation

def wrapper(module, chain_count):
    """The design under test with scan held on and every other input low."""
    lines = ["module scan_dut (", "  input  logic clk,", f"  input  logic [{BENCH_WIDTH - 1}:0] scan_in,",
             f"  output logic [{BENCH_WIDTH - 1}:0] scan_out", ");", ""]
    connections = []
    for port in module["order"]:
        direction, bits = module["ports"][port]
        if port in ("clk", "axi_clk"):
            connections.append(f".{port}(clk)")
        elif port == "scan_en" or port.endswith("rst_n"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".scan_in(scan_in[{chain_count - 1}:0])")
        elif port == "scan_out":
            connections.append(f".scan_out(scan_out[{chain_count - 1}:0])")
        elif direction == "input":
            connections.append(f".{port}({len(bits)}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module['name']} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    if chain_count < BENCH_WIDTH:
        lines.append(f"  assign scan_out[{BENCH_WIDTH - 1}:{chain_count}] = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def flavour_copy(source, target):
    """Copy of a netlist whose LVT and SLVT cells take the RVT models of the same function."""
    text = pathlib.Path(source).read_text(encoding="utf-8", errors="replace")
    pathlib.Path(target).write_text(FLAVOUR.sub(r"\1R", text))


def check_samples(path, stream, chains):
    rows = [line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    if len(rows) != len(stream):
        raise NetlistError(f"{path}: {len(rows)} samples for {len(stream)} cycles")
    failures = []
    for index, chain in enumerate(chains):
        column = BENCH_WIDTH - 1 - index
        observed = [row[column] for row in rows]
        length, inverted = chain["length"], chain["inverted"]
        # Flops start unknown in four states, so the first known bit shows
        # how many flops the pattern passed.
        first_known = next((cycle for cycle, bit in enumerate(observed) if bit in "01"), None)
        wrong = []
        for cycle in range(length, len(stream)):
            expected = str(int(stream[cycle - length][index]) ^ inverted)
            if observed[cycle] != expected:
                wrong.append((cycle, expected, observed[cycle]))
        checked = len(stream) - length
        chain["measured"] = first_known
        if first_known != length:
            failures.append((index, f"first known bit after {first_known} cycles, the chain holds {length}"))
        if wrong:
            cycle, expected, seen = wrong[0]
            failures.append((index, f"{len(wrong)} of {checked} shifted bits wrong, the first in cycle "
                                    f"{cycle} ({seen} for {expected})"))
        chain["checked"] = checked
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist of the level to shift")
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a hardened partition that the level instantiates")
    parser.add_argument("--cells", nargs="+", default=[], help="the kit's cell models, read as libraries")
    parser.add_argument("--model", action="append", default=[], help="own models (clock gate, macros)")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--work", help="folder for the run's files")
    parser.add_argument("--simulate", help="simulator command, to which --top and files are added")
    parser.add_argument("--library-option", help="option that marks a library file")
    parser.add_argument("--pattern", type=int, default=96, help="bits checked behind the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="print the chains and do not simulate")
    args = parser.parse_args()
    if not args.trace_only and None in (args.work, args.simulate, args.library_option):
        parser.error("a shift run wants --work, --simulate and --library-option")

    started = time.monotonic()
    try:
        partitions = {}
        for path in args.partition:
            modules = read_netlist(path)
            for module in modules.values():
                partition_chains, flops, loose = Chains(module).trace()
                partitions[module["name"]] = {"path": path, "module": module, "chains": partition_chains}
                lengths = ", ".join(str(chain["length"]) for chain in partition_chains)
                print(f"partition {module['name']} ({path}): {len(partition_chains)} chains of {lengths} flops")
                if loose:
                    raise NetlistError(f"{module['name']}: {len(loose)} of {flops} scan flops on no chain, "
                                       f"such as {loose[0]}")

        modules = read_netlist(args.netlist)
        tops = [name for name in modules if name not in partitions]
        if len(tops) != 1:
            raise NetlistError(f"{args.netlist}: wants one module besides the partitions, holds {len(tops)}")
        top = modules[tops[0]]
        missing = {master for master, _, pins in top["instances"] if "scan_in" in pins and master not in partitions}
        if missing:
            raise NetlistError(f"{args.netlist}: instantiates {', '.join(sorted(missing))}, whose netlist is not given")
        chains, flops, loose = Chains(top, {name: partition["chains"] for name, partition in partitions.items()}).trace()
        if len(chains) > BENCH_WIDTH:
            raise NetlistError(f"{len(chains)} chains, the bench takes {BENCH_WIDTH}")
        print(f"{top['name']} ({args.netlist}): {flops} scan flops of its own, {len(chains)} chains")
        for index, chain in enumerate(chains):
            polarity = "inverted" if chain["inverted"] else "true"
            own = sum(1 for element in chain["elements"] if element[0] == "flop")
            inner = [f"{element[1]}.scan_in[{element[2]}]" for element in chain["elements"] if element[0] == "partition"]
            through = f", then {len(inner)} partition chains from {inner[0]}" if inner else ""
            print(f"  chain {index}: {chain['length']} flops ({own} of its own{through}), "
                  f"{polarity} at scan_out[{index}]")
        if loose:
            raise NetlistError(f"{len(loose)} of {flops} scan flops lie on no chain, such as {loose[0]}")
        if args.trace_only:
            return 0

        # run files
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        flavour_copy(args.netlist, work / "netlist.v")
        files = [work / "netlist.v"]
        for name, partition in partitions.items():
            target = work / f"{name}.v"
            flavour_copy(partition["path"], target)
            files.append(target)
        (work / "scan_dut.sv").write_text(wrapper(top, len(chains)))
        files.append(work / "scan_dut.sv")

        cycles = max(chain["length"] for chain in chains) + args.pattern
        draw = random.Random(args.seed)
        stream = [[draw.randint(0, 1) for _ in chains] for _ in range(cycles)]
        with open(work / "patterns.txt", "w") as handle:
            for word in stream:
                handle.write("".join(str(bit) for bit in reversed(word)).rjust(BENCH_WIDTH, "0") + "\n")
        samples = work / "samples.txt"
        samples.unlink(missing_ok=True)

        command = shlex.split(args.simulate) + ["--top", "tb_scan_shift"]
        command += [str(pathlib.Path(path).resolve()) for path in [args.bench, *args.model]]
        command += [str(path) for path in files]
        for path in args.cells:
            command += [args.library_option, str(pathlib.Path(path).resolve())]
        command += [f"+patterns={work / 'patterns.txt'}", f"+samples={samples}", f"+cycles={cycles}"]
        (work / "command.txt").write_text(shlex.join(command) + "\n")
        print(f"simulating {cycles} shift cycles" + (" with the partitions' own netlists" if partitions else ""))
        with open(work / "simulation.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
        if result.returncode != 0 or not samples.exists():
            tail = (work / "simulation.log").read_text(errors="replace").splitlines()[-15:]
            print("\n".join(tail))
            raise NetlistError(f"the simulation ended with {result.returncode}; see {work / 'simulation.log'}")
        failures = check_samples(samples, stream, chains)
    except (NetlistError, OSError) as error:
        print(f"ERROR: {error}")
        print("FAIL: the scan chains could not be shifted")
        return 2

    elapsed = time.monotonic() - started
    for index, chain in enumerate(chains):
        print(f"  chain {index}: first known bit after {chain['measured']} cycles, "
              f"{chain['checked']} bits compared")
    print(f"run time {elapsed:.0f} s")
    if failures:
        for index, failure in failures:
            print(f"  chain {index}: {failure}")
        broken = sorted({index for index, _ in failures})
        print(f"FAIL: {len(broken)} of {len(chains)} chains do not shift ({', '.join(map(str, broken))})")
        return 1
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    print(f"PASS: every chain shifts its pattern to scan_out after its length ({lengths})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
