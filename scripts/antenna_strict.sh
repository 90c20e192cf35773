#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "antenna_strict: FAIL $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/antenna_strict.sh GDS TOPCELL [OUTDIR]"
gds=$1
top=$2
out=${3:-build/antenna_strict/$top}
threads=${RCI_THREADS:-4}
[ -s "$gds" ] || fail "no GDS at $gds"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log"

# stricter deck
# The kit's deck takes any diffusion on a net as a diode once the whole net
# is connected, so a driver that only a higher metal joins protects the
# lower layers too. The copy counts a layer only while no diffusion is
# joined up to that layer, and judges every net against the limit without
# a diode (Ant.b).
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc" ||
  fail "cannot write $out/strict.drc"

# every edit must have landed, or the copy is the stock deck
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag edit did not apply to $decks/antenna.drc"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the diode input edit did not apply to $decks/antenna.drc"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the ratio edit did not apply to $decks/antenna.drc"
grep -q "^ *script_dir = '$decks'" "$out/strict.drc" || fail "the rule file path edit did not apply to $decks/antenna.drc"

# deck run
# klayout takes a relative report path from the GDS's folder, so both are
# given whole.
start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$(realpath "$out")/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
seconds=$((SECONDS - start))
echo "antenna_strict: klayout ran $seconds s on $gds ($top), log in $out/klayout.log"

# An error while the report is saved still exits 0, so the log is read too.
if [ $status -ne 0 ] || grep -q -E '^ERROR|[Ee]rror in |\(RuntimeError\)' "$out/klayout.log"; then
  tail -n 5 "$out/klayout.log"
  fail "klayout stopped with an error (exit $status) on $gds"
fi
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report at $out/antenna.lyrdb"

# report
python3 - "$out/antenna.lyrdb" "$top" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

report, top = sys.argv[1:]

# sign-off's notes for this kit let a ratio up to 220 stand against 200
limit = 200.0
tolerated = 220.0


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


# cumulative ratio that each Ant.b category judges
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
cumulative = {f"Ant.b_{metal}": name for metal, name in zip(metals, sums)}
layers = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
          "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]

try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    fail(f"cannot read {report}: {error}")
if root.tag != "report-database":
    fail(f"{report} is no report database")
if (root.findtext("top-cell") or "").strip() != top:
    fail(f"{report} is for cell '{root.findtext('top-cell')}', not {top}")

# the last rule of the deck must be in the report, or the run stopped early
declared = {element.findtext("name") for element in root.iter("category")}
for name in list(cumulative) + ["Ant.a", "Ant.c", "Ant.d_Via1", "Ant.g", "Ant.h", "Ant.i"]:
    if name not in declared:
        fail(f"{report} has no category {name}")

geometry = re.compile(r"^(polygon|box|edge|edge-pair|path|text): ")
number = re.compile(r"^\[#(\w+)\] float: (\S+)$")
counts = {}
nets = {}
others = []
items = root.find("items")
if items is None:
    fail(f"{report} has no items section")
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip().strip("'")
    if category not in declared:
        fail(f"item of unknown category '{category}' in {report}")
    counts[category] = counts.get(category, 0) + 1
    shape = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        found = number.match(text)
        if found:
            try:
                values[found.group(1)] = float(found.group(2))
            except ValueError:
                fail(f"unparsed value '{text}' in {report}")
        elif geometry.match(text):
            shape = shape or text
        else:
            fail(f"unparsed value '{text}' in {report}")
    if shape is None:
        fail(f"item of {category} without a shape in {report}")
    if category not in cumulative:
        others.append((category, shape))
        continue
    if cumulative[category] not in values:
        fail(f"item of {category} without {cumulative[category]} in {report}")
    # The report names no net. Gates of one net share every layer's ratio,
    # so those ratios identify the net.
    if any(layer not in values for layer in layers):
        fail(f"item of {category} without every layer's ratio in {report}")
    key = tuple(values[layer] for layer in layers)
    ratio = values[cumulative[category]]
    net = nets.setdefault(key, {"ratio": 0.0, "category": category, "shapes": set()})
    net["shapes"].add(shape)
    if ratio > net["ratio"]:
        net.update(ratio=ratio, category=category)

total = sum(counts.values())
print(f"antenna_strict: {total} violations in {report}" +
      "".join(f", {count} {name}" for name, count in sorted(counts.items())))
over = sorted(nets.values(), key=lambda net: -net["ratio"])
for net in over:
    mark = "over the tolerance" if net["ratio"] > tolerated else "tolerated"
    print(f"  net of {len(net['shapes'])} gates at {min(net['shapes'])}: worst cumulative ratio "
          f"{net['ratio']:.1f} ({net['category']}), {mark}")
for category, shape in others:
    print(f"  {category} at {shape}")

worst = f"{over[0]['ratio']:.1f}" if over else "none"
failed = [net for net in over if net["ratio"] > tolerated]
if failed or others:
    fail(f"{len(failed)} nets over a cumulative ratio of {tolerated:.0f} and {len(others)} violations "
         f"of other rules, worst ratio {worst}")
print(f"antenna_strict: PASS {len(over)} nets over {limit:.0f}, none over {tolerated:.0f}, worst ratio {worst}")
EOF
