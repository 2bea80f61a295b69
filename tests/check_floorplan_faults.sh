#!/bin/sh
# Usage: check_floorplan_faults.sh TOOL PLACED_DEF VARS WORK_DIR
set -eu
tool=$1
good=$2
vars=$3
work=$4
check=$(cd "$(dirname "$0")/.." && pwd)/scripts/check_floorplan.tcl
mkdir -p "$work"

# FLIPPED MACRO
# Lane 0's model memory turned to face north like its partner.
awk '$1 == "-" && $2 ~ /^g_lane\\?\[0\\?\]\..*u_macro$/ { sub(/\) N ;$/, ") FS ;") } { print }' \
  "$good" > "$work/flipped.def"

# MOVED PIN
# feat_valid moved along the north edge to 20 um from the northeast corner.
awk '
  /^UNITS DISTANCE MICRONS/ { dbu = $4 }
  /^DIEAREA/ { die_x = $7 }
  $1 == "-" && $2 == "feat_valid" && $3 == "+" { pin = 1 }
  pin && /\+ (FIXED|PLACED) \(/ { $4 = die_x - 20 * dbu; pin = 0 }
  { print }
' "$good" > "$work/moved.def"

# BROKEN CHAIN
# The port buffer of chain 3 taken off its port net.
awk '$1 == "-" && $2 == "scan_in[3]" && $3 == "(" { gsub(/\( [^ ]+ A \) /, "") } { print }' \
  "$good" > "$work/broken.def"

# SPARE FLOP IN A CHAIN
# The flop that ends chain 2 renamed as a spare, everywhere in the layout.
awk '$1 == "-" && $2 == "u_results.done$_DFF_PP0_" { $2 = "spare_east_1_flop9" }
  { gsub(/\( u_results\.done\$_DFF_PP0_ /, "( spare_east_1_flop9 ") } { print }' \
  "$good" > "$work/spare.def"

# ROW IN THE CLEARANCE
# The first row that ends within 3 um of the keep-out made three sites longer.
awk '
  /^DIEAREA/ { keepout_x0 = $7 - $8 / 4 }
  $1 == "ROW" && !done && $4 + $8 * $12 > keepout_x0 - 3000 && $4 + $8 * $12 <= keepout_x0 { $8 = $8 + 3; done = 1 }
  { print }
' "$good" > "$work/row.def"

status=0
for case in flipped moved broken spare row; do
  if cmp -s "$good" "$work/$case.def"; then
    echo "faults: the $case case changed nothing in $good"
    status=1
    continue
  fi
  case $case in
    flipped) expected='model macro g_lane.*\[0.* is MX, not R0' ;;
    moved) expected='pin feat_valid .* lies along the keep-out' ;;
    broken) expected='scan chain 3 breaks off after 0 flops' ;;
    spare) expected='spare flop spare_east_1_flop9 stands in scan chain' ;;
    row) expected='row ROW_.* reaches into the keep-out or its clearance' ;;
  esac
  if CHECK_DEF="$work/$case.def" CHECK_VARS="$vars" "$tool" -exit -no_init "$check" > "$work/$case.log" 2>&1; then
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
