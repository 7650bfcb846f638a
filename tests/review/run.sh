#!/usr/bin/env bash
# review benches of the clock gating; exits non-zero on any failure, listed misses included
# usage: run.sh [--gate-pin scan_en|test_mode] [--out DIR] [SOURCE_ROOT]
set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--gate-pin scan_en|test_mode] [--out DIR] [SOURCE_ROOT]"
  exit 2
}

# the port on every gate's test pin (test_mode for release 2.0's sources), the output folder and the sources
pin=scan_en
out=build/review
while [ $# -gt 0 ]; do
  case $1 in
    --gate-pin) [ $# -ge 2 ] || usage; pin=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -le 1 ] || usage
root=${1:-.}
case $pin in
  test_mode) other=scan_en ;;
  scan_en) other=test_mode ;;
  *) usage ;;
esac

here=tests/review
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
failed=0

kit=(-DFUNCTIONAL
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
cell=tests/unit/periphery/sg13g2_slgcp_1.sv

# design and bench files as the source root's design.json names them, from the repository root
if [ ! -f "$root/design.json" ]; then
  echo "FAIL no design.json in $root"
  exit 1
fi
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
mapfile -t top_bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json")
for file in "${design[@]}" "${top_bench_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $root/design.json names $file, which is missing"
    exit 1
  fi
done
source_file() {
  local found
  found=$(printf '%s\n' "${design[@]}" | grep -E "(^|/)$1\$")
  if [ "$(printf '%s\n' "$found" | grep -c .)" -ne 1 ]; then
    echo "FAIL $root/design.json has no single $1" >&2
    exit 1
  fi
  echo "$found"
}
gate_file=$(source_file jd_clock_gate.sv) || exit 1
sram_file=$(source_file jd_sram_256x64.sv) || exit 1
rtl_dir=$(dirname "$gate_file")
echo "sources of $root/design.json, gate test pins expected on $pin, output in $out"

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

build() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --Mdir "$out/$name" --top-module "$top" -o tb "$@" >"$out/$name.build.log" 2>&1; then
    fail "build $name (see $out/$name.build.log)"
    return 1
  fi
}

# expect: pass, or fail for a bad input
bench() {
  local expect=$1
  local name=$2
  shift 2
  local log
  log=$out/$name$(echo "$*" | tr ' +=' '__.').log
  timeout 600 "$out/$name/tb" "$@" >"$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || { [ "$last" != "BENCH PASS" ] && [ "$last" != "BENCH FAIL" ]; }; then
    fail "$name $* did not finish, exit $status (see $log)"
  elif [ "$expect" = pass ] && [ "$last" = "BENCH PASS" ]; then
    echo "pass $name $*"
  elif [ "$expect" = fail ] && [ "$last" = "BENCH FAIL" ]; then
    echo "pass $name $* (bad input, fails as it must)"
  else
    fail "$name $*: $last, expected $expect (see $log)"
  fi
}

# the top-level testbench stops with an error on a failure, so its exit status is 1 there
top_bench() {
  local expect=$1
  local name=$2
  shift 2
  local log
  log=$out/$name$(echo "$*" | tr ' +=' '__.').log
  timeout 600 "$out/$name/tb" "$@" >"$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  local result=none
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    result=pass
  elif [ "$status" -le 1 ] && grep -q '^BENCH FAIL' "$log"; then
    result=fail
  fi
  if [ "$result" = none ]; then
    fail "$name $* did not finish, exit $status (see $log)"
  elif [ "$result" = "$expect" ]; then
    echo "pass $name $*$([ "$expect" = fail ] && echo " (fails as it must: $(grep -m 1 '^BENCH FAIL' "$log"))")"
  else
    fail "$name $*: $result, expected $expect (see $log)"
  fi
}

# copy of the RTL with a sed expression applied inside the named instance
mutant() {
  local name=$1
  local file=$2
  local instance=$3
  local expression=$4
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r "$rtl_dir" "$out/$name/rtl"
  sed -i "/$instance (/,/);/ $expression" "$out/$name/rtl/$file"
  if cmp -s "$rtl_dir/$file" "$out/$name/rtl/$file"; then
    fail "mutant $name not applied"
    return 1
  fi
}

# every gate's test pin on the given port, open in shift, following the release in capture, closed after a
# reset of either domain
if build test_mode_gates tb_test_mode_gates "${kit[@]}" "$cell" "${design[@]}" "$here/tb_test_mode_gates.sv"; then
  bench pass test_mode_gates +pin=$pin
