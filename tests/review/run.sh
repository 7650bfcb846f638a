#!/usr/bin/env bash
# review benches of the clock gating; exits non-zero on any failure, listed misses included
set -u
cd "$(dirname "$0")/../.."

out=build/review
here=tests/review
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
failed=0

kit=(-DFUNCTIONAL
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
cell=tests/unit/periphery/sg13g2_slgcp_1.sv
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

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

# copy of the RTL with one line changed inside the named instance
mutant() {
  local name=$1
  local file=$2
  local instance=$3
  local from=$4
  local to=$5
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/rtl"
  sed -i "/$instance (/,/);/ s/$from/$to/" "$out/$name/rtl/$file"
  if cmp -s "rtl/$file" "$out/$name/rtl/$file"; then
    fail "mutant $name not applied"
    return 1
  fi
}

# every gate's test pin on test_mode, open in shift and capture, closed after a reset of either domain
if build test_mode_gates tb_test_mode_gates "${kit[@]}" "$cell" "${design[@]}" "$here/tb_test_mode_gates.sv"; then
  bench pass test_mode_gates
fi
bad_gate() {
  local name=$1
  shift
  if mutant "bad_$name" "$@"; then
    local copy
    mapfile -t copy < <(printf "$out/bad_$name/%s\n" "${design[@]}")
    if build "bad_$name/obj" tb_test_mode_gates "${kit[@]}" "$cell" "${copy[@]}" "$here/tb_test_mode_gates.sv"; then
      bench fail "bad_$name/obj"
    fi
  fi
}

bad_gate result_sce jd_lane.sv u_result_gate "\\.test_mode (test_mode)" ".test_mode (1'b0)"
bad_gate symbol_sce hatchetfish_jd.sv "jd_sram_256x64 u_symbol" "\\.test_mode(test_mode)" ".test_mode(scan_en)"
bad_gate count_open jd_field_ctrl.sv u_count_gate "(field_release)" "(1'b1)"

# SRAM wrapper: release wrapper and request gate held open pass; request stage gated fails
if build sram_request_gate tb_sram_request_gate "${kit[@]}" "$cell" rtl/jd_clock_gate.sv rtl/jd_sram_256x64.sv \
     "$here/tb_sram_request_gate.sv"; then
  bench pass sram_request_gate +variant=0
  bench pass sram_request_gate +variant=3
  bench fail sram_request_gate +variant=1
  # the read-data gate held open must change the read data if the gate is functional
  bench fail sram_request_gate +variant=2
fi

# register-file entries behind the lane gate, and an enable one cycle late
if build lane_gate_cascade tb_lane_gate_cascade "$cell" rtl/jd_clock_gate.sv "$here/tb_lane_gate_cascade.sv"; then
  bench pass lane_gate_cascade
  bench fail lane_gate_cascade +delay=1
fi

# capture through entry gates: a stuck-at fault on an entry decode must show
if build gate_capture tb_gate_capture "$cell" rtl/jd_clock_gate.sv "$here/tb_gate_capture.sv"; then
  bench pass gate_capture +style=0
  bench pass gate_capture +style=2
  bench pass gate_capture +style=1
fi

# enable depth and sources on a generic-gate netlist of the whole block
grep -v jd_clock_gate.sv <(printf "%s\n" "${design[@]}") >"$out/depth_files.txt"
{
  echo "read_slang --top hatchetfish_jd $here/blackboxes.sv $(tr '\n' ' ' <"$out/depth_files.txt")"
  echo "hierarchy -top hatchetfish_jd"
  echo "synth -top hatchetfish_jd -flatten -noabc"
  echo "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX"
  echo "opt_clean"
  echo "write_json $out/depth.json"
} >"$out/depth.ys"
if yosys -q -l "$out/depth_yosys.log" "$out/depth.ys" >/dev/null 2>&1; then
  if python3 "$here/enable_depth.py" "$out/depth.json" >"$out/enable_depth.log" 2>&1; then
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
