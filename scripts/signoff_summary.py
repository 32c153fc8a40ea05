#!/usr/bin/env python3
# =============================================================================
# signoff_summary.py  one line a check of a sign-off pass
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Lines of an own script that carry a figure or a verdict
FIGURE_LINES = re.compile(
    r"^(MEASURE \S+ \S+ \S+ (PASS|FAIL)"
    r"|IR \S"
    r"|ESTIMATE \S"
    r"|(PASS|FAIL)  \S"
    r"|[A-Z]+ (PASS|FAIL)\b"
    r"|SCAN MISMATCH"
    r"|chain\b)")

# Lines that say a script stopped before its verdict
ERROR_LINES = re.compile(r"^(FAIL(:| \S)|Error|\[ERROR)")

# The line that shows each kind of own script reached its verdict
VERDICT_LINES = [
    ("scan-sim-*", re.compile(r"^SCAN (PASS|FAIL)")),
    ("reset-sim", re.compile(r"RESET (PASS|FAIL)")),
    ("check-floorplan-*", re.compile(r"^floorplan check of ")),
    ("flat-timing", re.compile(r"^MEASURE ")),
    ("measure-*", re.compile(r"^MEASURE ")),
    ("ir-layers", re.compile(r"^IR \S+ drop ")),
    ("unit-tests", re.compile(r"^[A-Z]+ (PASS|FAIL)\b")),
]

# The bank's utilization is a line of its floorplan check
ALIASES = {
    "check-floorplan-oqm_bank": (re.compile(r"^(PASS|FAIL)\s+utilization\s"), "bank_utilization"),
}


