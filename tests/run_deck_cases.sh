#!/usr/bin/env bash
# ============================================================================
# run_deck_cases.sh : the own DRC decks of sign-off on cases of known result
# ============================================================================
# Each case passes when the deck writes a marker database holding the
# rule's category with the expected number of markers; a deck that fails,
# writes no database or leaves the category out fails the case.
set -u
cd "$(dirname "$0")/.."

# KLayout takes a relative report path from the input's folder.
out=${BUILD_DIR:-build/erding_lrc}/deck_cases
mkdir -p "$out"
out=$(cd "$out" && pwd)
status=0

deck=signoff/decks/topmetal2.drc
rule=TM2.bR
gds=$out/topmetal2_cases.gds
list=$out/topmetal2_cases.txt
rm -f "$gds" "$list"
if ! klayout -zz -r tests/cases/topmetal2_cases.py -rd out_gds="$gds" -rd out_list="$list" \
     > "$out/topmetal2_cases.log" 2>&1 || [ ! -s "$list" ]; then
  echo "topmetal2 cases not written, see $out/topmetal2_cases.log"
  exit 1
fi

while read -r cell want; do
  report=$out/$cell.lyrdb
  rm -f "$report"
  klayout -b -r "$deck" -rd input="$gds" -rd top_cell="$cell" -rd report="$report" \
    > "$out/$cell.log" 2>&1
  rc=$?
  got=$(python3 - "$report" "$rule" <<'PY'
import sys
import xml.etree.ElementTree as ET
path, rule = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as err:
    print(f"unreadable ({err.__class__.__name__})")
    sys.exit()
names = [c.findtext("name") for c in root.iter("category")]
if rule not in names:
    print("no category")
    sys.exit()
items = [i for i in root.iter("item") if (i.findtext("category") or "").strip("'") == rule]
print(len(items))
PY
)
  if [ "$rc" -eq 0 ] && [ "$got" = "$want" ]; then
    printf "%-18s %s markers, as expected\n" "$cell" "$got"
  else
    printf "%-18s WRONG: %s markers (exit %d), expected %s, see %s\n" "$cell" "$got" "$rc" "$want" "$out/$cell.log"
    status=1
  fi
done < "$list"

[ "$status" -eq 0 ] && echo "deck cases: all as expected" || echo "deck cases: FAILED"
exit $status
