#!/usr/bin/env python3
"""Cell account of a routed level.

Counts the instances of a level's routed database by kind and by the stage that added them, and
reconciles the count with the layout tool's own count of the routed level and with the sign-off
report's placed_cells. The stage that added a cell is the first saved database of the unbroken run
of databases that holds its name up to the routed one; the synthesized netlist comes first.

A stage is given as NAME=PATH. A database (.odb) is dumped by the layout tool through
flow/cell_account_dump.tcl, once for each content; any other path is read as such a dump.

A metal-only revision adds no cell: --same-cells-as names the stage whose instances and masters the routed
database must hold, and --spares names the stages whose spare cells are sorted into used and unused from
the pins that flow/spare_dump.tcl lists. An unused spare has every input on a net that a tie cell drives.
"""

import argparse
import functools
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import textwrap

# KINDS
COUNTED = [
    ("logic", "synthesized logic"),
    ("flops", "flops"),
    ("clock_gates", "clock gates"),
    ("tie", "tie cells"),
    ("spare", "spare cells"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("port", "port buffers"),
    ("slew", "slew and length buffers"),
    ("setup", "setup repair cells"),
    ("hold", "hold buffers"),
    ("eco", "ECO cells"),
]
UNCOUNTED = [
    ("tap", "tap cells"),
    ("fill", "fill cells"),
    ("macro", "macros"),
]
LABELS = dict(COUNTED + UNCOUNTED)

# Names that the layout stages give the cells they add, and the masters each may have
BUFFER_MASTER = re.compile(r"(BUF|INV|CKINV|HB\d)")
ADDED_NAMES = [
    (re.compile(r"sram_clock_buffer_\d+$"), "clock_tree", True),
    (re.compile(r"clkbuf_\S+$"), "clock_tree", True),
    (re.compile(r"clkload\d+$"), "clock_tree", False),
    (re.compile(r"(input|output)\d+$"), "port", True),
    (re.compile(r"(load_slew|wire|max_length)\d+$"), "slew", True),
    (re.compile(r"(rebuffer|split|clone|remap)\d+$"), "setup", False),
    (re.compile(r"hold\d+$"), "hold", True),
]
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}
FILL_TYPES = {"CORE_SPACER"}
TAP_TYPES = {"CORE_WELLTAP"}
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "assign",
                    "supply0", "supply1", "parameter", "localparam", "specify", "endspecify"}


class AccountError(Exception):
    pass


@functools.lru_cache(maxsize=None)
def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def has_end_line(path):
    with open(path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(path) - 64))
        return re.search(rb"(^|\n)end\t\d+\n$", stream.read()) is not None


# SYNTHESIZED NETLIST
def layout_name(name):
    """The layout tool's name of a Verilog instance name: an escaped name loses its backslash and
    escapes its bus brackets, dividers and backslashes."""
    if not name.startswith("\\"):
        return name
    return re.sub(r"([\[\]/\\])", r"\\\1", name[1:])


def read_netlist(path, module):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise AccountError(f"{path}: no module {module}")
    header = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    instances = {}
    for statement in found.group(1).split(";")[1:]:
        match = header.match(statement.strip())
        if not match or match.group(1) in VERILOG_KEYWORDS:
            continue
        name = layout_name(match.group(2))
        if name in instances:
            raise AccountError(f"{path}: instance {name} twice")
        instances[name] = match.group(1)
    if not instances:
        raise AccountError(f"{path}: module {module} holds no instance")
    return instances


