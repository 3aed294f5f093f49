#!/bin/bash
# Faulty view folders that scripts/rename_views.py must refuse, each with
# the line it must print.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
  local case=$1 expected=$2
  out=$(python3 scripts/rename_views.py "$work/$case" "$work/$case.out" gse_dedup gse_dedup_c32 2>&1)
  rc=$?
  if [ $rc -ne 0 ] && grep -q "$expected" <<< "$out"; then
    echo "case $case: fails as it must ($expected)"
  else
    echo "case $case: exit $rc, expected a failure with \"$expected\""
    status=1
  fi
}

mkdir -p "$work/no_macro" "$work/no_cell" "$work/unknown"
printf 'VERSION 5.8 ;\nEND LIBRARY\n' > "$work/no_macro/gse_dedup.lef"
printf 'library (gse_dedup_slow) {\n}\n' > "$work/no_cell/gse_dedup_slow.lib"
printf 'data\n' > "$work/unknown/gse_dedup.txt"
expect_failure no_macro "is missing where it must stand"
expect_failure no_cell "is missing where it must stand"
expect_failure unknown "no rule for a view"

mkdir -p "$work/good"
printf 'MACRO gse_dedup\n  FOREIGN gse_dedup 0 0 ;\nEND gse_dedup\n' > "$work/good/gse_dedup.lef"
if python3 scripts/rename_views.py "$work/good" "$work/good.out" gse_dedup gse_dedup_c32 > /dev/null \
  && grep -q '^MACRO gse_dedup_c32$' "$work/good.out/gse_dedup_c32.lef"; then
  echo "case good: renamed"
else
  echo "case good: not renamed"
  status=1
fi
exit $status
