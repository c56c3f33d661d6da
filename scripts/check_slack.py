#!/usr/bin/env python3
"""Holds the last layout stage of each level to zero negative slack at every
corner that its summary reports and no unconstrained endpoint, unless
signoff/pending lists the miss under the key LEVEL.STAGE.CORNER.setup,
LEVEL.STAGE.CORNER.hold or LEVEL.STAGE.constrained."""

import re
import sys
from pathlib import Path

STAGES = ["route", "cts", "place"]

# Once the clock tree is built the summary gives each corner's slack on lines
# of its own; before it, only the slow corner's
TREE_CORNERS = ["SS", "FF"]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def last_stage(root, level):
    for stage in STAGES:
        summary = root / "build" / level / "reports" / f"{stage}_summary.rpt"
        if summary.exists():
            return stage, summary
    return None, None


def figure(text, label):
    match = re.search(rf"^{re.escape(label)}\s+(-?[0-9.]+)", text, re.M)
    if not match:
        raise ValueError(f"no line '{label}'")
    return float(match.group(1))


def corner_slacks(text, stage):
    if stage == "place":
        return [("SS", "setup", figure(text, "setup WNS (ps)")),
                ("SS", "hold", figure(text, "hold WNS (ps, SS)"))]
    slacks = []
    for corner in TREE_CORNERS:
        for check in ["setup", "hold"]:
            slacks.append((corner, check, figure(text, f"{check} WNS / TNS {corner} (ps)")))
    return slacks


def main(root, levels):
    pending = pending_keys(root / "signoff" / "pending")
    failures = 0
    for level in levels:
        stage, summary = last_stage(root, level)
        if summary is None:
            print(f"FAIL {level}: no stage summary under build/{level}/reports")
            failures += 1
            continue
        text = summary.read_text()
        try:
            slacks = corner_slacks(text, stage)
        except ValueError as error:
            print(f"FAIL {level}: {summary} is not readable ({error})")
            failures += 1
            continue
        check_setup = summary.with_name(f"{stage}_check_setup.rpt")
        if not check_setup.exists():
            print(f"FAIL {level}: {check_setup} is missing")
            failures += 1
            continue
        open_ends = [line for line in check_setup.read_text().splitlines() if line.strip()]

        items = []
        for corner, check, slack in slacks:
            items.append((f"{corner}.{check}", slack < 0, f"{check} WNS {slack:.1f} ps at {corner}"))
        items.append(("constrained", bool(open_ends), f"{len(open_ends)} lines from check_setup"))
        for name, missed, text in items:
            key = f"{level}.{stage}.{name}"
            if not missed:
                print(f"PASS {key}: {text}")
            elif key in pending:
                print(f"OPEN {key}: {text}, listed in signoff/pending")
            else:
                print(f"FAIL {key}: {text}, not listed in signoff/pending")
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    root = Path(".")
    if arguments[:1] == ["--root"]:
        root = Path(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        print("usage: check_slack.py [--root FOLDER] LEVEL...")
        sys.exit(2)
    sys.exit(main(root, arguments))
