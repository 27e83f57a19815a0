#!/usr/bin/env python3
"""Compare the timing figures of sessions that read the same level with two SDC files.

Each pair is a reference (the project's constraints) and a candidate (the stand-alone SDC), as
flow/handoff_sdc.tcl writes them. A pair passes when both name the same level, mode and corner,
hold the same figures and ports, and every slack agrees within the tolerance and every count
exactly. A missing file, figure or port, or a line that does not parse, fails the pair.
"""

import argparse
import math
import sys

SUMMARY_FIGURES = ("setup_slack", "hold_slack", "setup_failing", "hold_failing", "endpoints", "unconstrained")
COUNTS = ("setup_failing", "hold_failing", "endpoints", "unconstrained")
PORT_FIGURES = ("port_setup", "port_hold")


class FiguresError(Exception):
    pass


def parse_value(text):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    try:
        return float(text)
    except ValueError:
        raise FiguresError(f"'{text}' is no number") from None


def read_figures(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FiguresError(f"{path}: {error.strerror}") from None
    if not lines or not lines[0].startswith("# "):
        raise FiguresError(f"{path}: no header line")
    header = lines[0][2:].split()
    if len(header) < 4:
        raise FiguresError(f"{path}: header '{lines[0]}' names no level, mode, corner and kind")
    run = tuple(header[:3])
    if not lines[0].rstrip().endswith(("times in ps", "times in ns")):
        raise FiguresError(f"{path}: header '{lines[0]}' names no time unit")
    unit = lines[0].split()[-1]
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields and fields[0] in PORT_FIGURES and len(fields) == 3:
            key = f"{fields[0]} {fields[1]}"
        elif fields and fields[0] in SUMMARY_FIGURES and len(fields) == 2:
            key = fields[0]
        else:
            raise FiguresError(f"{path}:{number}: unparsed line '{line}'")
        if key in figures:
            raise FiguresError(f"{path}:{number}: {key} given twice")
        try:
            figures[key] = parse_value(fields[-1])
        except FiguresError as error:
            raise FiguresError(f"{path}:{number}: {error}") from None
    missing = [name for name in SUMMARY_FIGURES if name not in figures]
    if missing:
        raise FiguresError(f"{path}: no {', '.join(missing)}")
    if not any(key.startswith("port_") for key in figures):
        raise FiguresError(f"{path}: no port figures")
    return run, header[3], unit, figures


def show(value, count=False):
    if math.isinf(value):
        return "INF" if value > 0 else "-INF"
    return f"{value:.0f}" if count else f"{value:.3f}"


def compare(reference_path, candidate_path, tolerance):
    """Return (run name, passed, message lines)."""
    try:
        reference_run, reference_kind, unit, reference = read_figures(reference_path)
        candidate_run, candidate_kind, candidate_unit, candidate = read_figures(candidate_path)
    except FiguresError as error:
        return candidate_path, False, [str(error)]
    name = " ".join(reference_run)
    if candidate_run != reference_run:
        return name, False, [f"{candidate_path} is of {' '.join(candidate_run)}, not {name}"]
    if candidate_unit != unit:
        return name, False, [f"{candidate_path} gives times in {candidate_unit}, the constraints in {unit}"]
    if (reference_kind, candidate_kind) != ("constraints", "standalone"):
        return name, False, [f"the pair read {reference_kind} and {candidate_kind}, not constraints and standalone"]
    differences = []
    keys = set(reference) | set(candidate)
    ordered = [name for name in SUMMARY_FIGURES if name in keys] + sorted(keys - set(SUMMARY_FIGURES))
    for key in ordered:
        if key not in candidate:
            differences.append(f"{key} is missing from {candidate_path}")
            continue
        if key not in reference:
            differences.append(f"{key} is missing from {reference_path}")
            continue
        want, got = reference[key], candidate[key]
        if math.isinf(want) or math.isinf(got) or key in COUNTS:
            same = want == got
        else:
            same = abs(want - got) <= tolerance
        if not same:
            count = key in COUNTS
            suffix = "" if count else f" {unit}"
            differences.append(f"{key} is {show(got, count)}{suffix}, against {show(want, count)}{suffix} "
                               "from the constraints")
    ports = sum(1 for key in reference if key.startswith("port_setup "))
    figures = (f"setup {show(reference['setup_slack'])} {unit}, hold {show(reference['hold_slack'])} {unit}, "
               f"{int(reference['endpoints'])} endpoints, {int(reference['unconstrained'])} unconstrained, "
               f"{ports} ports")
    if differences:
        shown = differences[:8] + ([f"and {len(differences) - 8} more"] if len(differences) > 8 else [])
        counted = "1 figure differs" if len(differences) == 1 else f"{len(differences)} figures differ"
        return name, False, [counted] + shown + [figures]
    return name, True, [figures]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest slack difference that passes")
    parser.add_argument("--summary", help="file for the verdict lines")
    parser.add_argument("files", nargs="+", help="REFERENCE CANDIDATE pairs")
    arguments = parser.parse_args()
    if len(arguments.files) % 2:
        parser.error("the files come in pairs of reference and candidate")

    lines = []
    failed = 0
    pairs = list(zip(arguments.files[0::2], arguments.files[1::2]))
    for reference_path, candidate_path in pairs:
        name, passed, messages = compare(reference_path, candidate_path, arguments.tolerance)
        failed += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {messages[-1] if passed else messages[0]}")
        if not passed:
            lines.extend(f"  {message}" for message in messages[1:])
    lines.append(f"{len(pairs) - failed} of {len(pairs)} pairs of sessions agree (slacks within {arguments.tolerance} "
                 f"of the time unit that the figure files name, counts exactly)")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.summary:
        with open(arguments.summary, "w", encoding="utf-8") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
