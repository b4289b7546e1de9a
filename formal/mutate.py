#!/usr/bin/env python3
"""Write a mutated copy of one RTL module for an equivalence proof."""

import argparse
import re
import sys


def read_spec(path):
    """The source, the module and a list of edits (line, from, to)."""
    spec = {"edits": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            value = value.strip()
            if key in ("file", "module"):
                spec[key] = value
            elif key == "line":
                spec["edits"].append({"line": int(value)})
            elif key in ("from", "to") and spec["edits"]:
                spec["edits"][-1][key] = value
            else:
                sys.exit(f"mutate: {path}:{number}: unexpected {key!r}")
    if "file" not in spec or "module" not in spec or not spec["edits"]:
        sys.exit(f"mutate: {path} needs file, module and at least one line")
    for edit in spec["edits"]:
        if "from" not in edit or "to" not in edit:
            sys.exit(f"mutate: {path}: the edit of line {edit['line']} needs from and to")
    return spec


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spec", help="mutation: file, module, then line, from and to for each edit")
    parser.add_argument("output", help="mutated copy, whose module gets the suffix _mutant")
    args = parser.parse_args()
    spec = read_spec(args.spec)

    with open(spec["file"]) as handle:
        lines = handle.read().split("\n")

    # the text must stand on the given line, so a moved source is noticed.
    # A removed line is left empty and "\n" in the new text starts a line, so
    # later edits keep the source's numbering.
    for edit in spec["edits"]:
        index = edit["line"] - 1
        if index >= len(lines) or edit["from"] not in lines[index]:
            sys.exit(f"mutate: {spec['file']}:{edit['line']} does not hold {edit['from']!r}")
        if edit["to"] == "-":
            lines[index] = ""
        else:
            lines[index] = lines[index].replace(edit["from"], edit["to"].replace("\\n", "\n"), 1)

    # the original and the mutant are read together, so the mutant is renamed
    text = "\n".join(lines)
    text, count = re.subn(rf"^module\s+{spec['module']}\b", f"module {spec['module']}_mutant", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"mutate: {spec['file']} declares no module {spec['module']}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"mutate: {len(spec['edits'])} edits of {spec['file']} in {args.output}")


if __name__ == "__main__":
    main()
