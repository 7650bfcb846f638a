#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 ECO_LAYOUT_DIR RELEASE_NETLIST ECO_TABLE OUT_DIR"
  exit 2
}
[ $# -eq 4 ] || usage
layout=$1
release=$2
table=$3
out=$4
: "${PNR_RUN:?PNR_RUN must hold the layout tool command}"
: "${SIM_NETLIST:?SIM_NETLIST must hold the simulator command}"
: "${PLATFORM_DIR:?PLATFORM_DIR is not set}"
jobs=${JOBS:-2}
for file in "$layout/layout.odb" "$layout/hatchetfish_jd.v" "$layout/parasitics/slow.spef" "$release" "$table"; do
  [ -f "$file" ] || { echo "FAIL $file is missing"; exit 1; }
done
export PYTHONDONTWRITEBYTECODE=1
rm -rf "$out" && mkdir -p "$out"

# case: the checks that must fail on it, the others run too
mutants="select_off inputs_swapped chain_tied chain_bypassed extra_load select_inverted other_domain mux_fanout"
declare -A expected=(
  [select_off]="scan_flush gate_capture check_scan"
  [inputs_swapped]="scan_flush gate_capture check_scan"
  [chain_tied]="scan_flush gate_capture check_scan"
  [chain_bypassed]="scan_flush gate_capture check_scan"
  [extra_load]="gate_capture scan_en_report"
  [select_inverted]="scan_flush gate_capture check_scan scan_en_report"
  [other_domain]="scan_flush gate_capture check_scan"
  [mux_fanout]="scan_flush gate_capture check_scan scan_en_report"
  [break_flop]="scan_flush"
  [table_on_release]="gate_capture"
)

python3 tests/scan_mux/mutate.py "$layout/hatchetfish_jd.v" "$out/netlists" > "$out/mutate.log" 2>&1 \
  || { cat "$out/mutate.log"; echo "FAIL the netlist mutants were not made"; exit 1; }

# one check on one input: its exit status goes to a file beside its log
check() {
  local case=$1 name=$2
  shift 2
  local log=$out/$case/$name.log
  "$@" > "$log" 2>&1
  echo $? > "$out/$case/$name.status"
}

run_case() {
  local case=$1 netlist=$out/netlists/$1.v database=$out/$1/layout.odb
  mkdir -p "$out/$case"
  case $case in
    break_flop)
      check "$case" scan_flush python3 scripts/scan_flush.py "$layout/hatchetfish_jd.v" --build "$out/$case/scan_flush" \
        --break-flop spare_92_dff_0 --break-how tie
      return ;;
    table_on_release)
      check "$case" gate_capture python3 scripts/gate_capture.py "$release" --build "$out/$case/gate_capture" \
        --eco-table "$table"
      return ;;
  esac
  env DATABASE="$layout/layout.odb" MUTANT="$case" OUT="$database" $PNR_RUN tests/scan_mux/mutate.tcl \
    > "$out/$case/mutate.log" 2>&1 || { echo 1 > "$out/$case/mutant_failed"; return; }
  check "$case" scan_flush python3 scripts/scan_flush.py "$netlist" --build "$out/$case/scan_flush"
  check "$case" gate_capture python3 scripts/gate_capture.py "$netlist" --build "$out/$case/gate_capture" \
    --eco-table "$table"
  check "$case" check_scan env DATABASE="$database" REPORT="$out/$case/scan.txt" $PNR_RUN scripts/check_scan.tcl
  check "$case" scan_en_report env DATABASE="$database" PARASITICS="$layout/parasitics" \
    REPORT="$out/$case/scan_en.txt" $PNR_RUN scripts/scan_en_report.tcl
  rm -f "$database"
}

for case in $mutants break_flop table_on_release; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_case "$case" &
done
wait

# the lines that say why each check failed
reason() {
  local log=$1 name=$2
  case $name in
    scan_flush) grep -E "not traced|reaches no scan input|hangs off|mismatches [1-9]|^scan flush: [0-9]+ passed" "$log" | head -3 ;;
    gate_capture) grep -E "^gate capture:|^  (spare|flip-flop|violation|missed|state)|^ECO flip-flop" "$log" | head -3 ;;
    check_scan) grep -E "^FAILED|^FAIL|^PASS" "$log" | head -4 ;;
    scan_en_report) grep -E "^other loads|^  .*(inverted|alone|on scan_en|on [a-z_0-9]+_out)$|^FAIL|^PASS" "$log" | head -4 ;;
  esac
}

killed=0
survived=0
for case in $mutants break_flop table_on_release; do
  if [ -f "$out/$case/mutant_failed" ]; then
    echo "FAIL $case: the database mutant was not made (see $out/$case/mutate.log)"
    survived=$((survived + 1))
    continue
  fi
  missed=""
  for status in "$out/$case"/*.status; do
    name=$(basename "$status" .status)
    code=$(cat "$status")
    verdict=passed
    [ "$code" -ne 0 ] && verdict="failed (exit $code)"
    must=no
    [[ " ${expected[$case]} " == *" $name "* ]] && must=yes
    if [ "$must" = yes ] && [ "$code" -eq 0 ]; then
      missed="$missed $name"
    fi
    echo "$case / $name: $verdict$([ "$must" = yes ] && echo ", must fail")"
    reason "$out/$case/$name.log" "$name" | sed 's/^/    /'
  done
  if [ -n "$missed" ]; then
    echo "SURVIVED $case: passed$missed"
    survived=$((survived + 1))
  else
    echo "KILLED $case: ${expected[$case]} failed"
    killed=$((killed + 1))
  fi
done
echo "scan multiplexer mutants: $killed killed, $survived survived"
[ "$survived" -eq 0 ]
