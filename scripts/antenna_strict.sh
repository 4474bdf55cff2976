#!/usr/bin/env bash
# ============================================================
# antenna_strict.sh    Antenna check of the final GDS, diodes by layer
# ============================================================
#
# Usage: scripts/antenna_strict.sh GDS WORK_DIR THREADS [no-diodes]
# Run from the project root. Exits 1 when the layout breaks an antenna
# rule, or when the check cannot be built, run or read.
#
# The kit's antenna deck takes a net as protected at every metal layer
# once a diode lies anywhere on it, also where only a higher metal joins
# the diode, so a wire that is cut off from its diode while the lower
# layers are etched passes. The sign-off command does not judge antenna
# ratios in the GDS. This check builds, in WORK_DIR, a copy of the kit's
# deck that counts a diode only at the layers that already join it and
# judges every other net against the ratio for nets without a diode. No
# part of the deck is kept in the repository.
#
# With no-diodes, every sg13g2_antennanp instance is first taken out of
# the layout's top cell, and the check must then fail.

set -euo pipefail

if [[ $# -lt 3 ]]; then
    echo "antenna_strict: usage: scripts/antenna_strict.sh GDS WORK_DIR THREADS [no-diodes]" >&2
    exit 1
fi
gds=$1
work=$2
threads=$3
variant=${4:-}
top=alehoof_acq
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[[ -f $gds ]] || { echo "antenna_strict: FAIL, no layout at $gds"; exit 1; }
[[ -f $decks/antenna.drc ]] || { echo "antenna_strict: FAIL, no antenna deck in the kit"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
# KLayout places a relative report path beside the deck's input, so every
# path given to it is made absolute.
gds=$(realpath "$gds")
work=$(realpath "$work")

# ------------------------------------------------------------
# Deck
# ------------------------------------------------------------

# Three edits, each of which must take: the diode flag is never set, the
# ratio of each layer is zero only where a diode of more than 0.16 um2 is
# joined at that layer, and the deck finds its rule tables in the kit.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/antenna_by_layer.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    if ! grep -qF "$pattern" "$work/antenna_by_layer.drc"; then
        echo "antenna_strict: FAIL, the kit's deck has changed; edit not made: $pattern"
        exit 1
    fi
done

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

layout=$gds
if [[ $variant == no-diodes ]]; then
    layout=$work/no_diodes.gds
    "$PYTHON_EXE" - "$gds" "$layout" "$top" <<'EOF'
import sys
import klayout.db as db

source, target, top = sys.argv[1:]
layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"antenna_strict: FAIL, no top cell {top}")
diodes = [inst for inst in cell.each_inst() if inst.cell.name == "sg13g2_antennanp"]
if not diodes:
    sys.exit("antenna_strict: FAIL, no antenna diodes to take out")
for inst in diodes:
    inst.delete()
layout.write(target)
print(f"antenna_strict: {len(diodes)} antenna diodes taken out of {top}")
EOF
elif [[ -n $variant ]]; then
    echo "antenna_strict: FAIL, unknown variant $variant"
    exit 1
fi

# ------------------------------------------------------------
# Run and result
# ------------------------------------------------------------

report=$work/antenna.lyrdb
if ! klayout -b -r "$work/antenna_by_layer.drc" -rd input="$layout" -rd topcell=$top \
        -rd report="$report" -rd threads="$threads" > "$work/klayout.log" 2>&1; then
    echo "antenna_strict: FAIL, klayout stopped (see $work/klayout.log)"
    exit 1
fi
if ! grep -q "Executing rule Ant.i" "$work/klayout.log"; then
    echo "antenna_strict: FAIL, the deck did not reach its last rule (see $work/klayout.log)"
    exit 1
fi

python3 - "$report" <<'EOF'
import collections
import sys
import xml.etree.ElementTree as ET

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"antenna_strict: FAIL, report not read: {error}")
items = root.find("items")
if items is None:
    sys.exit("antenna_strict: FAIL, report has no items section")
counts = collections.Counter(item.findtext("category", "?").strip("'") for item in items)
for rule, count in sorted(counts.items()):
    print(f"antenna_strict: {rule:16s} {count:6d} markers")
total = sum(counts.values())
if total:
    sys.exit(f"antenna_strict: FAIL, {total} antenna markers")
print("antenna_strict: pass, 0 antenna markers")
EOF
