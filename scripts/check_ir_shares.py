#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

# SHARES
# Per cent of the supply, for each rail.
LEVELS = (("wvac_slice", 1.0), ("wvac", 2.0))
TOTAL = 3.0

FIGURE = re.compile(r"(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most ")


class Unread(Exception):
    pass


def say(verdict, text):
    print(f"{verdict}  {'ir_shares':<24} {text}")


def rail_drops(folder, name):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unread(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unread(f"{path} can't be read: {error}")
    if report.get("name") != name:
        raise Unread(f"{path} is the report of {report.get('name')!r}, not {name}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise Unread(f"{path} has no ir check")

    drops = {}
    for entry in ir.get("items", []):
        item_name = str(entry.get("name", ""))
        if not item_name.startswith("drop/"):
            continue
        found = FIGURE.match(str(entry.get("text", "")))
        if not found:
            raise Unread(f"{path} gives no figure for {item_name}: {entry.get('text')!r}")
        drops[item_name[len("drop/"):]] = float(found.group(1))
    if not drops:
        raise Unread(f"{path} has no drop figure for any rail")
    return drops


def main(arguments):
    if len(arguments) not in (2, 4):
        say("FAIL", "could not run: give the out folders of the slice's and the top's sign-off runs, "
            "and optionally the names of their runs")
        return 1

    # The ECO's runs carry the names of their own configurations.
    names = arguments[2:] or [name for name, _ in LEVELS]
    drops = {}
    try:
        for (level, _), folder, name in zip(LEVELS, arguments[:2], names):
            drops[level] = rail_drops(folder, name)
    except Unread as error:
        say("FAIL", f"could not run: {error}")
        return 1

    rails = sorted(set().union(*(level.keys() for level in drops.values())))
    figures = []
    faults = []
    for rail in rails:
        parts = []
        for name, share in LEVELS:
            drop = drops[name].get(rail)
            if drop is None:
                faults.append(f"{rail} missing in {name}")
                parts.append(f"{name} none")
                continue
            if drop > share:
                faults.append(f"{rail} {name} over {share:g}%")
            parts.append(f"{name} {drop:.3g}%")
        if all(rail in drops[name] for name, _ in LEVELS):
            total = sum(drops[name][rail] for name, _ in LEVELS)
            if total > TOTAL:
                faults.append(f"{rail} sum over {TOTAL:g}%")
            parts.append(f"sum {total:.3g}%")
        figures.append(f"{rail}: " + ", ".join(parts))

    limits = ", ".join(f"{name} at most {share:g}%" for name, share in LEVELS) + f", sum at most {TOTAL:g}%"
    detail = f"; {', '.join(faults)}" if faults else ""
    say("FAIL" if faults else "PASS", f"{'; '.join(figures)}{detail} ({limits})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
