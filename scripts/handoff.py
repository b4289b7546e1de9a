#!/usr/bin/env python3
"""Check the merged layout of the hand-off views and write their manifest."""

import argparse
import hashlib
import os
import subprocess
import sys

import klayout.db

CONTENTS = [
    ("sos_top.gds", "layout of the block with the four partitions and the SRAMs merged in"),
    ("sos_top.lef", "abstract of the block, TopMetal1 supply straps as pins, TopMetal2 free"),
    ("sos_top_slow.lib", "timing model of the block, slow corner (1.08 V, 125 C)"),
    ("sos_top_typ.lib", "timing model of the block, typical corner (1.20 V, 25 C)"),
    ("sos_top_fast.lib", "timing model of the block, fast corner (1.32 V, -40 C)"),
    ("sos_top.v", "final netlist of the block, with sos_part as a module of its own"),
    ("sos_part.v", "final netlist of the partition, used four times"),
    ("sos_top_slow.spef", "sign-off parasitics of the block's own nets, slow corner"),
    ("sos_top_typ.spef", "sign-off parasitics of the block's own nets, typical corner"),
    ("sos_top_fast.spef", "sign-off parasitics of the block's own nets, fast corner"),
    ("sos_part_slow.spef", "sign-off parasitics of the partition, slow corner"),
    ("sos_part_typ.spef", "sign-off parasitics of the partition, typical corner"),
    ("sos_part_fast.spef", "sign-off parasitics of the partition, fast corner"),
    ("sos_top_func.sdc", "constraints of the functional mode"),
    ("sos_top_shift.sdc", "constraints of the scan shift mode"),
    ("sos_top_func.resolved.sdc", "constraints of the functional mode, port budgets on the layout's reference pins"),
    ("sos_top_shift.resolved.sdc", "constraints of the scan shift mode, port budgets on the layout's reference pins"),
    ("sos_part.lef", "abstract of the partition, TopMetal1 open apart from its supply pins"),
    ("sos_part_slow.lib", "timing model of the partition, slow corner"),
    ("sos_part_typ.lib", "timing model of the partition, typical corner"),
    ("sos_part_fast.lib", "timing model of the partition, fast corner"),
    ("memory_map.rst", "banked memory map, the section on memories of the design plan"),
    ("sos_top_spares.csv", "spare cells of the block's own rows: kind, cluster, place, input nets"),
    ("sos_part_spares.csv", "spare cells of the partition: kind, cluster, place, input nets"),
]

# GDS layer numbers of the kit
TOP_VIA2 = 133
TOP_METAL2 = 134


def shape_counts(cell, layout):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def check_layout(path, top, partition, partition_gds, sram):
    layout = klayout.db.Layout()
    layout.read(path)
    problems = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"top cells are {tops}, not [{top}]")
        return problems
    top_cell = layout.cell(top)

    # partitions and SRAMs placed and filled in
    for name, count in ((partition, 4), (sram, 18)):
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"{name} is missing")
            continue
        placed = placements(layout, top_cell).get(cell.cell_index(), 0)
        if placed != count:
            problems.append(f"{name} is placed {placed} times, not {count}")
        if cell.bbox().empty():
            problems.append(f"{name} is empty")

    # masters that the merge left without layout
    for parent in (top_cell, layout.cell(partition)):
        if parent is None:
            continue
        for index in parent.each_child_cell():
            child = layout.cell(index)
            if child.is_empty():
                problems.append(f"{child.name}, placed in {parent.name}, is empty")

    # TopMetal2 belongs to the chip
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in (TOP_VIA2, TOP_METAL2):
            shapes = top_cell.begin_shapes_rec(index)
            if not shapes.at_end():
                problems.append(f"shapes on layer {info.layer}/{info.datatype}")

    # the partition inside is the one whose views are handed off
    views = klayout.db.Layout()
    views.read(partition_gds)
    view = views.cell(partition)
    merged = layout.cell(partition)
    if view is None:
        problems.append(f"{partition_gds} holds no {partition}")
    elif merged is not None:
        if shape_counts(merged, layout) != shape_counts(view, views):
            problems.append(f"{partition} differs from {partition_gds} in its shapes")
        if merged.child_instances() != view.child_instances():
            problems.append(f"{partition} differs from {partition_gds} in its {merged.child_instances()} instances")
        if merged.bbox() != view.bbox():
            problems.append(f"{partition} differs from {partition_gds} in its outline")
    return problems


def placements(layout, top_cell):
    counts = {top_cell.cell_index(): 1}
    for parent in layout.each_cell_top_down():
        for instance in layout.cell(parent).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts.get(parent, 0) * instance.cell_inst.size()
    return counts


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def revision():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (", with changes not committed" if dirty else "")


def main():
    parser = argparse.ArgumentParser(prog="handoff")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--sram", required=True)
    options = parser.parse_args()

    problems = []
    for name, _ in CONTENTS:
        if not os.path.isfile(os.path.join(options.folder, name)):
            problems.append(f"{name} is missing")
    if not problems:
        for problem in check_layout(os.path.join(options.folder, "sos_top.gds"), "sos_top", "sos_part",
                                    options.partition_gds, options.sram):
            problems.append(f"sos_top.gds: {problem}")
    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        print("handoff: FAIL")
        return 1

    lines = [f"Hand-off views of sos_top, built from revision {revision()}. The parasitics are the",
             "sign-off extraction of the final layouts, and the timing models are written on them.", ""]
    width = max(len(name) for name, _ in CONTENTS)
    for name, text in CONTENTS:
        path = os.path.join(options.folder, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>10}  {digest(path)}  {text}")
    with open(os.path.join(options.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff: PASS ({len(CONTENTS)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
