import argparse
import json
import os
import re
import sys

import odb

UTILIZATION_BAND = (49.0, 55.0)
CHANNEL_DENSITY_MAX = 60.0
TOP_SIGNAL_LAYER = "M7"
PIN_HEIGHT_TOLERANCE_UM = 0.1
COLUMN_TOLERANCE_UM = 1.0

SPARE_REACH_UM = 25.0
SPARE_LEGALIZATION_UM = 3.0
SPARE_UNITS = ("g_flow_bank", "g_dedup_bank", "u_dispatch", "u_merge", "u_regs")

FLOW_BANK = "fakeram7_256x256"
DEDUP_BANK = "fakeram_256x64"

PORT_SIDES = {
    "pt_in": "west",
    "pt_out": "east",
    "desc_valid": "north",
    "desc_ready": "north",
    "desc_data": "north",
    "dec_valid": "south",
    "dec_ready": "south",
    "dec_data": "south",
    "ring_in_valid": "south",
    "ring_in_data": "south",
    "ring_out_valid": "south",
    "ring_out_data": "south",
    "slice_id": "south",
    "clk": "south",
    "rst_n": "south",
    "ring_clk": "south",
    "ring_rst_n": "south",
    "scan_en": "south",
    "scan_in": "south",
    "scan_out": "south",
}

# the kit's SRAMs carry every signal pin on the left edge of the unmirrored view
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

results = []


def report(item, failures, note=""):
    results.append((item, list(failures)))
    if failures:
        shown = "; ".join(failures[:8])
        more = f" (and {len(failures) - 8} more)" if len(failures) > 8 else ""
        print(f"FAIL  {item}: {shown}{more}")
    else:
        print(f"PASS  {item}" + (f"  ({note})" if note else ""))


