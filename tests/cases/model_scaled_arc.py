#!/usr/bin/env python3
"""Copy a block's Liberty with the late clock-to-output delay of one pin scaled."""

import argparse
import pathlib
import re
import sys


def scale_values(text, factor):
    def scaled_row(match):
        numbers = [float(value) * factor for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.5f}" for value in numbers) + '"'

    def scaled_table(match):
        return re.sub(r'"([^"]*)"', scaled_row, match.group(0))
    return re.sub(r"values\(.*?\);", scaled_table, text, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.source).read_text()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        sys.exit(f"{arguments.source} has no pin {arguments.pin}")

    # The early delays stand in the group with an sdf_cond, so the other
    # rising_edge group is the late one that setup reads.
    position = start
    while True:
        position = text.find("timing() {", position + 1)
        following = text.find('pin("', start + 1)
        if position < 0 or (0 <= following < position):
            sys.exit(f"pin {arguments.pin} has no late rising_edge arc")
        end = text.find("\n      }\n", position)
        group = text[position:end]
        if "rising_edge" in group and "sdf_cond" not in group:
            break

    changed = group
    for table in ("cell_rise", "cell_fall"):
        table_start = changed.find(f"{table}(")
        table_end = changed.find("}", table_start)
        changed = changed[:table_start] + scale_values(changed[table_start:table_end], arguments.factor) + \
            changed[table_end:]
    pathlib.Path(arguments.target).write_text(text[:position] + changed + text[end:])
    print(f"{arguments.target}: late clock-to-output delay of {arguments.pin} scaled by {arguments.factor:g}")


if __name__ == "__main__":
    main()
