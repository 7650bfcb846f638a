#!/usr/bin/env bash
set -u

seeds=${1:-3}
jobs=${JOBS:-4}
out=build/periphery/unit
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=tests/unit/periphery
mkdir -p "$out"
failed=0

kit=(-DFUNCTIONAL
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

periphery=(rtl/jd_sync.sv rtl/jd_reset_sync.sv rtl/jd_clock_gate.sv rtl/jd_sram_256x48.sv
  rtl/jd_sram_256x64.sv rtl/jd_handshake_send.sv rtl/jd_handshake_receive.sv rtl/jd_link.sv
  rtl/jd_regs.sv rtl/jd_input.sv rtl/jd_output.sv rtl/hatchetfish_jd.sv)

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

# lint, every module as a top
for module in hatchetfish_jd jd_input jd_output jd_regs jd_link jd_handshake_send jd_handshake_receive \
              jd_sync jd_reset_sync jd_clock_gate jd_sram_256x48 jd_sram_256x64; do
  log=$out/lint_$module.log
  if verilator --lint-only -Wall -Wno-SPECIFYIGN "$here/kit_lint.vlt" "${periphery[@]}" \
       "$here/jd_core_standin.sv" "$here/sg13g2_slgcp_1.sv" "${kit[@]}" --top-module "$module" >"$log" 2>&1; then
    echo "pass lint $module"
  else
    fail "lint $module (see $log)"
  fi
done

# build one bench
build() {
  local top=$1
  shift
  local log=$out/build_$top.log
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --Mdir "$out/$top" --top-module "$top" "$@" >"$log" 2>&1; then
    fail "build $top (see $log)"
    return 1
  fi
}

# run one bench with its plusargs and a seed; passes only on a last line of BENCH PASS
run() {
  local top=$1
  local seed=$2
  shift 2
  local name
  name=$(echo "$top $* seed=$seed" | tr ' +=' '__.' | tr -s '_')
  local log=$out/$name.log
  timeout 300 "$out/$top/V$top" "$@" "+verilator+seed+$seed" >"$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "pass $top $* seed $seed"
  else
    fail "$top $* seed $seed, exit $status (see $log)"
  fi
}

if build tb_jd_wrappers "${kit[@]}" rtl/jd_sram_256x48.sv rtl/jd_sram_256x64.sv rtl/jd_reset_sync.sv \
     rtl/jd_sync.sv rtl/jd_clock_gate.sv "$here/sg13g2_slgcp_1.sv" "$here/tb_jd_wrappers.sv"; then
  for seed in $(seq 1 "$seeds"); do
    run tb_jd_wrappers "$seed"
  done
fi

if build tb_jd_input "${kit[@]}" rtl/jd_input.sv rtl/jd_sram_256x48.sv rtl/jd_clock_gate.sv "$here/sg13g2_slgcp_1.sv" \
     "$here/tb_jd_input.sv"; then
  for seed in $(seq 1 "$seeds"); do
    for mode in 0 1 2 3 4; do
      run tb_jd_input "$seed" "+mode=$mode"
    done
    run tb_jd_input "$seed" +mode=0 +reset_at=100
    run tb_jd_input "$seed" +mode=3 +reset_at=5
    run tb_jd_input "$seed" +mode=1 +reset_at=183
  done
fi

if build tb_jd_output rtl/jd_output.sv "$here/tb_jd_output.sv"; then
  for seed in $(seq 1 "$seeds"); do
    run tb_jd_output "$seed"
    run tb_jd_output "$seed" +reset_at=700
  done
fi

handshake=(rtl/jd_sync.sv rtl/jd_reset_sync.sv rtl/jd_handshake_send.sv rtl/jd_handshake_receive.sv
  rtl/jd_link.sv rtl/jd_regs.sv)

if build tb_jd_regs "${handshake[@]}" "$here/tb_jd_regs.sv"; then
  for seed in $(seq 1 "$seeds"); do
    run tb_jd_regs "$seed"
  done
fi

if build tb_jd_handshake "${handshake[@]}" "$here/tb_jd_handshake.sv"; then
  for seed in $(seq 1 "$seeds"); do
    for test in random tear stale; do
      run tb_jd_handshake "$seed" "+test=$test"
    done
  done
fi

if build tb_hatchetfish_jd "${kit[@]}" "${periphery[@]}" "$here/jd_core_standin.sv" "$here/sg13g2_slgcp_1.sv" \
     "$here/tb_hatchetfish_jd.sv"; then
  for seed in $(seq 1 "$seeds"); do
    for test in flow core_reset ctrl_reset; do
      run tb_hatchetfish_jd "$seed" "+test=$test"
    done
  done
fi

if [ "$failed" -ne 0 ]; then
  echo "$failed failed"
  exit 1
fi
echo "all passed"