# STAGE DUMPS
def dump_database(database, dump_script, pnr, cache_dir, tool_version):
    """The dump of a database, from the cache where one of the same content was made before."""
    key = hashlib.sha256("\n".join([sha256_of(database), sha256_of(dump_script), tool_version]).encode()).hexdigest()
    cached = os.path.join(cache_dir, key + ".tsv")
    if os.path.exists(cached):
        return cached
    os.makedirs(cache_dir, exist_ok=True)
    handle, partial = tempfile.mkstemp(dir=cache_dir, suffix=".part")
    os.close(handle)
    log = os.path.join(cache_dir, key + ".log")
    environment = dict(os.environ, CELL_ACCOUNT_DB=database, CELL_ACCOUNT_FILE=partial)
    try:
        with open(log, "w") as stream:
            status = subprocess.call(shlex.split(pnr) + ["-exit", "-no_splash", dump_script], env=environment,
                                     stdout=stream, stderr=subprocess.STDOUT)
        if status == 0 and has_end_line(partial):
            os.replace(partial, cached)
            return cached
    finally:
        if os.path.exists(partial):
            os.remove(partial)
    with open(log) as stream:
        tail = "".join(stream.readlines()[-10:])
    ending = f"ended with exit {status}" if status else "has no end line"
    raise AccountError(f"the dump of {database} {ending} ({log}):\n{tail}")


def read_dump(path, masters):
    """Instance name to (master, output net type), and the class and sequential flag of each master."""
    instances = {}
    count = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                raise AccountError(f"{path}:{number}: a line after the end line")
            if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
                continue
            if len(fields) != 5 or fields[3] not in ("0", "1"):
                raise AccountError(f"{path}:{number}: not a dump line: {line.rstrip()}")
            name, master, master_type, sequential, net_type = fields
            if name in instances:
                raise AccountError(f"{path}:{number}: instance {name} twice")
            instances[name] = (master, net_type)
            masters.setdefault(master, (master_type, sequential == "1"))
    if count is None:
        raise AccountError(f"{path}: no end line, so the dump was cut short")
    if count != len(instances):
        raise AccountError(f"{path}: {len(instances)} instances against {count} on the end line")
    return instances


# SPARE CELLS
ISLAND_CELL = re.compile(r"spare_island_(\d+)_(\d+)_([a-z0-9]+)_\d+$")
DIRECTIONS = {"input", "output", "inout"}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def read_spare_dump(path):
    """Spare cell name to its master and pins, each (pin, direction, net, tied, loads)."""
    cells = {}
    count = None
    lines = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                raise AccountError(f"{path}:{number}: a line after the end line")
            if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
                continue
            if len(fields) != 7 or fields[3] not in DIRECTIONS or fields[5] not in ("0", "1") \
                    or not fields[6].isdigit() or not fields[0].startswith("spare_"):
                raise AccountError(f"{path}:{number}: not a spare dump line: {line.rstrip()}")
            name, master, pin, direction, net, tied, loads = fields
            cell = cells.setdefault(name, {"master": master, "pins": []})
            if cell["master"] != master:
                raise AccountError(f"{path}:{number}: {name} has masters {cell['master']} and {master}")
            cell["pins"].append((pin, direction, net, tied == "1", int(loads)))
            lines += 1
    if count is None:
        raise AccountError(f"{path}: no end line, so the dump was cut short")
    if count != lines:
        raise AccountError(f"{path}: {lines} pins against {count} on the end line")
    return cells


def spare_kind(name, master):
    found = ISLAND_CELL.match(name)
    if found:
        return found.group(3), f"{found.group(1)}_{found.group(2)}"
    return master.split("_")[0], "ECO sites"


