#!/usr/bin/env python3
"""Digest of a layout's base layers"""

import argparse
import base64
import hashlib
import pathlib
import sys
import time

FORMAT = "base-digest 1"
TARGET_WINDOWS = 40000
SHOWN_WINDOWS = 5
SHOWN_INSTANCES = 12
PLACED = {"PLACED", "FIXED", "COVER"}


class CheckError(Exception):
    pass


class Row:
    def __init__(self, words):
        # ROW name site x y orient DO columns BY 1 STEP step 0
        try:
            self.name, self.site = words[1], words[2]
            self.x, self.y = int(words[3]), int(words[4])
            self.orient = words[5]
            columns, lines = int(words[7]), int(words[9])
            self.step = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
        except (IndexError, ValueError):
            raise CheckError(f"unparsed row: {' '.join(words)}") from None
        if words[6:9:2] != ["DO", "BY"] or lines != 1 or self.step <= 0:
            raise CheckError(f"row {self.name} is not a horizontal row of sites: {' '.join(words)}")
        self.sites = columns
        self.end = self.x + columns * self.step
        self.records = []

    def definition(self):
        return f"{self.name} {self.site} {self.x} {self.y} {self.orient} {self.sites} {self.step}"


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.off_row = []
        self.off_row_names = {}
        self.instances = 0


def statements(path):
    # Yield the words of each statement up to the end of the components
    words = []
    with open(path) as source:
        for line in source:
            line_words = line.split()
            if not line_words or line_words[0].startswith("#"):
                continue
            words.extend(line_words)
            # END statements close a section without a semicolon
            if words[0] == "END" and len(words) == len(line_words):
                yield words
                if words[1:2] == ["COMPONENTS"]:
                    return
                words = []
                continue
            if words[-1] != ";" and not words[-1].endswith(";"):
                continue
            if words[-1] != ";":
                words[-1] = words[-1][:-1]
                words.append(";")
            yield words
            words = []
    raise CheckError(f"{path} ends before END COMPONENTS")


def component(words):
    # - name cell [+ SOURCE DIST] + PLACED ( x y ) orient ;
    name, cell = words[1], words[2]
    for index, word in enumerate(words):
        if word in PLACED and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"unparsed placement of {name}: {' '.join(words)}")
            return name, cell, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return name, cell, None, None, None


def read_def(path):
    layout = Layout()
    rows_at = {}
    in_components = False
    declared = None
    for words in statements(path):
        keyword = words[0]
        if in_components:
            if keyword == "-":
                name, cell, x, y, orient = component(words)
                layout.instances += 1
                row = None
                if x is not None:
                    row = next((row for row in rows_at.get(y, ()) if row.x <= x < row.end), None)
                if row is None:
                    record = f"{cell} unplaced" if x is None else f"{cell} {x} {y} {orient}"
                    layout.off_row.append(record)
                    layout.off_row_names.setdefault(record, []).append(name)
                else:
                    row.records.append((x, f"{x} {cell} {orient}"))
            elif keyword != "END":
                raise CheckError(f"unparsed component: {' '.join(words[:12])}")
        elif keyword == "DESIGN":
            layout.design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout.units = int(words[3])
        elif keyword == "DIEAREA":
            layout.die = " ".join(word for word in words[1:-1] if word not in ("(", ")"))
        elif keyword == "ROW":
            row = Row(words)
            layout.rows.append(row)
            rows_at.setdefault(row.y, []).append(row)
        elif keyword == "COMPONENTS":
            in_components = True
            declared = int(words[1])
    if None in (layout.design, layout.units, layout.die) or not layout.rows:
        raise CheckError(f"{path} lacks its design name, units, die area or rows")
    if declared != layout.instances:
        raise CheckError(f"{path} declares {declared} components and lists {layout.instances}")
    layout.rows.sort(key=lambda row: (row.y, row.x))
    layout.off_row.sort()
    return layout


def instances_in(path, windows):
    # Find the instances whose origin lies in any of the windows, each (y, low, high)
    found = {window: [] for window in windows}
    in_components = False
    for words in statements(path):
        if words[0] == "COMPONENTS":
            in_components = True
        elif in_components and words[0] == "-":
            name, cell, x, y, orient = component(words)
            for window in windows:
                if y == window[0] and window[1] <= x < window[2]:
                    found[window].append((x, name, cell, orient))
    return {window: sorted(there) for window, there in found.items()}


