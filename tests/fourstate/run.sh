#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl_dir="$root/rtl"
out_dir="$root/build/fourstate"
compile_limit=40
run_limit=40

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    *) echo "FOURSTATE FAIL: unknown argument $1"; exit 2 ;;
  esac
done

# TOOLS AND INPUTS
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FOURSTATE FAIL: $tool not found"
    exit 1
  fi
done

shopt -s nullglob
rtl_files=("$rtl_dir"/*.sv)
model_files=("$root"/models/*.v)
bench="$root/tests/fourstate/cotopaxi_jm_fourstate_tb.sv"
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#model_files[@]} -eq 0 ] || [ ! -f "$bench" ]; then
  echo "FOURSTATE FAIL: missing RTL, macro models or bench"
  exit 1
fi

mkdir -p "$out_dir"
rm -f "$out_dir/fourstate.vvp" "$out_dir/compile.log" "$out_dir/sim.log"

# COMPILE
timeout "$compile_limit" iverilog -g2012 -s cotopaxi_jm_fourstate_tb -o "$out_dir/fourstate.vvp" \
  "$bench" "${rtl_files[@]}" "${model_files[@]}" > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: constant selects in always_\* processes" "$out_dir/compile.log" | head -40
  if [ $status -eq 124 ]; then
    echo "FOURSTATE FAIL: compile timed out after ${compile_limit} s"
  else
    echo "FOURSTATE FAIL: iverilog exit status $status (see $out_dir/compile.log)"
  fi
  exit 1
fi

# SIMULATE
timeout "$run_limit" vvp -n "$out_dir/fourstate.vvp" > "$out_dir/sim.log" 2>&1
status=$?
cat "$out_dir/sim.log"
if [ $status -eq 124 ]; then
  echo "FOURSTATE FAIL: simulation timed out after ${run_limit} s"
  exit 1
fi
if [ $status -ne 0 ]; then
  grep -q "^FOURSTATE FAIL" "$out_dir/sim.log" || echo "FOURSTATE FAIL: vvp exit status $status"
  exit 1
fi
if ! grep -q "^FOURSTATE PASS" "$out_dir/sim.log" || grep -q "^FOURSTATE FAIL" "$out_dir/sim.log"; then
  echo "FOURSTATE FAIL: no pass line from the bench"
  exit 1
fi
