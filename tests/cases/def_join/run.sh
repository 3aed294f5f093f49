#!/usr/bin/env bash
# Cases of the join check of the final DEF (scripts/def_join_check.py). The
# first argument is the batch command of the reader and extraction that
# sign-off uses, as the Makefile gives it.
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/def_join_check.py
runner=${1:?give the batch command of the reader}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# check NAME STATUS MESSAGE: the run on NAME.def must exit STATUS and print MESSAGE
check() {
  local name=$1 expected=$2 message=$3
  cp "$here/$name.def" "$work/$name.def"
  python3 "$script" "$work/$name.def" --runner "$runner" --script "$here/../../../flow/def_extract.tcl" --work "$work/$name" --tries 6 > "$work/$name.log" 2>&1
  local status=$?
  local problem=""
  [ $status = "$expected" ] || problem="exit $status"
  grep -qF -- "$message" "$work/$name.log" || problem="$problem, no line with: $message"
  if [ -n "$problem" ]; then
    echo "FAIL $name: expected exit $expected ($problem)"
    sed 's/^/    /' "$work/$name.log"
    failed=$((failed + 1))
  else
    echo "ok   $name: exit $expected, $message"
    passed=$((passed + 1))
  fi
}

# CASES
# A net whose paths are joined as written.
check whole 0 "1 extracted nets, 0 with pins apart"
# The spare tie net that sign-off read as open: joined by another order.
check apart 0 "1 nets reordered, every pin of all 1 nets joined"
# The same net without one Metal3 wire: no order joins it.
check open 1 "FAIL: no order of 31 paths joins net spare_i40_tielo_1_net in 6 tries"
# No NETS section: nothing to read is a failure, not a pass.
check no_nets 1 "FAIL:"

echo "def-join-cases: $passed passed, $failed failed"
[ $failed = 0 ]
