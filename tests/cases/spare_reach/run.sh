#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/spare_reach.py
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# check NAME VERDICT MESSAGE ARGS...: the run must end in VERDICT and print MESSAGE
check() {
  local name=$1 verdict=$2 message=$3
  shift 3
  python3 "$script" "$@" > "$work/$name.log" 2>&1
  local status=$?
  local last
  last=$(tail -1 "$work/$name.log")
  local problem=""
  case $verdict in
    PASS) [ $status = 0 ] || problem="exit $status" ;;
    FAIL) [ $status = 1 ] || problem="exit $status" ;;
  esac
  [[ $last == "spare-reach: $verdict"* ]] || problem="$problem, verdict line: $last"
  grep -qF -- "$message" "$work/$name.log" || problem="$problem, no line with: $message"
  if [ -n "$problem" ]; then
    echo "FAIL $name: expected $verdict ($problem)"
    sed 's/^/    /' "$work/$name.log"
    failed=$((failed + 1))
  else
    echo "ok   $name: $verdict, $message"
    passed=$((passed + 1))
  fi
}

common=(--lef "$platform/lef/sg13g2_tech.lef" --lef "$platform/lef/sg13g2_stdcell.lef"
        --mix "$here/spares.tsv" --liberty "$liberty" --reach 150 --share 0,100)

# CASES
declare -A listed
while IFS=$'\t' read -r name islands message; do
  [ "$name" = case ] && continue
  listed[$name]=1
  if [ ! -f "$here/$name.def" ]; then
    echo "FAIL $name: listed in expected.tsv, no $name.def"
    failed=$((failed + 1))
    continue
  fi
  case $name in
    pass_*) verdict=PASS ;;
    fail_*) verdict=FAIL ;;
    *) echo "FAIL $name: a case is named pass_* or fail_*"; failed=$((failed + 1)); continue ;;
  esac
  check "$name" $verdict "$message" --def "$here/$name.def" --islands "$islands" \
    --table "$work/$name.tsv" "${common[@]}"
done < "$here/expected.tsv"

for def in "$here"/*.def; do
  name=$(basename "$def" .def)
  if [ -z "${listed[$name]:-}" ]; then
    echo "FAIL $name: no expectation in expected.tsv"
    failed=$((failed + 1))
  fi
done

# ISLAND TABLE OF THE PASSING CASE
rows=$(awk -F'\t' 'NR > 1 && $4 == 15 && $5 == 11 && $6 == "-"' "$work/pass_two_islands.tsv" 2> /dev/null | wc -l)
if [ "$rows" = 2 ]; then
  echo "ok   island table: 2 full islands"
  passed=$((passed + 1))
else
  echo "FAIL island table: expected 2 full islands in $work/pass_two_islands.tsv"
  cat "$work/pass_two_islands.tsv" 2> /dev/null
  failed=$((failed + 1))
fi

# SHARE AND USED SPARES
# A tiny die gives a share far above the block's range. After a metal-only
# change the loaded spare is listed as used, and the reach is that of the
# spares left: the case's other sg13g2_buf_4 is out of reach of two cells.
check share_range FAIL "outside 1 to 2.5 %" --def "$here/pass_two_islands.def" --islands 2 \
  "${common[@]}" --share 1,2.5
check used_spare FAIL "used spares: 1 (spare_i1_buf_4_0)" --def "$here/fail_loaded_output.def" --islands 2 \
  "${common[@]}" --allow-used
check used_spare_reach FAIL "sg13g2_buf_4: 2 logic cells beyond 150 um" --def "$here/fail_loaded_output.def" \
  --islands 2 "${common[@]}" --allow-used

# MISSING INPUTS
check missing_lef FAIL "No such file" --def "$here/pass_two_islands.def" --islands 2 \
  --lef "$work/none.lef" --mix "$here/spares.tsv" --liberty "$liberty"
check missing_mix FAIL "No such file" --def "$here/pass_two_islands.def" --islands 2 \
  --lef "$platform/lef/sg13g2_stdcell.lef" --mix "$work/none.tsv" --liberty "$liberty"
check missing_def FAIL "No such file" --def "$work/none.def" --islands 2 "${common[@]}"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
