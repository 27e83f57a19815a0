#!/usr/bin/env python3
"""Compare the timing figures of sessions that read the same level with two SDC files.

Each pair is a reference (the project's constraints) and a candidate (the stand-alone SDC), as
flow/handoff_sdc.tcl writes them. A pair passes when both name the same level, mode and corner,
hold the same figures, ports, clocks, uncertainties and derates, every slack and time agrees within
the tolerance, every derate within DERATE_TOLERANCE and every count exactly, and when each of the
two holds the specification's variation: every clock's setup and hold uncertainty at least as
large as the limits give (signoff/LEVEL.limits.toml, [[timing.clock]]), cell and net delays derated
by the given share early and late, and cells that have only a typical view by the larger share. A
missing file, figure or port, or a line that does not parse, fails the pair.
"""

import argparse
import fnmatch
import math
import sys
import tomllib
from pathlib import Path

SUMMARY_FIGURES = ("setup_slack", "hold_slack", "setup_failing", "hold_failing", "endpoints", "unconstrained")
COUNTS = ("setup_failing", "hold_failing", "endpoints", "unconstrained")
# Each kind of line with the number of words that name the figure, between the kind and the value
KEYED_FIGURES = {"port_setup": 1, "port_hold": 1, "clock": 1, "uncertainty": 2, "derate": 3, "typical_only": 1}
DERATE_TOLERANCE = 1e-6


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
        if fields and fields[0] in KEYED_FIGURES and len(fields) == KEYED_FIGURES[fields[0]] + 2:
            key = " ".join(fields[:-1])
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


