#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import sys

FIGURES = [
    "setup_slack_ns",
    "hold_slack_ns",
    "setup_slack_shift_SS_ns",
    "ir_drop_pct",
    "power_mw",
    "placed_cells",
    "utilisation_pct",
    "bench_columns_per_32_cycles",
    "bench_hit_latency_cycles",
]

LABELS = {"pass": "PASS", "fail": "FAIL", "error": "ERROR", "n/a": "N/A", "open": "OPEN"}


def figure_text(value):
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.4g}"
    return f"{value:g}" if isinstance(value, float) else str(value)


# a path that leaves the checkout, such as the folder that build/ links to, is written from build/
OUTSIDE_PATH = re.compile(r"(?:\.\./)+[^\s:,()]+|(?<![\w.])/[^\s:,()]+")


def checkout_paths(text, build_root):
    def relative(match):
        parts = pathlib.PurePosixPath(match.group(0)).parts
        for start in range(len(parts)):
            tail = pathlib.PurePosixPath(*parts[start:])
            if parts[start] not in ("..", "/") and (build_root / tail).exists():
                return "build/" + str(tail)
        return match.group(0)
    return OUTSIDE_PATH.sub(relative, text)


def excerpt(report, source, origin, build_root):
    lines = [f"excerpt of {source} and its verdict, written by scripts/signoff_excerpt.py, from {origin}"]
    passed = []
    not_applicable = []
    failed = []
    still_open = []
    for name, check in report["checks"].items():
        status = check["status"]
        if status not in LABELS:
            raise SystemExit(f"signoff_excerpt: check {name} has the unknown status {status!r}")
        notes = list(check.get("notes", []))
        label = LABELS[status]
        if status == "n/a":
            not_applicable.append(name)
            reason = notes.pop(0) if notes else ""
            lines.append(f"{label:<6}{name:<13}{checkout_paths(reason, build_root)}")
        else:
            items = check["items"]
            good = sum(1 for item in items if item["status"] == "pass")
            lines.append(f"{label:<6}{name:<13}{good} of {len(items)} items passed, {check['seconds']:.0f} s")
            (passed if status == "pass" else still_open if status == "open" else failed).append(name)
            for item in items:
                if item["status"] != "pass":
                    text = checkout_paths(item.get("text", ""), build_root)
                    lines.append(f"        {item['status']}: {item['name']}: {text}")
        lines.extend(f"        note: {checkout_paths(note, build_root)}" for note in notes)

    figures = report["figures"]
    shown = [f"{name}={figure_text(figures[name])}" for name in FIGURES if name in figures]
    lines.append("figures: " + ", ".join(shown))

    verdict = report["verdict"]
    summary = f"{len(passed)} passed"
    if failed:
        summary += "; failed: " + ", ".join(failed)
    if still_open:
        summary += "; open: " + ", ".join(still_open)
    if not_applicable:
        summary += "; not applicable: " + ", ".join(not_applicable)
    lines.append(f"SIGNOFF {verdict} {report['name']}: {summary}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--origin", required=True, help="the run that made the report, for the first line")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    parser.add_argument("--working-bars", action="store_true",
                        help="take a run under the working bars, whose open items the pending list names")
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    if not report.get("release") and not args.working_bars:
        sys.exit(f"signoff_excerpt: {args.report} is not from a --release run")
    if report.get("not_run"):
        sys.exit(f"signoff_excerpt: {args.report} left checks out: {', '.join(report['not_run'])}")
    source = "build/" + str(args.report).split("build/", 1)[-1]
    # the report lies in build/signoff/NAME/, wherever build/ points
    build_root = pathlib.Path(os.path.realpath(args.report)).parents[2]
    args.output.write_text(excerpt(report, source, args.origin, build_root))


if __name__ == "__main__":
    main()
