#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import pathlib
import subprocess
import sys
import textwrap
import tomllib

FIELDS = ("file", "generator", "run", "commit")
TEXT_LIMIT = 20 << 20


def tree_commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        sys.exit(f"manifest: no commit ({head.stderr.strip()})")
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("+dirty" if status.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def record(options):
    root = pathlib.Path(options.root)
    path = pathlib.Path(options.file)
    if not path.is_file():
        sys.exit(f"manifest: {path} is missing, so it gets no record")
    name = path.relative_to(root).as_posix()
    out = pathlib.Path(options.records) / f"{name}.record"
    out.parent.mkdir(parents=True, exist_ok=True)
    values = (name, options.generator, options.run, tree_commit())
    out.write_text("".join(f"{key} {value}\n" for key, value in zip(FIELDS, values)))


def read_record(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key not in FIELDS or not value or key in values:
            raise ValueError(f"{path}: unparsed line '{line}'")
        values[key] = value
    missing = [key for key in FIELDS if key not in values]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)}")
    return values


def metal_stack(tech_lef):
    layers = []
    layer = None
    for line in pathlib.Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["TYPE"] and len(words) >= 2:
            kind = words[1].rstrip(";")
            if kind == "ROUTING" or (kind == "CUT" and layers):
                layers.append(layer)
            layer = None
    return layers


def pairs(values, what):
    result = {}
    for value in values:
        name, equal, path = value.partition("=")
        if not equal or not name or not path.strip():
            raise ValueError(f"unparsed {what} '{value}'")
        result[name] = path
    return result


def changed_lines(base, other):
    # Count the lines that differ in place, for text files of the same length that are small enough to read whole
    if max(base.stat().st_size, other.stat().st_size) > TEXT_LIMIT:
        return ""
    try:
        old = base.read_text().splitlines()
        new = other.read_text().splitlines()
    except UnicodeDecodeError:
        return ""
    if len(old) != len(new):
        return f", {len(new)} lines against {len(old)}"
    return f" in {sum(1 for a, b in zip(old, new) if a != b)} of {len(new)} lines"


def change_section(options, files, root):
    """Layers of the change and the top's files against the base's"""
    config = tomllib.loads(pathlib.Path(options.change).read_text())
    frozen = config.get("frozen", {})
    kept = frozen.get("layers")
    if not kept:
        raise ValueError(f"{options.change} lists no frozen layers")

    # Take the metal stack from the lowest routing layer to the highest frozen layer
    stack = metal_stack(options.tech_lef)
    unknown = [layer for layer in kept if layer not in stack]
    if unknown:
        raise ValueError(f"frozen layers {', '.join(unknown)} are no routing or cut layer of the technology")
    stack = stack[: max(stack.index(layer) for layer in kept) + 1]
    altered = [layer for layer in stack if layer not in kept]
    also = [word.replace("_", " ") for word in frozen.get("keep", [])]

    # Match every file of the changed level with the base's
    compared = pairs(options.compare, "comparison")
    notes = pairs(options.note, "note")
    level = options.change_level
    ours = [name for name in files if name.startswith(f"{level}/")]
    missing = [name for name in ours if name not in compared]
    if missing:
        raise ValueError(f"{', '.join(missing)} has no file of the base to compare with")
    rows = []
    for name in ours:
        base = pathlib.Path(compared[name])
        if not base.is_file():
            raise ValueError(f"{base}, the base's file for {name}, is missing")
        verdict = "same" if sha256(base) == sha256(root / name) else "differs"
        if verdict == "differs":
            verdict += changed_lines(base, root / name)
        if name in notes:
            verdict += ", " + " ".join(notes[name].split())
        rows.append((name, base.as_posix(), verdict))

    def spoken(items):
        return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)

    title = options.change_title
    layers = (f"The files in ``{level}/`` are those of {title[:1].lower() + title[1:]}, a change in metal alone on the "
              f"routed top of {options.base_release}. The change alters {spoken(altered)}. It leaves {spoken(kept)} "
              "as they are" + (f", with the {spoken(also)}" if also else "")
              + f" (the frozen layers of ``{options.change}``).")
    method = (f"Each file is compared with the file of {options.base_release} that the rebuilt base holds, or with "
              "the file that the same hand-off step writes from the base's layout.")
    lines = [
        "",
        title,
        "-" * len(title),
        "",
        *textwrap.wrap(layers, 100),
        "",
        *textwrap.wrap(method, 100),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - compared with",
        "     - content",
    ]
    for name, base, verdict in rows:
        lines += [f"   * - ``{name}``", f"     - ``{base}``", f"     - {verdict}"]
    return lines, rows


