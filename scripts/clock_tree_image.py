#!/usr/bin/env python3
# ==============================================================
#  clock_tree_image.py  PNG picture of the clk tree by level
# ==============================================================

# Run as: python3 scripts/clock_tree_image.py DATABASE IMAGE [--run NAME]
# The database is read in OpenROAD's own Python, which has no matplotlib, so
# the script runs itself there to write the tree to a JSON file and draws it
# afterwards.

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

CLOCK = "clk"

# Tree levels from the port down, as flow/cts.tcl and flow/post_cts.tcl
# name their buffers. The clock gates are told apart by their master.
LEVELS = [
    ("trunk", "trunk buffers", re.compile(r"clk_trunk_\d+_buf$"), "#d62728"),
    ("tap", "tap buffer", re.compile(r"clk_tap_buf$"), "#7b0c0c"),
    ("top", "top buffers", re.compile(r"clk_top_\d+_buf$"), "#ff7f0e"),
    ("upper", "upper buffers", re.compile(r"clk_upper_\d+_buf$"), "#bcbd22"),
    ("middle", "middle buffers", re.compile(r"clk_middle_\d+_buf$"), "#2ca02c"),
    ("leaf", "leaf buffers", re.compile(r"clk_leaf_\d+_buf$"), "#1f77b4"),
    ("gate", "clock-gate copies", None, "#9467bd"),
    ("macro", "macro taps and pin buffers", re.compile(r"clk_macro_\w+_buf$|clock_macro_delay"), "#8c564b"),
    ("other", "other tree cells", None, "#000000"),
]
REGISTER_COLOUR = {"leaf": "#0b3a66", "gate": "#4a2370", "other": "#000000"}
TREE_MASTER = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")


def fail(message):
    print(f"CLOCK TREE IMAGE FAIL: {message}")
    sys.exit(1)


def level_of(instance):
    if instance.getMaster().getName().startswith("ICG"):
        return "gate"
    for level, _, pattern, _ in LEVELS:
        if pattern is not None and pattern.match(instance.getName()):
            return level
    return "other"


