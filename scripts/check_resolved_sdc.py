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

# The source SDC is read as sign-off reads it, in OpenROAD with the LEF, and once more in OpenSTA
# alone, which counts the banks' and lanes' clock pins into the mean arrival and may choose other
# pins. Only the first reading binds the resolved SDC.
READINGS = (("source", "openroad", "source, OpenROAD"),
            ("resolved", "sta", "resolved, OpenSTA"),
            ("source", "sta", "source, OpenSTA alone"))


def resolved_file(folder, level, mode, corner):
    shared = folder / level / f"{level}.{mode}.resolved.sdc"
    own = folder / level / f"{level}_{corner}.{mode}.resolved.sdc"
    found = [path for path in (shared, own) if path.is_file() and path.stat().st_size > 0]
    if len(found) != 1:
        return None, f"{'no' if not found else 'two'} resolved SDC for {level} {mode} {corner} in {folder / level}"
    for number, line in enumerate(found[0].read_text().splitlines(), 1):
        if re.match(r"\s*source\b", line) or "at_mean_arrival" in line:
            return None, f"{found[0]} line {number} still depends on sdc.tcl: {line.strip()}"
    return found[0], None


def timing(tool, level, corner, sdc, views, log):
    command = {"sta": ["sta", "-no_splash", "-exit"], "openroad": ["openroad", "-no_init", "-no_splash", "-exit"]}
    environment = dict(os.environ, DESIGN=level, CORNER=corner, VIEWS=str(views), SDC=str(sdc))
    with open(log, "w") as handle:
        run = subprocess.run(command[tool] + ["scripts/sdc_slack.tcl"], env=environment,
                             stdout=handle, stderr=subprocess.STDOUT)
    lines = pathlib.Path(log).read_text().splitlines()
    if "SDC READ END" not in lines:
        error = next((line[10:] for line in lines if line.startswith("SDC ERROR ")), "no error given")
        return None, None, f"{sdc} was not read through ({error}), see {log}"
    first = next(index for index, line in enumerate(lines) if line.startswith("SDC READ "))
    problems = [line for line in lines[first:lines.index("SDC READ END")]
                if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]
    if problems:
        return None, None, f"{sdc}: {problems[0]} ({len(problems)} in all, see {log})"
    match = next((re.fullmatch(rf"SLACK setup ({NUMBER}) hold ({NUMBER})", line) for line in lines
                  if line.startswith("SLACK ")), None)
    if run.returncode != 0 or match is None:
        return None, None, f"no numeric slack from {tool} for {sdc} (exit status {run.returncode}), see {log}"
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
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    cases = 0
    print(f"{'level':9} {'mode':5} {'corner':6} {'reading':22} {'setup':>8} {'hold':>8}")
    for level in args.level or LEVELS:
        for mode in args.mode or MODES:
            for corner in args.corner or CORNERS:
                cases += 1
                case = f"{level:9} {mode:5} {corner:6}"
                path, problem = resolved_file(pathlib.Path(args.resolved), level, mode, corner)
                if problem:
                    failures.append(problem)
                    print(f"{case} FAIL")
                    continue

                files = {"source": views / level / f"{level}.{mode}.sdc", "resolved": path}
                results = []
                for kind, tool, label in READINGS:
                    log = out / f"{level}.{mode}.{corner}.{kind}.{tool}.log"
                    results.append(timing(tool, level, corner, files[kind], views, log))
                broken = [problem for _, _, problem in results if problem]
                if broken:
                    failures += broken
                    print(f"{case} FAIL")
                    continue

                (signoff, pins, _), (resolved, _, _), (alone, alone_pins, _) = results
                text = path.read_text()
                for (kind, tool, label), (slack, _, _) in zip(READINGS, results):
                    apart = max(abs(a - b) for a, b in zip(slack, signoff))
                    verdict = ""
                    if slack is resolved:
                        verdict = f"{1000 * apart:5.1f} ps apart  {'agree' if apart <= TOLERANCE else 'FAIL'}"
                    elif slack is alone:
                        verdict = f"{1000 * apart:5.1f} ps apart"
                    row = f"{case if slack is signoff else '':22} {label:22} {slack[0]:+8.4f} {slack[1]:+8.4f}  {verdict}"
                    print(row.rstrip())
                for reading, chosen in (("OpenROAD", pins), ("OpenSTA alone", alone_pins)):
                    for clock, pin in sorted(chosen.items()):
                        if f"-clock {clock} -reference_pin [get_pins {{{pin}}}]" not in text:
                            print(f"{'':22} note: {reading} chose {pin} for {clock}, not the pin in {path.name}")
                apart = max(abs(a - b) for a, b in zip(resolved, signoff))
                if apart > TOLERANCE:
                    failures.append(f"{level} {mode} {corner}: {path} is {1000 * apart:.1f} ps from the source SDC")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"RESOLVED SDC FAIL, {len(failures)} problem(s) in {cases} case(s)")
        sys.exit(1)
    print(f"RESOLVED SDC PASS, {cases} case(s) within {1000 * TOLERANCE:.0f} ps")


if __name__ == "__main__":
    main()
