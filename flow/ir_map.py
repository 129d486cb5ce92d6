#!/usr/bin/env python3
"""IR drop map of the block from signoff's per-pin voltages.

usage: ir_map.py IR_DIR SUPPLY_VOLTS OUTPUT_DIR

IR_DIR holds signoff's VDD.voltage.csv and VSS.voltage.csv (instance, terminal, layer, x, y,
voltage). Writes ir_map.png (VDD drop above, VSS rise below, 2 um tiles, worst pin in each tile,
white at no drop and dark red at the worst tile of either net), ir_map.csv (the tiles),
ir_worst.csv (the twenty worst pins of each net) and ir_map.txt, which says what the figures
rest on.
"""
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

TILE_UM = 2.0
SCALE = 3


def read_pins(path, supply, ground):
    if not path.exists():
        sys.exit(f"{path}: missing")
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = [field.strip().lower() for field in next(reader)]
        try:
            x_column = header.index("x location")
            y_column = header.index("y location")
            volt_column = header.index("voltage")
        except ValueError:
            sys.exit(f"{path}: unexpected header {header}")
        for line in reader:
            if not line:
                continue
            volts = float(line[volt_column])
            drop = supply - volts if not ground else volts
            rows.append((line[0], float(line[x_column]), float(line[y_column]), drop))
    if not rows:
        sys.exit(f"{path}: no pins")
    return rows


def tile_map(rows, width, height):
    grid = numpy.zeros((int(height / TILE_UM) + 1, int(width / TILE_UM) + 1))
    for _, x, y, drop in rows:
        row = int(y / TILE_UM)
        column = int(x / TILE_UM)
        grid[row, column] = max(grid[row, column], drop)
    return grid


def colour(grid, worst):
    share = numpy.clip(grid / worst, 0.0, 1.0)
    red = 255 - 80 * share
    green = 255 * (1.0 - share)
    blue = 255 * (1.0 - share)
    image = numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)
    return image[::-1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    supply = float(sys.argv[2])
    output = Path(sys.argv[3])
    output.mkdir(parents=True, exist_ok=True)

    nets = {"VDD": read_pins(folder / "VDD.voltage.csv", supply, False),
            "VSS": read_pins(folder / "VSS.voltage.csv", supply, True)}
    width = max(x for rows in nets.values() for _, x, _, _ in rows) + TILE_UM
    height = max(y for rows in nets.values() for _, _, y, _ in rows) + TILE_UM
    grids = {net: tile_map(rows, width, height) for net, rows in nets.items()}
    worst = max(grid.max() for grid in grids.values())
    if worst <= 0.0:
        sys.exit("no drop found on either net")

    gap = numpy.full((2, grids["VDD"].shape[1], 3), 0, dtype=numpy.uint8)
    image = numpy.concatenate([colour(grids["VDD"], worst), gap, colour(grids["VSS"], worst)])
    image = image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(output / "ir_map.png", image)

    (output / "ir_map.txt").write_text(
        "Static IR drop of the block, from signoff's per-pin voltages in " + str(folder) + ".\n"
        "ir_map.png: VDD drop above, VSS rise below, " + f"{TILE_UM:g}" + " um tiles, the worst pin in each tile,\n"
        "white at no drop and dark red at " + f"{worst * 1000:.3f}" + " mV, the worst tile of either net.\n"
        "ir_map.csv: the tiles. ir_worst.csv: the twenty worst pins of each net.\n"
        "These figures are an estimate: the SRAM macros' share of the power comes from the\n"
        "project's SRAM power views, which are derived in the design specification, not from\n"
        "characterised memories, and every drop here rests on that share.\n")

    with open(output / "ir_map.csv", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["net", "x_um", "y_um", "worst_drop_mv"])
        for net, grid in grids.items():
            for row, column in zip(*numpy.nonzero(grid)):
                writer.writerow([net, f"{column * TILE_UM:.1f}", f"{row * TILE_UM:.1f}", f"{grid[row, column] * 1000:.3f}"])

    with open(output / "ir_worst.csv", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["net", "instance", "x_um", "y_um", "drop_mv", "drop_pct"])
        for net, rows in nets.items():
            for name, x, y, drop in sorted(rows, key=lambda item: -item[3])[:20]:
                writer.writerow([net, name, f"{x:.2f}", f"{y:.2f}", f"{drop * 1000:.3f}", f"{drop / supply * 100:.3f}"])

    for net, grid in grids.items():
        print(f"{net}: worst {grid.max() * 1000:.2f} mV ({grid.max() / supply * 100:.2f}% of {supply} V)")
    print(f"map {output / 'ir_map.png'}: VDD above, VSS below, {TILE_UM} um tiles, dark red at {worst * 1000:.2f} mV")


if __name__ == "__main__":
    main()
