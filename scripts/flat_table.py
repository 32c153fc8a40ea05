#!/usr/bin/env python3
# =============================================================================
# flat_table.py  flat timing summaries as reStructuredText tables
# =============================================================================
# Reads FLAT_DIR/MODE_CORNER/summary.txt of every mode and corner and prints
# one section on standard output. A run or a figure that is missing reads
# "not run". Any line that is not understood, a summary cut short or two
# lines that disagree make the script exit 1 without a table.

import argparse
import os
import re
import sys
import textwrap

NUMBER = r"-?\d+(?:\.\d+)?"

HEADER = re.compile(r"mode (\S+), corner (\S+), top (\S+), parasitics (\S+)$")
MEASURE = re.compile(r"MEASURE (flat_\w+)/(\S+?)/(\S+?)(?:/(\S+))? (%s) (%s) (PASS|FAIL)( estimate)?$"
                     % (NUMBER, NUMBER))
TOTAL = re.compile(r"INFO flat_(setup|hold)_tns/(\S+?)/(\S+) (%s)$" % NUMBER)
CROSSING = re.compile(r"INFO crossing/(\S+?)/(\S+?)/(\S+?)/(into|out_of) setup (%s|none) hold (%s|none)$"
                      % (NUMBER, NUMBER))
CROSSING_PATH = re.compile(r"INFO crossing_path/(\S+?)/(\S+?)/(\S+?)/(into|out_of) (setup|hold) "
                           r"(?:none|(%s) from (\S+) to (\S+))$" % NUMBER)
ARRIVAL = re.compile(r"INFO (clock_pin|first_clock_cell)/(\S+?)/(\S+?)/(\S+) (\S+) early (%s) late (%s)$"
                     % (NUMBER, NUMBER))
FINISHED = re.compile(r"flat timing (\S+) (\S+): (\d+) failed$")
STOPPED = re.compile(r"FAIL flat_timing/(\S+?)/(\S+?): (.*)$")

NOT_RUN = "not run"


class SummaryError(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# -----------------------------------------------------------------------------
# Summary of one run
# -----------------------------------------------------------------------------

def read_summary(path, mode, corner):
    run = {
        "measures": {},
        "totals": {},
        "crossings": {},
        "paths": {},
        "arrivals": {},
        "instances": set(),
        "estimate": False,
        "header": None,
        "end": None,
    }

    def fail(number, message):
        raise SummaryError("%s:%d: %s" % (path, number, message))

    def check_run(number, line_mode, line_corner):
        if (line_mode, line_corner) != (mode, corner):
            fail(number, "line of %s %s in the summary of %s %s" % (line_mode, line_corner, mode, corner))

    def store(number, table, key, value):
        if key in table:
            fail(number, "second line for %s" % "/".join(key))
        table[key] = value

    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise SummaryError("%s: the last line has no end" % path)

    for number, line in enumerate(lines, 1):
        if run["end"] is not None:
            fail(number, "line after the run's last line")

        match = HEADER.match(line)
        if match and number == 1:
            check_run(number, match.group(1), match.group(2))
            run["header"] = (match.group(3), match.group(4))
            continue

        match = MEASURE.match(line)
        if match:
            name, line_mode, line_corner, instance, value, limit, verdict, estimate = match.groups()
            check_run(number, line_mode, line_corner)
            key = (name, instance or "")
            store(number, run["measures"], key, (value, limit, verdict))
            if instance:
                run["instances"].add(instance)
            run["estimate"] = run["estimate"] or bool(estimate)
            continue

        match = TOTAL.match(line)
        if match:
            kind, line_mode, line_corner, value = match.groups()
            check_run(number, line_mode, line_corner)
            store(number, run["totals"], (kind,), value)
            continue

        match = CROSSING.match(line)
        if match:
            line_mode, line_corner, instance, direction, setup, hold = match.groups()
            check_run(number, line_mode, line_corner)
            store(number, run["crossings"], (instance, direction), {"setup": setup, "hold": hold})
            run["instances"].add(instance)
            continue

        match = CROSSING_PATH.match(line)
        if match:
            line_mode, line_corner, instance, direction, kind, slack, start, end = match.groups()
            check_run(number, line_mode, line_corner)
            store(number, run["paths"], (instance, direction, kind),
                  ("none", None, None) if slack is None else (slack, start, end))
            run["instances"].add(instance)
            continue

        match = ARRIVAL.match(line)
        if match:
            label, line_mode, line_corner, instance, pins, early, late = match.groups()
            check_run(number, line_mode, line_corner)
            store(number, run["arrivals"], (label, instance), (pins, early, late))
            run["instances"].add(instance)
            continue

        match = FINISHED.match(line)
        if match:
            check_run(number, match.group(1), match.group(2))
            run["end"] = ("finished", match.group(3))
            continue

        match = STOPPED.match(line)
        if match:
            check_run(number, match.group(1), match.group(2))
            run["end"] = ("stopped", match.group(3))
            continue

        fail(number, "line not understood: %r" % line)

    if run["end"] is None:
        raise SummaryError("%s: cut short, without the run's last line" % path)
    if run["header"] is None and run["end"][0] != "stopped":
        raise SummaryError("%s: no header line" % path)

    # Both lines of a crossing give its slack, and they must agree
    for (instance, direction, kind), (slack, start, end) in run["paths"].items():
        crossing = run["crossings"].get((instance, direction))
        if crossing is not None and crossing[kind] != slack:
            raise SummaryError("%s: %s %s %s slack %s in one line and %s in the other"
                               % (path, instance, direction, kind, crossing[kind], slack))

    failed = sum(1 for value, limit, verdict in run["measures"].values() if verdict == "FAIL")
    if run["end"][0] == "finished" and int(run["end"][1]) != failed:
        raise SummaryError("%s: %s failed figures counted at the end, %d listed"
                           % (path, run["end"][1], failed))
    return run


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 79, break_long_words=False, break_on_hyphens=False) + [""]


