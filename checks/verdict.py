# Verdicts of the checks

import pathlib


def read_usage(path):
    try:
        seconds, kilobytes = open(path).read().split()[-2:]
        return f"{float(seconds):.1f} s, {int(kilobytes) / 1024:.0f} MB"
    except (OSError, ValueError):
        return "run time not recorded"


def simulator_problems(status):
    if status == 124:
        return ["the simulation timed out"]
    if status != 0:
        return [f"the simulator exited with {status}"]
    return []


def read_simulation_log(path, prefix, pattern, pass_line, key, twice, problems):
    # Collect the lines that start with prefix by key, keeping the first of each, and note
    # every line that does not parse, a key given twice and a missing pass line
    found = {}
    passed = False
    try:
        for line in open(path, errors="replace"):
            line = line.rstrip("\n")
            if line.startswith(prefix):
                match = pattern.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                elif key(match) in found:
                    problems.append(twice.format(key(match)))
                else:
                    found[key(match)] = match
            elif line.startswith(pass_line):
                passed = True
    except OSError as error:
        problems.append(f"no simulation log: {error}")
    if not passed:
        problems.append("no pass line in the simulation log")
    return found


def simulation_verdict(name, problems, usage_path, summary):
    usage = read_usage(usage_path)
    if problems:
        for problem in problems[:20]:
            print(f"{name}: {problem}")
        print(f"{name}: FAIL ({usage})")
        return 1
    print(f"{name}: PASS, {summary} ({usage})")
    return 0


def report_verdict(check, lines, faults, report):
    # Close the report with its faults and verdict, print it and keep a copy
    lines.extend(f"fault: {fault}" for fault in faults)
    lines.append(f"{check}: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    pathlib.Path(report).write_text(text + "\n")
    return 1 if faults else 0