fi
bad_gate() {
  local name=$1
  shift
  if mutant "bad_$name" "$@"; then
    local copy=()
    local file
    for file in "${design[@]}"; do
      copy+=("${file/#$rtl_dir\//$out/bad_$name/rtl/}")
    done
    if build "bad_$name/obj" tb_test_mode_gates "${kit[@]}" "$cell" "${copy[@]}" "$here/tb_test_mode_gates.sv"; then
      bench fail "bad_$name/obj" +pin=$pin
    fi
  fi
}

bad_gate result_sce jd_lane.sv u_result_gate "s/\\.\\(test_mode\\|scan_en\\)\\( *\\)($pin)/.\\1\\2(1'b0)/"
bad_gate symbol_sce hatchetfish_jd.sv "jd_sram_256x64 u_symbol" "s/\\.\\(test_mode\\|scan_en\\)\\( *\\)($pin)/.\\1\\2($other)/"
bad_gate count_open jd_field_ctrl.sv u_count_gate "s/(field_release)/(1'b1)/"

# SRAM wrapper: release wrapper and request gate held open pass; request stage gated fails
if build sram_request_gate tb_sram_request_gate "${kit[@]}" "$cell" "$gate_file" "$sram_file" \
     "$here/tb_sram_request_gate.sv"; then
  bench pass sram_request_gate +variant=0
  bench pass sram_request_gate +variant=3
  bench fail sram_request_gate +variant=1
  # the read-data gate held open must change the read data if the gate is functional
  bench fail sram_request_gate +variant=2
fi

# register-file entries behind the lane gate, and an enable one cycle late
if build lane_gate_cascade tb_lane_gate_cascade "$cell" "$gate_file" "$here/tb_lane_gate_cascade.sv"; then
  bench pass lane_gate_cascade
  bench fail lane_gate_cascade +delay=1
fi

# capture through entry gates: each edge loads the decoded entry alone, and a stuck-at fault on an entry
# decode must show; style 1 takes its test pins from lane 0's register file in the block
if build gate_capture tb_gate_capture "${kit[@]}" "$cell" "${design[@]}" "$here/tb_gate_capture.sv"; then
  bench pass gate_capture +style=0
  bench pass gate_capture +style=2
  bench pass gate_capture +style=1

  # clocks stopped low for 100 ns around the capture edge, with scan_en reaching the gates in time and 1 ns
  # late; the block's own wiring where it puts the test pin on scan_en, the bench's otherwise
  stopped=$([ "$pin" = scan_en ] && echo 1 || echo 2)
  bench pass gate_capture +style=$stopped +settle=100
  bench pass gate_capture +style=$stopped +settle=100 +lag=99
  bench fail gate_capture +style=$stopped +settle=100 +lag=101
fi

# fields in capture (test_mode 1, scan_en 0) across a reset of either domain alone; with the test pins on
# test_mode the builder's tap register shifts in every cycle and the fields fail, as the interface states
read -r top_bench_top top_bench_timescale < <(python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print(bench["top"], bench["timescale"])' "$root/design.json")
if build top_bench "$top_bench_top" --timescale "$top_bench_timescale" "${kit[@]}" "$cell" "${design[@]}" "${top_bench_files[@]}"; then
  top_bench "$([ "$pin" = scan_en ] && echo pass || echo fail)" top_bench +test=test_mode +fields=1 +period_ns=7.3
fi

# enable depth and sources on a generic-gate netlist of the whole block, with the gate wrapper as a black box
{
  echo "(* blackbox *)"
  sed -n '/^module jd_clock_gate/,/);/p' "$gate_file"
  echo "endmodule"
} >"$out/gate_blackbox.sv"
grep -v jd_clock_gate.sv <(printf "%s\n" "${design[@]}") >"$out/depth_files.txt"
{
  echo "read_slang --top hatchetfish_jd $out/gate_blackbox.sv $here/blackboxes.sv $(tr '\n' ' ' <"$out/depth_files.txt")"
  echo "hierarchy -top hatchetfish_jd"
  echo "synth -top hatchetfish_jd -flatten -noabc"
  echo "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX"
  echo "opt_clean"
  echo "write_json $out/depth.json"
} >"$out/depth.ys"
if yosys -q -l "$out/depth_yosys.log" "$out/depth.ys" >/dev/null 2>&1; then
  if python3 "$here/enable_depth.py" --pin "$pin" "$out/depth.json" >"$out/enable_depth.log" 2>&1; then
    echo "pass enable depth"
  else
    fail "enable depth: $(grep -c '^ *[0-9]* u_' "$out/enable_depth.log") gates flagged (see $out/enable_depth.log)"
  fi
else
  fail "enable depth netlist (see $out/depth_yosys.log)"
fi

# every gate held open against the top-level testbench, about 25 minutes

if [ "$failed" -ne 0 ]; then
  echo "$failed failed"
  exit 1
fi
echo "all passed"
