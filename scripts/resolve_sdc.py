#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import textwrap

CORNERS = ("slow", "fast", "typ")
CORNER_NAMES = {"slow": "slow", "fast": "fast", "typ": "typical"}
SHIFT_PATHS = re.compile(r"^if \{(!?)\[info exists ::flow_shift_paths\]\} \{$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
COLLECTION = re.compile(r"^set (\w+) (\[get_\w+ .*\])$", re.S)
HEADING = re.compile(r"^# [A-Z][A-Z0-9 ,]*$")


def commands(lines):
    """Comments, blank lines and whole commands, each as its list of lines."""
    item = []
    depth = 0
    for line in lines:
        if not item and (not line.strip() or line.lstrip().startswith("#")):
            yield [line]
            continue
        item.append(line)
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth == 0:
            yield item
            item = []
    if item:
        sys.exit(f"resolve_sdc: unbalanced command at the end: {item[0]}")


def comment(text):
    return textwrap.wrap(text, 98, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False)


def read_pins(logs, level, mode):
    pins = {}
    for log in logs:
        for line in pathlib.Path(log).read_text().splitlines():
            fields = line.split(" ", 5)
            if fields[0] != "REFERENCE" or fields[1:3] != [level, mode]:
                continue
            corner, clock, pin = fields[3:6]
            pins.setdefault(corner, {})[clock] = pin
    missing = [corner for corner in CORNERS if corner not in pins]
    if missing:
        sys.exit(f"resolve_sdc: no reference pins for {level} {mode} at {' '.join(missing)}")
    clocks = set(pins["slow"])
    if any(set(pins[corner]) != clocks for corner in CORNERS):
        sys.exit(f"resolve_sdc: the corners of {level} {mode} name different clocks")
    return pins


class Resolver:
    def __init__(self, pins, corners, source):
        self.pins = pins
        self.corners = corners
        self.source = source
        self.references = {}
        self.collections = {}

    def substitute(self, text):
        def value(match):
            expand, variable = match.groups()
            if expand:
                if variable not in self.references:
                    sys.exit(f"resolve_sdc: {self.source}: {{*}}${variable} is no reference from at_mean_arrival")
                clock = self.references[variable]
                return f"-clock {clock} -reference_pin [get_pins {{{self.pins[clock]}}}]"
            if variable not in self.collections:
                sys.exit(f"resolve_sdc: {self.source}: ${variable} is not set")
            return self.collections[variable]

        return re.sub(r"(\{\*\})?\$(\w+)", value, text)

    def resolve(self, lines, indent=0):
        output = []
        for item in commands(lines):
            text = "\n".join(line[indent:] if line.startswith(" " * indent) else line for line in item)
            first = text.split("\n")[0].strip()
            if not first or first.startswith("#"):
                output.append(first if first else "")
                continue

            # Sign-off reads the SDC without flow_shift_paths. Each block on it is kept or left out
            # as sign-off reads it, and the comment on the variable goes with the condition.
            match = SHIFT_PATHS.match(first)
            if match:
                while output and output[-1].startswith("#") and not HEADING.match(output[-1]):
                    output.pop()
                if match.group(1):
                    output += self.resolve(item[1:-1], indent + 4)
                continue

            if first == "source /opt/signoff/sdc.tcl":
                output += ["# CLOCK TREES",
                           "# The trees are built, so the clocks are propagated, and each port budget counts from",
                           "# its clock's arrival at the reference pin that it names.",
                           "set_propagated_clock [all_clocks]"]
                continue

            match = REFERENCE.match(first)
            if match:
                variable, clock = match.groups()
                if clock not in self.pins:
                    sys.exit(f"resolve_sdc: {self.source}: no reference pin chosen for {clock}")
                self.references[variable] = clock
                output += comment(f"Budgets on {clock} count from {self.pins[clock]}, the register clock pin nearest "
                                  f"the mean arrival of {clock} on the final layout at {self.corners}.")
                continue

            match = COLLECTION.match(" ".join(text.split()))
            if match:
                self.collections[match.group(1)] = self.substitute(match.group(2))
                continue

            if re.match(r"(if|for|foreach|while|proc|source|eval)\b", first) or "at_mean_arrival" in text:
                sys.exit(f"resolve_sdc: {self.source}: can't resolve: {first}")
            output += self.substitute(text).split("\n")
        return output


def tidy(lines):
    """No heading without content, and one blank line at most between groups."""
    kept = []
    for index, line in enumerate(lines):
        if HEADING.match(line):
            following = next((other for other in lines[index + 1:] if other), None)
            if following is None or HEADING.match(following):
                continue
        if not line and (not kept or not kept[-1]):
            continue
        kept.append(line)
    while kept and not kept[-1]:
        kept.pop()
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="the level's SDC, constraints/LEVEL.MODE.sdc")
    parser.add_argument("logs", nargs="+", help="logs of scripts/reference_pins.tcl at every corner")
    parser.add_argument("--layout", required=True, help="the database whose pins were chosen, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.sdc)
    level, mode = source.name.split(".")[:2]
    pins = read_pins(args.logs, level, mode)
    lines = source.read_text().splitlines()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # One file for all corners where they agree on every pin, else one for each corner.
    if all(pins[corner] == pins["slow"] for corner in CORNERS):
        groups = {f"{level}.{mode}.resolved.sdc": ("slow", "the slow, fast and typical corners alike")}
    else:
        groups = {f"{level}_{corner}.{mode}.resolved.sdc": (corner, f"the {CORNER_NAMES[corner]} corner")
                  for corner in CORNERS}

    for name, (corner, corners) in groups.items():
        body = tidy(Resolver(pins[corner], corners, source).resolve(lines))
        note = (f"Written by scripts/resolve_sdc.py from {source}, with the reference pins chosen on {args.layout} "
                f"at {corners}. make handoff writes it anew; do not edit.")
        header = comment(note) + [""]
        (out / name).write_text("\n".join(header + body) + "\n")
        for clock, pin in sorted(pins[corner].items()):
            print(f"RESOLVED {out / name} {clock} {pin}")
    print(f"RESOLVED {level} {mode}: {'one file for every corner' if len(groups) == 1 else 'one file a corner'}")


if __name__ == "__main__":
    main()
