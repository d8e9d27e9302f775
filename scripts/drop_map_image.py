#!/usr/bin/env python3
# ==============================================================
#  drop_map_image.py  PNG heat map of the static supply drop
# ==============================================================

# Run as: python3 scripts/drop_map_image.py VDD_CSV VSS_CSV IMAGE
#         [--database ODB] [--limits TOML] [--run NAME]
# The CSV files are the node voltages of the sign-off's drop analysis
# (ir/VDD.voltage.csv, ir/VSS.voltage.csv). A database adds the die and the
# macro outlines, read in OpenROAD's own Python as in clock_tree_image.py.

import argparse
import csv
import json
import os
import subprocess
import sys
import tempfile
import tomllib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# ASAP7 nominal supply, as the sign-off's drop analysis sets it
VOLTS = 0.7


def fail(message):
    print(f"DROP MAP FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------
#  Node voltages
# --------------------------------------------------------------

def read_nodes(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    instances, terminals, layers, xs, ys, volts = [], set(), set(), [], [], []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            fail(f"{path} line 1 is not the header {','.join(HEADER)}")
        for row in rows:
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                if not all(np.isfinite((x, y, voltage))):
                    raise ValueError("not a finite number")
            except ValueError as error:
                fail(f"{path} line {rows.line_num} not parsed ({error}): {','.join(row)[:100]}")
            instances.append(row[0].replace("\\", ""))
            terminals.add(row[1])
            layers.add(row[2])
            xs.append(x)
            ys.append(y)
            volts.append(voltage)
    if not volts:
        fail(f"{path} holds no nodes")
    if len(terminals) != 1:
        fail(f"{path} holds nodes of {len(terminals)} nets ({', '.join(sorted(terminals))})")
    return {"net": terminals.pop(), "layers": sorted(layers, key=lambda name: (len(name), name)),
            "instance": np.array(instances), "x": np.array(xs), "y": np.array(ys), "volts": np.array(volts)}


def drop_of(rail, path, supply, ground):
    volts = rail["volts"]
    if ground:
        if volts.min() < -1e-6:
            fail(f"{path} has a node at {volts.min():.6f} V, below ground")
        return volts
    if volts.max() > supply + 1e-6:
        fail(f"{path} has a node at {volts.max():.6f} V, above the {supply} V supply")
    return supply - volts


# --------------------------------------------------------------
#  Die and macros, inside OpenROAD
# --------------------------------------------------------------

def dump(database_path, output_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    if database.getChip() is None:
        fail(f"{database_path} holds no design")
    block = database.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() * scale, shape.yMin() * scale, shape.xMax() * scale, shape.yMax() * scale]

    outline = {"die": box(block.getDieArea()),
               "macros": {inst.getName().replace("\\", ""): box(inst.getBBox())
                          for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}}
    with open(output_path, "w") as output:
        json.dump(outline, output)


def read_outline(database):
    if not os.path.isfile(database):
        fail(f"{database} not found")
    with tempfile.TemporaryDirectory() as work:
        outline_path = os.path.join(work, "outline.json")
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "4",
                   os.path.abspath(__file__), "--dump", os.path.abspath(database), outline_path]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=900, cwd=work)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad did not run ({error})")
        for line in result.stdout.splitlines():
            if line.startswith("DROP MAP FAIL"):
                print(line)
                sys.exit(1)
        if result.returncode != 0 or not os.path.isfile(outline_path):
            print(result.stdout[-2000:] + result.stderr[-2000:])
            fail(f"openroad stopped without writing the outline (exit {result.returncode})")
        with open(outline_path) as source:
            return json.load(source)


# --------------------------------------------------------------
#  Picture
# --------------------------------------------------------------

def worst_per_bin(x, y, percent, die, size):
    columns = int(np.ceil((die[2] - die[0]) / size))
    rows = int(np.ceil((die[3] - die[1]) / size))
    column = np.clip(((x - die[0]) / size).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) / size).astype(int), 0, rows - 1)
    flat = np.full(columns * rows, -1.0)
    np.maximum.at(flat, row * columns + column, percent)
    return np.where(flat < 0, np.nan, flat).reshape(rows, columns)