# --------------------------------------------------------------
#  Tree from the database, inside OpenROAD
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

    def centre(shape):
        return [(shape.xMin() + shape.xMax()) * scale / 2, (shape.yMin() + shape.yMax()) * scale / 2]

    root = block.findNet(CLOCK)
    if root is None:
        fail(f"no net {CLOCK} in {database_path}")

    # Port position
    port = None
    for bterm in root.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                port = centre(shape)

    # Walk the tree net by net from the port
    tree = {
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "macros": [box(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"],
        "port": port,
        "nets": [],
        "cells": [],
        "registers": [],
        "macro_pins": [],
        "routed": 0,
    }
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    queue = [(root, "trunk", port)]
    seen = {root.getName()}
    while queue:
        net, level, source = queue.pop(0)
        loads = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                source = centre(iterm.getBBox())
                continue
            inst = iterm.getInst()
            where = centre(iterm.getBBox())
            loads.append(where)
            if inst.getMaster().getType() == "BLOCK":
                tree["macro_pins"].append(where)
                continue
            if not TREE_MASTER.match(inst.getMaster().getName()):
                tree["registers"].append(where + [level if level in ("leaf", "gate") else "other"])
                continue
            child = level_of(inst)
            tree["cells"].append(centre(inst.getBBox()) + [child])
            for output in inst.getITerms():
                driven = output.getNet()
                if output.isOutputSignal() and driven is not None and driven.getName() not in seen:
                    seen.add(driven.getName())
                    queue.append((driven, child, None))

        segments = []
        wire = net.getWire()
        if wire is not None:
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        continue
                    x0, y0, x1, y1 = box(shape)
                    if x1 - x0 >= y1 - y0:
                        segments.append([x0, (y0 + y1) / 2, x1, (y0 + y1) / 2])
                    else:
                        segments.append([(x0 + x1) / 2, y0, (x0 + x1) / 2, y1])
        tree["routed"] += 1 if segments else 0
        tree["nets"].append({"name": net.getName(), "level": level, "source": source,
                             "loads": loads, "segments": segments})

    if not tree["registers"]:
        fail(f"net {CLOCK} reaches no registers in {database_path}")
    with open(output_path, "w") as output:
        json.dump(tree, output)


# --------------------------------------------------------------
#  Picture
# --------------------------------------------------------------

# A palette of 128 colours keeps the picture small enough to commit.
def save(figure, image, title):
    import io

    import matplotlib.pyplot as plt
    from PIL import Image, PngImagePlugin

    buffer = io.BytesIO()
    figure.savefig(buffer, format="png", dpi=110, bbox_inches="tight")
    plt.close(figure)
    buffer.seek(0)
    picture = Image.open(buffer).convert("RGB")
    text = PngImagePlugin.PngInfo()
    text.add_text("Title", title)
    text.add_text("Software", "scripts/clock_tree_image.py")
    picture.quantize(colors=128, dither=Image.Dither.NONE).save(image, optimize=True, pnginfo=text)


def draw(tree, image, title, star):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.collections import LineCollection
    from matplotlib.lines import Line2D
    from matplotlib.patches import Patch, Rectangle

    colour = {level: value for level, _, _, value in LEVELS}
    label = {level: text for level, text, _, _ in LEVELS}
    order = [level for level, _, _, _ in LEVELS]

    x0, y0, x1, y1 = tree["die"]
    figure, axis = plt.subplots(figsize=(11.5, 7.6))
    axis.set_xlim(x0, x1)
    axis.set_ylim(y0, y1)
    axis.set_aspect("equal")
    axis.tick_params(labelsize=8)
    axis.set_xlabel("x (um)", fontsize=9)
    axis.set_ylabel("y (um)", fontsize=9)

    # Die, core and macros
    axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="white", edgecolor="black", linewidth=1.0))
    cx0, cy0, cx1, cy1 = tree["core"]
    axis.add_patch(Rectangle((cx0, cy0), cx1 - cx0, cy1 - cy0, facecolor="#f4f4f4", edgecolor="#969696", linewidth=0.5))
    for mx0, my0, mx1, my1 in tree["macros"]:
        axis.add_patch(Rectangle((mx0, my0), mx1 - mx0, my1 - my0, facecolor="#d0d0d0", edgecolor="#808080", linewidth=0.6))

    # Nets, leaves first so that the trunk lies on top
    for depth, level in enumerate(reversed(order)):
        lines = []
        for net in tree["nets"]:
            if net["level"] != level:
                continue
            if net["segments"] and not star:
                lines.extend([(s[0], s[1]), (s[2], s[3])] for s in net["segments"])
            elif net["source"] is not None:
                lines.extend([tuple(net["source"]), tuple(load)] for load in net["loads"])
        if lines:
            width = {"trunk": 1.8, "tap": 1.6, "top": 1.4, "upper": 1.1, "middle": 0.8}.get(level, 0.35)
            axis.add_collection(LineCollection(lines, colors=colour[level], linewidths=width, zorder=3 + depth))

    # Registers, by the level that clocks them, over the leaf wires and under the rest
    for level in ("leaf", "gate", "other"):
        points = [register for register in tree["registers"] if register[2] == level]
        if points:
            axis.scatter([p[0] for p in points], [p[1] for p in points], s=1.0, color=REGISTER_COLOUR[level],
                         linewidths=0, zorder=3.5 + order[::-1].index("leaf"))

    # Tree cells
    cells_of = {level: 0 for level in order}
    for level in reversed(order):
        points = [cell for cell in tree["cells"] if cell[2] == level]
        cells_of[level] = len(points)
        if points:
            size = {"trunk": 40, "tap": 40, "top": 26, "upper": 18, "middle": 10}.get(level, 4)
            axis.scatter([p[0] for p in points], [p[1] for p in points], s=size, color=colour[level],
                         edgecolors="black" if size > 4 else "none", linewidths=0.4, zorder=20)
    if tree["port"] is not None:
        axis.plot(*tree["port"], marker="s", markersize=6, color=colour["trunk"], markeredgecolor="black", zorder=21)
    if tree["macro_pins"]:
        axis.scatter([p[0] for p in tree["macro_pins"]], [p[1] for p in tree["macro_pins"]], s=14, marker="x",
                     color=colour["macro"], linewidths=1.0, zorder=21)

    # Legend
    handles = [Line2D([], [], color=colour["trunk"], marker="s", markeredgecolor="black", linestyle="none",
                      label=f"{CLOCK} port")]
    for level in order:
        if cells_of[level]:
            handles.append(Line2D([], [], color=colour[level], marker="o", linewidth=1.5, markersize=5,
                                  label=f"{label[level]}: {cells_of[level]:,}"))
    registers = {level: sum(1 for r in tree["registers"] if r[2] == level) for level in ("leaf", "gate", "other")}
    for level, text in (("leaf", "on leaf buffers"), ("gate", "on clock-gate copies"), ("other", "elsewhere")):
        if registers[level]:
            handles.append(Line2D([], [], color=REGISTER_COLOUR[level], marker=".", markersize=3, linestyle="none",
                                  label=f"registers {text}: {registers[level]:,}"))
    if tree["macro_pins"]:
        handles.append(Line2D([], [], color=colour["macro"], marker="x", linestyle="none",
                              label=f"macro clock pins: {len(tree['macro_pins'])}"))
    handles.append(Patch(facecolor="#d0d0d0", edgecolor="#808080", label=f"macros: {len(tree['macros'])}"))
    axis.legend(handles=handles, loc="upper left", bbox_to_anchor=(1.01, 1.0), fontsize=8, frameon=False,
                title="level and count", title_fontsize=8, alignment="left")

    nets = len(tree["nets"])
    if star or not tree["routed"]:
        shown = "driver-to-load lines"
    elif tree["routed"] == nets:
        shown = "routed wires"
    else:
        shown = f"routed wires ({tree['routed']:,} nets) and driver-to-load lines"
    axis.set_title(f"{title}\n{nets:,} nets of {CLOCK}, drawn as {shown}", fontsize=10)
    save(figure, image, title)
    return cells_of, registers


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(description=f"picture of the {CLOCK} tree of a database")
    parser.add_argument("database", help="placed or routed database (.odb)")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("--star", action="store_true", help="draw driver-to-load lines even where nets are routed")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        fail(f"{arguments.database} not found")
    if os.path.getsize(arguments.database) == 0:
        fail(f"{arguments.database} is empty")

    with tempfile.TemporaryDirectory() as work:
        tree_path = os.path.join(work, "tree.json")
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "4",
                   os.path.abspath(__file__), "--dump", os.path.abspath(arguments.database), tree_path]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=900, cwd=work)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad did not run ({error})")
        for line in result.stdout.splitlines():
            if line.startswith("CLOCK TREE IMAGE FAIL"):
                print(line)
                return 1
        if result.returncode != 0 or not os.path.isfile(tree_path):
            print(result.stdout[-2000:] + result.stderr[-2000:])
            fail(f"openroad stopped without writing the tree (exit {result.returncode})")
        with open(tree_path) as source:
            tree = json.load(source)

    name = os.path.basename(arguments.database)
    title = f"l2c_slice {CLOCK} tree, run {arguments.run.upper()} ({name})" if arguments.run else f"l2c_slice {CLOCK} tree ({name})"
    cells, registers = draw(tree, arguments.image, title, arguments.star)
    counts = ", ".join(f"{level} {count}" for level, count in cells.items() if count)
    print(f"clock_tree_image: {arguments.image}, {len(tree['nets'])} nets ({tree['routed']} routed), {counts}, "
          f"{sum(registers.values())} registers, {len(tree['macro_pins'])} macro pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
