#!/usr/bin/env python3
"""Workload judge: check_figures.py LOG LIMITS.toml REPORT"""

import pathlib
import re
import sys
import tomllib

# FIGURE lines of the bench's workload; each is named bench_NAME in the limits
FIGURES = ("key_rate_pct", "latency_cycles", "window_start_ns", "window_end_ns")


def read_goals(path):
    goals = {}
    for goal in tomllib.loads(pathlib.Path(path).read_text()).get("goal", []):
        name = goal.get("figure", "")
        if name.startswith("bench_"):
            goals[name[len("bench_"):]] = goal
    return goals


def read_log(path):
    figures = {}
    problems = []
    passed = False
    pattern = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            name, value = match.groups()
            if name in figures:
                problems.append(f"FIGURE {name} printed twice")
            figures[name] = int(value)
        elif line.startswith("BENCH FAIL"):
            problems.append(line.strip())
        elif line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        problems.append("no BENCH PASS line")
    return figures, problems


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    log, limits, report = sys.argv[1:]
    figures, problems = read_log(log)
    goals = read_goals(limits)

    lines = []
    for name in FIGURES:
        if name not in figures:
            problems.append(f"FIGURE {name} missing")
            continue
        value = figures[name]
        bounds = ""
        goal = goals.get(name)
        if goal and "min" in goal:
            bounds = f" (at least {goal['min']})"
            if value < goal["min"]:
                problems.append(f"{name} {value} is under {goal['min']}")
        if goal and "max" in goal:
            bounds = f" (at most {goal['max']})"
            if value > goal["max"]:
                problems.append(f"{name} {value} is over {goal['max']}")
        lines.append(f"FIGURE {name} {value}{bounds}")

    # Both goals must be in the limits, or the run judges nothing
    for name in ("key_rate_pct", "latency_cycles"):
        if name not in goals:
            problems.append(f"{limits} has no goal for bench_{name}")

    if "window_start_ns" in figures and "window_end_ns" in figures:
        lines.append(f"window {figures['window_start_ns']} ns to {figures['window_end_ns']} ns")
    verdict = "WORKLOAD PASS" if not problems else "WORKLOAD FAIL " + "; ".join(problems[:8])
    lines.append(verdict)
    pathlib.Path(report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
