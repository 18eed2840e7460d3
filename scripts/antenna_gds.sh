#!/usr/bin/env bash
# Antenna check of a GDS with the metal and the gates inside its macros.
#   scripts/antenna_gds.sh GDS TOPCELL OUTDIR
# The kit's antenna deck takes a net with any diode or driver as protected,
# whatever metal joins them. The deck is rewritten here, into OUTDIR, so that
# a layer's metal counts against a gate while no diode or driver is joined to
# it on that layer or below, and scripts/antenna_gds.py judges its report.
set -euo pipefail
gds=$(realpath -m "$1") topcell=$2 out=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$gds" ] || { echo "antenna-gds: $gds is missing"; exit 1; }
[ -s "$deck_dir/antenna.drc" ] || { echo "antenna-gds: the kit's antenna deck is missing"; exit 1; }
rm -rf "$out"; mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the three edits must have taken
for pattern in "'has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna-gds: the deck no longer takes the edit to $pattern"; exit 1; }
done
/usr/bin/time -f "elapsed %e s, peak %M kB" -o "$out/klayout.time" \
  klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "antenna-gds: klayout failed"; exit 1; }
echo "klayout: $(cat "$out/klayout.time")"
python3 scripts/antenna_gds.py --lyrdb "$out/antenna.lyrdb" --log "$out/klayout.log" | tee "$out/report.txt"
exit "${PIPESTATUS[0]}"
