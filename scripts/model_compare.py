#!/usr/bin/env python3
"""Compare the port groups' worst slack through the timing models with the layout's."""

import argparse
import pathlib
import re
import sys

RESULT = re.compile(r"^model_timing: (\S+) (\S+) (\S+) (layout|model) (\S+) setup (\S+) hold (\S+)$")
PROBLEM = re.compile(r"^model_timing: .*FAIL|not found|^Error|STA-0473")


def read_logs(paths):
    figures = {}
    problems = []
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        for line in text.splitlines():
            match = RESULT.match(line)
            if match:
                name, mode, corner, side, group, setup, hold = match.groups()
                for check, value in (("setup", setup), ("hold", hold)):
                    figures[(name, mode, corner, group, check, side)] = value
            elif PROBLEM.search(line):
                problems.append(f"{pathlib.Path(path).name}: {line.strip()}")
    return figures, problems


def slack(value):
    try:
        return float(value)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--optimistic-ps", type=float, required=True,
                        help="how much more slack the model may show than the layout")
    parser.add_argument("--pessimistic-ps", type=float, required=True,
                        help="how much less slack the model may show than the layout")
    parser.add_argument("--reason", required=True, help="why the tolerance is what it is")
    parser.add_argument("--corners", required=True, help="comma-separated corners")
    parser.add_argument("--expect", action="append", required=True,
                        help="NAME/MODE=GROUP PATTERN GROUP PATTERN ... for each level and mode")
    parser.add_argument("--rst", help="write the figures as a reStructuredText table")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    figures, problems = read_logs(arguments.logs)
    optimistic = arguments.optimistic_ps / 1000.0
    pessimistic = arguments.pessimistic_ps / 1000.0
    limits = f"+{arguments.optimistic_ps:g} and -{arguments.pessimistic_ps:g} ps"
    print(f"model_timing: the model's worst slack of each port group less the layout's must lie between "
          f"{limits}: {arguments.reason}")

    rows = []
    failures = []
    pairs = 0
    for expected in arguments.expect:
        level, groups = expected.split("=")
        name, mode = level.split("/")
        for corner in arguments.corners.split(","):
            for group in groups.split()[0::2]:
                for check in ("setup", "hold"):
                    key = (name, mode, corner, group, check)
                    pairs += 1
                    layout = figures.get(key + ("layout",))
                    model = figures.get(key + ("model",))
                    label = " ".join(key)
                    if layout is None or model is None:
                        missing = [side for side, value in (("layout", layout), ("model", model)) if value is None]
                        failures.append(f"{label}: no figure from the {' and '.join(missing)} side")
                        continue
                    if slack(layout) is None or slack(model) is None:
                        failures.append(f"{label}: no path (layout {layout}, model {model})")
                        continue
                    difference = slack(model) - slack(layout)
                    verdict = "ok" if -pessimistic <= difference <= optimistic else "OUTSIDE"
                    if verdict != "ok":
                        failures.append(f"{label}: model {slack(model):.3f} ns, layout {slack(layout):.3f} ns, "
                                        f"difference {difference * 1000:+.1f} ps")
                    rows.append((name, mode, corner, group, check, slack(layout), slack(model), difference, verdict))

    print(f"{'level':9} {'mode':5} {'corner':6} {'group':8} {'check':5} {'layout':>8} {'model':>8} {'diff ps':>8}")
    for name, mode, corner, group, check, layout, model, difference, verdict in rows:
        print(f"{name:9} {mode:5} {corner:6} {group:8} {check:5} {layout:8.3f} {model:8.3f} "
              f"{difference * 1000:+8.1f} {verdict}")

    if arguments.rst:
        lines = [".. list-table::", "   :header-rows: 1", ""]
        header = ("level", "mode", "corner", "group", "check", "layout (ns)", "model (ns)", "model - layout (ps)")
        lines.append("   * - " + "\n     - ".join(header))
        for name, mode, corner, group, check, layout, model, difference, verdict in rows:
            marked = f"{difference * 1000:+.1f}" + ("" if verdict == "ok" else " (outside)")
            cells = (f"``{name}``", mode, corner, group, check, f"{layout:.3f}", f"{model:.3f}", marked)
            lines.append("   * - " + "\n     - ".join(cells))
        pathlib.Path(arguments.rst).write_text("\n".join(lines) + "\n")

    for problem in problems:
        print(f"model_timing: {problem}")
    for failure in failures:
        print(f"model_timing: {failure}")
    if problems or failures:
        print(f"model_timing: FAIL ({len(failures)} of {pairs} pairs outside {limits} "
              f"or missing, {len(problems)} problems in the sessions)")
        return 1
    print(f"model_timing: PASS ({pairs} pairs within {limits})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
