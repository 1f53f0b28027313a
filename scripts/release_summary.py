#!/usr/bin/env python3
"""Table of the release stages from their status files; fails if a required stage failed."""

import argparse
import re
import sys
import time
from pathlib import Path


# make's echo of the bookkeeping commands that end many stage logs
BOOKKEEPING = re.compile(r"(touch|rm|mkdir|cp|mv) ")


def last_line(path):
    """Last line of a stage's log that a tool or check printed"""
    try:
        lines = [line.strip() for line in path.read_text(errors="replace").splitlines()
                 if line.strip() and not BOOKKEEPING.match(line)]
    except OSError:
        return ""
    return lines[-1][:120] if lines else ""


def minutes(seconds):
    return f"{seconds // 60} min {seconds % 60:02d} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="release folder with NAME.status and NAME.log")
    parser.add_argument("--required", nargs="+", required=True, help="stages that must pass")
    parser.add_argument("--reported", nargs="*", default=[], help="stages that are reported only")
    args = parser.parse_args()
    folder = Path(args.dir)

    rows = []
    failed = []
    for name in args.required + args.reported:
        required = name in args.required
        try:
            status, seconds = (int(field) for field in (folder / f"{name}.status").read_text().split())
        except (OSError, ValueError):
            result, seconds = "no status", None
            status = None
        else:
            result = "pass" if status == 0 else f"FAIL (exit {status})"
        if required and status != 0:
            failed.append(name)
        rows.append([name, result, minutes(seconds) if seconds is not None else "-",
                     "required" if required else "reported", last_line(folder / f"{name}.log").replace("|", "/")])

    try:
        commit = (folder / "commit.txt").read_text().strip()
        total = minutes(int(time.time()) - int((folder / "start.txt").read_text()))
    except (OSError, ValueError) as error:
        print(f"release_summary: {error}")
        return 1

    lines = [f"Release of commit {commit}, {total} of wall time", "",
             "| Stage | Result | Wall time | Kind | Last line of its log |", "| --- | --- | --- | --- | --- |"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    lines.append("")
    if failed:
        lines.append(f"release: FAILED, {len(failed)} of {len(args.required)} required stages failed: {', '.join(failed)}")
    else:
        lines.append(f"release: passed, every one of {len(args.required)} required stages")
    text = "\n".join(lines) + "\n"
    (folder / "summary.md").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