def clock_limits(limits_dir, level, mode, clock, unit):
    """The specification's least (hold, setup) uncertainty of a clock, in the figures' unit.

    As the sign-off command reads [[timing.clock]]: the first entry whose name matches the clock and
    whose modes hold the mode binds.
    """
    path = Path(limits_dir) / f"{level}.limits.toml"
    try:
        limits = tomllib.loads(path.read_text(encoding="utf-8"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise FiguresError(f"{path}: {error}") from None
    scale = 1000.0 if unit == "ps" else 1.0
    for entry in limits.get("timing", {}).get("clock", []):
        if not fnmatch.fnmatchcase(clock, entry.get("name", "")) or mode not in entry.get("modes", [mode]):
            continue
        if "uncertainty_ns" in entry:
            hold, setup = entry["uncertainty_ns"]
            return hold * scale, setup * scale
    raise FiguresError(f"{path} gives no uncertainty for {clock} in {mode} mode")


def variation_problems(path, run, unit, figures, spec):
    """What a session's clocks, uncertainties and derates lack against the specification."""
    level, mode = run[0], run[1]
    problems = []
    clocks = [key.split()[1] for key in figures if key.startswith("clock ")]
    if not clocks:
        problems.append(f"{path} names no clock")
    for clock in clocks:
        hold, setup = clock_limits(spec["limits"], level, mode, clock, unit)
        for side, least in (("setup", setup), ("hold", hold)):
            value = figures.get(f"uncertainty {side} {clock}")
            if value is None:
                problems.append(f"no {side} uncertainty on {clock} in {path} (the specification asks at least "
                                f"{least:g} {unit})")
            elif value < least - 1e-9:
                problems.append(f"{side} uncertainty on {clock} is {value:g} {unit} in {path}, under the "
                                f"specification's {least:g} {unit}")
    wanted = [(f"derate {kind} {edge} design", edge, spec["derate"]) for kind in ("cell_delay", "net_delay")
              for edge in ("early", "late")]
    for key in figures:
        if key.startswith("typical_only "):
            cell = key.split()[1]
            objects = {entry.split()[3] for entry in figures if entry.startswith("derate cell_delay ")
                       and entry.split()[3].split("/")[-1] == cell}
            if not objects:
                problems.append(f"no derate on {cell}, which has only a typical view, in {path} (the "
                                f"specification asks {spec['typical_derate']:.0%})")
            wanted += [(f"derate cell_delay {edge} {name}", edge, spec["typical_derate"]) for name in sorted(objects)
                       for edge in ("early", "late")]
    for key, edge, share in wanted:
        value = figures.get(key)
        bound = 1 - share if edge == "early" else 1 + share
        if value is None:
            problems.append(f"{key} is missing from {path} (the specification asks {bound:g})")
        elif (edge == "early" and value > bound + DERATE_TOLERANCE) or (edge == "late" and value < bound - DERATE_TOLERANCE):
            problems.append(f"{key} is {value:g} in {path}, short of the specification's {bound:g}")
    return problems


def compare(reference_path, candidate_path, tolerance, spec=None):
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
    # The worst slacks and counts first, then the clocks and variation, then the ports, so that a missing
    # derate or uncertainty is among the differences shown and not behind the port slacks that it moves.
    ordered = [name for name in SUMMARY_FIGURES if name in keys] + sorted(
        keys - set(SUMMARY_FIGURES), key=lambda key: (key.startswith("port_"), key))
    for key in ordered:
        if key not in candidate:
            differences.append(f"{key} is missing from {candidate_path}")
            continue
        if key not in reference:
            differences.append(f"{key} is missing from {reference_path}")
            continue
        want, got = reference[key], candidate[key]
        count = key in COUNTS or key.startswith("typical_only ")
        if math.isinf(want) or math.isinf(got) or count:
            same = want == got
        else:
            same = abs(want - got) <= (DERATE_TOLERANCE if key.startswith("derate ") else tolerance)
        if not same:
            if key.startswith("derate "):
                differences.append(f"{key} is {got:g}, against {want:g} from the constraints")
                continue
            suffix = "" if count else f" {unit}"
            differences.append(f"{key} is {show(got, count)}{suffix}, against {show(want, count)}{suffix} "
                               "from the constraints")
    if spec is not None:
        try:
            differences += variation_problems(reference_path, reference_run, unit, reference, spec)
            differences += variation_problems(candidate_path, candidate_run, unit, candidate, spec)
        except FiguresError as error:
            differences.append(str(error))
    ports = sum(1 for key in reference if key.startswith("port_setup "))
    derates = sum(1 for key in reference if key.startswith("derate "))
    uncertainties = sum(1 for key in reference if key.startswith("uncertainty "))
    figures = (f"setup {show(reference['setup_slack'])} {unit}, hold {show(reference['hold_slack'])} {unit}, "
               f"{int(reference['endpoints'])} endpoints, {int(reference['unconstrained'])} unconstrained, "
               f"{ports} ports, {uncertainties} uncertainties, {derates} derates")
    if differences:
        shown = differences[:8] + ([f"and {len(differences) - 8} more"] if len(differences) > 8 else [])
        counted = "1 figure differs" if len(differences) == 1 else f"{len(differences)} figures differ"
        return name, False, [counted] + shown + [figures]
    return name, True, [figures]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest slack difference that passes")
    parser.add_argument("--summary", help="file for the verdict lines")
    parser.add_argument("--limits", help="folder of the LEVEL.limits.toml files, for the clocks' uncertainties")
    parser.add_argument("--derate", type=float, help="the specification's derate of cell and net delays, a share")
    parser.add_argument("--typical-derate", type=float, help="the derate of cells with a typical view only")
    parser.add_argument("files", nargs="+", help="REFERENCE CANDIDATE pairs")
    arguments = parser.parse_args()
    if len(arguments.files) % 2:
        parser.error("the files come in pairs of reference and candidate")
    given = [arguments.limits is not None, arguments.derate is not None, arguments.typical_derate is not None]
    if any(given) and not all(given):
        parser.error("--limits, --derate and --typical-derate come together")
    spec = {"limits": arguments.limits, "derate": arguments.derate,
            "typical_derate": arguments.typical_derate} if all(given) else None

    lines = []
    failed = 0
    pairs = list(zip(arguments.files[0::2], arguments.files[1::2]))
    for reference_path, candidate_path in pairs:
        name, passed, messages = compare(reference_path, candidate_path, arguments.tolerance, spec)
        failed += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {messages[-1] if passed else messages[0]}")
        if not passed:
            lines.extend(f"  {message}" for message in messages[1:])
    lines.append(f"{len(pairs) - failed} of {len(pairs)} pairs of sessions agree (slacks within {arguments.tolerance} "
                 f"of the time unit that the figure files name, derates within {DERATE_TOLERANCE}, counts exactly)"
                 + ("" if spec is None else ", each with the specification's uncertainties and derates"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.summary:
        with open(arguments.summary, "w", encoding="utf-8") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
