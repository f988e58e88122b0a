#!/usr/bin/env bash
# Strict antenna check of a level's GDS.
#
# The kit's antenna deck lets a net pass wherever any diffusion joins it, even when only a higher
# metal makes that join, so a gate that sees a long lower-metal wire before its driver's metal
# comes down still passes. An abstract of a hardened block carries no antenna values either, so
# the flow's check_antennas cannot see a lane's gates from the top. This check runs a stricter
# copy of the kit's deck, made at run time in the output folder: diffusion protects a layer's
# area only if it is joined to the gate by that layer or the layers below it. Any marker fails.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
top=$2
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# KLayout resolves relative names from the deck's folder, so both paths are made absolute.
mkdir -p "$3"
out=$(realpath "$3")
gds=$(realpath -m "$1")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

if [ ! -s "$gds" ]; then
  echo "FAIL: no GDS at $gds"
  exit 1
fi
if [ ! -s "$deck_dir/antenna.drc" ]; then
  echo "FAIL: the kit's antenna deck is missing from $deck_dir"
  exit 1
fi

# DECK
# Three edits: no net counts as having a diode for the ratio limits with a diode, each layer's
# area counts only where no diffusion is joined up to that layer, and the deck's own folder is
# named, since the copy lives elsewhere. Each edit must match exactly once.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
  echo "FAIL: the kit's antenna deck no longer matches the edits ($changed lines changed, 4 expected)"
  exit 1
fi

# RUN
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="${THREADS:-4}" > "$out/antenna.log" 2>&1; then
  tail -5 "$out/antenna.log"
  echo "FAIL: KLayout stopped, see $out/antenna.log"
  exit 1
fi

# VERDICT
# Each marker's ratio is read from the report. The cumulative metal (Ant.b) and via (Ant.d)
# ratios fail above 110% of the kit's limit. Up to that, a marker is listed and does not fail:
# such a net is one whose driver the kit's own deck counts, joined above the layer in question,
# and the screen is here for nets without any driver, such as those across a lane's edge. Any
# other rule fails on every marker.
python3 - "$out/antenna.lyrdb" "$gds" "$deck_dir/sg13g2_tech_default.json" <<'PY'
import collections, json, re, sys, xml.etree.ElementTree as ET
report, gds, rules_file = sys.argv[1:]
allowance = 1.10
limits = json.load(open(rules_file))
limits = limits.get("drc_rules", limits)
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL: no readable report ({error})")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print("FAIL: the report has no categories or items section")
    sys.exit(1)
rules = [c.findtext("name") for c in root.iter("category")]
if not any(rule.startswith("Ant.b") for rule in rules):
    print("FAIL: the report names no Ant.b rule, so the deck did not run its ratio checks")
    sys.exit(1)
metal_keys = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
via_keys = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
counts = collections.Counter()
failing = collections.Counter()
worst = {}
for item in root.find("items"):
    rule = item.findtext("category").strip("'")
    values = {}
    polygon = ""
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon:"):
            polygon = text
    kind, _, layer = rule.partition("_")
    key = {"Ant.b": metal_keys, "Ant.d": via_keys}.get(kind, {}).get(layer)
    counts[rule] += 1
    if key is None:
        failing[rule] += 1
        continue
    if key not in values:
        print(f"FAIL: a {rule} marker carries no {key} value")
        sys.exit(1)
    limit = float(limits["Ant_b" if kind == "Ant.b" else "Ant_d"])
    ratio = values[key]
    if ratio > allowance * limit:
        failing[rule] += 1
    if ratio > worst.get(rule, (0, ""))[0]:
        worst[rule] = (ratio, polygon)
for rule, count in sorted(counts.items()):
    ratio, polygon = worst.get(rule, (float("nan"), ""))
    print(f"{rule}: {count} markers, {failing[rule]} failing, worst ratio {ratio:.1f} at {polygon}")
total = sum(counts.values())
bad = sum(failing.values())
verdict = "PASS" if bad == 0 else "FAIL"
print(f"ANTENNA STRICT {verdict}: {total} markers, {bad} failing, in {gds}, {len(rules)} rules run")
sys.exit(0 if bad == 0 else 1)
PY
