#!/bin/sh
set -eu
if [ $# -ne 2 ]; then
  echo "usage: $0 REFERENCE_DEF WORK_DIR" >&2
  exit 2
fi
good=$1
work=$2
check=$(cd "$(dirname "$0")/.." && pwd)/scripts/same_floorplan.py
masters='RM_IHPSG13_1P_512x64_c2_bm_bist|RM_IHPSG13_2P_256x32_c2_bm_bist'
mkdir -p "$work"

# UNCHANGED COPY
cp "$good" "$work/unchanged.def"

# PIN MOVED BY ONE TRACK
# The first signal pin moves along its nearest die edge by the track pitch of its own layer.
awk '
  /^DIEAREA/ { left = $3; bottom = $4; right = $7; top = $8 }
  /^TRACKS/ { for (i = 1; i <= NF; i++) if ($i == "LAYER") pitch[$2, $(i + 1)] = $7 + 0 }
  /^PINS/ { pins = 1 }
  pins && !done && $1 == "-" && / \+ USE SIGNAL/ { pin = 1 }
  pin && $2 == "LAYER" { layer = $3 }
  pin && ($2 == "FIXED" || $2 == "PLACED") {
    across = ($4 - left < right - $4) ? $4 - left : right - $4
    along = ($5 - bottom < top - $5) ? $5 - bottom : top - $5
    if (along < across && pitch["X", layer] > 0) $4 += pitch["X", layer]
    else if (along >= across && pitch["Y", layer] > 0) $5 += pitch["Y", layer]
    pin = 0
    done = 1
  }
  { print }
' "$good" > "$work/pin_moved.def"

# MACRO MOVED BY 0.48 UM
awk -v masters="^($masters)\$" '
  /^UNITS DISTANCE MICRONS/ { step = 0.48 * $4 }
  !done && step > 0 && $1 == "-" && $3 ~ masters && $5 == "FIXED" { $7 += step; done = 1 }
  { print }
' "$good" > "$work/macro_moved.def"

# MACRO FLIPPED
awk -v masters="^($masters)\$" '
  BEGIN { split("N FN S FS E FE W FW", pairs); for (i = 1; i < 8; i += 2) { flip[pairs[i]] = pairs[i + 1]; flip[pairs[i + 1]] = pairs[i] } }
  !done && $1 == "-" && $3 ~ masters && $5 == "FIXED" && ($10 in flip) { $10 = flip[$10]; done = 1 }
  { print }
' "$good" > "$work/macro_flipped.def"

# SUPPLY STRAP REMOVED
# The first TopMetal1 stripe longer than 100 um is dropped, never the line that ends a net.
awk '
  function span(a, b) { return a > b ? a - b : b - a }
  /^UNITS DISTANCE MICRONS/ { least = 100 * $4 }
  /^SPECIALNETS/ { special = 1 }
  /^END SPECIALNETS/ { special = 0 }
  special && !done && $1 == "NEW" && $2 == "TopMetal1" && $6 == "STRIPE" && $7 == "(" && $11 == "(" && $14 == ")" && NF == 14 {
    if (span($8, $12) + span($9, $13) > least) { done = 1; next }
  }
  { print }
' "$good" > "$work/strap_removed.def"

# DIE ENLARGED BY ONE SITE
site=$(awk '/^ROW / { for (i = 1; i <= NF; i++) if ($i == "STEP") { print $(i + 1); exit } }' "$good")
awk -v site="${site:-0}" '/^DIEAREA/ && NF == 10 && site > 0 { $7 += site } { print }' "$good" > "$work/die_enlarged.def"

# SUPPLY SECTION MISSING
sed '/^SPECIALNETS /,/^END SPECIALNETS/d' "$good" > "$work/supply_missing.def"

# PIN LINE UNPARSED
awk '/^PINS/ { pins = 1 } pins && !done && ($2 == "FIXED" || $2 == "PLACED") { $7 = "SIDEWAYS"; done = 1 } { print }' \
  "$good" > "$work/pin_garbled.def"

status=0
for case in unchanged pin_moved macro_moved macro_flipped strap_removed die_enlarged supply_missing pin_garbled; do
  log="$work/$case.log"
  if [ "$case" != unchanged ] && cmp -s "$good" "$work/$case.def"; then
    echo "faults: $case changed nothing in the reference"
    status=1
    continue
  fi
  result=0
  python3 "$check" "$good" "$work/$case.def" --macro-master "$masters" > "$log" 2>&1 || result=$?
  verdict=$(tail -n 1 "$log")
  case $case in
    unchanged) expected='^macros: [0-9]+ equal' ;;
    pin_moved) expected='^  pin .* placement: ' ;;
    macro_moved) expected='^  macro .* placement: FIXED [0-9]+ [0-9]+ [NSEWF]+ \| ' ;;
    macro_flipped) expected='^  macro .* placement: .* (N|S|E|W) \| .* F(N|S|E|W)$|^  macro .* placement: .* F(N|S|E|W) \| .* (N|S|E|W)$' ;;
    strap_removed) expected='^  missing (VDD|VSS) [A-Z]+ TopMetal1 ' ;;
    die_enlarged) expected='^  DIEAREA ' ;;
    supply_missing) expected='candidate has no SPECIALNETS section' ;;
    pin_garbled) expected='unparsed option of pin' ;;
  esac
  if [ "$case" = unchanged ]; then
    wanted=0
    wanted_verdict='same-floorplan: PASS'
  else
    wanted=1
    wanted_verdict='same-floorplan: FAIL'
  fi
  if [ "$result" -ne "$wanted" ] || [ "$verdict" != "$wanted_verdict" ]; then
    echo "faults: $case gave exit $result and '$verdict', see $log"
    status=1
  elif ! grep -Eq "$expected" "$log"; then
    echo "faults: $case ended as expected but without naming the fault, see $log"
    status=1
  else
    echo "faults: $case $(echo "$verdict" | sed 's/same-floorplan: //'): $(grep -Em1 "$expected" "$log" | sed 's/^ *//')"
  fi
done
exit $status