def sort_spares(stage, cells, instances, masters):
    """Used and unused spares of one stage, and the faults of their pins. A spare is used when an input
    is on a net that no tie cell drives; one that drives a load with every input tied, or has an open
    input, is a fault."""
    named = {name for name in instances if name.startswith("spare_")}
    if set(cells) != named:
        extra = sorted(set(cells) - named)
        lacking = sorted(named - set(cells))
        raise AccountError(f"the spare dump of {stage} and its database differ: "
                           f"{len(extra)} spares only in the dump{', such as ' + extra[0] if extra else ''}, "
                           f"{len(lacking)} only in the database{', such as ' + lacking[0] if lacking else ''}")
    used = {}
    unused = []
    ties = []
    faults = []
    for name, cell in sorted(cells.items()):
        if masters.get(instances[name][0], ("", False))[0] in TIE_TYPES:
            ties.append(name)
            continue
        inputs = [pin for pin in cell["pins"] if pin[1] == "input"]
        outputs = [pin for pin in cell["pins"] if pin[1] != "input"]
        signals = [(pin, net) for pin, _, net, tied, _ in inputs if net != "-" and not tied]
        loads = [(pin, net, count) for pin, _, net, _, count in outputs if count]
        for pin, _, net, _, _ in inputs:
            if net == "-":
                faults.append(f"{name}/{pin} at {stage} is open")
        if loads and not signals:
            faults.append(f"{name} at {stage} drives {plural(sum(count for _, _, count in loads), 'load')} on "
                          f"{loads[0][1]} with every input still on a tie net")
        if signals:
            used[name] = (cell["master"], signals, loads)
        else:
            unused.append(name)
    return used, unused, ties, faults


def compare_cells(routed, frozen):
    """Names added, removed and with another master in the routed instances against a frozen stage's."""
    added = sorted(name for name in routed if name not in frozen)
    removed = sorted(name for name in frozen if name not in routed)
    remastered = sorted(name for name in routed if name in frozen and routed[name][0] != frozen[name][0])
    return added, removed, remastered


# KIND OF A CELL
def uncounted_kind(name, master, masters):
    """Macro, fill or tap, which the counts leave out, else None."""
    master_type = masters.get(master, ("", False))[0]
    if name.startswith("spare_"):
        return None
    if master_type == "BLOCK":
        return "macro"
    if master_type in FILL_TYPES or master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master_type in TAP_TYPES:
        return "tap"
    return None


def kind_of(name, first_stage, first_master, routed_net_type, masters):
    master_type, sequential = masters.get(first_master, ("", False))
    if name.startswith("spare_"):
        return "spare"
    uncounted = uncounted_kind(name, first_master, masters)
    if uncounted:
        return uncounted
    if first_stage == "synthesis":
        if first_master.startswith("ICG"):
            return "clock_gates"
        if sequential:
            return "flops"
        if master_type in TIE_TYPES:
            return "tie"
        return "logic"
    if name.startswith("eco_cell_"):
        return "eco"
    if master_type in TIE_TYPES:
        return "tie"
    is_buffer = bool(BUFFER_MASTER.match(first_master))
    if is_buffer and routed_net_type == "CLOCK":
        return "clock_tree"
    for pattern, kind, buffers_only in ADDED_NAMES:
        if pattern.match(name) and (is_buffer or not buffers_only):
            return kind
    return None


# COUNTS OF THE LAYOUT TOOL AND OF SIGN-OFF
def tool_count(path):
    with open(path) as stream:
        counts = re.findall(r"^after: \d+ SLVT of (\d+) cells", stream.read(), flags=re.M)
    if len(counts) != 1:
        raise AccountError(f"{path}: {len(counts)} 'after: ... of N cells' lines, not one")
    return int(counts[0])


def signoff_count(path):
    with open(path) as stream:
        report = json.load(stream)
    value = report.get("figures", {}).get("placed_cells")
    if not isinstance(value, (int, float)):
        raise AccountError(f"{path}: no figure placed_cells")
    return int(value)


def fill_count(paths):
    last = None
    for path in paths:
        with open(path) as stream:
            for found in re.finditer(r"Placed (\d+) filler instances", stream.read()):
                last = (int(found.group(1)), path)
    if last is None:
        raise AccountError(f"no 'Placed N filler instances' in {', '.join(paths)}")
    return last


def eco_cells_added(path):
    with open(path) as stream:
        counts = re.findall(r"^cells_added (\d+)$", stream.read(), flags=re.M)
    if len(counts) != 1:
        raise AccountError(f"{path}: {len(counts)} cells_added lines, not one")
    return int(counts[0])


