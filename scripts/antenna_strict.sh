#!/bin/bash
# Runs a stricter copy of the kit's antenna deck on a GDS and fails on any marker. The kit's deck
# counts a driver that only a higher metal joins, so it passes most nets into a hardened block.
# The copy is made at run time outside the repository.
set -euo pipefail
gds=$(realpath -m "$1")
topcell=$2
work=$(realpath -m "$3")

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "ANTENNA CHECK FAILED: no kit deck in $deck_dir"; exit 1; }
[ -f "$gds" ] || { echo "ANTENNA CHECK FAILED: no layout $gds"; exit 1; }
mkdir -p "$work"

# STRICT DECK
# Gates count as unprotected unless their own net carries a diode, and the diode term is kept apart.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
if cmp -s "$deck_dir/antenna.drc" "$work/strict.drc"; then
  echo "ANTENNA CHECK FAILED: the kit's deck changed, the strict copy is identical to it"
  exit 1
fi

klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$work/antenna.lyrdb" \
  > "$work/antenna.log" 2>&1 || { tail -20 "$work/antenna.log"; echo "ANTENNA CHECK FAILED: klayout stopped"; exit 1; }
[ -f "$work/antenna.lyrdb" ] || { echo "ANTENNA CHECK FAILED: no report"; exit 1; }

# COUNT
$PYTHON_EXE - "$work/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"  {category}: {count}")
total = sum(counts.values())
if total:
    print(f"ANTENNA CHECK FAILED: {total} markers")
    sys.exit(1)
print("ANTENNA CHECK PASSED: no markers")
PY
