#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, sha256, commit and the run that made it."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def commit():
    head = git("rev-parse", "HEAD").strip()
    return head + ("-dirty" if git("status", "--porcelain").strip() else "")


def tracked(path):
    return subprocess.run(["git", "ls-files", "--error-unmatch", path], capture_output=True).returncode == 0


def run_of(path, runs):
    """The longest run folder that holds path, or 'committed' for a file of the repository."""
    real = os.path.realpath(path)
    best = None
    for run in runs:
        root = os.path.realpath(run)
        if real.startswith(root + os.sep) and (best is None or len(root) > len(os.path.realpath(best))):
            best = run
    if best is not None:
        return best
    if tracked(path):
        return "committed"
    sys.exit(f"handoff manifest: {path} lies in none of the runs given ({', '.join(runs)}) and is not committed")


def verdicts(runs):
    """Sign-off verdict and input hashes of each run that has a report."""
    found = {}
    for run in runs:
        report = os.path.join(run, "report.json")
        if os.path.exists(report):
            with open(report) as stream:
                data = json.load(stream)
            found[run] = (data.get("verdict", "unknown"), set(data.get("inputs", {}).values()))
    return found


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--run", action="append", default=[], help="a flow build folder or sign-off run folder")
    parser.add_argument("--copied", nargs=2, action="append", default=[], metavar=("FILE", "SOURCE"),
                        help="a file of the hand-off and the file it was copied from")
    parser.add_argument("--written", nargs="+", action="append", default=[], metavar="FILE SCRIPT INPUT",
                        help="a file of the hand-off, the script that wrote it and the files it read")
    parser.add_argument("--signed", nargs="+", action="append", default=[], metavar="RUN FILE",
                        help="a sign-off run and the hand-off files that it judged")
    parser.add_argument("--out", default="MANIFEST.txt", help="name of the manifest in the hand-off folder")
    args = parser.parse_args()

    state = commit()
    signoffs = verdicts(args.run)
    entries = {}

    # Copies must still equal their source, since the build folders can
    # change while the hand-off is gathered
    for name, source in args.copied:
        path = os.path.join(args.handoff, name)
        digest = sha256(path)
        if sha256(source) != digest:
            sys.exit(f"handoff manifest: {source} changed after it was copied to {path}")
        entries[name] = (digest, run_of(source, args.run), source)

    # A written file belongs to the run of the first input that has one
    for name, script, *inputs in args.written:
        if not inputs:
            sys.exit(f"handoff manifest: no input given for {name}")
        path = os.path.join(args.handoff, name)
        runs = [run_of(input, args.run) for input in inputs]
        run = next((run for run in runs if run != "committed"), "committed")
        entries[name] = (sha256(path), run, f"{script} from {' and '.join(inputs)}")

    # Every file of the hand-off is named, and nothing else
    present = set()
    for folder, _, files in os.walk(args.handoff):
        for file in files:
            present.add(os.path.relpath(os.path.join(folder, file), args.handoff))
    present.discard(args.out)
    if present - set(entries):
        sys.exit(f"handoff manifest: no source given for {', '.join(sorted(present - set(entries)))}")
    if set(entries) - present:
        sys.exit(f"handoff manifest: {', '.join(sorted(set(entries) - present))} missing from {args.handoff}")

    # A sign-off run must have judged exactly the layouts handed off beside
    # its parasitics
    for run, *names in args.signed:
        if run not in signoffs:
            sys.exit(f"handoff manifest: {run} has no sign-off report")
        verdict, inputs = signoffs[run]
        for name in names:
            if entries[name][0] not in inputs:
                sys.exit(f"handoff manifest: {name} is not the file that {run} signed off")

    rows = []
    for name in sorted(entries, key=lambda name: (os.path.dirname(name), name)):
        digest, run, source = entries[name]
        size = os.path.getsize(os.path.join(args.handoff, name))
        rows.append([name, size, digest, state, run, source])

    gathered = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Loviisa-KB hand-off",
        "",
        f"Written by scripts/handoff_manifest.py on {gathered}, from the work tree at commit {state}.",
        "Sizes are in bytes. A file's run is the flow's build folder or the sign-off run folder",
        "that made it, and a committed file is taken from the commit itself.",
        "",
    ]
    lines += table(["file", "bytes", "sha256", "commit", "run", "source"], rows)
    if args.signed:
        lines += ["", "Sign-off runs", ""]
        signed_rows = [[run, signoffs[run][0], ", ".join(names)] for run, *names in args.signed]
        lines += table(["run", "verdict", "files it judged"], signed_rows)
    with open(os.path.join(args.handoff, args.out), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(rows)} files in {os.path.join(args.handoff, args.out)}, commit {state}")


if __name__ == "__main__":
    main()