def short_hash(records, size):
    digest = hashlib.sha256()
    for record in records:
        digest.update(record.encode() + b"\n")
    return digest.digest()[:size]


def window_size(layout):
    # Take the smallest power of two whose windows number at most TARGET_WINDOWS
    sites = sum(row.sites for row in layout.rows)
    size = 8
    while sites / size > TARGET_WINDOWS:
        size *= 2
    return size


def row_summary(row, window):
    # Count, hash and window hashes of a row's sorted records
    row.records.sort()
    records = [record for _, record in row.records]
    span = window * row.step
    windows = [[] for _ in range((row.sites + window - 1) // window)]
    for x, record in row.records:
        windows[(x - row.x) // span].append(record)
    codes = "".join(
        base64.urlsafe_b64encode(short_hash(part, 3)).decode() if part else "...." for part in windows)
    return len(records), short_hash(records, 8).hex(), codes


def digest_lines(layout, level, window):
    body = [
        f"format {FORMAT}",
        f"design {layout.design}",
        f"units {layout.units}",
        f"diearea {layout.die}",
        f"window {window}",
        f"instances {layout.instances}",
    ]
    for row in layout.rows:
        count, row_hash, codes = row_summary(row, window)
        body.append(f"row {row.definition()} {count} {row_hash} {codes}")
    body.extend(f"offrow {record}" for record in layout.off_row)
    whole = short_hash(body, 32).hex()
    title = (f"# Generated by make base-digest (checks/base_digest/base_digest.py write) from the routed DEF of "
             f"{level}; do not edit.")
    return [title, f"sha256 {whole}"] + body


def write(options):
    start = time.time()
    print(f"base digest {options.level}: reading {options.def_path}", flush=True)
    layout = read_def(options.def_path)
    window = options.window or window_size(layout)
    print(f"base digest {options.level}: {layout.instances} instances, {len(layout.rows)} rows, "
          f"{len(layout.off_row)} off the rows, windows of {window} sites", flush=True)
    text = "\n".join(digest_lines(layout, options.level, window)) + "\n"
    for out in options.out:
        pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(out).write_text(text)
    print(f"base digest {options.level}: PASS, {len(text.encode()) / 1000:.0f} kB written to "
          f"{', '.join(options.out)} in {time.time() - start:.1f} s")
    return 0


def read_digest(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"no digest: {error}") from None
    if not lines or not lines[0].startswith("# Generated by "):
        raise CheckError(f"{path} has no generated-file title line")
    values = {}
    rows = []
    off_row = []
    for line in lines[1:]:
        key, _, value = line.partition(" ")
        if key == "row":
            words = value.split()
            if len(words) != 10:
                raise CheckError(f"{path}: unparsed line '{line[:80]}'")
            rows.append(words)
        elif key == "offrow":
            off_row.append(value)
        elif key in ("sha256", "format", "design", "units", "diearea", "window", "instances") and key not in values:
            values[key] = value
        else:
            raise CheckError(f"{path}: unparsed line '{line[:80]}'")
    missing = [key for key in ("format", "design", "units", "diearea", "window", "instances") if key not in values]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    if values["format"] != FORMAT:
        raise CheckError(f"{path} is in format '{values['format']}', not '{FORMAT}'")
    return values, rows, off_row


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def microns(value, units):
    return f"{value / units:.3f}"


def compare(options):
    start = time.time()
    name = f"check-base-digest {options.level}"
    try:
        print(f"{name}: reading {options.digest}", flush=True)
        values, digest_rows, digest_off_row = read_digest(options.digest)
        window = int(values["window"])
        print(f"{name}: reading {options.def_path}", flush=True)
        layout = read_def(options.def_path)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"{name}: {error}")
        print(f"{name}: FAIL, the comparison could not run")
        return 1

    faults = []
    units = layout.units

    # Compare the header
    for key, rebuilt in (("design", layout.design), ("units", str(layout.units)), ("diearea", layout.die),
                         ("instances", str(layout.instances))):
        if values[key] != rebuilt:
            faults.append(f"{key} is {rebuilt} in the rebuilt layout, {values[key]} in the digest")

    # Compare the rows, then the windows of the rows that differ
    rebuilt_rows = {row.definition(): row for row in layout.rows}
    digest_keys = {" ".join(words[:7]) for words in digest_rows}
    for key in sorted(set(rebuilt_rows) - digest_keys):
        faults.append(f"row {key} is in the rebuilt layout alone")
    windows_differing = 0
    rows_differing = 0
    shown = []
    for words in digest_rows:
        key = " ".join(words[:7])
        row = rebuilt_rows.get(key)
        if row is None:
            faults.append(f"row {key} is in the digest alone")
            continue
        count, row_hash, codes = row_summary(row, window)
        if row_hash == words[8] and count == int(words[7]):
            continue
        rows_differing += 1
        faults.append(f"row {row.name} (y {microns(row.y, units)} um) holds {count} instances, "
                      f"{words[7]} in the digest, and its records differ")
        expected = words[9]
        for index in range(len(codes) // 4):
            if codes[4 * index:4 * index + 4] == expected[4 * index:4 * index + 4]:
                continue
            windows_differing += 1
            if len(shown) < SHOWN_WINDOWS:
                low = row.x + index * window * row.step
                shown.append((row.name, index, (row.y, low, min(low + window * row.step, row.end))))

    # Name the rebuilt instances in the first windows that differ
    if shown:
        print(f"{name}: finding the rebuilt instances in the first {len(shown)} windows that differ", flush=True)
        found = instances_in(options.def_path, [place for _, _, place in shown])
        # List the first window whole and the others in part
        limit = None
        for row_name, index, place in shown:
            there = found[place]
            faults.append(f"row {row_name} window {index}, x {microns(place[1], units)} to "
                          f"{microns(place[2], units)} um, differs; the rebuilt layout has {len(there)} instances there:")
            for x, instance, cell, orient in there[:limit]:
                faults.append(f"  {instance} {cell} at ({microns(x, units)}, {microns(place[0], units)}) {orient}")
            if limit is not None and len(there) > limit:
                faults.append(f"  and {len(there) - limit} more")
            limit = SHOWN_INSTANCES
    if windows_differing > len(shown):
        faults.append(f"{windows_differing - len(shown)} more windows differ")

    # Compare the instances off the rows, such as macros
    digest_set = sorted(digest_off_row)
    off_differing = len(set(digest_set) ^ set(layout.off_row))
    if digest_set != layout.off_row:
        for record in sorted(set(layout.off_row) - set(digest_set))[:SHOWN_INSTANCES]:
            faults.append(f"off the rows, the rebuilt layout alone has {record} "
                          f"({', '.join(layout.off_row_names[record][:4])})")
        for record in sorted(set(digest_set) - set(layout.off_row))[:SHOWN_INSTANCES]:
            faults.append(f"off the rows, the digest alone has {record}")
        if len(digest_set) != len(layout.off_row):
            faults.append(f"{len(layout.off_row)} instances off the rows, {len(digest_set)} in the digest")

    # Check the whole, which also covers the hashes' short forms
    if not faults and values.get("sha256") != digest_lines(layout, options.level, window)[1].split()[1]:
        faults.append("the digest's sha256 differs from the rebuilt layout's, though every row matched")

    for fault in faults:
        print(f"{name}: {fault}")
    seconds = time.time() - start
    if faults:
        print(f"{name}: FAIL, {counted(rows_differing, 'row')}, {counted(windows_differing, 'window')} and "
              f"{counted(off_differing, 'record')} off the rows differ, against {options.digest} ({seconds:.1f} s)")
        return 1
    print(f"{name}: PASS, {layout.instances} instances in {len(layout.rows)} rows and "
          f"{len(layout.off_row)} off them match {options.digest} ({seconds:.1f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the digest of a routed DEF")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--level", required=True)
    writer.add_argument("--window", type=int, default=0, help="sites a window, a power of two by default")
    writer.add_argument("--out", action="append", required=True)
    checker = commands.add_parser("compare", help="compare a routed DEF with a digest")
    checker.add_argument("--def", dest="def_path", required=True)
    checker.add_argument("--level", required=True)
    checker.add_argument("--digest", required=True)
    options = parser.parse_args()
    if options.command == "write":
        try:
            return write(options)
        except (CheckError, OSError, ValueError, IndexError) as error:
            print(f"base digest {options.level}: {error}")
            print(f"base digest {options.level}: FAIL, no digest written")
            return 1
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
