import argparse
import csv
import re
import sys
import time

# change groups, one register pattern a row, matched against the flop name without the
# leading backslash and the yosys cell suffix, e.g. g_flow_bank[4].u_bank.u_compare.q[38]
REGISTERS = [
    # valid, copy-map index, last seen and tcp state of the merged row, way 0 from bit 104
    # and way 1 from bit 232
    ("write-back", r"g_flow_bank\[\d\]\.u_bank\.u_port\.u_forward_hold\.q\[(104|232)\]"),
    ("write-back", r"g_flow_bank\[\d\]\.u_bank\.u_port\.u_forward_hold\.q\[(10[5-9]|11[0-2]|23[3-9]|240)\]"),
    ("write-back", r"g_flow_bank\[\d\]\.u_bank\.u_port\.u_forward_hold\.q\[(11[3-9]|12[0-4]|24[1-9]|25[0-2])\]"),
    ("write-back", r"g_flow_bank\[\d\]\.u_bank\.u_port\.u_forward_hold\.q\[(12[5-7]|25[3-5])\]"),

    # tcp_next of the hit way, and of a new flow in the read stage
    ("tcp state", r"g_flow_bank\[\d\]\.u_bank\.res_tcp\[[0-2]\]"),
    ("tcp state", r"g_flow_bank\[\d\]\.u_bank\.u_compare\.q\[[0-2]\]"),

    ("dedup decision", r"g_dedup_bank\[\d\]\.u_bank\.u_decision\.(direct|forward)\[[01]\]"),

    ("merge decision", r"u_merge\.out_word\[[0-3]\]\[\d+\]"),

    ("ring counters", r"u_regs\.(descriptors|new_flows|hits|duplicates|not_tracked|aged_out)\[\d+\]"),
]

CLASSES = [
    ("INV", r"INV"),
    ("BUF", r"BUF|HB\d"),
    ("NAND", r"NAND"),
    ("NOR", r"NOR"),
    ("AND", r"AND"),
    ("OR", r"OR"),
    ("AOI", r"AOI"),
    ("OAI", r"OAI"),
    ("AO", r"AO"),
    ("OA", r"OA"),
    ("XOR/XNOR", r"XN?OR"),
    ("MAJ", r"MAJ"),
    ("MUX", r"MUX"),
    ("flop", r"DFF|SDF|DHL|DLL"),
]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out"}
INPUT_PINS = re.compile(r"[A-E][1-3]?|CLK|ENA|SE|SI|RESETN|SETN|clk|ce_in|we_in|addr_in|wd_in|w_mask_in")
LIBRARY = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = re.compile(rf"\s*({IDENTIFIER})(?:\s*\[(\d+)\])?\s*|\s*(\d+'[bhd][0-9a-fA-FxXzZ]+)\s*")
DECLARATION = re.compile(rf"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})\s*;\s*")
INSTANCE = re.compile(rf"\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\(\s*")
PIN = re.compile(r"\s*\.(\w+)\s*\((.*)\)\s*,?\s*")
SKIP = re.compile(r"\s*(\(\*.*\*\)\s*)?(/\*.*\*/\s*)?")
MODULE = re.compile(r"\s*module\s+(\w+)\s*\(.*\)\s*;\s*")
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


class NetlistError(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def classify(cell_type):
    match = LIBRARY.fullmatch(cell_type)
    if not match:
        return "other", True
    base = match.group(1)
    if base.startswith("ICG"):
        return "other", True
    for label, pattern in CLASSES:
        if re.match(pattern, base):
            return label, label == "flop"
    return "other", False


def read_netlist(path):
    vectors = {}
    inputs = set()
    cells = {}
    module = None
    instance = None

    def bits(expression, where):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"{where}: open concatenation")
            result = []
            for part in expression[1:-1].split(","):
                result += bits(part, where)
            return result
        match = NET.fullmatch(expression)
        if not match:
            raise NetlistError(f"{where}: cannot read net '{expression}'")
        if match.group(3):
            return [None]
        name = bare(match.group(1))
        if match.group(2) is not None:
            return [f"{name}[{match.group(2)}]"]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if SKIP.fullmatch(line):
                continue
            if instance is not None:
                if line.strip() == ");":
                    cells[instance["name"]] = instance
                    instance = None
                    continue
                match = PIN.fullmatch(line)
                if not match:
                    raise NetlistError(f"{where}: cannot read pin line: {line.strip()}")
                pin = match.group(1)
                if pin in OUTPUT_PINS:
                    instance["outputs"][pin] = bits(match.group(2), where)
                elif INPUT_PINS.fullmatch(pin):
                    instance["inputs"][pin] = bits(match.group(2), where)
                else:
                    raise NetlistError(f"{where}: pin {pin} of {instance['type']} has no known direction")
                continue
            match = DECLARATION.fullmatch(line)
            if match:
                kind, high, low, name = match.groups()
                name = bare(name)
                if high is not None:
                    vectors[name] = (int(high), int(low))
                if kind == "input":
                    inputs.update(bits(name, where))
                continue
            match = MODULE.fullmatch(line)
            if match:
                if module is not None:
                    raise NetlistError(f"{where}: second module {match.group(1)}, the netlist must be flat")
                module = match.group(1)
                continue
            if line.strip() == "endmodule":
                continue
            match = INSTANCE.fullmatch(line)
            if match:
                instance = {"type": match.group(1), "name": bare(match.group(2)), "inputs": {}, "outputs": {}}
                continue
            raise NetlistError(f"{where}: cannot read line: {line.strip()}")

    if module is None or instance is not None:
        raise NetlistError(f"{path}: no complete module")

    drivers = {}
    for cell in cells.values():
        cell["class"], cell["stop"] = classify(cell["type"])
        for nets in cell["outputs"].values():
            for net in nets:
                if net is None:
                    continue
                if net in drivers:
                    raise NetlistError(f"{path}: net {net} driven by {drivers[net]['name']} and {cell['name']}")
                drivers[net] = cell
    return module, cells, drivers, inputs


