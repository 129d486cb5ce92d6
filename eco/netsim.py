"""Random-pattern simulation of a placed or routed database, for finding nets by their function.

Every register, latch, clock gate and macro output and every input port is a free variable with
random values on N patterns (one Python integer a net, one bit a pattern); the combinational cells
are evaluated from their Liberty functions. Two nets with the same value on every pattern are taken
to carry the same function, which the engineering change then proves with signoff's equiv.

Register values are the registers' logical contents, so that a target function can be written
from the RTL: for a cell whose output is QN, the output is the complement of the value.
"""

import glob
import gzip
import os
import random
import re

import odb


def read_functions(folder):
    """Output functions and sequential flags of every cell in the slow-corner Liberty files."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(folder, "*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body))
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_end = pin_start
                while pin_depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        pin_depth += 1
                    elif body[pin_end] == "}":
                        pin_depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, {"sequential": sequential, "outputs": outputs})
    if not cells:
        raise SystemExit(f"no Liberty files in {folder}")
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over the input pins' integers."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONE", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"ONE", "ZERO"}
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {text!r} names {sorted(unknown)}")
    return compile(expression.strip(), text, "eval")


class Netlist:
    def __init__(self, block, functions, patterns=512, seed=1):
        self.block = block
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.value = {}       # net name -> int
        self.driver = {}      # net name -> (instance name, pin name)
        self.loads = {}       # net name -> [(instance name, pin name)]
        self.register = {}    # instance name (no escapes) -> logical value
        self.cells = {}       # instance name -> master name
        self.gate_of = {}     # instance name -> its combinational function
        self.level = {}       # net name -> gates between it and a register, port or macro
        gates = []
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            self.loads[net.getName()] = []
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if bterm.getIoType() == "INPUT":
                self.driver[net.getName()] = ("PORT", bterm.getName())
                self.value[net.getName()] = self.random.getrandbits(patterns)
            else:
                self.loads.setdefault(net.getName(), []).append(("PORT", bterm.getName()))
        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName()
            self.cells[name] = master.getName()
            cell = functions.get(master.getName())
            pins = {}
            outputs = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    outputs.append((pin, net.getName()))
                    self.driver[net.getName()] = (name, pin)
                elif iterm.isInputSignal():
                    pins[pin] = net.getName()
                    self.loads.setdefault(net.getName(), []).append((name, pin))
            if not outputs:
                continue
            if master.isBlock() or cell is None or cell["sequential"]:
                # a source: one random logical value for the instance
                value = self.random.getrandbits(patterns)
                self.register[name.replace("\\", "")] = value
                for pin, net in outputs:
                    self.value[net] = (~value & self.mask) if pin.endswith("N") else value
                continue
            for pin, net in outputs:
                function = cell["outputs"].get(pin)
                if function is None:
                    raise SystemExit(f"{name} ({master.getName()}): output {pin} has no function")
                inputs = [mterm.getName() for mterm in master.getMTerms()
                          if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")]
                gates.append((net, compile_function(function, inputs), pins, inputs, name))
                self.gate_of[name] = gates[-1]
        self._evaluate(gates)

    def _evaluate(self, gates):
        # Kahn's order: a gate runs once every gate that drives one of its inputs has run
        produced_by = {}
        for number, (net, _, _, _, _) in enumerate(gates):
            produced_by.setdefault(net, []).append(number)
        waiting_on = [0] * len(gates)
        users = {}
        for number, (_, _, pins, _, _) in enumerate(gates):
            for source in set(pins.values()):
                if source in produced_by and source not in self.value:
                    waiting_on[number] += 1
                    users.setdefault(source, []).append(number)
        ready = [number for number, count in enumerate(waiting_on) if count == 0]
        done = 0
        while ready:
            number = ready.pop()
            net, code, pins, inputs, name = gates[number]
            scope = {"ONE": self.mask, "ZERO": 0}
            for pin in inputs:
                scope[pin] = 0   # an open input reads 0
            for pin, source in pins.items():
                scope[pin] = self.value.get(source, 0)   # an undriven net reads 0
            self.value[net] = eval(code, {}, scope) & self.mask
            self.level[net] = 1 + max((self.level.get(source, 0) for source in pins.values()), default=0)
            done += 1
            for user in users.pop(net, []):
                waiting_on[user] -= 1
                if waiting_on[user] == 0:
                    ready.append(user)
        if done != len(gates):
            stuck = [gates[number][4] for number, count in enumerate(waiting_on) if count]
            raise SystemExit(f"{len(stuck)} gates in a combinational loop, e.g. {stuck[0]}")

    def evaluate(self, name, forced):
        """The output of a combinational instance with some input pins forced to given values."""
        net, code, pins, inputs, _ = self.gate_of[name]
        scope = {"ONE": self.mask, "ZERO": 0}
        for pin in inputs:
            scope[pin] = 0
        for pin, source in pins.items():
            scope[pin] = self.value.get(source, 0)
        scope.update(forced)
        return eval(code, {}, scope) & self.mask

    def forcing(self, name, value, most=2):
        """Sets of up to `most` input pins of a combinational instance that, held at constants,
        hold the output at value (0 or 1) whatever the other inputs are, as tuples of
        (pin, constant); by exhaustive evaluation. Supersets of a set found are left out."""
        import itertools
        _, code, pins, inputs, _ = self.gate_of[name]
        found = []
        for size in range(1, most + 1):
            for chosen in itertools.combinations(inputs, size):
                if any(set(pin for pin, _ in earlier) <= set(chosen) for earlier in found):
                    continue
                others = [other for other in inputs if other not in chosen]
                for constants in itertools.product((0, 1), repeat=size):
                    held = True
                    for combination in range(1 << len(others)):
                        scope = {"ONE": 1, "ZERO": 0}
                        scope.update(zip(chosen, constants))
                        scope.update({other: (combination >> bit) & 1 for bit, other in enumerate(others)})
                        if (eval(code, {}, scope) & 1) != value:
                            held = False
                            break
                    if held:
                        found.append(tuple(zip(chosen, constants)))
                        break
        return found

    def reg(self, prefix):
        """Logical value of the register whose name is prefix plus a Yosys suffix, or prefix itself."""
        for name in (prefix,):
            if name in self.register:
                return self.register[name]
        matches = [name for name in self.register if name.startswith(prefix + "$")]
        if len(matches) != 1:
            raise SystemExit(f"register {prefix}: {len(matches)} matches")
        return self.register[matches[0]]

    def mux(self, select, one, zero):
        return (select & one) | (~select & zero & self.mask)

    def index(self):
        """Nets by value, for lookups in either polarity."""
        table = {}
        for net, value in self.value.items():
            table.setdefault(value, []).append(net)
        self.by_value = table

    def find(self, value):
        """(positive nets, negative nets) that carry value."""
        return (sorted(self.by_value.get(value, [])),
                sorted(self.by_value.get(~value & self.mask, [])))