def draw(panels, image, title, die, macros, limit, size):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.colors import PowerNorm
    from matplotlib.lines import Line2D
    from matplotlib.patches import Patch, Rectangle

    top = max(panel["percent"].max() for panel in panels)
    norm = PowerNorm(gamma=0.45, vmin=0.0, vmax=top)
    colours = plt.get_cmap("inferno_r").copy()
    colours.set_bad("white")
    figure, axes = plt.subplots(1, 2, figsize=(13.5, 6.4), sharey=True, layout="constrained")
    for axis, panel in zip(axes, panels):
        axis.set_facecolor("white")
        on_macro = np.isin(panel["instance"], list(macros))
        cells = ~on_macro
        worst = worst_per_bin(panel["x"][cells], panel["y"][cells], panel["percent"][cells], die, size)
        heat = axis.imshow(worst, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap=colours,
                           norm=norm, interpolation="nearest")

        # Macro outlines, each with its supply node as a ringed dot
        for name, (x0, y0, x1, y1) in macros.items():
            axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="#3070b0", linewidth=0.8))
        if on_macro.any():
            axis.scatter(panel["x"][on_macro], panel["y"][on_macro], c=panel["percent"][on_macro], cmap=colours,
                         norm=norm, s=36, edgecolors="#3070b0", linewidths=1.0, zorder=5)

        # Worst node
        index = int(panel["percent"].argmax())
        x, y = panel["x"][index], panel["y"][index]
        axis.plot(x, y, marker="*", markersize=15, color="#00c0ff", markeredgecolor="black", zorder=6)
        text = (f"worst {panel['percent'][index]:.2f}% ({panel['drop'][index] * 1e3:.1f} mV)\n"
                f"{panel['instance'][index]}\nat ({x:.1f}, {y:.1f}) um")
        right = x > (die[0] + die[2]) / 2
        axis.annotate(text, (x, y), xytext=(-12 if right else 12, 18), textcoords="offset points",
                      ha="right" if right else "left", fontsize=8, zorder=7,
                      bbox={"boxstyle": "round,pad=0.3", "facecolor": "white", "edgecolor": "black", "alpha": 0.9},
                      arrowprops={"arrowstyle": "-", "color": "black", "linewidth": 0.8})

        axis.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False,
                                 edgecolor="black", linewidth=1.0))
        axis.set_xlim(die[0], die[2])
        axis.set_ylim(die[1], die[3])
        axis.set_aspect("equal")
        axis.tick_params(labelsize=8)
        axis.set_xlabel("x (um)", fontsize=9)
        layers = ", ".join(panel["layers"])
        heading = f"{panel['net']}: {len(panel['x']):,} nodes on {layers}, worst of each {size:g} um bin"
        if on_macro.any() and cells.any():
            index = int(np.flatnonzero(cells)[panel["percent"][cells].argmax()])
            heading += (f"\nworst standard-cell node {panel['percent'][index]:.2f}% ({panel['drop'][index] * 1e3:.1f} mV)"
                        f" at ({panel['x'][index]:.1f}, {panel['y'][index]:.1f}) um")
        axis.set_title(heading, fontsize=9)
    axes[0].set_ylabel("y (um)", fontsize=9)
    bar = figure.colorbar(heat, ax=axes, shrink=0.85, pad=0.01)
    bar.set_label(f"drop (% of {VOLTS:g} V)", fontsize=9)
    bar.ax.tick_params(labelsize=8)
    ticks = [tick for tick in (0, 0.25, 0.5, 1, 2, 4, 8, 12, 16, 24) if tick <= top]
    if limit is not None and limit <= top:
        bar.ax.axhline(limit, color="#00c0ff", linewidth=2.0)
        ticks = sorted(set(ticks) | {limit})
    bar.set_ticks(ticks, labels=[f"{tick:g}" + (" (limit)" if tick == limit else "") for tick in ticks])
    figure.suptitle(title, fontsize=10)
    figure.legend(handles=[
        Line2D([], [], marker="o", markersize=6, color="#f0a030", markeredgecolor="#3070b0", linestyle="none",
               label="supply node of a macro, in the colour of its drop"),
        Patch(fill=False, edgecolor="#3070b0", label="macro outline"),
        Line2D([], [], marker="*", markersize=11, color="#00c0ff", markeredgecolor="black", linestyle="none",
               label="worst node of the net"),
    ], loc="outside lower center", ncols=3, fontsize=8, frameon=False)

    figure.savefig(image, dpi=100, metadata={"Title": title, "Software": "scripts/drop_map_image.py"})
    plt.close(figure)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(description="heat map of the static drop of both supply nets")
    parser.add_argument("power", help="node voltages of the supply net (VDD.voltage.csv)")
    parser.add_argument("ground", help="node voltages of the ground net (VSS.voltage.csv)")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--database", help="database (.odb) for the die and the macro outlines")
    parser.add_argument("--limits", help="limits file whose [limits] ir_drop_pct is marked on the scale")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size (um)")
    parser.add_argument("--note", default="", help="remark added to the title, such as an estimate's basis")
    arguments = parser.parse_args()

    panels = []
    for path, ground in ((arguments.power, False), (arguments.ground, True)):
        rail = read_nodes(path)
        rail["drop"] = drop_of(rail, path, VOLTS, ground)
        rail["percent"] = 100.0 * rail["drop"] / VOLTS
        panels.append(rail)

    limit = None
    if arguments.limits:
        if not os.path.isfile(arguments.limits):
            fail(f"{arguments.limits} not found")
        with open(arguments.limits, "rb") as source:
            limit = tomllib.load(source).get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit, (int, float)):
            fail(f"{arguments.limits} has no [limits] ir_drop_pct")

    if arguments.database:
        outline = read_outline(arguments.database)
        die, macros = outline["die"], outline["macros"]
    else:
        die = [0.0, 0.0, max(panel["x"].max() for panel in panels), max(panel["y"].max() for panel in panels)]
        macros = {}

    run = f", run {arguments.run.upper()}" if arguments.run else ""
    title = f"l2c_slice static supply drop{run}, in % of {VOLTS:g} V ({os.path.basename(arguments.power)}, " \
            f"{os.path.basename(arguments.ground)})"
    if arguments.note:
        title += f"\n{arguments.note}"
    draw(panels, arguments.image, title, die, macros, limit, arguments.bin)

    summary = []
    for panel in panels:
        index = int(panel["percent"].argmax())
        summary.append(f"{panel['net']} worst {panel['percent'][index]:.2f}% ({panel['drop'][index] * 1e3:.2f} mV) "
                       f"at ({panel['x'][index]:.3f}, {panel['y'][index]:.3f}) {panel['instance'][index]}")
    print(f"drop_map_image: {arguments.image}, " + "; ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