def fan_in(cell, drivers, inputs):
    result = []
    for pin, nets in cell["inputs"].items():
        for net in nets:
            if net is None or net in inputs:
                continue
            if net not in drivers:
                raise NetlistError(f"net {net} at {cell['name']}.{pin} has no driver")
            result.append(drivers[net])
    return result


def cone(starts, levels, drivers, inputs):
    level_of = {}
    front = []
    for cell in starts:
        if cell["name"] not in level_of:
            level_of[cell["name"]] = 1
            front.append(cell)
    for level in range(2, levels + 1):
        following = []
        for cell in front:
            if cell["stop"]:
                continue
            for source in fan_in(cell, drivers, inputs):
                if source["name"] not in level_of:
                    level_of[source["name"]] = level
                    following.append(source)
        front = following
    return level_of


def d_driver(register, drivers, inputs):
    nets = register["inputs"].get("D")
    if not nets or len(nets) != 1:
        raise NetlistError(f"register {register['name']} has no single D pin")
    net = nets[0]
    if net is None or net in inputs:
        return []
    if net not in drivers:
        raise NetlistError(f"net {net} at {register['name']}.D has no driver")
    return [drivers[net]]


def bus_ranges(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    lines = []
    for base in sorted(buses):
        indices = sorted(buses[base])
        if not indices:
            lines.append(base)
            continue
        spans = []
        first = previous = indices[0]
        for index in indices[1:] + [None]:
            if index != previous + 1:
                spans.append(f"{first}" if first == previous else f"{first}:{previous}")
                first = index
            previous = index
        lines.append(f"{base}[{','.join(spans)}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the change groups' D pins, "
                                                 "for the spare cell mix.")
    parser.add_argument("netlist")
    parser.add_argument("--levels", type=int, default=3)
    parser.add_argument("--csv", metavar="FILE")
    arguments = parser.parse_args()
    if arguments.levels < 1:
        parser.error("--levels must be 1 or more")
    started = time.monotonic()

    try:
        module, cells, drivers, inputs = read_netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        sys.exit(f"spare_cones: {error}")

    flops = {}
    for cell in cells.values():
        if cell["class"] == "flop":
            name = YOSYS_SUFFIX.sub("", cell["name"])
            if name in flops:
                sys.exit(f"spare_cones: flops {flops[name]['name']} and {cell['name']} share the name {name}")
            flops[name] = cell
    print(f"{arguments.netlist}: module {module}, {len(cells)} cells, {len(flops)} flops, "
          f"levels 1 to {arguments.levels}")
    print("cells are counted once per group, at the lowest level they reach a D pin; "
          "flops, clock gates, macros and ports end a cone")

    # match the groups
    groups = {}
    for group, pattern in REGISTERS:
        expression = re.compile(pattern)
        matched = sorted(name for name in flops if expression.fullmatch(name))
        if not matched:
            sys.exit(f"spare_cones: group '{group}': pattern {pattern} matches no register")
        groups.setdefault(group, []).append((pattern, matched))

    labels = [label for label, _ in CLASSES] + ["other"]
    rows = []
    try:
        for group, patterns in groups.items():
            registers = sorted({name for _, matched in patterns for name in matched})
            print(f"\n{group}: {len(registers)} registers")
            for pattern, matched in patterns:
                print(f"  {len(matched):5d}  {pattern}")
            for line in bus_ranges(registers):
                print(f"         {line}")

            # union cone by level
            starts = [cell for name in registers for cell in d_driver(flops[name], drivers, inputs)]
            level_of = cone(starts, arguments.levels, drivers, inputs)
            counts = {}
            for name, level in level_of.items():
                key = (level, cells[name]["class"])
                counts[key] = counts.get(key, 0) + 1
            heading = "".join(f"{'level ' + str(level):>9s}" for level in range(1, arguments.levels + 1))
            print(f"  {'class':10s}{heading}{'all':>9s}")
            for label in labels:
                row = [counts.get((level, label), 0) for level in range(1, arguments.levels + 1)]
                if any(row):
                    print(f"  {label:10s}" + "".join(f"{value:9d}" for value in row) + f"{sum(row):9d}")
            for level in range(1, arguments.levels + 1):
                rows += [(group, level, label, counts[level, label])
                         for label in labels if (level, label) in counts]
            totals = [sum(counts.get((level, label), 0) for label in labels)
                      for level in range(1, arguments.levels + 1)]
            print(f"  {'total':10s}" + "".join(f"{value:9d}" for value in totals) + f"{sum(totals):9d}")
            others = {}
            for name in level_of:
                if cells[name]["class"] == "other":
                    others[cells[name]["type"]] = others.get(cells[name]["type"], 0) + 1
            if others:
                print("  other: " + ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())))

            # gates near each register
            sizes = []
            for name in registers:
                near = cone(d_driver(flops[name], drivers, inputs), 2, drivers, inputs)
                sizes.append(sum(1 for cell in near if not cells[cell]["stop"]))
            print(f"  gates in levels 1-2 per register, flops not counted: mean {sum(sizes) / len(sizes):.1f}, "
                  f"max {max(sizes)}, min {min(sizes)}")
    except NetlistError as error:
        sys.exit(f"spare_cones: {error}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "level", "class", "count"])
            writer.writerows(rows)

    print(f"\nrun time {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
