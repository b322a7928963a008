#!/bin/bash
# ----------------------------------------------------------------------------
# boundary_selftest.sh
# The boundary comparison must fail on a bad model
# ----------------------------------------------------------------------------

set -uo pipefail

handoff=${HANDOFF_BUILD:-build/handoff}
python=${PYTHON_EXE:-python3}
boundary=$handoff/boundary
work=$handoff/boundary_selftest
missed=0

early=$handoff/orchid_pcl_func_SS_early.lib
late=$handoff/orchid_pcl_func_SS_late.lib

for file in "$early" "$late" "$boundary/flat_func_SS.txt" "$boundary/wrapper_func_SS.v"; do
  if [ ! -f "$file" ]; then
    echo "selftest: no $file, make handoff builds it"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work"
cp "$boundary/wrapper_func_SS.v" "$work/"

# ----------------------------------------------------------------------------
# Bad models
# ----------------------------------------------------------------------------

# The setup tables of key_data[103] made 20 ps larger, rising and falling,
# in the late model, which times setup
awk '
  /pin \(key_data\[103\]\)/ { in_pin = 1 }
  in_pin && /timing_type : setup_rising/ { in_setup = 1 }
  in_setup && /timing \(\) \{|pin \(/ { in_setup = 0; in_pin = 0 }
  in_setup && /"/ {
    line = ""
    rest = $0
    while (match(rest, /-?[0-9]+\.[0-9]+/)) {
      line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 20)
      rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
  }
  { print }
' "$late" > "$work/setup_off_late.lib"
cp "$early" "$work/setup_off_early.lib"

# The clock-to-output arc of res_valid taken out of both models, because
# OpenSTA times the max paths with the early model's arc when the late one
# has none
for timing in early late; do
  awk '
    /pin \(res_valid\)/ { in_pin = 1 }
    in_pin && /timing \(\) \{/ { skip = 1; depth = 0 }
    skip {
      depth += gsub(/\{/, "{") - gsub(/\}/, "}")
      if (depth == 0) { skip = 0; in_pin = 0 }
      next
    }
    { print }
  ' "$handoff/orchid_pcl_func_SS_$timing.lib" > "$work/arc_gone_$timing.lib"
done

if cmp -s "$work/setup_off_late.lib" "$late" || cmp -s "$work/arc_gone_late.lib" "$late" || \
   cmp -s "$work/arc_gone_early.lib" "$early"; then
  echo "selftest: a bad model came out equal to the good one"
  exit 2
fi

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# expect NAME PATTERN: the comparison with the models NAME_early and
# NAME_late must exit non-zero and print a line that matches the pattern.
expect() {
  local name=$1 pattern=$2
  mkdir -p "$work/$name"
  cp "$work/wrapper_func_SS.v" "$work/$name/"
  VIEW=model MODE=func CORNER=SS WORK="$work/$name" \
    MODEL_EARLY="$work/${name}_early.lib" MODEL_LATE="$work/${name}_late.lib" \
    sta -no_init -exit checks/boundary.tcl > "$work/$name.sta.log" 2>&1
  if $python checks/boundary.py --bound 5 \
       "func_SS:$boundary/flat_func_SS.txt:$work/$name/model_func_SS.txt" > "$work/$name.log" 2>&1; then
    echo "selftest: boundary passed the model $name, see $work/$name.log"
    missed=1
  elif line=$(grep -m1 -e "$pattern" "$work/$name.log"); then
    echo "selftest: boundary failed on $name as it must: $line"
  else
    echo "selftest: boundary failed on $name without the expected line, see $work/$name.log"
    missed=1
  fi
}

expect setup_off "^FAIL boundary:func_SS:key_data\[103\]:setup +20.0 ps"
expect arc_gone  "^FAIL boundary:func_SS:res_valid:output - path missing in the model view"

exit $missed
