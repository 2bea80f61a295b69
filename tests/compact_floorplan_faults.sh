#!/bin/sh
# Usage: compact_floorplan_faults.sh TOOL PLACED_DEF VARS WORK_DIR
set -eu
tool=$1
good=$2
vars=$3
work=$4
check=$(cd "$(dirname "$0")/.." && pwd)/scripts/check_floorplan.tcl
mkdir -p "$work"

# FEATURE MACRO FACING SOUTH
awk '$1 == "-" && $2 == "u_features.u_bank0.u_macro" { sub(/\) FS ;$/, ") N ;") } { print }' \
  "$good" > "$work/feature.def"

# NORTH MACRO FACING NORTH
awk '$1 == "-" && $2 ~ /^g_lane\\?\[4\\?\]\..*u_macro$/ { sub(/\) N ;$/, ") FS ;") } { print }' \
  "$good" > "$work/north.def"

# ROW INTO THE CLEARANCE
# The row below the square's south edge, two sites longer.
awk '$1 == "ROW" && $2 == "ROW_251" { $8 += 2 } { print }' "$good" > "$work/row.def"

# PINS OUT OF ORDER
# feat_data[0] and feat_data[1] trade places.
awk '
  $1 == "-" && $2 == "feat_data[0]" && $3 == "+" { pin = 0 }
  $1 == "-" && $2 == "feat_data[1]" && $3 == "+" { pin = 1 }
  pin != "" && /\+ (FIXED|PLACED) \(/ { line[pin] = NR; x[pin] = $4; pin = "" }
  { text[NR] = $0 }
  END {
    for (n = 1; n <= NR; n++) {
      if (n == line[0]) { sub(" " x[0] " ", " " x[1] " ", text[n]) }
      if (n == line[1]) { sub(" " x[1] " ", " " x[0] " ", text[n]) }
      print text[n]
    }
  }
' "$good" > "$work/order.def"

status=0
for case in feature north row order; do
  if cmp -s "$good" "$work/$case.def"; then
    echo "faults: the $case case changed nothing in $good"
    status=1
    continue
  fi
  case $case in
    feature) expected='feature macro u_features.u_bank0.u_macro is R0, not MX' ;;
    north) expected='model macro g_lane.*\[4.* is MX, not R0' ;;
    row) expected='row ROW_251 reaches into the keep-out or its clearance' ;;
    order) expected='pin feat_data\[1\] at .* is not after feat_data\[0\]' ;;
  esac
  if CHECK_STYLE=compact CHECK_DEF="$work/$case.def" CHECK_VARS="$vars" "$tool" -exit -no_init "$check" \
    > "$work/$case.log" 2>&1; then
    echo "faults: the check passed the $case layout"
    status=1
  elif grep -q "$expected" "$work/$case.log"; then
    echo "faults: $case caught: $(grep -m1 "$expected" "$work/$case.log")"
  else
    echo "faults: the check failed the $case layout without naming the fault, see $work/$case.log"
    status=1
  fi
done
exit $status
