"""Checks a metal-only change's use of spare cells against the database it started from.

    openroad -python -exit check_mapping.py START.odb CHANGED.odb

Passes when
  - every net that the start lacks is driven by a spare cell's output,
  - no cell other than a spare drives a different net than it did,
  - a pin of a cell other than a spare is either on the net it had or on a net that a spare drives,
  - every spare whose output is connected (a used spare) has each input off its group's tie net
    and on a net with a driver, and its output has a load,
  - every other spare has all its inputs on its tie net and its output open,
and fails, naming each item, otherwise. It compares connections only; the placement, the cells
and the layers are signoff's frozen check.
"""

import re
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: check_mapping.py START.odb CHANGED.odb")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"FAIL {path} holds no design")
    return db, block


def connections(block):
    pins = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if not (iterm.isInputSignal() or iterm.isOutputSignal()):
                continue
            net = iterm.getNet()
            pins[(inst.getName(), iterm.getMTerm().getName())] = (
                net.getName() if net is not None else None, iterm.isOutputSignal())
    return pins


def drivers(block):
    table = {}
    for net in block.getNets():
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                table[net.getName()] = iterm.getInst().getName()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                table[net.getName()] = "port " + bterm.getName()
    return table


start_db, start = load(sys.argv[1])
changed_db, changed = load(sys.argv[2])
before = connections(start)
after = connections(changed)
driven_by = drivers(changed)
start_nets = {net.getName() for net in start.getNets()}
spare = re.compile(r"^spare_.*_[0-9]+$")
tie_of = {}
for inst in changed.getInsts():
    match = re.match(r"^(spare_.*_[0-9]+)_[0-9]+$", inst.getName())
    if match:
        tie_of[inst.getName()] = match.group(1) + "_lo"

failures = []
checked = 0
if set(before) != set(after):
    failures.append(f"the pins differ: {len(set(before) ^ set(after))} pins are in one database only")

for net in changed.getNets():
    name = net.getName()
    if name in start_nets:
        continue
    owner = driven_by.get(name)
    if owner is None or owner not in tie_of:
        failures.append(f"new net {name} is driven by {owner or 'nothing'}, not by a spare cell")

used = set()
for (inst, pin), (net, output) in after.items():
    if inst in tie_of and output and net is not None:
        used.add(inst)

for (inst, pin), (net, output) in sorted(after.items()):
    old = before.get((inst, pin), (None, output))[0]
    checked += 1
    if inst in tie_of:
        tie = tie_of[inst]
        if inst in used:
            if output:
                loads = [term for term in changed.findNet(net).getITerms() if term.isInputSignal()]
                loads += [term for term in changed.findNet(net).getBTerms() if term.getIoType() == "OUTPUT"]
                if not loads:
                    failures.append(f"used spare {inst}: output {pin} on {net} has no load")
            elif net is None:
                failures.append(f"used spare {inst}: input {pin} is open")
            elif net == tie:
                failures.append(f"used spare {inst}: input {pin} is still tied ({net})")
            elif net not in driven_by:
                failures.append(f"used spare {inst}: input {pin} on {net}, which nothing drives")
        else:
            if output and net is not None:
                failures.append(f"unused spare {inst}: output {pin} on {net}")
            if not output and net != tie:
                failures.append(f"unused spare {inst}: input {pin} on {net}, not its tie {tie}")
        continue
    if net == old:
        continue
    if output:
        failures.append(f"{inst}/{pin}: a cell other than a spare drives {net} instead of {old}")
    elif driven_by.get(net) not in used:
        failures.append(f"{inst}/{pin}: moved from {old} to {net}, which no used spare drives")

for line in failures[:50]:
    print(f"FAIL {line}")
if len(failures) > 50:
    print(f"FAIL ... and {len(failures) - 50} more")
print(f"{len(used)} spare cells used, {checked} pins compared, {len(failures)} faults")
if not checked:
    print("FAIL no pins compared")
    sys.exit(1)
sys.exit(1 if failures else 0)