def pattern(text):
    """A pending key's part, where * stands for any run of characters."""
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_pending(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        rows.append(line.split()[0])
    return rows


def signoff_pending(rows, name, check, item):
    for key in rows:
        parts = key.split(":")
        if len(parts) == 2 and pattern(parts[0]).match(name) and parts[1] == check:
            return True
        if (len(parts) == 3 and pattern(parts[0]).match(name) and parts[1] == check
                and item is not None and pattern(parts[2]).match(item)):
            return True
    return False


def own_pending(rows, step):
    return [key for key in rows if ":" not in key and pattern(key).match(step)]


def figure(value):
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


class Summary:
    def __init__(self):
        self.lines = []
        self.counts = {"passed": 0, "pending": 0, "failed": 0, "could not run": 0}

    def line(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def result(self, label, name, detail=""):
        self.line(f"{label:<13} {name:<32} {detail}".rstrip())

    def count(self, kind):
        self.counts[kind] += 1


def step_exit(steps, name):
    path = steps / f"{name}.exit"
    try:
        return int(path.read_text().strip())
    except (OSError, ValueError):
        return None


def build_step(summary, steps, name):
    status = step_exit(steps, name)
    log = steps / f"{name}.log"
    if status == 0:
        summary.result("PASS", f"build {name}")
        summary.count("passed")
    else:
        summary.result("NOT RUN", f"build {name}", f"exit {status}, see {log}")
        summary.count("could not run")


def signoff_report(summary, steps, rows, name, path):
    status = step_exit(steps, f"signoff-{name}")
    try:
        report = json.loads(Path(path).read_text())
        verdict = report["verdict"]
        checks = report["checks"]
        not_run = report.get("not_run", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        summary.result("NOT RUN", f"signoff {name}", f"exit {status}, no report read from {path}: {error}")
        summary.count("could not run")
        return

    summary.line(f"signoff {name}: SIGNOFF {verdict} (exit {status}, {path})")
    if verdict not in ("PASS", "OPEN"):
        summary.result("FAIL", f"{name}:verdict", f"SIGNOFF {verdict}")
        summary.count("failed")
    for check in not_run:
        summary.result("NOT RUN", f"{name}:{check}")
        summary.count("could not run")

    for check, body in checks.items():
        state = body.get("status", "")
        values = " ".join(f"{key}={figure(entry.get('value'))}"
                          for key, entry in body.get("figures", {}).items())
        if state == "pass":
            summary.result("PASS", f"{name}:{check}", values)
            summary.count("passed")
            continue
        if state == "n/a":
            notes = "; ".join(body.get("notes", []))
            summary.result("N/A", f"{name}:{check}", notes)
            continue

        failing = [item for item in body.get("items", []) if item.get("status") not in ("pass", "n/a")]
        listed = [signoff_pending(rows, name, check, item.get("name")) for item in failing]
        if not failing:
            listed = [signoff_pending(rows, name, check, None)]
        if all(listed):
            summary.result("PENDING", f"{name}:{check}", f"{state}; {values}")
            summary.count("pending")
        else:
            summary.result("FAIL", f"{name}:{check}", f"{state}; {values}")
            summary.count("failed")
        for item, pending in zip(failing, listed):
            mark = "pending" if pending else item.get("status", "")
            summary.result("", f"  {name}:{check}:{item.get('name')}", f"{mark}: {item.get('text', '')}")


def read_lines(path):
    try:
        return Path(path).read_text(errors="replace").splitlines()
    except OSError:
        return None


# A script whose make rule shows only part of its output names its own log,
# from which the figures are read
def own_step(summary, steps, rows, entry):
    name, _, full_log = entry.partition("=")
    status = step_exit(steps, name)
    log = steps / f"{name}.log"
    text = read_lines(log)
    full = read_lines(full_log) if full_log else text
    if status is None or text is None or full is None:
        summary.result("NOT RUN", name, f"no exit code or log of {name} in {steps} {full_log}".rstrip())
        summary.count("could not run")
        return "NOT RUN"
    if full_log:
        text = text + full

    figures = [line for line in full if FIGURE_LINES.match(line)]
    errors = [line for line in text if ERROR_LINES.match(line)]
    verdict = next((regex for glob, regex in VERDICT_LINES if pattern(glob).match(name)), None)
    reached = verdict is None or any(verdict.search(line) for line in text)

    if errors or not reached:
        label = "NOT RUN"
        summary.count("could not run")
        detail = f"exit {status}, {'stopped' if errors else 'no verdict'}, see {log}"
    elif status == 0:
        label = "PASS"
        summary.count("passed")
        detail = ""
    elif own_pending(rows, name):
        label = "PENDING"
        summary.count("pending")
        detail = f"exit {status}"
    else:
        label = "FAIL"
        summary.count("failed")
        detail = f"exit {status}"
    summary.result(label, name, detail)

    alias = ALIASES.get(name)
    for line in errors + figures:
        if alias and alias[0].match(line):
            line = f"{alias[1]}: {line}"
        summary.result("", f"  {line}")
    return label


def main():
    parser = argparse.ArgumentParser(description="One line a check of a sign-off pass")
    parser.add_argument("--steps", required=True, type=Path)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--build", nargs="*", default=[])
    parser.add_argument("--signoff", nargs="*", default=[], metavar="NAME=REPORT")
    parser.add_argument("--own", nargs="*", default=[], metavar="NAME[=LOG]")
    args = parser.parse_args()

    summary = Summary()
    rows = read_pending(args.pending)

    for name in args.build:
        build_step(summary, args.steps, name)
    for entry in args.signoff:
        name, path = entry.split("=", 1)
        signoff_report(summary, args.steps, rows, name, path)
    own_failing = []
    for entry in args.own:
        if own_step(summary, args.steps, rows, entry) != "PASS":
            own_failing.append(entry.partition("=")[0])

    for key in rows:
        if ":" not in key and not any(pattern(key).match(name) for name in own_failing):
            summary.line(f"note: pending row {key} names no failing own script, and should be removed")

    counts = summary.counts
    failures = counts["failed"] + counts["could not run"]
    verdict = "FAIL" if failures else "OPEN" if counts["pending"] else "PASS"
    summary.line(", ".join(f"{count} {kind}" for kind, count in counts.items()))
    summary.line(f"signoff summary: {verdict}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(summary.lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
