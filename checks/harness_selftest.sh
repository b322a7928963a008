#!/bin/bash
# ----------------------------------------------------------------------------
# harness_selftest.sh
# Boundary harness check against a model with one wrong arc
# ----------------------------------------------------------------------------

# The view, check and model come from the environment: SELFTEST_VIEW (such
# as func_SS), SELFTEST_CHECK (setup or hold), SELFTEST_MODEL (the model file
# that the check reads for it) and SELFTEST_OTHER (the other model of the
# view). The harness run of that view must be in HARNESS_BUILD.
set -u
view=$SELFTEST_VIEW
check=$SELFTEST_CHECK
work=$HARNESS_BUILD/selftest
mode=${view%_*}
corner=${view#*_}
delta=20

fail() {
  echo "FAIL harness-selftest: $*"
  exit 1
}

mkdir -p "$work"
flat=$HARNESS_BUILD/slack_flat_$view.txt
model=$HARNESS_BUILD/slack_model_$view.txt
for file in "$flat" "$model" "$SELFTEST_MODEL" "$SELFTEST_OTHER"; do
  [ -f "$file" ] || fail "no file at $file"
done

# ----------------------------------------------------------------------------
# Register that passes in the base run
# ----------------------------------------------------------------------------

# The edited arc must belong to an input whose register passes, so that the
# failure comes from the edit alone.
pin=$(tclsh checks/harness_selftest.tcl pick "$check" "$HARNESS_BOUND" "$flat" "$model" "$SELFTEST_MODEL")
[ -n "$pin" ] || fail "no input register of $view passes its $check comparison, so an edited arc cannot be told apart"
echo "harness-selftest: $check arc of $pin in $view moved by $delta ps"

# ----------------------------------------------------------------------------
# Model with one wrong arc
# ----------------------------------------------------------------------------

bad_model=$work/$(basename "$SELFTEST_MODEL" .lib)_bad.lib
tclsh checks/harness_selftest.tcl edit "$check" "$pin" "$delta" "$SELFTEST_MODEL" "$bad_model" \
  || fail "the $check arc of $pin could not be edited"
cmp -s "$SELFTEST_MODEL" "$bad_model" && fail "the edited model equals the original"

# ----------------------------------------------------------------------------
# Model session and comparison
# ----------------------------------------------------------------------------

if [ "$check" = setup ]; then late=$bad_model; early=$SELFTEST_OTHER; else late=$SELFTEST_OTHER; early=$bad_model; fi
if [ "$(realpath "$SELFTEST_MODEL")" = "$(realpath "$SELFTEST_OTHER")" ]; then late=$bad_model; early=$bad_model; fi

HARNESS_BUILD=$work VIEW=model MODE=$mode CORNER=$corner MODEL_LATE=$late MODEL_EARLY=$early \
  sta -no_init -exit checks/harness_sta.tcl > "$work/model_$view.log" 2>&1 || fail "model session, see $work/model_$view.log"

if HARNESS_MISSES=$work/misses.txt tclsh checks/harness_compare.tcl "$HARNESS_BOUND" \
    "$view $flat $work/slack_model_$view.txt $check" > "$work/compare.log" 2>&1; then
  fail "the model with a wrong $check arc on $pin passed"
fi
grep -qF "$view $check in $pin " "$work/misses.txt" || fail "the comparison failed but did not name $pin"
grep -F "FAIL harness:$view $check in $pin " "$work/compare.log" | head -1

# ----------------------------------------------------------------------------
# Register that loses its constant
# ----------------------------------------------------------------------------

# A register untimed in both views passes only on a constant port net, so a
# flat view that leaves one such register unconstrained must fail.
held=$(awk '$6 == "constant" { print $5; exit }' "$flat")
[ -n "$held" ] || fail "no register of $view is held constant, so a lost constant cannot be shown"
awk -v name="$held" '$5 == name { $6 = "unconstrained"; $7 = "unconstrained" } { print }' "$flat" > "$work/flat_unheld.txt"
if tclsh checks/harness_compare.tcl "$HARNESS_BOUND" "$view $work/flat_unheld.txt $model $check" > "$work/compare_unheld.log" 2>&1; then
  fail "a flat view with $held unconstrained and not constant passed"
fi
grep -F "timed in neither view" "$work/compare_unheld.log" | grep -qF " $held at clock" \
  || fail "the comparison failed but did not name $held"
grep -F "timed in neither view" "$work/compare_unheld.log" | head -1
echo "PASS harness-selftest: the wrong $check arc of $pin and the unconstrained $held in $view failed the check"