def load(path, lefs):
    if not os.path.isfile(path):
        raise RuntimeError(f"no such database: {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        if not lefs:
            raise RuntimeError(f"{path} is a DEF, and no LEF files were found for it")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise RuntimeError(f"no such LEF: {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def read_settings(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no flow settings at {path}")
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*([:?+]?=)\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            if operator == "+=" and name in settings:
                value = settings[name] + " " + value
            settings[name] = value
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in PHYSICAL_ONLY and not master.getType().startswith("ENDCAP")


def placed(inst):
    return inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")


def halo_of(inst, default_halo):
    halo = inst.getTransformedHalo()
    return default_halo if halo is None else box(halo)


def check_utilization(floorplan_block):
    core = box(floorplan_block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_standard_cell(inst):
            used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / core_area if core_area else 0.0
    low, high = UTILIZATION_BAND
    failures = [] if low <= percent <= high else [f"{percent:.1f}% of the core, outside {low:.0f} to {high:.0f}%"]
    report("utilization", failures, f"{percent:.1f}% of the core at the floorplan stage")


def check_macros(block, default_halo):
    core = box(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and placed(inst)]
    outside, halo_missing, crowded = [], [], []
    for macro in macros:
        bounds = box(macro.getBBox())
        if not placed(macro):
            outside.append(f"{macro.getName()} is not placed")
            continue
        if bounds[0] < core[0] or bounds[1] < core[1] or bounds[2] > core[2] or bounds[3] > core[3]:
            outside.append(f"{macro.getName()} reaches outside the core")
        halo = halo_of(macro, default_halo)
        if halo is None:
            halo_missing.append(macro.getName())
            continue
        keep_out = (bounds[0] - halo[0], bounds[1] - halo[1], bounds[2] + halo[2], bounds[3] + halo[3])
        intruders = [cell.getName() for cell in cells if overlap(box(cell.getBBox()), keep_out)]
        if intruders:
            crowded.append(f"{macro.getName()} has {len(intruders)} cells in its halo, e.g. {intruders[0]}")
    report("macros_in_core", outside, f"{len(macros)} macros")
    if halo_missing:
        report("macro_halos", [f"no halo on {name} and none in the settings (MACRO_PLACE_HALO, MACRO_ROWS_HALO_X and _Y)" for name in halo_missing])
    else:
        report("macro_halos", crowded)
    return macros


def side_of(block, rect):
    die = box(block.getDieArea())
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), y


def check_pins(block):
    misplaced, heights = [], {"pt_in": {}, "pt_out": {}}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
        base, index = match.group(1), match.group(2)
        if base not in PORT_SIDES:
            misplaced.append(f"{name} has no side rule")
            continue
        rect = box(bterm.getBBox())
        if rect[2] <= rect[0] and rect[3] <= rect[1]:
            misplaced.append(f"{name} has no placed pin")
            continue
        side, y = side_of(block, rect)
        if side != PORT_SIDES[base]:
            misplaced.append(f"{name} is on the {side} edge, not the {PORT_SIDES[base]}")
        if base in heights and index is not None:
            heights[base][int(index)] = y
    report("pin_sides", misplaced)

    disorder = []
    for base in ("pt_in", "pt_out"):
        order = [heights[base][index] for index in sorted(heights[base])]
        if not order:
            disorder.append(f"no {base} pins")
        elif any(upper <= lower for lower, upper in zip(order, order[1:])):
            disorder.append(f"{base} does not ascend from the south in bit order")
    if set(heights["pt_in"]) != set(heights["pt_out"]):
        disorder.append("pt_in and pt_out have different bits")
    tolerance = PIN_HEIGHT_TOLERANCE_UM * block.getDbUnitsPerMicron()
    for index in sorted(set(heights["pt_in"]) & set(heights["pt_out"])):
        if abs(heights["pt_in"][index] - heights["pt_out"][index]) > tolerance:
            offset = um(block, heights["pt_out"][index] - heights["pt_in"][index])
            disorder.append(f"pt_out[{index}] is {offset:+.3f} um from pt_in[{index}]")
    report("pass_through_order", disorder)


def columns_of(block, banks):
    tolerance = COLUMN_TOLERANCE_UM * block.getDbUnitsPerMicron()
    columns = []
    for bank in sorted(banks, key=lambda inst: box(inst.getBBox())[0]):
        left = box(bank.getBBox())[0]
        if columns and left - columns[-1][0] <= tolerance:
            columns[-1][1].append(bank)
        else:
            columns.append((left, [bank]))
    return [members for left, members in columns]


def master_pin_edge(master):
    signal = [box(mterm.getBBox()) for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    if signal and all(rect[0] == 0 for rect in signal):
        return "west"
    return None


def check_field(block, label, banks, column_count, default_halo, macros):
    if not banks:
        report(f"{label}_columns", [f"no {label} banks in the layout"])
        return
    master = banks[0].getMaster()
    if master_pin_edge(master) != "west":
        report(f"{label}_columns", [f"{master.getName()} does not have its pins on its left edge, so its orientation says nothing"])
        return
    columns = columns_of(block, banks)
    if len(columns) != column_count:
        report(f"{label}_columns", [f"{len(banks)} banks stand in {len(columns)} columns, not {column_count}"])
        return

    turned = []
    for position, column in enumerate(columns):
        wanted = "MY" if position % 2 == 0 else "R0"
        for bank in column:
            if bank.getOrient() != wanted:
                turned.append(f"{bank.getName()} is {bank.getOrient()} in the {'west' if wanted == 'MY' else 'east'} column of its field, not {wanted}")
    report(f"{label}_columns", turned, f"{len(banks)} banks in {len(columns)} columns")

    facing, crowded = [], []
    for west, east in zip(columns[0::2], columns[1::2]):
        west_edge = max(box(bank.getBBox())[2] for bank in west)
        east_edge = min(box(bank.getBBox())[0] for bank in east)
        bottom = min(box(bank.getBBox())[1] for bank in west + east)
        top = max(box(bank.getBBox())[3] for bank in west + east)
        channel = (west_edge, bottom, east_edge, top)
        if east_edge <= west_edge:
            facing.append(f"the columns of {west[0].getName()} and {east[0].getName()} leave no channel")
            continue
        for side, column in (("east", west), ("west", east)):
            for bank in column:
                edge = PIN_EDGE.get(bank.getOrient())
                if edge != side:
                    facing.append(f"{bank.getName()} ({bank.getOrient()}) has its pins on its {edge or 'turned'} edge, away from its channel")
        others = [macro.getName() for macro in macros if overlap(box(macro.getBBox()), channel)]
        if others:
            facing.append(f"the channel at {um(block, west_edge):.1f} um holds macros: {', '.join(others)}")

        blocked = []
        for macro in macros:
            bounds = box(macro.getBBox())
            halo = halo_of(macro, default_halo) or (0, 0, 0, 0)
            keep_out = (bounds[0] - halo[0], bounds[1] - halo[1], bounds[2] + halo[2], bounds[3] + halo[3])
            clipped = (max(keep_out[0], channel[0]), max(keep_out[1], channel[1]), min(keep_out[2], channel[2]), min(keep_out[3], channel[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                blocked.append(clipped)
        for blockage in block.getBlockages():
            if blockage.isSoft():
                continue
            rect = box(blockage.getBBox())
            clipped = (max(rect[0], channel[0]), max(rect[1], channel[1]), min(rect[2], channel[2]), min(rect[3], channel[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                blocked.append(clipped)
        free = (channel[2] - channel[0]) * (channel[3] - channel[1]) - union_area(blocked)
        cells = sum(overlap(box(inst.getBBox()), channel) for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and placed(inst) and inst.getMaster().getType() != "CORE_SPACER")
        density = 100.0 * cells / free if free > 0 else 100.0
        where = f"{label} channel at x {um(block, channel[0]):.1f} to {um(block, channel[2]):.1f} um"
        if density > CHANNEL_DENSITY_MAX:
            crowded.append(f"{where} is {density:.1f}% full")
        else:
            print(f"      {where}: {density:.1f}% of {free / block.getDbUnitsPerMicron() ** 2:.0f} um2 free")
    report(f"{label}_pins_face_channel", facing)
    report(f"{label}_channel_density", crowded)


def check_routing_layers(block, settings):
    value = settings.get("MAX_ROUTING_LAYER")
    if value is None:
        report("routing_layers", ["the settings do not set MAX_ROUTING_LAYER"])
        return
    tech = block.getTech() if hasattr(block, "getTech") else block.getDataBase().getTech()
    layer = tech.findLayer(value)
    limit = tech.findLayer(TOP_SIGNAL_LAYER)
    if layer is None or layer.getRoutingLevel() == 0:
        report("routing_layers", [f"MAX_ROUTING_LAYER {value} is no routing layer of the kit"])
    elif layer.getRoutingLevel() > limit.getRoutingLevel():
        report("routing_layers", [f"MAX_ROUTING_LAYER is {value}, above {TOP_SIGNAL_LAYER}, which leaves signals on the supply layers"])
    else:
        report("routing_layers", [], f"signals up to {value}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(net, limit=64):
    for _ in range(limit):
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        clock = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("CLK", "A")]
        if not clock:
            return None
        net = clock[0].getNet()
    return None


def next_hop(net):
    """The scan output port or the next scan flop that a chain net reaches, through buffers and inverters."""
    frontier, seen = [net], set()
    for _ in range(8):
        following = []
        for current in frontier:
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            ends = [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
            if ends:
                return ends[0], None
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SI" and inst.getMaster().isSequential():
                    return None, inst
                outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
                if pin == "A" and len(outputs) == 1 and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                    following.append(outputs[0].getNet())
        frontier = following
    return None, None


def trace_chain(net):
    flops, clocks, seen = 0, set(), set()
    while net is not None:
        port, flop = next_hop(net)
        if port is not None:
            return port, flops, clocks
        if flop is None or flop.getId() in seen:
            break
        seen.add(flop.getId())
        flops += 1
        clock_pin = flop.findITerm("CLK")
        if clock_pin is not None and clock_pin.getNet() is not None:
            clocks.add(clock_source(clock_pin.getNet()))
        outputs = [out for out in flop.getITerms() if out.isOutputSignal() and out.getNet() is not None]
        net = outputs[0].getNet() if outputs else None
    return None, flops, clocks


def check_chains(block, wanted):
    chains = {}
    for bterm in block.getBTerms():
        match = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if match:
            chains[int(match.group(1))] = trace_chain(bterm.getNet())
    if not chains:
        report("scan_chains", ["the layout has no scan_in ports"])
        return
    if not any(flops for ended, flops, clocks in chains.values()):
        if wanted:
            report("scan_chains", ["scan chains are not stitched yet"])
        else:
            print("NOTE  scan_chains: not stitched yet, and not asked for (--chains)")
        return

    problems = []
    for index, (ended, flops, clocks) in sorted(chains.items()):
        wanted_clock = "ring_clk" if index == 15 else "clk"
        if ended != f"scan_out[{index}]" or not flops:
            problems.append(f"chain {index} from scan_in[{index}] ends at {ended or 'no scan output'} after {flops} flops")
        elif clocks != {wanted_clock}:
            problems.append(f"chain {index} is clocked from {sorted(str(clock) for clock in clocks)}, not {wanted_clock} alone")
    report("scan_chains", problems, f"{len(chains)} chains, {sum(flops for ended, flops, clocks in chains.values())} flops")


def check_supplies(block):
    """Every supply pin of every instance is on a supply net of its own kind."""
    problems = []
    nets = {net.getName(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    for kind in ("POWER", "GROUND"):
        if not any(net.getSigType() == kind for net in nets.values()):
            problems.append(f"no {kind.lower()} net in the design")
    pins = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            pins += 1
            net = iterm.getNet()
            if net is None:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not connected")
            elif net.getSigType() != kind:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on {net.getName()}, a {net.getSigType().lower()} net")
    for net in nets.values():
        if not net.getBTerms():
            problems.append(f"{net.getName()} has no block pin to be fed from")
    report("supplies", problems, f"{pins} supply pins on {len(nets)} nets")


def check_names(block):
    """No net is named like a cell: Yosys refuses such a netlist, and the SPEF reader takes the net's
    nodes for the cell's pins (STA-1652)."""
    cells = {inst.getName() for inst in block.getInsts()}
    clashes = sorted(net.getName() for net in block.getNets() if net.getName() in cells)
    report("netlist_names", [f"net {name} has the name of a cell" for name in clashes[:20]] +
           ([f"... {len(clashes)} nets in all"] if len(clashes) > 20 else []),
           f"{len(cells)} cells and {len(list(block.getNets()))} nets")


def spare_groups(block):
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"^(spare_[a-z_0-9]+_[0-9]+)_(tie|[0-9]+)$", inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append(inst)
    return groups


def spare_mixes():
    # the group contents as spares.tcl creates them
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "frs", "spares.tcl")) as handle:
        text = handle.read()
    mixes = {}
    for key, variable in (("group", "group_masters"), ("compare", "compare_masters")):
        match = re.search(r"^set " + variable + r" \{([^}]*)\}", text, re.M)
        if not match:
            raise RuntimeError(f"no {variable} list in flow/frs/spares.tcl")
        mixes[key] = sorted(match.group(1).split())
    return mixes


def check_spares(block, placed_block=None, allow_used=False):
    """Spare groups hold the mix that was placed, on the supplies, with tied inputs and open
    outputs, none removed or moved since placement, and every register of the units that late
    changes touch has a group within reach."""
    mixes = spare_mixes()
    groups = spare_groups(block)
    if not groups:
        report("spares", ["the layout has no spare groups"])
        report("spare_reach", ["no spare groups to measure"])
        return

    problems = []
    centres = []
    used = 0
    scale = block.getDbUnitsPerMicron()
    for name, members in sorted(groups.items()):
        ties = [inst for inst in members if inst.getName().endswith("_tie")]
        if len(ties) != 1:
            problems.append(f"{name} has {len(ties)} tie cells")
            continue
        tie_net = [iterm.getNet() for iterm in ties[0].getITerms() if iterm.isOutputSignal()][0]
        kinds = sorted(re.sub(r"_ASAP7_75t_[A-Z]+$", "", inst.getMaster().getName()) for inst in members if inst not in ties)
        label = re.sub(r"^spare_(.+)_[0-9]+$", r"\1", name)
        expected = mixes["compare" if re.match(r"^flow_bank[0-9]+_way[01]$", label) else "group"]
        if kinds != expected:
            problems.append(f"{name} holds {' '.join(kinds)}, not the mix of spares.tcl")
        for inst in members:
            for iterm in inst.getITerms():
                kind = iterm.getMTerm().getSigType()
                if kind in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
                    problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")
            if not placed(inst):
                problems.append(f"{inst.getName()} is not placed")
            if not inst.isDoNotTouch():
                problems.append(f"{inst.getName()} is not dont_touch")
            if inst in ties:
                continue
            if allow_used and any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
                # a change's spare: eco/check_mapping.py checks its connections
                used += 1
                continue
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isInputSignal() and (net is None or net.getId() != tie_net.getId()):
                    problems.append(f"{pin} is not on {tie_net.getName()}")
                elif iterm.isOutputSignal() and net is not None:
                    problems.append(f"{pin} drives {net.getName()}")
        boxes = [box(inst.getBBox()) for inst in members]
        centres.append((name,
                        sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes) / scale,
                        sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes) / scale))
    cells = sum(len(members) for members in groups.values())
    report("spares", problems, f"{len(groups)} groups, {cells} cells" + (f", {used} used by a change" if allow_used else ""))

    # against the placed database: the same cells, each within legalization of its place
    if placed_block is not None:
        moved, worst, compared = [], 0.0, 0
        final = {inst.getName(): inst for members in groups.values() for inst in members}
        for members in spare_groups(placed_block).values():
            for inst in members:
                compared += 1
                now = final.get(inst.getName())
                if now is None:
                    moved.append(f"{inst.getName()} was removed")
                    continue
                if now.getMaster().getName() != inst.getMaster().getName():
                    moved.append(f"{inst.getName()} is {now.getMaster().getName()}, placed as {inst.getMaster().getName()}")
                (x0, y0), (x1, y1) = inst.getOrigin(), now.getOrigin()
                shift = (abs(x1 - x0) + abs(y1 - y0)) / scale
                worst = max(worst, shift)
                if shift > SPARE_LEGALIZATION_UM:
                    moved.append(f"{inst.getName()} moved {shift:.2f} um")
        if compared == 0:
            moved.append("the placed database has no spare cells")
        report("spares_kept", moved, f"{compared} spare cells as placed, the farthest moved {worst:.2f} um")

    farthest, count, worst = [], 0, 0.0
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        top = re.sub(r"\[[0-9]+\]$", "", name.split(".")[0])
        if top not in SPARE_UNITS or inst.getMaster().isBlock() or not inst.getMaster().isSequential():
            continue
        count += 1
        b = box(inst.getBBox())
        x, y = (b[0] + b[2]) / 2 / scale, (b[1] + b[3]) / 2 / scale
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, gx, gy in centres)
        worst = max(worst, distance)
        if distance > SPARE_REACH_UM:
            farthest.append((distance, name, group))
    if count == 0:
        report("spare_reach", [f"no registers of {', '.join(SPARE_UNITS)} found"])
        return
    farthest.sort(reverse=True)
    report("spare_reach", [f"{name} is {distance:.1f} um from {group}, over {SPARE_REACH_UM:.0f} um"
                           for distance, name, group in farthest],
           f"{count} registers within {SPARE_REACH_UM:.0f} um of a group, the farthest at {worst:.1f} um")


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan")
    parser.add_argument("layout", help="placed database (.odb), or a DEF with --lef")
    parser.add_argument("--floorplan", help="floorplan-stage database for utilization (default: 2_floorplan.odb beside the layout)")
    parser.add_argument("--settings", help="flow settings (default: flow.config in design.json)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files for a DEF, after the kit's and the macros'")
    parser.add_argument("--chains", action="store_true", help="fail unless the scan chains are stitched")
    parser.add_argument("--placed", help="placement-stage database to hold the spare cells to")
    parser.add_argument("--used-spares", action="store_true",
                        help="a metal-only change's layout: spares that drive a net are counted, not held to their ties")
    args = parser.parse_args(sys.argv[1:])

    with open("design.json") as handle:
        design = json.load(handle)
    settings_path = args.settings or design["flow"]["config"]
    settings = read_settings(settings_path)

    lefs = []
    if not args.layout.endswith(".odb"):
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(kit, name) for name in
                ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
        lefs += [os.path.join(kit, f"{macro}.lef") for macro in design["macros"]]
    lefs += args.lef
    args.lef = lefs
    db, block = load(args.layout, args.lef)
    print(f"layout {args.layout}, settings {settings_path}")

    # a macro without its own halo keeps the one in the settings, or the rows cut around it
    default_halo = None
    if "MACRO_PLACE_HALO" in settings:
        values = settings["MACRO_PLACE_HALO"].split()
    else:
        values = [settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")]
    if len(values) == 2 and None not in values:
        scale = block.getDbUnitsPerMicron()
        x, y = int(float(values[0]) * scale), int(float(values[1]) * scale)
        default_halo = (x, y, x, y)

    folder = os.path.dirname(args.layout)
    candidates = [os.path.join(folder, "2_floorplan.odb"), os.path.join(folder, "..", "floorplan", os.path.basename(args.layout))]
    floorplan_path = args.floorplan or next((path for path in candidates if os.path.isfile(path)), candidates[0])
    floorplan_db, floorplan_block = None, None
    if floorplan_path == args.layout:
        floorplan_block = block
    elif os.path.isfile(floorplan_path):
        floorplan_db, floorplan_block = load(floorplan_path, args.lef)
    if floorplan_block is None:
        report("utilization", [f"no floorplan database at {floorplan_path} (give --floorplan)"])
    else:
        check_utilization(floorplan_block)

    macros = check_macros(block, default_halo)
    check_pins(block)
    flow_banks = [inst for inst in macros if inst.getMaster().getName() == FLOW_BANK]
    dedup_banks = [inst for inst in macros if inst.getMaster().getName() == DEDUP_BANK]
    check_field(block, "flow_bank", flow_banks, 4, default_halo, macros)
    check_field(block, "dedup_bank", dedup_banks, 2, default_halo, macros)
    check_routing_layers(block, settings)
    check_supplies(block)
    check_chains(block, args.chains)
    check_names(block)
    placed_block = load(args.placed, args.lef)[1] if args.placed else None
    check_spares(block, placed_block, args.used_spares)

    failed = [item for item, failures in results if failures]
    if failed:
        print(f"floorplan check failed: {', '.join(failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  the floorplan check could not run: {error}")
        status = 1
    sys.exit(status)
