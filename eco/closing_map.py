"""Maps release 1.3's closing-flow change onto the compare-stage spare groups of a routed database.

    openroad -python -exit closing_map.py DATABASE PLAN.tcl REPORT.txt

For each flow bank and way the patched RTL (eco/closing_rtl.patch) adds

    closing_hit = update && compare_tcp && (compare_rule[11] || (compare_rule[10] && way_state == 3))
    closing     = closing_hit || (insert && compare_new_state == 4)
    merged valid      &&= !closing          merged state bits |= closing
    aged_count counts expired || closing_hit for each way

and this script writes it in spare cells, the way's own group first (spare_flow_bankB_wayW_01_*):

    rst       = NOR2(tcp_n, rule11_n)      fin = NOR2(tcp_n, rule10_n)       (early: the compare register)
    new4      = NOR3(n0, n1, n2_n)         st3 = NOR3(s0_n, s1_n, s2)        (state is 4; way state is 3)
    flag      = AO21(fin, st3, rst)
    hit_n     = NAND2(update, flag)        new_n = NAND2(insert, new4)
    closing   = NAND2(hit_n, new_n)        closing_n = AND2(hit_n, new_n)
    each gate that forms the merged valid bit:   AND2(gate, closing_n), or OR2(gate, closing) negated
    each merged state bit, the first that fits of
      - the bit's driving gate with the term at inputs that hold it at 1 and lie two or more gates
        nearer the registers than its deepest input (one OA21 or AO21 driving both held pins),
      - an AO22 (bit & clear | closing & clear) in place of the bit's write-data AND, within 20 um
        of detour, with an OR2 for the bit's other loads,
      - OR2(bit, closing) after the bit
    aged_count's expired pins:                   AND2(expired_n, hit_n)

The inputs are found by function: every register, macro output and input port gets random values
on 512 patterns (eco/netsim.py), and a net whose values equal the RTL signal's, or their
complement, carries it; of several, the one nearest the group, with 15 um added for each buffer it
lies behind. A signal that exists only in the other polarity takes an inverter, and a kind that
has run out is replaced by an equivalent (NOR and inverter, AO21 or OA21 with two pins tied
together, any inverting cell with its inputs tied together), from the way's group or a general
group within 30 um. A state bit is spliced at the net that drives its forward-hold register,
followed up through buffers and inverters, after checking that every net of its function lies
behind it. Synthesis forms the valid bit (insert || live) in more than one gate, so every gate
that takes both an insert net and a live net is spliced, after checking by its Liberty function
that it reads them only as insert || live. aged_count takes the new term on the pins of the
expired nets whose fan-out reaches only its registers.

Nothing is placed, moved, resized or removed: the plan only reconnects pins of existing cells and
names nets for the spare outputs. The RTL's function is proved afterwards by signoff's equiv
against the synthesized patched RTL.
"""

import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

if len(sys.argv) != 4:
    sys.exit("usage: closing_map.py DATABASE PLAN.tcl REPORT.txt")
database, plan_path, report_path = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"{database} holds no design")
scale = block.getDbUnitsPerMicron()
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
sim = netsim.Netlist(block, netsim.read_functions(kit), patterns=512, seed=13)
sim.index()

BUFFERS = ("BUFx", "HB1x", "HB2x", "HB3x", "HB4x")
plan = []
report = []
failures = []


