#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = {
    "logic", "restructured", "design", "timing", "port", "clock", "hold",
    "antenna", "tie", "filler", "decap", "spare", "sram", "partition",
}
FLOP = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w*)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp\w*$")

GROUPS = [
    ("clock", "clock tree (buffers, inverters, clock gates)"),
    ("flops", "flops"),
    ("sram", "SRAMs"),
    ("partition", "partitions"),
    ("combinational", "combinational logic"),
    ("design", "repair buffers: slew, load, fanout"),
    ("timing", "repair buffers: timing"),
    ("port", "port buffers"),
    ("hold", "hold cells"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("spare", "spare cells"),
    ("decap", "decap cells"),
    ("filler", "fillers"),
]
KIND_LABELS = [
    ("logic", "synthesized logic, flops and clock gates"),
    ("restructured", "gates remapped by timing repair"),
    ("design", "repair buffers: slew, capacitance, fanout, wire length"),
    ("timing", "repair buffers: timing"),
    ("port", "port buffers"),
    ("clock", "clock tree"),
    ("hold", "hold cells"),
    ("antenna", "antenna diodes"),
    ("tie", "tie cells"),
    ("spare", "spare cells"),
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class AccountError(Exception):
    pass


def group_of(kind, master):
    if kind == "logic":
        if CLOCK_GATE.match(master):
            return "clock"
        if FLOP.match(master):
            return "flops"
        return "combinational"
    if kind == "restructured":
        return "combinational"
    return kind


def read_kinds(path):
    kinds = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not all(fields):
                raise AccountError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            name, master, kind, unit, load_unit = fields
            if kind not in KINDS:
                raise AccountError(f"{path}:{number}: {name} ({master}) has no known kind: {kind}")
            if name in kinds:
                raise AccountError(f"{path}:{number}: {name} is listed twice")
            kinds[name] = (master, kind, unit, load_unit)
    if not kinds:
        raise AccountError(f"{path}: no instances")
    return kinds


def read_power(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise AccountError(f"{path}:1: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise AccountError(f"{path}:{number}: unparsed line: {line.strip()[:100]}") from None
            if fields[0] in table:
                raise AccountError(f"{path}:{number}: {fields[0]} is listed twice")
            table[fields[0]] = (fields[1], values)
    if not table:
        raise AccountError(f"{path}: no instances")
    return table


def block_power(argument):
    master, separator, path = argument.partition("=")
    if not separator or not master or not path:
        raise AccountError(f"--block {argument}: expected MASTER=TABLE")
    table = read_power(path)
    total = [0.0, 0.0, 0.0, 0.0]
    for _, values in table.values():
        total = [sum(pair) for pair in zip(total, values)]
    return master, total


def fold_units(kinds):
    # Wrappers such as clock gates and synchronizers stand one level below a
    # unit and hold a few cells each. A second-level unit with under 1% of the
    # placed cells, by name and by load, is counted in its first-level unit.
    sizes = {}
    placed = 0
    for master, kind, unit, load_unit in kinds.values():
        if kind not in ("filler", "decap"):
            placed += 1
            for key in {unit, load_unit}:
                sizes[key] = sizes.get(key, 0) + 1
    small = {unit for unit, size in sizes.items() if "." in unit and size < 0.01 * placed}
    fold = {unit: unit.split(".")[0] for unit in small}
    return {name: (master, kind, fold.get(unit, unit), fold.get(load_unit, load_unit))
            for name, (master, kind, unit, load_unit) in kinds.items()}


def unit_order(unit, level):
    return (unit == "shared", unit != level, unit)


def add(totals, key, values):
    entry = totals.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values):
        entry[index + 1] += value


def main():
    parser = argparse.ArgumentParser(description="Cells and power of one level by group and by unit.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--kinds", required=True,
                        help="instance, master, kind, unit by name and unit by load, a line each")
    parser.add_argument("--cells", action="store_true", help="print the cell counts by kind and by unit")
    parser.add_argument("--power", help="per-instance power table")
    parser.add_argument("--source", default="power", help="name of the power table in the output")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=TABLE: each instance of MASTER also counts the total of TABLE")
    arguments = parser.parse_args()
    prefix = f"power_account {arguments.level}"
    kinds = fold_units(read_kinds(arguments.kinds))
    if arguments.cells:
        account_cells(arguments, kinds, prefix)
    if arguments.power:
        account_power(arguments, kinds, prefix)
    print(f"{prefix}: PASS")


def account_cells(arguments, kinds, prefix):
    counts = {}
    name_units = {}
    load_units = {}
    fillers = 0
    decaps = 0
    macros = 0
    for master, kind, unit, load_unit in kinds.values():
        if kind == "filler":
            fillers += 1
            continue
        if kind == "decap":
            decaps += 1
            continue
        if kind in ("sram", "partition"):
            macros += 1
            continue
        counts[kind] = counts.get(kind, 0) + 1
        name_units[unit] = name_units.get(unit, 0) + 1
        load_units[load_unit] = load_units.get(load_unit, 0) + 1
    print(f"{prefix} cells: {'kind':<56} {'cells':>8}")
    for kind, label in KIND_LABELS:
        print(f"{prefix} cells: {label:<56} {counts.get(kind, 0):>8}")
    print(f"{prefix} cells: {'placed cells, fillers apart':<56} {sum(counts.values()):>8}")
    print(f"{prefix} cells: {fillers} fillers, {decaps} decap cells and {macros} macros or partitions not counted")
    print(f"{prefix} cells: {'unit':<40} {'by name':>8} {'by load':>8}")
    for unit in sorted(set(name_units) | set(load_units), key=lambda unit: unit_order(unit, arguments.level)):
        print(f"{prefix} cells: {unit:<40} {name_units.get(unit, 0):>8} {load_units.get(unit, 0):>8}")


def account_power(arguments, kinds, prefix):
    table = read_power(arguments.power)
    blocks = dict(block_power(argument) for argument in arguments.block)

    # every instance of the table has a kind, with the same master
    missing = [name for name in table if name not in kinds]
    if missing:
        raise AccountError(f"{len(missing)} instances of {arguments.power} are not in {arguments.kinds}, "
                           f"first {' '.join(missing[:5])}")
    differing = [name for name, (master, _) in table.items() if kinds[name][0] != master]
    if differing:
        name = differing[0]
        raise AccountError(f"{len(differing)} instances differ in master between {arguments.power} and "
                           f"{arguments.kinds}, first {name} ({table[name][0]}, {kinds[name][0]})")

    groups = {}
    name_units = {}
    load_units = {}
    for name, (master, values) in table.items():
        _, kind, unit, load_unit = kinds[name]
        if kind == "partition":
            if master not in blocks:
                raise AccountError(f"{name} is a {master}, and no --block gives its power")
            values = [own + block for own, block in zip(values, blocks[master])]
        add(groups, group_of(kind, master), values)
        if kind not in ("filler", "decap"):
            add(name_units, unit, values)
            add(load_units, load_unit, values)
    total = sum(entry[4] for entry in groups.values())
    if total <= 0.0:
        raise AccountError(f"{arguments.power}: the total power is {total} W")

    heading = f"{prefix} {arguments.source}:"
    print(f"{heading} {'group':<46} {'cells':>7} {'internal':>9} {'switching':>9} "
          f"{'leakage':>9} {'total mW':>9} {'share':>6}")
    for key, label in GROUPS:
        if key in groups:
            count, internal, switching, leakage, power = groups[key]
            print(f"{heading} {label:<46} {count:>7} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} "
                  f"{leakage * 1e3:>9.4f} {power * 1e3:>9.3f} {100 * power / total:>5.1f}%")
    count, internal, switching, leakage = (sum(entry[index] for entry in groups.values()) for index in range(4))
    print(f"{heading} {'total':<46} {count:>7} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} "
          f"{leakage * 1e3:>9.4f} {total * 1e3:>9.3f} {100.0:>5.1f}%")

    print(f"{heading} {'unit':<30} {'by name':>8} {'mW':>9} {'share':>6} {'by load':>8} {'mW':>9} {'share':>6}")
    for unit in sorted(set(name_units) | set(load_units), key=lambda unit: unit_order(unit, arguments.level)):
        row = f"{heading} {unit:<30}"
        for units in (name_units, load_units):
            count, _, _, _, power = units.get(unit, [0, 0.0, 0.0, 0.0, 0.0])
            row += f" {count:>8} {power * 1e3:>9.3f} {100 * power / total:>5.1f}%"
        print(row)


if __name__ == "__main__":
    try:
        main()
    except (AccountError, OSError) as error:
        print(f"power_account: FAIL: {error}")
        sys.exit(1)