def write(options):
    root = pathlib.Path(options.root)
    out = pathlib.Path(options.out)
    faults = []

    # Read the records of every step
    records = {}
    for path in sorted(pathlib.Path(options.records).rglob("*.record")):
        try:
            values = read_record(path)
        except ValueError as error:
            faults.append(str(error))
            continue
        records[values["file"]] = values

    # Match them with the files that the steps make and with the folder
    files = sorted(options.files)
    present = {path.relative_to(root).as_posix() for path in root.rglob("*") if path.is_file() and path != out}
    for name in files:
        if name not in present:
            faults.append(f"{name} is missing")
        elif name not in records:
            faults.append(f"{name} has no record of its generator")
    for name in sorted(present - set(files)):
        faults.append(f"{name} is not made by any hand-off step")
    change = []
    if options.change:
        try:
            change, rows = change_section(options, files, root)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            faults.append(str(error))
    if faults:
        for fault in faults:
            print(f"manifest: {fault}")
        sys.exit(1)

    # Write the table
    commit = tree_commit()
    stale = [line.strip() for line in pathlib.Path(options.stale).read_text().splitlines() if line.strip()]
    lines = [
        "Hand-off manifest",
        "=================",
        "",
        f"This file is generated by ``flow/handoff/manifest.py`` in ``make handoff``, at commit {commit}.",
        "Each file below was written by the generator named, in the run given (a flow stage or hand-off",
        "step with the stamp of its inputs), on the commit given. ``+dirty`` marks a tree that differed",
        "from that commit.",
        "",
        "Stages whose inputs differ from the tree's, so that their files are stale: "
        + (", ".join(stale) if stale else "none") + ".",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - generator",
        "     - run",
        "     - commit",
        "     - sha256",
    ]
    for name in files:
        values = records[name]
        lines += [
            f"   * - ``{name}``",
            f"     - {values['generator']}",
            f"     - {values['run']}",
            f"     - {values['commit']}",
            f"     - ``{sha256(root / name)}``",
        ]
    out.write_text("\n".join(lines + change) + "\n")
    print(f"manifest: {len(files)} files in {out}, commit {commit}")
    if change:
        same = sum(1 for row in rows if row[2].startswith("same"))
        print(f"manifest: {options.change_level}, {same} of {len(rows)} files the same as the base's")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    note = commands.add_parser("record", help="note the generator of one file")
    note.add_argument("file")
    note.add_argument("--root", required=True, help="the hand-off folder")
    note.add_argument("--records", required=True)
    note.add_argument("--generator", required=True)
    note.add_argument("--run", required=True)
    table = commands.add_parser("write", help="write the manifest of the folder")
    table.add_argument("--root", required=True)
    table.add_argument("--records", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("--stale", required=True, help="list of the stages built from other inputs than the tree's")
    table.add_argument("--change", help="sign-off configuration of a change in metal, whose frozen layers are listed")
    table.add_argument("--change-level", help="the folder of the changed level")
    table.add_argument("--change-title", default="Metal revision", help="heading of the change's section")
    table.add_argument("--base-release", default="the base release", help="name of the release that the change is made on")
    table.add_argument("--tech-lef", help="technology LEF that orders the layers")
    table.add_argument("--compare", action="append", default=[], help="NAME=PATH, the base's file for NAME")
    table.add_argument("--note", action="append", default=[], help="NAME=TEXT, added to NAME's verdict")
    table.add_argument("files", nargs="+", help="every file of the folder, relative to it")
    options = parser.parse_args()
    if options.command == "write" and options.change and not (options.change_level and options.tech_lef):
        parser.error("--change needs --change-level and --tech-lef")
    if options.command == "record":
        record(options)
    else:
        write(options)


if __name__ == "__main__":
    main()
