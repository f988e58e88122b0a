#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

LEVELS = ("baq_lane", "baq_top")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
TOLERANCE = 0.001
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def resolved_file(folder, level, mode, corner):
    shared = folder / level / f"{level}.{mode}.resolved.sdc"
    own = folder / level / f"{level}_{corner}.{mode}.resolved.sdc"
    found = [path for path in (shared, own) if path.is_file() and path.stat().st_size > 0]
    if len(found) != 1:
        return None, f"{'no' if not found else 'two'} resolved SDC for {level} {mode} {corner} in {folder / level}"
    return found[0], None


def content_problem(path):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"\s*source\b", line) or "at_mean_arrival" in line:
            return f"{path} line {number} still depends on sdc.tcl: {line.strip()}"
    return None


def slack(level, corner, sdc, views, log):
    environment = dict(os.environ, DESIGN=level, CORNER=corner, VIEWS=str(views), SDC=str(sdc))
    with open(log, "w") as handle:
        run = subprocess.run(["sta", "-no_splash", "-exit", "scripts/sdc_slack.tcl"], env=environment,
                             stdout=handle, stderr=subprocess.STDOUT)
    lines = pathlib.Path(log).read_text().splitlines()
    if "SDC READ END" not in lines:
        error = next((line[10:] for line in lines if line.startswith("SDC ERROR ")), "no error given")
        return None, None, f"{sdc} was not read through ({error}), see {log}"
    reading = lines[next(index for index, line in enumerate(lines) if line.startswith("SDC READ ")):
                    lines.index("SDC READ END")]
    problems = [line for line in reading if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]
    if problems:
        return None, None, f"{sdc}: {problems[0]} ({len(problems)} in all, see {log})"
    match = next((re.fullmatch(rf"SLACK setup ({NUMBER}) hold ({NUMBER})", line) for line in lines
                  if line.startswith("SLACK ")), None)
    if run.returncode != 0 or match is None:
        return None, None, f"no numeric slack for {sdc} (exit status {run.returncode}), see {log}"
    references = dict(line.split()[1:3] for line in lines if line.startswith("REFERENCE "))
    return (float(match.group(1)), float(match.group(2))), references, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="delivered views, with the source SDCs")
    parser.add_argument("--resolved", required=True, help="folder with LEVEL/ of resolved SDCs")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs")
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--mode", action="append", choices=MODES)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    resolved = pathlib.Path(args.resolved)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    cases = 0
    print(f"{'level':9} {'mode':5} {'corner':6} {'setup source':>12} {'resolved':>9} {'hold source':>12} "
          f"{'resolved':>9} {'apart':>8}")
    for level in args.level or LEVELS:
        for mode in args.mode or MODES:
            for corner in args.corner or CORNERS:
                cases += 1
                case = f"{level} {mode} {corner}"
                path, problem = resolved_file(resolved, level, mode, corner)
                problem = problem or content_problem(path)
                if problem:
                    failures.append(problem)
                    print(f"{level:9} {mode:5} {corner:6} FAIL")
                    continue

                stem = out / f"{level}.{mode}.{corner}"
                source_slack, references, problem = slack(level, corner, views / level / f"{level}.{mode}.sdc",
                                                          views, f"{stem}.source.log")
                resolved_slack, _, other = slack(level, corner, path, views, f"{stem}.resolved.log")
                for found in (problem, other):
                    if found:
                        failures.append(found)
                if problem or other:
                    print(f"{level:9} {mode:5} {corner:6} FAIL")
                    continue

                apart = max(abs(a - b) for a, b in zip(source_slack, resolved_slack))
                print(f"{level:9} {mode:5} {corner:6} {source_slack[0]:+12.4f} {resolved_slack[0]:+9.4f} "
                      f"{source_slack[1]:+12.4f} {resolved_slack[1]:+9.4f} {1000 * apart:5.1f} ps  "
                      f"{'agree' if apart <= TOLERANCE else 'FAIL'}")
                if apart > TOLERANCE:
                    failures.append(f"{case}: {path} differs from the source SDC by {1000 * apart:.1f} ps")
                named = path.read_text()
                for clock, pin in sorted(references.items()):
                    if f"-clock {clock} -reference_pin [get_pins {{{pin}}}]" not in named:
                        print(f"  note: sta alone chose {pin} for {clock}, and {path.name} names another pin")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"RESOLVED SDC FAIL, {len(failures)} problem(s) in {cases} case(s)")
        sys.exit(1)
    print(f"RESOLVED SDC PASS, {cases} case(s) within {1000 * TOLERANCE:.0f} ps")


if __name__ == "__main__":
    main()
