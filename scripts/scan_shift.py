#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of a level's stitched chains
# ---------------------------------------------------------------------------

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")

# Escaped names keep their parentheses; everything else stops at one
PIN = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^=\s]+)\s*$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(?:#\(.*?\)\s*)?(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)


class Failure(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def ranges(text):
    numbers = []
    for part in text.split("+"):
        first, _, last = part.partition("-")
        numbers.extend(range(int(first), int(last or first) + 1))
    return numbers


# ===========================================================================
# Netlist reading
# ===========================================================================

class Module:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
        if not match:
            raise Failure(f"{path}: no module {top}")
        end = text.find("endmodule", match.end())
        if end < 0:
            raise Failure(f"{path}: module {top} has no end")
        body = text[text.find(";", match.end()) + 1:end]

        self.name = top
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, high, low, names = declared.groups()
                for name in names.split(","):
                    name = clean(name)
                    self.widths[name] = (int(high), int(low)) if high else None
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            # A net joined to another, as after a port that feeds a port
            joined = ASSIGNMENT.match(statement)
            if joined:
                target, source = joined.groups()
                self.instances[f"assign {len(self.instances)}"] = ("assign", {"A": self.bits(source), "Y": self.bits(target)})
                continue
            placed = INSTANCE.match(statement)
            if not placed:
                raise Failure(f"{path}: line not understood: {statement.strip()[:80]}")
            master, name, pins = placed.groups()
            self.instances[clean(name)] = (master, {clean(pin): self.bits(value) for pin, value in PIN.findall(pins)})

    def bits(self, value):
        value = value.strip()
        if not value:
            return []
        if value.startswith("{"):
            return [bit for part in value[1:-1].split(",") for bit in self.bits(part)]
        if re.match(r"^\d*'[bBhHdD]", value):
            return [value]
        name = clean(value)
        if name in self.widths and self.widths[name]:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits(name)


def connect(module, boxes):
    drivers = {}
    loads = {}
    for name, (master, pins) in module.instances.items():
        box = boxes.get(master)
        for pin, nets in pins.items():
            width = len(nets)
            for position, net in enumerate(nets):
                pin_bit = f"{pin}[{width - 1 - position}]" if width > 1 or (box and box.widths.get(pin)) else pin
                output = box.ports.get(pin) == "output" if box else pin in CELL_OUTPUTS
                (drivers if output else loads).setdefault(net, []).append((name, pin_bit))
    return drivers, loads


# ===========================================================================
# Chain tracing
# ===========================================================================

def trace_chains(module, boxes, own, through):
    drivers, loads = connect(module, boxes)
    outputs = {bit: index for index, bit in enumerate(reversed(module.port_bits("scan_out")))}
    master = {name: entry[0] for name, entry in module.instances.items()}
    pins = {name: entry[1] for name, entry in module.instances.items()}

    def single(name, pin):
        nets = pins[name].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Next scan element behind a net, through repeaters
    def next_element(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], inverted))
            for name, pin in loads.get(current, []):
                cell = master[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif cell in boxes and pin.startswith("scan_in["):
                    found.append(("box", (name, pin), inverted))
                elif REPEATER.match(cell) and pin == "A":
                    output = single(name, "Y")
                    if output:
                        queue.append((output, inverted ^ bool(INVERTER.match(cell))))
        return found

    # Clock port behind a clock pin
    clock_of = {}

    def clock_root(net):
        if net in clock_of:
            return clock_of[net]
        root = net if module.ports.get(net) == "input" else "?"
        for name, pin in drivers.get(net, []):
            cell = master[name]
            if CLOCK_GATE.match(cell):
                root = clock_root(single(name, "CLK"))
            elif REPEATER.match(cell):
                root = clock_root(single(name, "A"))
        clock_of[net] = root
        return root

    flops = sorted(name for name, cell in master.items() if SCAN_FLOP.match(cell))
    chains = {}
    errors = []
    for port in sorted(set(own) | set(through)):
        net = module.port_bits("scan_in")[-1 - port]
        chain = {"flops": [], "inverted": 0, "boxes": [], "end": None}
        visited = set()
        while True:
            found = next_element(net)
            if len(found) != 1:
                described = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                errors.append(f"chain {port}: after {len(chain['flops'])} flops the scan path reaches {described}")
                break
            kind, target, inverted = found[0]
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["end"] = target
                break
            if kind == "flop":
                if target in visited:
                    errors.append(f"chain {port}: loops back to {target}")
                    break
                visited.add(target)
                chain["flops"].append(target)
                chain["inverted"] ^= 1
                net = single(target, "QN")
            else:
                name, pin = target
                chain["boxes"].append(f"{name}.{pin}")
                index = int(pin[len("scan_in["):-1])
                outputs_of_box = pins[name].get("scan_out", [])
                net = outputs_of_box[-1 - index] if len(outputs_of_box) > index else None
            if net is None:
                errors.append(f"chain {port}: scan output of {target} is not connected")
                break
        chains[port] = chain

    # Every scan flop in exactly one chain, of one clock
    owner = {}
    for port, chain in chains.items():
        for name in chain["flops"]:
            if name in owner:
                errors.append(f"{name} lies on chains {owner[name]} and {port}")
            owner[name] = port
        clocks = {clock_root(single(name, "CLK")) for name in chain["flops"]}
        chain["clock"] = ",".join(sorted(clocks)) if clocks else "-"
        if chain["end"] != port:
            errors.append(f"chain {port}: ends at scan_out[{chain['end']}]")
        if port in own and clocks != {own[port]}:
            errors.append(f"chain {port}: flops on clock {chain['clock']}, expected {own[port]}")
        if port in through:
            expected = through[port]
            if chain["flops"] or chain["boxes"] != [expected]:
                errors.append(f"chain {port}: passes {chain['boxes']} and {len(chain['flops'])} flops, expected {expected} alone")
    unused = len(module.port_bits("scan_in")) - len(chains)
    if unused:
        errors.append(f"{unused} scan inputs belong to no chain of the check")
    missing = [name for name in flops if name not in owner]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return chains, flops, errors


# ===========================================================================
# Simulation
# ===========================================================================

def write_models(models, macros, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for source in sorted(Path(models).glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        # A clock-to-output delay of one step keeps a zero-delay clock tree
        # from racing the data of the next flop in the chain.
        text = re.sub(r"\bbuf \((QN?), ", r"buf #1 (\1, ", text)
        target = folder / source.name
        target.write_text(text)
        files.append(target)
    return files + [Path(macro).resolve() for macro in macros]


def write_box(box, folder):
    lines = [f"module {box.name} ("]
    lines.append(",\n".join(f"  {name}" for name in box.ports))
    lines.append(");")
    for name, kind in box.ports.items():
        width = box.widths.get(name)
        size = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {kind} {size}{name};")
    lines.append("  assign scan_out = scan_in;")
    for name, kind in box.ports.items():
        if kind == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    path = folder / f"{box.name}_scan_model.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_bench(module, clocks, holds, cycles, folder):
    width = len(module.port_bits("scan_in"))
    connections = []
    for name, kind in module.ports.items():
        if kind != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out_bits)")
            continue
        if name in clocks:
            value = "clock"
        elif name == "scan_in":
            value = "scan_in_bits"
        elif name in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif name in holds:
            value = f"1'b{holds[name]}"
        else:
            value = "'0"
        connections.append(f".{name}({value})")
    joined = ",\n    ".join(connections)
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg  [{width - 1}:0] scan_in_bits = '0;
  wire [{width - 1}:0] scan_out_bits;
  reg  [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {module.name} dut (
    {joined}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    file = $fopen("shift.out", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in_bits = pattern[cycle];
      #1 $fdisplay(file, "%b", scan_out_bits);
      #4 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fdisplay(file, "end");
    $fclose(file);
    $finish;
  end
endmodule
"""
    path = folder / "scan_shift_tb.v"
    path.write_text(text)
    return path


def swap_two_inputs(text, chains):
    first, second = sorted(port for port, chain in chains.items() if len(chain["flops"]) > 20)[:2]
    names = [chains[first]["flops"][10], chains[second]["flops"][10]]
    nets = []
    for name in names:
        start = re.search(r"(?:^|\s)\\?%s\s*\(" % re.escape(name), text)
        match = re.compile(r"\.SI\(([^)]*)\)").search(text, start.end()) if start else None
        if not match or ";" in text[start.end():match.start()]:
            raise Failure(f"cannot find the scan input of {name} to swap")
        nets.append((match.start(1), match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(nets)
    print(f"scan_shift: test copy with the scan inputs of {names[0]} and {names[1]} swapped")
    return text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]


def simulation_copy(path):
    text = FLAVOUR.sub("_ASAP7_75t_R", Path(path).read_text())

    # Tap and other physical cells have no pins and no model
    return re.sub(r"^\s*\S+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)


def simulate(args, module, chains, boxes, folder):
    folder.mkdir(parents=True, exist_ok=True)
    width = len(module.port_bits("scan_in"))
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + args.pattern
    generator = random.Random(1)
    streams = {port: [generator.randint(0, 1) for _ in range(cycles)] for port in range(width)}
    with open(folder / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(streams[port][cycle]) for port in reversed(range(width))) + "\n")

    text = simulation_copy(args.netlist)
    if args.swap:
        text = swap_two_inputs(text, chains)
    netlist = folder / "netlist.v"
    netlist.write_text(text)

    sources = write_models(args.models, args.macro, folder / "models")
    for name, box in boxes.items():
        if args.hierarchy:
            path = folder / f"{name}.v"
            path.write_text(simulation_copy(box.path))
            sources.append(path)
        else:
            sources.append(write_box(box, folder))
    sources += [netlist, write_bench(module, args.clock, dict(args.hold), cycles, folder)]
    (folder / "sources.f").write_text("".join(f"{source.resolve()}\n" for source in sources))

    command = shlex.split(args.simulator) + [str((folder / "sources.f").resolve())]
    print("scan_shift: " + " ".join(command))
    with open(folder / "simulation.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation passed its {args.timeout} s limit")
    if result.returncode != 0:
        raise Failure(f"simulation exited with {result.returncode}, see {folder / 'simulation.log'}")
    lines = (folder / "shift.out").read_text().split()
    if len(lines) != cycles + 1 or lines[-1] != "end":
        raise Failure(f"simulation wrote {len(lines)} of {cycles + 1} lines")
    samples = {port: "".join(line[width - 1 - port] for line in lines[:-1]) for port in range(width)}
    return streams, samples, cycles


# ===========================================================================
# Comparison
# ===========================================================================

def measure(stream, sample, pattern):
    # Finds the delay and polarity with which a port's input reappears
    plain = "".join(str(bit) for bit in stream)
    inverted = "".join(str(1 - bit) for bit in stream)
    tail = sample[-pattern:]
    if not set(tail) <= {"0", "1"}:
        return None
    for polarity, source in ((0, plain), (1, inverted)):
        offset = source.find(tail)
        if offset >= 0:
            delay = len(sample) - pattern - offset
            if sample[delay:] == source[:len(sample) - delay]:
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="own chains, such as 0-3:clk or 32-37:clk,38-39:hclk")
    parser.add_argument("--through", default="", help="ports through boxes, such as 0-31:u_slice:4")
    parser.add_argument("--box", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    parser.add_argument("--hierarchy", action="store_true", help="simulate the blocks' netlists, not their scan ports alone")
    parser.add_argument("--box-chains", default="0-3:clk", help="chains of each block, with --hierarchy")
    parser.add_argument("--clock", action="append", default=[], help="input that carries the shift clock")
    parser.add_argument("--hold", action="append", default=[], type=lambda text: tuple(text.split("=")),
                        help="input held at a value, such as rst_n=1")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--simulator", required=True, help="simulator command, given the source list last")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", type=int, default=128)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--swap", action="store_true", help="test copy with the scan inputs of two flops swapped")
    args = parser.parse_args()

    try:
        own = {}
        for item in args.chains.split(","):
            numbers, clock = item.split(":")
            own.update({port: clock for port in ranges(numbers)})
        through = {}
        if args.through:
            numbers, prefix, per_box = args.through.split(":")
            through = {port: f"{prefix}{port // int(per_box)}.scan_in[{port % int(per_box)}]" for port in ranges(numbers)}

        boxes = {}
        for item in args.box:
            name, path = item.split("=")
            boxes[name] = Module(path, name)
        module = Module(args.netlist, args.top)
        chains, flops, errors = trace_chains(module, boxes, own, through)
        total = len(flops)
        for chain in chains.values():
            chain["length"] = len(chain["flops"])

        # With the blocks' own netlists in the simulation, a chain through a
        # block also shifts through that block's chain.
        if args.hierarchy:
            numbers, clock = args.box_chains.split(":")
            for name, box in boxes.items():
                inner, inner_flops, inner_errors = trace_chains(box, {}, {port: clock for port in ranges(numbers)}, {})
                errors += [f"{name}: {error}" for error in inner_errors]
                instances = [cell for cell, (master, _) in module.instances.items() if master == name]
                total += len(instances) * len(inner_flops)
                for chain in chains.values():
                    for passage in chain["boxes"]:
                        index = int(passage[passage.index("[") + 1:-1])
                        chain["length"] += len(inner[index]["flops"])
                        chain["inverted"] ^= inner[index]["inverted"]
                print(f"scan_shift: {box.path}: {len(inner_flops)} scan flops in each of {len(instances)} {name}")

        # Netlist chains
        print(f"scan_shift: {args.netlist}: {len(flops)} scan flops, {len(own)} chains of the level, {len(through)} through blocks")
        print(f"{'chain':>6} {'clock':>6} {'flops':>6} {'inverts':>8}  through")
        for port, chain in sorted(chains.items()):
            print(f"{port:>6} {chain['clock']:>6} {chain['length']:>6} {chain['inverted']:>8}  {' '.join(chain['boxes']) or '-'}")
        if sum(len(chain["flops"]) for chain in chains.values()) != len(flops):
            errors.append(f"chains hold {sum(len(chain['flops']) for chain in chains.values())} flops of {len(flops)}")

        # Shift
        streams, samples, cycles = simulate(args, module, chains, boxes, Path(args.out))
        shifted = 0
        for port, chain in sorted(chains.items()):
            found = measure(streams[port], samples[port], args.pattern)
            expected = (chain["length"], chain["inverted"])
            if found is None:
                source = [other for other in streams if other != port and measure(streams[other], samples[port], args.pattern)]
                errors.append(f"chain {port}: scan_out does not follow scan_in" + (f", it carries scan_in[{source[0]}]" if source else ""))
            elif found != expected:
                errors.append(f"chain {port}: shifts {found[0]} flops with inversion {found[1]}, netlist has {expected[0]} and {expected[1]}")
            else:
                shifted += found[0]
        print(f"scan_shift: {cycles} shift cycles, {shifted} flops shifted as traced")
        if shifted != total:
            errors.append(f"shift reached {shifted} of {total} scan flops")
    except (Failure, OSError) as failure:
        errors = [str(failure)]

    for error in errors:
        print(f"scan_shift: FAIL {error}")
    if errors:
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
