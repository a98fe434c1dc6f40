# Copies of design files with one fault

import os
import re
import sys


def connect_pin(text, match, group, pin, net, case, name):
    # Reconnect one pin of the instance whose pins lie in the match's group
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", match.group(group))
    if count != 1:
        sys.exit(f"{case}: {name} has no {pin} pin")
    return text[:match.start(group)] + body + text[match.end(group):]


def write_copy(text, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)


def copy_lines(source, target, edit):
    # Copy a file line by line through edit, which gives the line to write and whether it changed
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            line, done = edit(line)
            changed += done
            writer.write(line)
    return changed