def reference_account(path, database):
    """Counted cells of a reconciled account whose last stage is the given database as it is now."""
    with open(path) as stream:
        text = stream.read()
    verdict = re.search(r"^cell account of (\S+): reconciled, (\d+) counted cells$", text, flags=re.M)
    if not verdict:
        raise AccountError(f"{path} is not a reconciled cell account")
    stages = re.findall(r"^  \S+\s+(\S+)\s+\d+ instances(?:\s+sha256 ([0-9a-f]+)\.\.\.)?$", text, flags=re.M)
    if not stages or stages[-1][0] != database or not sha256_of(database).startswith(stages[-1][1] or "-"):
        raise AccountError(f"{path} is not the account of {database} as it is now: run that level's account again")
    return verdict.group(1), int(verdict.group(2))


def check_record(record, source):
    """The stage record lists the source it was run on with the source's present content."""
    digest = sha256_of(source)
    with open(record) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0] == digest and os.path.basename(fields[1]) == os.path.basename(source):
                return
    raise AccountError(f"{record} does not list {source} as it is now: the databases are not of one run")


# TABLE
def table(stages, counts):
    columns = stages + ["total"]
    rows = []

    def row(label, values):
        rows.append([label] + [str(value) for value in values])

    def line_of(kinds, label):
        values = [sum(counts.get((kind, stage), 0) for kind in kinds) for stage in stages]
        row(label, values + [sum(values)])

    for kind, label in COUNTED:
        line_of([kind], label)
    rows.append(None)
    line_of([kind for kind, _ in COUNTED], "counted cells")
    rows.append(None)
    for kind, label in UNCOUNTED:
        line_of([kind], label + " (not counted)")
    rows.append(None)
    line_of(list(LABELS), "all instances")
    widths = [max(len("kind"), *(len(r[0]) for r in rows if r))]
    for index, column in enumerate(columns, 1):
        widths.append(max(len(column), *(len(r[index]) for r in rows if r)))
    text = ["kind".ljust(widths[0]) + "".join("  " + c.rjust(w) for c, w in zip(columns, widths[1:]))]
    rule = "-" * len(text[0])
    text.append(rule)
    for r in rows:
        if r is None:
            text.append(rule)
        else:
            text.append(r[0].ljust(widths[0]) + "".join("  " + v.rjust(w) for v, w in zip(r[1:], widths[1:])))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="level name, for the report")
    parser.add_argument("--module", required=True, help="module of the synthesized netlist")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=PATH",
                        help="saved database or dump of a stage, in flow order; the last is the routed one")
    parser.add_argument("--record", action="append", default=[], metavar="RECORD=SOURCE",
                        help="a stage record that must list a source with its present content")
    parser.add_argument("--pnr", default="", help="layout tool command, to dump databases")
    parser.add_argument("--dump-script", default="flow/cell_account_dump.tcl")
    parser.add_argument("--tool-version", default="", help="the layout tool's version, part of the cache key")
    parser.add_argument("--cache", default="", help="folder of dumps, each named by its database's content")
    parser.add_argument("--tool-count", help="the repair stage's threshold report, whose 'after' line counts cells")
    parser.add_argument("--signoff-report", help="the sign-off report.json, with the figure placed_cells")
    parser.add_argument("--fill-log", action="append", default=[],
                        help="logs of the stages that placed fill, in flow order")
    parser.add_argument("--eco-summary", help="the ECO stage's summary, with cells_added")
    parser.add_argument("--same-cells-as", metavar="STAGE",
                        help="a stage whose instances, by name and master, the routed database must hold alone")
    parser.add_argument("--reference-account", help="the reconciled account of the --same-cells-as database")
    parser.add_argument("--spares", action="append", default=[], metavar="STAGE=PATH",
                        help="saved database or spare dump of a stage, whose spare cells are sorted by use")
    parser.add_argument("--spare-dump-script", default="flow/spare_dump.tcl")
    parser.add_argument("--report", help="file for the account, besides stdout")
    args = parser.parse_args()

    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    try:
        return account(args)
    except (AccountError, OSError, ValueError) as error:
        print(f"cell account of {args.level}: error: {error}", file=sys.stderr)
        return 1


