#!/usr/bin/env python3
"""Digests of released layouts and netlists."""

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENTRY = re.compile(r"^(\S+)\s+(bytes|layout)\s+([0-9a-f]{64})\s+(\S+)$")


def say(message):
    print(f"release_digests: {message}", flush=True)


class CannotRun(Exception):
    pass


def kind_of(path):
    return "layout" if path.suffix == ".gds" else "bytes"


def bytes_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def klayout_version():
    import klayout

    return klayout.__version__


def layout_digest(path):
    """SHA-256 of a GDS layout's content, without its time stamps.

    Cells are taken by name, and each cell's shapes (by layer and datatype) and instances (by
    child name, transformation, array and properties) as sorted lines of text, so the digest
    does not depend on the order in which the writer put them.
    """
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read as a layout: {error}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = f"{info.layer}/{info.datatype}"

    digest = hashlib.sha256()
    digest.update(f"dbu {layout.dbu!r}\n".encode())
    shapes = 0
    instances = 0
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        lines = []

        # Shapes by layer
        for index, layer in layers.items():
            for shape in cell.shapes(index).each():
                line = f"{layer} {shape}"
                if shape.is_text():
                    text = shape.text
                    line += f" size={text.size} font={text.font} halign={text.halign} valign={text.valign}"
                lines.append(line)
        shapes += len(lines)

        # Instances by child name
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index).name
            line = f"instance {child} {instance.cplx_trans}"
            if instance.is_regular_array():
                line += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
            if instance.has_prop_id():
                line += f" props={sorted(instance.properties().items(), key=str)}"
            lines.append(line)
        instances += cell.child_instances()

        lines.sort()
        digest.update(f"cell {cell.name} {len(lines)}\n".encode())
        for line in lines:
            digest.update(line.encode())
            digest.update(b"\n")
    say(f"{path}: {layout.cells()} cells, {shapes} shapes, {instances} instances")
    return digest.hexdigest()


def compute(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    if kind_of(path) == "layout":
        return layout_digest(path)
    return bytes_digest(path)


def parse_entries(values):
    entries = []
    for value in values:
        release, separator, name = value.partition("=")
        if not separator or not release or not name:
            raise CannotRun(f"entry '{value}' is not RELEASE=FILE")
        entries.append((release, Path(name)))
    return entries


def read_digests(path):
    if not path.is_file():
        raise CannotRun(f"digest file {path} is missing")
    recorded = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ENTRY.match(line)
        if not match:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        release, kind, value, name = match.groups()
        if name in recorded:
            problems.append(f"{path}:{number}: second digest for {name}")
            continue
        recorded[name] = (release, kind, value)
    return recorded, problems


def git_commit():
    result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True)
    if result.returncode:
        raise CannotRun(f"git rev-parse HEAD: {result.stderr.strip()}")
    return result.stdout.strip()


def write(args):
    entries = parse_entries(args.entries)
    commit = args.commit or git_commit()
    lines = [
        "# Release digests, generated. Do not edit.",
        f"# Written by `{args.command}` (scripts/release_digests.py write)",
        f"# from the build in build/ of commit {commit}.",
    ]
    for note in args.note:
        lines += [f"# {line}" for line in textwrap.wrap(note, 96)]
    lines += [
        "# A bytes digest is the SHA-256 of the file. A layout digest is the SHA-256 of the GDS content",
        f"# read with klayout {klayout_version()} (cells, shapes by layer, instances, in sorted order),",
        "# because the GDS writer stamps the time into every structure header.",
        "# release  kind  sha256  file",
    ]
    for release, path in entries:
        value = compute(path)
        lines.append(f"{release}  {kind_of(path)}  {value}  {path}")
        say(f"{release} {path} {value[:16]}")
    out = Path(args.out)
    out.write_text("\n".join(lines) + "\n")
    say(f"wrote {out}, {len(entries)} digests")
    return 0


def check(args):
    entries = parse_entries(args.entries)
    recorded, failures = read_digests(Path(args.digests))
    version = klayout_version()
    header = Path(args.digests).read_text()
    if any(kind_of(path) == "layout" for _, path in entries) and f"klayout {version} " not in header:
        say(f"note: the digest file was not written with klayout {version}, so a layout digest can differ by its text form alone")

    expected = {str(path) for _, path in entries}
    for name in sorted(set(recorded) - expected):
        failures.append(f"{name} has a digest but is not a release file")

    matched = 0
    for release, path in entries:
        name = str(path)
        if name not in recorded:
            failures.append(f"no digest for {name} (release {release})")
            continue
        recorded_release, recorded_kind, value = recorded[name]
        if recorded_release != release or recorded_kind != kind_of(path):
            failures.append(f"{name} is recorded as {recorded_release} {recorded_kind}, not {release} {kind_of(path)}")
            continue
        try:
            current = compute(path)
        except CannotRun as error:
            failures.append(str(error))
            continue
        if current != value:
            failures.append(f"{name} differs from release {release} ({recorded_kind} digest {current[:16]}, recorded {value[:16]})")
            continue
        matched += 1
        say(f"PASS {name} equals release {release}")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"{matched} of {len(entries)} files equal their release digests")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--out", required=True)
    writer.add_argument("--command", required=True, help="the command that the header names")
    writer.add_argument("--commit", help="commit of the build, HEAD if not given")
    writer.add_argument("--note", action="append", default=[], help="a paragraph for the header")
    writer.add_argument("entries", nargs="+", metavar="RELEASE=FILE")
    checker = commands.add_parser("check")
    checker.add_argument("--digests", required=True)
    checker.add_argument("entries", nargs="+", metavar="RELEASE=FILE")
    args = parser.parse_args()
    try:
        return write(args) if args.action == "write" else check(args)
    except CannotRun as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