def literal(text):
    if "``" in text:
        raise SummaryError("name %r cannot be written as a literal" % text)
    return "``%s``" % text


def simple_table(caption, header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def format_row(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    lines = [".. table:: %s" % caption, "", rule, format_row(header), rule]
    lines += [format_row(row) for row in rows]
    lines += [rule, ""]
    return lines


def figure_cell(run, name, instance=""):
    if run is None or (name, instance) not in run["measures"]:
        return NOT_RUN
    value, limit, verdict = run["measures"][(name, instance)]
    cell = value
    if verdict == "FAIL":
        cell += " FAIL"
    if run["estimate"]:
        cell += " est."
    return cell


def limit_cell(runs, name, instance=""):
    limits = sorted({run["measures"][(name, instance)][1] for run in runs
                     if run is not None and (name, instance) in run["measures"]}, key=float)
    return " or ".join(limits) if limits else ""


def total_cell(run, kind):
    if run is None or (kind,) not in run["totals"]:
        return NOT_RUN
    return run["totals"][(kind,)]


def arrival_cell(run, label, instance):
    if run is None or (label, instance) not in run["arrivals"]:
        return NOT_RUN
    pins, early, late = run["arrivals"][(label, instance)]
    return "%s / %s" % (early, late)


def result_cell(run):
    if run is None:
        return NOT_RUN
    state, detail = run["end"]
    if state == "stopped":
        return "stopped"
    return "%s failed" % detail


def crossing_cells(run, instance, direction, kind):
    if run is None:
        return [NOT_RUN] * 3
    path = run["paths"].get((instance, direction, kind))
    if path is not None:
        slack, start, end = path
        if slack == "none":
            return ["no path", "", ""]
        return [slack, literal(start), literal(end)]
    crossing = run["crossings"].get((instance, direction))
    if crossing is not None:
        slack = "no path" if crossing[kind] == "none" else crossing[kind]
        return [slack, NOT_RUN, NOT_RUN]
    return [NOT_RUN] * 3


def pins_of(runs, label, instance):
    names = {run["arrivals"][(label, instance)][0] for run in runs
             if run is not None and (label, instance) in run["arrivals"]}
    return ", ".join(literal(name) for name in sorted(names))


def main():
    parser = argparse.ArgumentParser(description="Flat timing summaries as reStructuredText tables.")
    parser.add_argument("flat_dir", help="folder that holds one MODE_CORNER folder for each run")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--title", default="Flat timing by mode and corner")
    arguments = parser.parse_args()

    flat_dir = os.path.abspath(arguments.flat_dir)
    columns = [(mode, corner) for mode in arguments.modes.split() for corner in arguments.corners.split()]
    if not columns:
        sys.exit("flat_table: no mode or no corner named")

    runs = []
    for mode, corner in columns:
        path = os.path.join(flat_dir, "%s_%s" % (mode, corner), "summary.txt")
        if not os.path.exists(path):
            runs.append(None)
            continue
        try:
            runs.append(read_summary(path, mode, corner))
        except (SummaryError, OSError, UnicodeDecodeError) as error:
            sys.exit("flat_table: %s" % error)

    instances = sorted(set().union(*[run["instances"] for run in runs if run is not None]), key=natural_key)
    labels = ["%s %s" % column for column in columns]
    missing = [label for label, run in zip(labels, runs) if run is None]

    # Figures
    figure_rows = [
        ["Setup WNS"] + [figure_cell(run, "flat_setup_wns") for run in runs]
        + [limit_cell(runs, "flat_setup_wns") and "at least %s" % limit_cell(runs, "flat_setup_wns")],
        ["Setup TNS"] + [total_cell(run, "setup") for run in runs] + [""],
        ["Hold WNS"] + [figure_cell(run, "flat_hold_wns") for run in runs]
        + [limit_cell(runs, "flat_hold_wns") and "at least %s" % limit_cell(runs, "flat_hold_wns")],
        ["Hold TNS"] + [total_cell(run, "hold") for run in runs] + [""],
        ["Insertion"] + [figure_cell(run, "flat_insertion") for run in runs]
        + [limit_cell(runs, "flat_insertion")],
        ["Skew, flat"] + [figure_cell(run, "flat_skew") for run in runs] + [limit_cell(runs, "flat_skew")],
    ]
    for instance in instances:
        figure_rows.append(["Skew in %s" % instance]
                           + [figure_cell(run, "flat_skew", instance) for run in runs]
                           + [limit_cell(runs, "flat_skew", instance)])
    for instance in instances:
        figure_rows.append(["Clock pin of %s" % instance]
                           + [arrival_cell(run, "clock_pin", instance) for run in runs] + [""])
    for instance in instances:
        figure_rows.append(["First clock cell of %s" % instance]
                           + [arrival_cell(run, "first_clock_cell", instance) for run in runs] + [""])
    figure_rows.append(["Result"] + [result_cell(run) for run in runs] + [""])

    out = [".. Generated by scripts/flat_table.py from %s" % flat_dir, "",
           arguments.title, "=" * len(arguments.title), ""]
    out += paragraph(
        "The tables below were generated by scripts/flat_table.py from the flat runs in",
        "%s, one column for each mode and corner." % literal(flat_dir),
        "Every figure is in ps. Arrivals are of the rising edge of the clock from the",
        "block's clock pin and are given as early / late, with the derates of the",
        "constraints. The clock pin carries the arrival of the top cell that drives it,",
        "and the first clock cell inside the instance adds the wire on both sides.",
        "A figure past its limit is marked FAIL. A path into an instance starts outside",
        "it, at the top, another instance or an input, and a path out of it ends outside.")
    if any(run is not None and run["estimate"] for run in runs):
        out += paragraph("A figure marked est. comes from a run without the top's extracted parasitics.")
    if missing:
        out += paragraph("No summary was found for %s, so those columns read \"not run\"." % ", ".join(missing))

    out += paragraph("The figures of each run are listed below.")
    out += simple_table("Flat figures", ["Figure"] + labels + ["Limit"], figure_rows)

    sentences = []
    for instance in instances:
        pin, cell = pins_of(runs, "clock_pin", instance), pins_of(runs, "first_clock_cell", instance)
        if pin or cell:
            sentences.append("The clock pin of %s is %s and its first clock cell is %s."
                             % (instance, pin or NOT_RUN, cell or NOT_RUN))
    inputs = {run["header"] for run in runs if run is not None and run["header"] is not None}
    for top, parasitics in sorted(inputs):
        sentences.append("Runs read the top's netlist %s with the parasitics %s."
                         % (literal(top), literal(parasitics)))
    for label, run in zip(labels, runs):
        if run is not None and run["end"][0] == "stopped":
            sentences.append("The run %s stopped, reporting \"%s\"." % (label, run["end"][1].rstrip(".")))
    if sentences:
        out += paragraph(*sentences)

    # Crossings
    for label, run in zip(labels, runs):
        rows = []
        for instance in instances:
            for direction in ("into", "out_of"):
                rows.append([instance, direction.replace("_", " ")]
                            + crossing_cells(run, instance, direction, "setup")
                            + crossing_cells(run, instance, direction, "hold"))
        if not rows:
            out += paragraph("The run %s gives no crossing." % label)
            continue
        out += paragraph("The worst paths into and out of each instance in %s are listed below." % label)
        out += simple_table("Crossings, %s" % label,
                            ["Instance", "Direction", "Setup", "Setup start", "Setup end",
                             "Hold", "Hold start", "Hold end"], rows)

    print("\n".join(out).rstrip("\n"))


if __name__ == "__main__":
    main()
