#!/usr/bin/env python3
import hashlib
import pathlib
import subprocess
import sys

EXPECTED = {
    "baq_lane": ["baq_lane.gds", "baq_lane.lef", "baq_lane.v", "baq_lane.def",
                 "baq_lane.func.sdc", "baq_lane.shift.sdc"]
                + [f"baq_lane_{corner}.{kind}" for corner in ("slow", "typ", "fast") for kind in ("lib", "spef")],
    "baq_top": ["baq_top.gds", "baq_top.lef", "baq_top.v", "baq_top.def",
                "baq_top.func.sdc", "baq_top.shift.sdc"]
               + [f"baq_top_{corner}.{kind}" for corner in ("slow", "typ", "fast") for kind in ("lib", "spef")],
    "flat": [f"{kind}_{mode}_{corner}{tail}" for mode in ("func", "shift") for corner in ("slow", "fast")
             for kind, tail in (("paths", "_max.rpt"), ("paths", "_min.rpt"), ("ports", ".tsv"))],
}


# A resolved SDC serves every corner, or there is one for each corner where the reference pins differ.
def resolved_missing(folder):
    missing = []
    for level in ("baq_lane", "baq_top"):
        for mode in ("func", "shift"):
            shared = [f"{level}/{level}.{mode}.resolved.sdc"]
            own = [f"{level}/{level}_{corner}.{mode}.resolved.sdc" for corner in ("slow", "typ", "fast")]
            if any(present(folder / name) for name in own):
                missing += [name for name in own if not present(folder / name)]
            elif not present(folder / shared[0]):
                missing += shared
    return missing


def present(path):
    return path.is_file() and path.stat().st_size > 0


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    folder = pathlib.Path(sys.argv[1])
    missing = [f"{group}/{name}" for group, names in EXPECTED.items() for name in names
               if not present(folder / group / name)]
    missing += resolved_missing(folder)
    if missing:
        sys.exit("handoff: missing or empty: " + " ".join(missing))

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    label = subprocess.run(["git", "describe", "--always", "--dirty"],
                           capture_output=True, text=True, check=True).stdout.strip()
    commit = f"{commit} ({label})"
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    lines = [f"commit {commit}", f"files {len(files)}", ""]
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {digest(path)}  {path.relative_to(folder)}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))


if __name__ == "__main__":
    main()
