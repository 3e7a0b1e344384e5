#!/bin/bash
# usage: rob_depth.sh SCRATCH DEPTH...
set -euo pipefail

fail() {
  echo "rob_depth: $*" >&2
  exit 1
}

[ $# -ge 2 ] || fail "usage: rob_depth.sh SCRATCH DEPTH..."
repo=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(realpath -m "$1")
shift
case $scratch/ in
  "$repo"/*) fail "scratch folder $scratch lies inside the checkout" ;;
esac
for depth in "$@"; do
  [[ $depth =~ ^[0-9]+$ ]] && [ "$depth" -ge 6 ] && [ "$depth" -le 16 ] ||
    fail "ROB_DEPTH $depth outside 6 to 16"
done
mkdir -p "$scratch"

# simulation models as the sign-off bench gathers them
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=$scratch/models.sv
echo '/* verilator coverage_off */ /* verilator tracing_off */' > "$models"
for name in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  [ -s "$srams/$name.v" ] || fail "no model $srams/$name.v"
  printf '`default_nettype wire\n`timescale 1ns/1ps\n' >> "$models"
  cat "$srams/$name.v" >> "$models"
  echo >> "$models"
done
cat >> "$models" <<'EOF'
`default_nettype wire
`timescale 1ns/1ps
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# order of the sign-off build line
sources=(jmem_sync jmem_reset_sync jmem_clock_gate jmem_sram_512x64 jmem_sram_512x32
         bank_port bank_pred jmem_bank jmem_axil jmem_regs jmem_list_mem jmem_seq
         jmem_pwt jmem_issue jmem_rec_in jmem_xbar jmem_rob jmem_out jmem)

figure() {
  local values
  values=$(sed -n "s/^FIGURE $2 \([0-9][0-9]*\)\$/\1/p" "$1")
  [ -n "$values" ] && [ "$(wc -l <<< "$values")" -eq 1 ] || fail "no single FIGURE $2 in $1"
  echo "$values"
}

bench_errors() {
  local count
  if grep -qx 'BENCH PASS' "$1"; then
    echo 0
  elif count=$(sed -n 's/^BENCH FAIL \([0-9][0-9]*\) errors$/\1/p' "$1") && [ -n "$count" ]; then
    echo "$count"
  elif grep -q '^BENCH FAIL watchdog' "$1"; then
    grep -c '^ERROR' "$1"
  else
    fail "no BENCH verdict in $1"
  fi
}

for depth in "$@"; do
  dir=$scratch/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir/tests"
  cp -r "$repo/rtl" "$repo/tb" "$dir/"
  cp -r "$repo/tests/cases" "$dir/tests/"
  sed -i -E "s/^(  parameter ROB_DEPTH = )[0-9]+\$/\1$depth/" "$dir/rtl/jmem.v"
  [ "$(grep -c "^  parameter ROB_DEPTH = $depth\$" "$dir/rtl/jmem.v")" -eq 1 ] ||
    fail "ROB_DEPTH default not set in $dir/rtl/jmem.v"

  files=()
  for name in "${sources[@]}"; do
    files+=("$dir/rtl/$name.v")
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --main --exe \
    --prefix Vbench --top-module jmem_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$dir/tb" -I"$dir/rtl" -I"$dir" \
    "$models" "${files[@]}" "$dir/tb/jmem_tb.sv" > "$dir/build.log" 2>&1 ||
    fail "verilator failed at depth $depth, see $dir/build.log"
  make -s -C "$dir/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$dir/compile.log" 2>&1 ||
    fail "compile failed at depth $depth, see $dir/compile.log"

  errors=0
  for test in gather workload; do
    (cd "$dir" && prlimit --fsize=50000000 --core=0 --stack=1000000000 \
      obj/bench +verilator+seed+1 +test=$test +period_ns=8.47) > "$dir/$test.log" 2>&1 ||
      fail "bench exited with an error at depth $depth, see $dir/$test.log"
    count=$(bench_errors "$dir/$test.log")
    errors=$((errors + count))
    grep '^ERROR' "$dir/$test.log" | sed "s/^/depth $depth $test: /" >&2 || true
  done

  list64=$(figure "$dir/workload.log" list64_cycles)
  stride32=$(figure "$dir/gather.log" stride32_list64_cycles)
  list2048=$(figure "$dir/gather.log" list2048_cycles)
  cycles=$(figure "$dir/workload.log" cycles)
  echo "depth $depth list64 $list64 stride32 $stride32 list2048 $list2048 cycles $cycles errors $errors"
done
