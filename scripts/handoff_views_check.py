#!/usr/bin/env python3
"""Check that the top's hand-off sessions of a revision read that revision's partition views.

Each session names in its log the partition views that it read, one line a view:
    partition view: KIND PART FILE sha256 HEX
where KIND is lef, gds or liberty_CORNER and FILE the real path, and the master and timing view of
every partition instance, from the sessions that place or time them:
    partition master: INSTANCE PART [lef FILE] [liberty FILE]
A session passes when it names every view of each partition that it is expected to read, each view
lies in the revision's own hand-off folder, holds what the log says it held, and is the revision's
own: the partition's view from the revision's layout folder (a GDS: the revision's own stream), and,
but for a GDS stream, when every partition instance is bound to those views. A view that is another
revision's is named as such. A missing log, a missing or unparsed line, or a view named twice fails
the session.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

VIEW = re.compile(r"^partition view: (lef|gds|liberty_[a-z]+) (\S+) (\S+) sha256 ([0-9a-f]{64})$")
MASTER = re.compile(r"^partition master: (\S+) (\S+)((?: (?:lef|liberty) \S+)+)$")


class CheckError(Exception):
    pass


def content(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_file(kind, part, layout, handoff):
    """The file that a view of a partition comes from, in a revision's layout or hand-off folder."""
    if kind == "lef":
        return layout / "abstract_routed" / f"{part}.lef"
    if kind == "gds":
        return handoff / f"{part}.gds"
    return layout / "abstract_routed" / f"{part}_{kind.removeprefix('liberty_')}.lib"


def read_log(path):
    """Return ({(kind, part): (file, sha256)}, {instance: (part, {kind: file})})."""
    try:
        lines = Path(path).read_text(encoding="utf-8", errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from None
    views, masters = {}, {}
    for number, line in enumerate(lines, start=1):
        if not line.startswith("partition "):
            continue
        if found := VIEW.match(line):
            kind, part, file, digest = found.groups()
            if (kind, part) in views:
                raise CheckError(f"{path}:{number}: the {kind} view of {part} is named twice")
            views[(kind, part)] = (file, digest)
        elif found := MASTER.match(line):
            instance, part, rest = found.groups()
            words = rest.split()
            if instance in masters:
                raise CheckError(f"{path}:{number}: {instance} is named twice")
            masters[instance] = (part, dict(zip(words[0::2], words[1::2])))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    return views, masters


def shown(file, handoff_root):
    """A file under the hand-off folder as that folder was named, any other as it is."""
    try:
        return str(handoff_root / Path(file).relative_to(handoff_root.resolve()))
    except ValueError:
        return str(file)


def check_session(log, kinds, revision, layouts, handoff_root):
    """Return the problems of one session's log."""
    views, masters = read_log(log)
    own = (handoff_root / revision).resolve()
    problems = []
    for part, layout in sorted(layouts[revision].items()):
        for kind in kinds:
            if (kind, part) not in views:
                problems.append(f"names no {kind} view of {part}")
                continue
            path, digest = views[(kind, part)]
            path = Path(path)
            file = shown(path, handoff_root)
            if not path.is_file():
                problems.append(f"read {file} as the {kind} view of {part}, which is gone")
                continue
            if content(path) != digest:
                problems.append(f"read {file} as the {kind} view of {part}, which has changed since")
            owners = [other for other in layouts if part in layouts[other] and
                      view_file(kind, part, layouts[other][part], handoff_root / other).is_file() and
                      content(view_file(kind, part, layouts[other][part], handoff_root / other)) == digest]
            expected = view_file(kind, part, layout, handoff_root / revision)
            if revision not in owners:
                named = f"the {' and '.join(owners)} revision's" if owners else "no revision's"
                problems.append(f"read {file} as the {kind} view of {part}: it is {named}, not the {revision} "
                                f"revision's {expected}")
            elif path.parent != own:
                problems.append(f"read the {kind} view of {part} from {file}, outside the {revision} "
                                f"revision's folder {handoff_root / revision}")
    # A stream names its files alone; the sessions that place or time the partitions name their instances.
    bound_kinds = [] if "gds" in kinds else kinds
    if bound_kinds:
        if not masters:
            problems.append("names no partition instance")
        for instance, (part, bound) in sorted(masters.items()):
            for kind in bound_kinds:
                word = "lef" if kind == "lef" else "liberty"
                want = views.get((kind, part), (None,))[0]
                if word not in bound:
                    problems.append(f"names no {word} view for {instance}")
                elif want is not None and bound[word] != want:
                    problems.append(f"{instance} is bound to {shown(bound[word], handoff_root)}, not to the {kind} "
                                    f"view {shown(want, handoff_root)}")
        for part in layouts[revision]:
            if not any(entry[0] == part for entry in masters.values()):
                problems.append(f"names no instance of {part}")
    return problems, sorted(masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder, a folder per revision")
    parser.add_argument("--layout", action="append", default=[], metavar="REVISION:PART=FOLDER",
                        help="routed layout folder of each partition of each revision")
    parser.add_argument("--session", action="append", default=[], metavar="LOG=KIND[,KIND]",
                        help="a session's log and the views that it must read")
    parser.add_argument("--summary", help="file for the verdict lines")
    arguments = parser.parse_args()

    layouts = {}
    for entry in arguments.layout:
        found = re.fullmatch(r"([^:=]+):([^=]+)=(.+)", entry)
        if not found:
            parser.error(f"--layout {entry} is not REVISION:PART=FOLDER")
        layouts.setdefault(found.group(1), {})[found.group(2)] = Path(found.group(3))
    if arguments.revision not in layouts:
        parser.error(f"no --layout of the {arguments.revision} revision")
    if not arguments.session:
        parser.error("no --session")

    lines = []
    failed = 0
    instances = {}
    for entry in arguments.session:
        log, _, kinds = entry.rpartition("=")
        name = Path(log).name
        try:
            problems, named = check_session(log, kinds.split(","), arguments.revision, layouts, arguments.handoff)
        except CheckError as error:
            problems, named = [str(error)], []
        if named:
            instances[name] = named
        if problems:
            failed += 1
            lines.append(f"FAIL {name}: {problems[0]}")
            lines.extend(f"  {problem}" for problem in problems[1:])
        else:
            parts = ", ".join(f"{part} ({layouts[arguments.revision][part]})"
                              for part in sorted(layouts[arguments.revision]))
            lines.append(f"PASS {name}: {kinds} of {parts}"
                         + (f", {len(named)} instances bound" if named else ""))
    passed = len(arguments.session) - failed
    if len({tuple(named) for named in instances.values()}) > 1:
        failed += 1
        lines.append("FAIL the sessions name different partition instances: "
                     + "; ".join(f"{name} {' '.join(named)}" for name, named in sorted(instances.items())))
    lines.append(f"{passed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.summary:
        Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.summary).write_text(text, encoding="utf-8")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
