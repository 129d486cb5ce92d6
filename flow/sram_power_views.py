#!/usr/bin/env python3
"""Write run-time copies of the SRAM Liberty views without their internal energy.

Power counts each SRAM as the specification's estimate at one access per cycle (macro_mw in the
limits file). The kit's views also carry 1.345 pJ on each clock edge and 0.013 pJ on each input
toggle, which would count the same access a second time, so every internal_power group is dropped.
Timing, capacitance and leakage stay as the kit gives them.
"""
import re
import sys
from pathlib import Path


def strip_internal_power(text):
    out = []
    position = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[position:match.start()])
        position = end + 1
    out.append(text[position:])
    return "".join(out)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: sram_power_views.py OUTPUT_DIR LIB...")
    target = Path(sys.argv[1])
    target.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        text = source.read_text()
        stripped = strip_internal_power(text)
        removed = text.count("internal_power") - stripped.count("internal_power")
        if removed == 0:
            sys.exit(f"{source}: no internal_power group found")
        if stripped.count("{") != stripped.count("}"):
            sys.exit(f"{source}: unbalanced braces after stripping")
        (target / source.name).write_text(stripped)
        print(f"{source.name}: {removed} internal_power groups dropped")


if __name__ == "__main__":
    main()