def unescaped(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def driver_point(net):
    owner, _ = sim.driver.get(net, (None, None))
    if owner is None or owner == "PORT":
        term = block.findBTerm(sim.driver[net][1]) if owner == "PORT" else None
        if term is None:
            return None
        box = term.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
    return centre(block.findInst(owner))


def buffer_depth(net):
    """Buffers between this net and the first driver that is not a buffer of the same value."""
    depth = 0
    while True:
        owner, _ = sim.driver.get(net, (None, None))
        if owner in (None, "PORT") or not sim.cells[owner].startswith(BUFFERS):
            return depth
        source = [term.getNet().getName() for term in block.findInst(owner).getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        if len(source) != 1 or sim.value.get(source[0]) != sim.value[net]:
            return depth
        net = source[0]
        depth += 1


def nearest(nets, point):
    """The candidate net of least cost: distance from its driver to the group, and 15 um for
    every buffer it lies behind in its tree."""
    best = None
    for net in nets:
        if net.startswith("spare_"):
            continue
        where = driver_point(net)
        if where is None:
            continue
        cost = abs(where[0] - point[0]) + abs(where[1] - point[1]) + 15.0 * buffer_depth(net)
        if best is None or cost < best[0]:
            best = (cost, net)
    return best[1] if best else None


class Pool:
    """Every spare cell that is still free, by group; a way takes from its own group first and then
    from the nearest general group within 30 um of its own."""

    def __init__(self):
        self.free = collections.defaultdict(lambda: collections.defaultdict(list))
        self.point = {}
        self.where = {}
        members = collections.defaultdict(list)
        for inst in block.getInsts():
            match = re.match(r"^spare_(.*_[0-9]+)_([0-9]+)$", inst.getName())
            if not match:
                continue
            label = match.group(1)
            members[label].append(centre(inst))
            self.where[inst.getName()] = centre(inst)
            self.free[label][inst.getMaster().getName().split("_ASAP7")[0]].append(inst.getName())
        if not members:
            raise SystemExit("the database has no spare cells")
        for label, points in members.items():
            self.point[label] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for names in self.free[label].values():
                names.sort()


class Group:
    def __init__(self, pool, bank, way):
        self.pool = pool
        self.label = f"flow_bank{bank}_way{way}"
        self.own = f"flow_bank{bank}_way{way}_01"
        if self.own not in pool.point:
            raise SystemExit(f"no spare group spare_{self.own}")
        self.point = pool.point[self.own]
        self.near = sorted((label for label in pool.point
                            if not re.match(r"^flow_bank[0-9]+_way[01]_", label)
                            and distance(pool.point[label], self.point) <= 30.0),
                           key=lambda label: distance(pool.point[label], self.point))
        self.used = []

    def count(self, kind):
        return sum(len(self.pool.free[label][kind]) for label in [self.own] + self.near)

    def has(self, kind):
        return any(self.pool.free[label][kind] for label in [self.own] + self.near)

    def nearest(self, kind, source, sink, limit):
        """The free spare of the kind whose detour between source and sink is least, if within limit."""
        best = None
        for label in [self.own] + self.near:
            for name in self.pool.free[label][kind]:
                point = self.pool.where[name]
                detour = distance(source, point) + distance(point, sink) - distance(source, sink)
                if detour <= limit and (best is None or detour < best[0]):
                    best = (detour, label, name)
        return best

    def take_named(self, label, name, kind):
        self.pool.free[label][kind].remove(name)
        self.used.append((name, kind))
        return name

    def take(self, kind):
        for label in [self.own] + self.near:
            if self.pool.free[label][kind]:
                name = self.pool.free[label][kind].pop(0)
                self.used.append((name, kind))
                return name
        raise LookupError(f"{self.label}: no spare {kind} left in its group or within 30 um")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def gate(group, kind, inputs, output, note, chosen=None):
    """A spare of the kind with its input pins on the given nets and its output on a new net."""
    name = group.take_named(chosen[1], chosen[2], kind) if chosen else group.take(kind)
    for pin, net in inputs.items():
        plan.append(f"eco_input {{{name}}} {pin} {{{net}}}")
    plan.append(f"eco_output {{{name}}} Y {{{output}}}")
    report.append(f"    {name:34s} {kind:7s} {note}: " +
                  ", ".join(f"{pin}={unescaped(net)}" for pin, net in inputs.items()) +
                  f" -> {output}")
    return output


INVERTING = (("INVx1", ("A",)), ("INVx2", ("A",)), ("NAND2x1", ("A", "B")), ("NOR2x1", ("A", "B")),
             ("NAND3x1", ("A", "B", "C")), ("NOR3x1", ("A", "B", "C")), ("AOI21x1", ("A1", "A2", "B")),
             ("OAI21x1", ("A1", "A2", "B")))


def inverter(group, source, output, note):
    """An inverter, or failing that any inverting spare with all its inputs on the one net."""
    for kind, pins in INVERTING:
        if group.has(kind):
            return gate(group, kind, {pin: source for pin in pins}, output, note)
    raise LookupError(f"{group.label}: no inverting spare left in its group or within 30 um")


def literal(group, signal, value, positive, cache):
    """A net that carries the signal in the polarity asked for."""
    key = (signal, positive)
    if key in cache:
        return cache[key]
    wanted = value if positive else ~value & sim.mask
    same, other = sim.find(wanted)
    net = nearest(same, group.point)
    if net is None:
        source = nearest(other, group.point)
        if source is None:
            raise LookupError(f"{group.label}: no net carries {signal} in either polarity")
        net = inverter(group, source, f"eco1_{group.label}_{signal}_{'p' if positive else 'n'}",
                       f"{signal} in the other polarity")
    cache[key] = net
    return net


def single_input(owner):
    source = [term.getNet().getName() for term in block.findInst(owner).getITerms()
              if term.isInputSignal() and term.getNet() is not None]
    return source[0] if len(source) == 1 else None


def root_of(net):
    """Up through buffers and inverters of the same function to the net that the logic drives;
    returns the net and whether it carries the function (True) or its complement (False)."""
    positive = True
    while True:
        owner, _ = sim.driver.get(net, (None, None))
        if owner in (None, "PORT"):
            return net, positive
        master = sim.cells[owner]
        source = single_input(owner)
        if source is None:
            return net, positive
        if master.startswith(BUFFERS) and sim.value.get(source) == sim.value[net]:
            net = source
        elif master.startswith("INVx") and sim.value.get(source) == ~sim.value[net] & sim.mask:
            net = source
            positive = not positive
        else:
            return net, positive


def behind(root):
    """Nets reached from root through buffers and inverters only."""
    seen = {root}
    work = [root]
    while work:
        net = work.pop()
        for owner, _ in sim.loads.get(net, []):
            if owner == "PORT" or not sim.cells[owner].startswith(BUFFERS + ("INVx",)):
                continue
            for term in block.findInst(owner).getITerms():
                if term.isOutputSignal() and term.getNet() is not None and term.getNet().getName() not in seen:
                    seen.add(term.getNet().getName())
                    work.append(term.getNet().getName())
    return seen


def observed(net, limit=12):
    """Registers, macros and ports that the net reaches within limit levels of logic."""
    points = set()
    frontier = {net}
    for _ in range(limit):
        following = set()
        for current in frontier:
            for owner, pin in sim.loads.get(current, []):
                if owner == "PORT":
                    points.add(f"port {pin}")
                    continue
                inst = block.findInst(owner)
                if inst.getMaster().isBlock() or unescaped(owner) in sim.register:
                    points.add(unescaped(owner))
                    continue
                for term in inst.getITerms():
                    if term.isOutputSignal() and term.getNet() is not None:
                        following.add(term.getNet().getName())
        frontier = following
        if not frontier:
            return points
    points.add("(deeper than the limit)")
    return points


def nor2(group, a, b, output, note):
    if group.has("NOR2x1"):
        return gate(group, "NOR2x1", {"A": a, "B": b}, output, note)
    return gate(group, "NOR3x1", {"A": a, "B": b, "C": b}, output, note)


def nand2(group, a, b, output, note):
    if group.has("NAND2x1"):
        return gate(group, "NAND2x1", {"A": a, "B": b}, output, note)
    if group.has("NAND3x1"):
        return gate(group, "NAND3x1", {"A": a, "B": b, "C": b}, output, note)
    inverse = and2(group, a, b, output + "_i", note + ", inverted")
    return inverter(group, inverse, output, note)


def and2(group, a, b, output, note):
    """a AND b: an AND2, or an OA21 with both OR inputs on a, or a NAND and an inverter."""
    if group.has("AND2x2"):
        return gate(group, "AND2x2", {"A": a, "B": b}, output, note)
    if group.has("OA21x2"):
        return gate(group, "OA21x2", {"A1": a, "A2": a, "B": b}, output, note)
    if group.has("NAND2x1"):
        inverse = gate(group, "NAND2x1", {"A": a, "B": b}, output + "_i", note + ", inverted")
    else:
        inverse = gate(group, "NAND3x1", {"A": a, "B": b, "C": b}, output + "_i", note + ", inverted")
    return inverter(group, inverse, output, note)


def or2(group, a, b, output, note):
    """a OR b: an OR2, or an AO21 with both AND inputs on a, or a NOR and an inverter."""
    if group.has("OR2x2"):
        return gate(group, "OR2x2", {"A": a, "B": b}, output, note)
    if group.has("AO21x1"):
        return gate(group, "AO21x1", {"A1": a, "A2": a, "B": b}, output, note)
    if group.has("NOR2x1"):
        inverse = gate(group, "NOR2x1", {"A": a, "B": b}, output + "_i", note + ", inverted")
    else:
        inverse = gate(group, "NOR3x1", {"A": a, "B": b, "C": b}, output + "_i", note + ", inverted")
    return inverter(group, inverse, output, note)


def write_data_gate(owner, root):
    """(the other input's net, the gate's output net, the macro pin) where owner is a two-input
    gate whose output is root AND the other input and drives only one macro pin, else None."""
    if owner == "PORT":
        return None
    inst = block.findInst(owner)
    inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
    outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    if len(inputs) != 2 or len(outputs) != 1:
        return None
    others = [term.getNet().getName() for term in inputs if term.getNet().getName() != root]
    if len(others) != 1:
        return None
    output = outputs[0].getNet().getName()
    if sim.value[output] != sim.value[root] & sim.value[others[0]]:
        return None
    loads = sim.loads.get(output, [])
    if len(loads) != 1 or loads[0][0] == "PORT" or not block.findInst(loads[0][0]).getMaster().isBlock():
        return None
    return others[0], output, loads[0]


def merged_pair(owner, held, positive):
    """For two held pins of the gate: the spare kind whose output, driving both pins, gives the gate
    with the closing term (OA21: (p1 | p2) & !closing; AO21: (p1 & p2) | closing), proved by
    evaluating every input combination, or None."""
    if len(held) != 2:
        return None
    _, code, pins, inputs, _ = sim.gate_of[owner]
    (pin1, _), (pin2, _) = held
    others = [pin for pin in inputs if pin not in (pin1, pin2)]
    target = 1 if positive else 0
    for kind, combine in (("OA21x2", lambda a, b, c: (a | b) & (1 - c)), ("AO21x1", lambda a, b, c: (a & b) | c)):
        good = True
        for combination in range(1 << (len(others) + 3)):
            a, b, c = combination & 1, (combination >> 1) & 1, (combination >> 2) & 1
            scope = {"ONE": 1, "ZERO": 0}
            scope.update({pin: (combination >> (3 + bit)) & 1 for bit, pin in enumerate(others)})
            scope[pin1], scope[pin2] = a, b
            before = eval(code, {}, scope) & 1
            x = combine(a, b, c)
            scope[pin1] = scope[pin2] = x
            after = eval(code, {}, scope) & 1
            if after != (target if c else before):
                good = False
                break
        if good:
            return kind
    return None


def move(owner, pin, net):
    if owner == "PORT":
        raise LookupError(f"a changed function drives port {pin}")
    plan.append(f"eco_move {{{owner}}} {pin} {{{net}}}")
    report.append(f"      load {unescaped(owner)}/{pin} moved to {net}")


banks = sorted({int(name.split("[")[1].split("]")[0]) for name in sim.register
                if name.startswith("g_flow_bank[") and ".u_bank.u_decision.direct[" in name})
if not banks:
    sys.exit("no flow bank decision registers found")
pool = Pool()

for bank in banks:
    prefix = f"g_flow_bank[{bank}].u_bank."

    def reg(name):
        return sim.reg(prefix + name)

    forward = reg("u_port.compare_forward")

    def decision(index):
        return sim.mux(forward, reg(f"u_decision.forward[{index}]"), reg(f"u_decision.direct[{index}]"))

    aged = {name for name in sim.register if name.startswith(prefix + "aged_count[")}
    if len(aged) != 2:
        failures.append(f"bank {bank}: {len(aged)} aged_count registers")
    for way in (0, 1):
        group = Group(pool, bank, way)
        cache = {}
        report.append(f"bank {bank} way {way}: group spare_{group.own} at "
                      f"({group.point[0]:.1f}, {group.point[1]:.1f}) um")
        signal = {
            "update": decision(4 + way), "insert": decision(6 + way),
            "live": decision(2 + way), "expired": decision(way),
            "tcp": reg("u_compare.q[3]"), "rule10": reg("u_compare.q[19]"), "rule11": reg("u_compare.q[20]"),
        }
        for bit in range(3):
            signal[f"n{bit}"] = reg(f"u_compare.q[{bit}]")
            field = way * 128 + 125 + bit
            signal[f"s{bit}"] = sim.mux(forward, reg(f"u_port.u_forward_hold.q[{field}]"),
                                        reg(f"u_port.u_read_hold.q[{field}]"))

        def exists(name, positive):
            wanted = signal[name] if positive else ~signal[name] & sim.mask
            return bool([net for net in sim.find(wanted)[0] if not net.startswith("spare_")])

        try:
            def lit(name, positive=True):
                return literal(group, name, signal[name], positive, cache)

            base = f"eco1_{group.label}"
            # The flags and the new-flow state come from the compare register early; the decision
            # (update, insert) and the way's state come late through the forwarding multiplexers,
            # so the cone puts the early terms first and two gates after the late ones.
            rst = nor2(group, lit("tcp", False), lit("rule11", False), f"{base}_tcp_rst", "TCP and RST")
            fin = nor2(group, lit("tcp", False), lit("rule10", False), f"{base}_tcp_fin", "TCP and FIN")
            new4 = gate(group, "NOR3x1", {"A": lit("n0"), "B": lit("n1"), "C": lit("n2", False)},
                        f"{base}_new_state4", "new-flow state is 4")
            st3 = gate(group, "NOR3x1", {"A": lit("s0", False), "B": lit("s1", False), "C": lit("s2")},
                       f"{base}_state3", "way state is 3")
            flag = gate(group, "AO21x1", {"A1": fin, "A2": st3, "B": rst}, f"{base}_flag",
                        "TCP and RST, or FIN in state 3")
            ch_n = nand2(group, lit("update"), flag, f"{base}_closing_hit_n", "closing hit, negated")
            new_n = nand2(group, lit("insert"), new4, f"{base}_closing_new_n", "new flow in state 4, negated")
            hit = {}

            def closing_hit():
                if "p" not in hit:
                    hit["p"] = inverter(group, ch_n, f"{base}_closing_hit", "closing hit")
                return hit["p"]

            # The merged valid bit (insert || live) is cleared where it is formed. Synthesis forms
            # it in more than one gate: the merged net itself, and in some banks also inside a gate
            # of the forward decision (live or expired of the forwarded row), as the complement's
            # and-term of an AOI. Every gate that takes both an insert net and a live net must
            # depend on them only through insert || live; its output is then ANDed with !closing
            # where the gate is 0 for an invalid way, or ORed with closing where it is 1.
            valid = signal["insert"] | signal["live"]
            family = {}
            for name in ("insert", "live"):
                same, other = sim.find(signal[name])
                family.update({net: (name, True) for net in same})
                family.update({net: (name, False) for net in other})
            takers = collections.defaultdict(dict)
            for net, (name, positive) in family.items():
                for owner, pin in sim.loads.get(net, []):
                    if owner != "PORT":
                        takers[owner][pin] = (name, positive)
            splices = []
            for owner, pins in sorted(takers.items()):
                if {name for name, _ in pins.values()} != {"insert", "live"}:
                    continue
                cases = {}
                for ins_value in (0, 1):
                    for live_value in (0, 1):
                        forced = {pin: (sim.mask if (ins_value if name == "insert" else live_value) == positive else 0)
                                  for pin, (name, positive) in pins.items()}
                        cases[(ins_value, live_value)] = sim.evaluate(owner, forced)
                if not cases[(1, 0)] == cases[(0, 1)] == cases[(1, 1)]:
                    raise LookupError(f"{group.label}: {unescaped(owner)} takes insert and live other than as "
                                      f"insert || live")
                if cases[(0, 0)] == 0:
                    splices.append((owner, "and"))
                elif cases[(0, 0)] == sim.mask:
                    splices.append((owner, "or"))
                else:
                    raise LookupError(f"{group.label}: {unescaped(owner)} neither clears nor sets with an invalid way")
            hold = next(name for name in sim.cells if
                        unescaped(name).startswith(f"{prefix}u_port.u_forward_hold.q[{way * 128 + 104}]$"))
            root, positive = root_of(block.findInst(hold).findITerm("D").getNet().getName())
            if (sim.value[root] if positive else ~sim.value[root] & sim.mask) != valid:
                raise LookupError(f"{group.label}: the forward-hold D net of the valid bit is not insert || live")
            if sim.driver[root][0] not in [owner for owner, _ in splices]:
                raise LookupError(f"{group.label}: the merged valid net {unescaped(root)} is driven by no gate "
                                  f"that takes insert and live")

            # the state bits are set where the merged row is formed, at the net that drives the
            # bit's forward-hold register followed up to the logic's own output
            roots = []
            for field, label in ((125, "state0"), (126, "state1"), (127, "state2")):
                hold = next(name for name in sim.cells if
                            unescaped(name).startswith(f"{prefix}u_port.u_forward_hold.q[{way * 128 + field}]$"))
                root, positive = root_of(block.findInst(hold).findITerm("D").getNet().getName())
                value = sim.value[root] if positive else ~sim.value[root] & sim.mask
                same, other = sim.find(value)
                reach = behind(root)
                stray = [net for net in same + other if net not in reach]
                if stray:
                    raise LookupError(f"{group.label} {label}: nets of the merged bit's function outside the "
                                      f"tree of {unescaped(root)}: {', '.join(unescaped(net) for net in stray[:4])}")
                roots.append((label, root, positive))

            need_closing = any(positive for _, _, positive in roots) or any(kind == "or" for _, kind in splices)
            need_closing_n = True
            closing = closing_n = None
            closing = nand2(group, ch_n, new_n, f"{base}_closing", "closing")
            if need_closing_n:
                closing_n = and2(group, ch_n, new_n, f"{base}_closing_n", "closing, negated")
            for number, (owner, kind) in enumerate(splices):
                output_net = next(term.getNet().getName() for term in block.findInst(owner).getITerms()
                                  if term.isOutputSignal() and term.getNet() is not None)
                loads = list(sim.loads.get(output_net, []))
                note = f"{unescaped(owner)} ({sim.cells[owner].split('_ASAP7')[0]}) with an invalid way"
                if kind == "and":
                    new = and2(group, output_net, closing_n, f"{base}_valid{number}", note + " cleared")
                else:
                    new = or2(group, output_net, closing, f"{base}_valid{number}_n", note + " set")
                for owner_load, pin in loads:
                    move(owner_load, pin, new)
            for label, root, positive in roots:
                loads = list(sim.loads.get(root, []))
                # The state bits are the loop's tightest paths. Where the gate that drives the bit
                # has an input that, held at a constant, holds the bit at 1 (0 for a negated bit),
                # and that input lies at least two gates nearer the registers than the gate's
                # deepest input, the closing term enters there: no gate is added after the bit's
                # critical input.
                owner = sim.driver[root][0]
                if owner in sim.gate_of:
                    inputs = sim.gate_of[owner][2]
                    deepest = max(sim.level.get(net, 0) for net in inputs.values())
                    options = []
                    for held in sim.forcing(owner, 1 if positive else 0):
                        if all(pin in inputs for pin, _ in held):
                            levels = [sim.level.get(inputs[pin], 0) for pin, _ in held]
                            if max(levels) <= deepest - 2:
                                options.append((len(held), max(levels), held))
                    if options:
                        _, _, held = min(options)
                        merged = merged_pair(owner, held, positive)
                        if merged is not None and group.has(merged):
                            # one gate drives both held pins: (p1 | p2) & !closing or (p1 & p2) | closing
                            (pin1, _), (pin2, _) = held
                            note = (f"{label}: inputs {pin1} and {pin2} of {unescaped(owner)} "
                                    f"({sim.cells[owner].split('_ASAP7')[0]}), levels "
                                    f"{sim.level.get(inputs[pin1], 0)} and {sim.level.get(inputs[pin2], 0)} of {deepest}")
                            if merged == "OA21x2":
                                new = gate(group, "OA21x2", {"A1": inputs[pin1], "A2": inputs[pin2], "B": closing_n},
                                           f"{base}_{label}_held", note)
                            else:
                                new = gate(group, "AO21x1", {"A1": inputs[pin1], "A2": inputs[pin2], "B": closing},
                                           f"{base}_{label}_held", note)
                            move(owner, pin1, new)
                            move(owner, pin2, new)
                            continue
                        kinds = collections.Counter("AND2x2" if constant == 0 else "OR2x2" for _, constant in held)
                        if all(group.count(kind) >= number for kind, number in kinds.items()):
                            for pin, constant in held:
                                net = inputs[pin]
                                note = (f"{label}: input {pin} of {unescaped(owner)} ({sim.cells[owner].split('_ASAP7')[0]}) "
                                        f"held at {constant}, level {sim.level.get(net, 0)} of {deepest}")
                                new = (and2(group, net, closing_n, f"{base}_{label}_{pin}", note) if constant == 0
                                       else or2(group, net, closing, f"{base}_{label}_{pin}", note))
                                move(owner, pin, new)
                            continue
                # The state bits are the loop's tightest paths into the macro. Where the bit's
                # write-data gate is an AND of the bit and a clear term, the macro pin is moved to
                # an AO22 (bit & term | closing & term) instead, so that the path from the bit
                # to the macro keeps one gate; the old gate is left without a load.
                if positive:
                    for owner, pin in list(loads):
                        write = write_data_gate(owner, root)
                        if write is None:
                            continue
                        # an AO22 whose detour between the bit's driver and the old gate is short
                        chosen = group.nearest("AO22x1", driver_point(root), centre(block.findInst(owner)), 20.0)
                        if chosen is None:
                            continue
                        term, output, macro_pin = write
                        new = gate(group, "AO22x1", {"A1": root, "A2": term, "B1": closing, "B2": term},
                                   f"{base}_write_{label}",
                                   f"write data of merged {label}, in place of {unescaped(owner)}, detour {chosen[0]:.1f} um",
                                   chosen)
                        move(*macro_pin, new)
                        loads.remove((owner, pin))
                if not loads:
                    continue
                # state' = state || closing, or !state' = !state && !closing
                if positive:
                    new = or2(group, root, closing, f"{base}_merged_{label}", f"merged {label}")
                else:
                    new = and2(group, root, closing_n, f"{base}_merged_{label}_n", f"merged {label}, negated")
                for owner, pin in loads:
                    move(owner, pin, new)

            # aged_count: expired || closing_hit on the pins whose fan-out is only aged_count,
            # skipping buffers and inverters inside the expired nets' own tree
            expired_pos, expired_neg = sim.find(signal["expired"])
            family = set(expired_pos) | set(expired_neg)
            moved = 0
            for positive, nets in ((True, expired_pos), (False, expired_neg)):
                for net in nets:
                    pins = []
                    for owner, pin in sim.loads.get(net, []):
                        if owner == "PORT":
                            continue
                        inst = block.findInst(owner)
                        outputs = [term.getNet().getName() for term in inst.getITerms()
                                   if term.isOutputSignal() and term.getNet() is not None]
                        if outputs and all(output in family for output in outputs):
                            continue
                        reached = set()
                        for output in outputs:
                            reached |= observed(output)
                        if unescaped(owner) in sim.register:
                            reached = {unescaped(owner)}
                        if reached and reached <= aged:
                            pins.append((owner, pin))
                        elif reached & aged:
                            raise LookupError(f"{group.label}: {unescaped(owner)}/{pin} on an expired net reaches "
                                              f"aged_count and other registers")
                    if not pins:
                        continue
                    if positive:
                        term = or2(group, net, closing_hit(), f"{base}_aged", "expired or closing hit")
                    else:
                        term = and2(group, net, ch_n, f"{base}_aged_n", "expired or closing hit, negated")
                    for owner, pin in pins:
                        move(owner, pin, term)
                        moved += 1
            if moved == 0:
                raise LookupError(f"{group.label}: no expired pin found in the aged_count logic")
        except LookupError as error:
            failures.append(str(error))
            continue
        report.append(f"  used {len(group.used)}: " + ", ".join(f"{name.replace('spare_', '')}" for name, _ in group.used))
        plan.extend(f"eco_used {{{name}}}" for name, _ in group.used)

with open(plan_path, "w") as handle:
    handle.write(f"# generated by eco/closing_map.py from {os.path.basename(database)}; do not edit\n")
    handle.write("\n".join(plan) + "\n")
with open(report_path, "w") as handle:
    handle.write("\n".join(report) + "\n")
    for failure in failures:
        handle.write(f"FAIL {failure}\n")
print("\n".join(report[-6:]))
if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
print(f"mapped {len(banks)} banks, plan in {plan_path}")