def account(args):
    if not args.stage:
        raise AccountError("no stage given")
    stage_paths = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise AccountError(f"--stage {entry} is not NAME=PATH")
        stage_paths.append((name, path))
    spare_paths = []
    for entry in args.spares:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise AccountError(f"--spares {entry} is not STAGE=PATH")
        spare_paths.append((name, path))

    # Stage records
    for entry in args.record:
        record, _, source = entry.partition("=")
        if not record or not source:
            raise AccountError(f"--record {entry} is not RECORD=SOURCE")
        check_record(record, source)

    # Instances of every stage
    netlist = read_netlist(args.netlist, args.module)
    masters = {}
    stages = ["synthesis"]
    sources = [(args.netlist, "", len(netlist))]
    # Stage index and master of each name where the latest run of databases that holds it began
    runs = {name: (0, master) for name, master in netlist.items()}
    returned = set()
    previous = netlist
    first_layout = None
    kept_stages = set(name for name, _ in spare_paths) | ({args.same_cells_as} if args.same_cells_as else set())
    kept = {}
    for name, path in stage_paths:
        if path.endswith(".odb"):
            if not args.pnr or not args.cache:
                raise AccountError(f"{path} needs --pnr and --cache for its dump")
            dump = dump_database(path, args.dump_script, args.pnr, args.cache, args.tool_version)
            digest = sha256_of(path)[:16]
        else:
            dump = path
            digest = ""
        instances = read_dump(dump, masters)
        index = len(stages)
        for instance, (master, _) in instances.items():
            if instance not in previous:
                if instance in runs:
                    returned.add(instance)
                runs[instance] = (index, master)
        stages.append(name)
        sources.append((path, digest, len(instances)))
        if name in kept_stages:
            kept[name] = instances
        if first_layout is None:
            first_layout = instances
        previous = instances
    routed = previous
    unknown_stages = sorted(kept_stages - set(kept))
    if unknown_stages:
        raise AccountError(f"--spares or --same-cells-as names stage {unknown_stages[0]}, which no --stage gives")
    missing = [name for name in netlist if name not in first_layout]
    if missing:
        raise AccountError(f"{len(missing)} instances of the netlist are not in {stage_paths[0][1]}, "
                           f"such as {missing[0]}: the netlist and the layout differ")

    # Stage and kind of every routed instance
    counts = {}
    unknown = []
    resized = {}
    synthesized_left = 0
    for name, (routed_master, net_type) in routed.items():
        index, first_master = runs[name]
        stage = stages[index]
        kind = kind_of(name, stage, first_master, net_type, masters)
        if kind is None:
            unknown.append((name, stage, first_master, net_type))
            continue
        counts[(kind, stage)] = counts.get((kind, stage), 0) + 1
        if index == 0:
            synthesized_left += 1
            if kind in ("logic", "flops", "clock_gates", "tie") and routed_master != first_master:
                resized[kind] = resized.get(kind, 0) + 1
    if unknown:
        lines = [f"{len(unknown)} {'cell fits' if len(unknown) == 1 else 'cells fit'} no kind:"]
        for name, stage, master, net_type in sorted(unknown, key=lambda u: (stages.index(u[1]), u[0]))[:20]:
            lines.append(f"  {name} ({master}, added at {stage}, output net {net_type})")
        if len(unknown) > 20:
            lines.append(f"  and {len(unknown) - 20} more")
        raise AccountError("\n".join(lines))

    # Reconciliation
    counted = sum(value for (kind, _), value in counts.items() if kind in dict(COUNTED))
    fill = sum(value for (kind, _), value in counts.items() if kind == "fill")
    eco = sum(value for (kind, _), value in counts.items() if kind == "eco")
    checks = []
    if args.tool_count:
        checks.append(("the layout tool's count of the routed level", tool_count(args.tool_count), counted,
                       f"{args.tool_count}, line 'after': every instance but macros, fill, taps and decaps"))
    if args.signoff_report:
        checks.append(("the sign-off report's placed_cells", signoff_count(args.signoff_report), counted,
                       f"{args.signoff_report}: every instance but fill, decaps, taps and macros"))
    if args.same_cells_as:
        stage = args.same_cells_as
        frozen_path = sources[stages.index(stage)][0]
        frozen = compare_cells(routed, kept[stage])
        frozen_counted = sum(1 for name, (master, _) in kept[stage].items() if not uncounted_kind(name, master, masters))
        checks.append((f"the counted cells of stage {stage}", frozen_counted, counted, frozen_path))
        for label, names in zip(("added", "removed", "with another master"), frozen):
            details = [f"{label}: {name} ({(routed.get(name) or kept[stage][name])[0]})" for name in names[:20]]
            if len(names) > 20:
                details.append(f"and {len(names) - 20} more")
            checks.append((f"cells {label} against stage {stage}", 0, len(names),
                           f"the instances and masters of {frozen_path} and of the routed database", details))
    if args.reference_account:
        if not args.same_cells_as:
            raise AccountError("--reference-account needs --same-cells-as")
        frozen_path = sources[stages.index(args.same_cells_as)][0]
        level, reference_counted = reference_account(args.reference_account, frozen_path)
        checks.append((f"the counted cells of {level}'s own account", reference_counted, counted,
                       args.reference_account))
    if not checks:
        raise AccountError("neither the layout tool's count nor a sign-off report to reconcile with")
    if args.fill_log:
        placed, log = fill_count(args.fill_log)
        checks.append(("the fill that the layout tool placed last", placed, fill, f"{log}, 'Placed N filler instances'"))
    if args.eco_summary:
        checks.append(("the ECO stage's cells_added", eco_cells_added(args.eco_summary), eco, args.eco_summary))

    # Spares by use
    spare_stages = []
    for stage, path in spare_paths:
        if path.endswith(".odb"):
            if not args.pnr or not args.cache:
                raise AccountError(f"{path} needs --pnr and --cache for its dump")
            dump = dump_database(path, args.spare_dump_script, args.pnr, args.cache, args.tool_version)
        else:
            dump = path
        spare_stages.append((stage, path) + sort_spares(stage, read_spare_dump(dump), kept[stage], masters))

    # Report
    text = [f"Cell account of {args.level}, written by scripts/cell_account.py",
            "Each instance of the routed database counts once: by kind, and under the stage whose database",
            "first holds its name, in the unbroken run of databases that ends at the routed one.", "", "stages:"]
    width = max(len(stage) for stage in stages)
    path_width = max(len(path) for path, _, _ in sources)
    size_width = max(len(str(size)) for _, _, size in sources)
    for stage, (path, digest, size) in zip(stages, sources):
        line = f"  {stage.ljust(width)}  {path.ljust(path_width)}  {str(size).rjust(size_width)} instances"
        text.append(line + (f"  sha256 {digest}..." if digest else ""))
    if args.record:
        text.append(f"  each of the {len(args.record)} stage records lists the database or file before it as it is now")
    text.append("")
    text.extend(table(stages, counts))
    text += ["", "reconciliation:"]
    failed = []
    for label, theirs, ours, where, *details in checks:
        verdict = "equal" if theirs == ours else f"DIFFERS by {ours - theirs:+d}"
        text.append(f"  {label}: {theirs} against {ours} here ({verdict})")
        text.append(f"    from {where}")
        text += [f"    {line}" for line in (details[0] if details else [])]
        if theirs != ours:
            failed.append(label)
    if spare_stages:
        text += ["", "spare cells by use (used: an input on a net that no tie cell drives):"]
        stage_width = max(len(stage) for stage, *_ in spare_stages)
        spare_path_width = max(len(path) for _, path, *_ in spare_stages)
        earlier = None
        for stage, path, used, unused, ties, faults in spare_stages:
            since = f", {sum(1 for name in used if name not in earlier)} of them not used at {earlier_stage}" \
                if earlier is not None else ""
            text.append(f"  {stage.ljust(stage_width)}  {path.ljust(spare_path_width)}  "
                        f"{len(used) + len(unused) + len(ties)} spare cells: {len(ties)} ties, {len(unused)} unused, "
                        f"{len(used)} used{since}")
            earlier, earlier_stage = used, stage
        stage, _, used, _, _, _ = spare_stages[-1]
        if used:
            kinds = {}
            islands = {}
            for name, (master, _, _) in used.items():
                kind, island = spare_kind(name, master)
                kinds[kind] = kinds.get(kind, 0) + 1
                islands[island] = islands.get(island, 0) + 1
            text.append(f"  used at {stage} by kind (island cells by kind, ECO sites by master): "
                        + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
            text.append(f"  used at {stage} by island: "
                        + ", ".join(f"{island} {count}" for island, count in sorted(islands.items())))
            text.append(f"  used at {stage}:")
            previous_used = spare_stages[-2][2] if len(spare_stages) > 1 else {}
            for name, (master, signals, loads) in sorted(used.items()):
                driven = "; ".join(f"{pin} drives {plural(count, 'load')} on {net}" for pin, net, count in loads) \
                    or "drives no load"
                new = f", new since {spare_stages[-2][0]}" if len(spare_stages) > 1 and name not in previous_used else ""
                text.append(f"    {name} ({master}{new}): " + ", ".join(f"{pin} on {net}" for pin, net in signals)
                            + f"; {driven}")
        for stage, _, _, _, _, faults in spare_stages:
            for fault in faults:
                text.append(f"  fault: {fault}")
            if faults:
                failed.append(f"the spare pins at {stage} ({plural(len(faults), 'fault')})")
    synthesized_kinds = ", ".join(f"{resized[kind]} {LABELS[kind]}" for kind in ("logic", "flops", "clock_gates", "tie")
                                  if kind in resized) or "none"
    notes = [
        "Counted cells are every instance but taps, fill and macros, as the layout tool and sign-off count them.",
        "A cell keeps its name when repair resizes it or swaps its threshold, and counts under its first kind: a "
        "synthesized gate that repair resized or swapped in threshold counts as synthesized logic, and a flop "
        f"swapped to a scan flop as a flop. Synthesized cells with another master now: {synthesized_kinds}. "
        f"Synthesized cells that the layout stages took out: {len(netlist) - synthesized_left}.",
        "Clock tree buffers and inverters are the tree builder's (clkbuf_*), the SRAM clock feeds "
        "(sram_clock_buffer_*) and any buffer or inverter added in layout whose output net is a clock net. Setup "
        "repair cells are repair_timing's rebuffering, splitting, cloning and rebuilt logic (rebuffer*, split*, "
        "clone*, remap*); slew and length buffers are repair_design's (load_slew*, wire*, max_length*). Spare cells are every instance "
        "named spare_*, used by an ECO or not" + (", and those in use are named above." if spare_stages else "."),
        f"Names that left a database and came back, counted at their return: "
        f"{sum(1 for name in returned if name in routed)}.",
    ]
    text += ["", "notes:"]
    for note in notes:
        text += textwrap.wrap(note, width=108, initial_indent="  ", subsequent_indent="  ")
    text.append("")
    if failed:
        text.append(f"cell account of {args.level}: FAILED, differs from {'; '.join(failed)}")
    else:
        text.append(f"cell account of {args.level}: reconciled, {counted} counted cells")
    output = "\n".join(text) + "\n"
    sys.stdout.write(output)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(output)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
