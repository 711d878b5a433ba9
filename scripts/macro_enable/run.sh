#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl_dir="$root/rtl"
tb_dir="$root/tb"
design="$root/design.json"
out_dir="$root/build/checks/macro_enable"
jobs=4
build_limit=900
run_limit=120

verdict_fail() {
  echo "macro_enable: FAIL ($1)"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --tb) tb_dir=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "macro_enable: FAIL (unknown argument $1)"; exit 2 ;;
  esac
done

# TOOLS AND INPUTS
for tool in verilator make c++ python3 timeout; do
  command -v "$tool" > /dev/null || verdict_fail "$tool not found"
done
[ -f "$design" ] || verdict_fail "no $design"

# design.json names the sources and the runs. Files are looked up by name in the RTL and
# bench folders, so that a patched or edited copy can be checked with the same list.
listing=$(python3 - "$design" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("top", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for name in design["files"]:
    print("rtl", os.path.basename(name))
for name in bench["files"]:
    print("bench", os.path.basename(name))
for entry in bench["plusargs"]:
    print("run", entry)
EOF
) || verdict_fail "cannot read $design"

top=$(sed -n 's/^top //p' <<< "$listing")
period=$(sed -n 's/^period //p' <<< "$listing")
rtl_files=()
bench_files=()
runs=()
while read -r kind value; do
  case "$kind" in
    rtl) rtl_files+=("$rtl_dir/$value") ;;
    bench) bench_files+=("$tb_dir/$value") ;;
    run) runs+=("$value") ;;
  esac
done <<< "$listing"

shopt -s nullglob
model_files=("$root"/models/*.v)
[ ${#model_files[@]} -gt 0 ] || verdict_fail "no macro models in $root/models"
[ ${#runs[@]} -gt 0 ] || verdict_fail "no runs in $design"
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
  [ -f "$file" ] || verdict_fail "missing $file"
done
grep -q '^`ifdef CJM_MACRO_PINS' "${bench_files[@]}" || verdict_fail "the bench has no CJM_MACRO_PINS check"

mkdir -p "$out_dir" || verdict_fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)
rm -f "$out_dir"/build.log "$out_dir"/run.*.log "$out_dir"/run.*.status
start=$SECONDS

# BUILD
# The object folder is kept between calls, so Verilator and make redo only what changed.
timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign unique --x-initial unique +define+CJM_MACRO_PINS \
  -j "$jobs" --Mdir "$out_dir/obj" --top-module "$top" -o bench -I"$tb_dir" \
  "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$out_dir/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out_dir/obj/bench" ]; then
  grep -m 20 '%Error' "$out_dir/build.log"
  [ $status -eq 124 ] && verdict_fail "build timed out after ${build_limit} s"
  verdict_fail "build failed with status $status, see $out_dir/build.log"
fi
build_seconds=$((SECONDS - start))

# RUNS
# Each run starts from the project root, where the bench finds its data files.
names=()
for entry in "${runs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<< "$entry")
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    cd "$root" || exit 1
    # shellcheck disable=SC2086
    timeout "$run_limit" "$out_dir/obj/bench" +verilator+seed+1 $entry "+period_ns=$period" \
      > "$out_dir/run.$name.log" 2>&1
    echo $? > "$out_dir/run.$name.status"
  ) &
done
wait
run_seconds=$((SECONDS - start - build_seconds))

# VERDICT
# A run passes when it exits cleanly with BENCH PASS, no BENCH FAIL and the summary line of
# the enable check, so a run that never reached the check cannot pass.
failed=()
first_reason=""
judged=0
for name in "${names[@]}"; do
  log="$out_dir/run.$name.log"
  status=$(cat "$out_dir/run.$name.status" 2> /dev/null || echo missing)
  cycles=$(sed -n 's/^capture macro enables: \([0-9]*\) core cycles judged.*/\1/p' "$log" 2> /dev/null | tail -n 1)
  reason=""
  if [ "$status" = 124 ]; then
    reason="timed out after ${run_limit} s"
  elif grep -q -m 1 'capture macro [0-9] enabled' "$log"; then
    reason=$(grep -m 1 'capture macro [0-9] enabled' "$log" | sed 's/^ERROR //')
  elif [ "$status" != 0 ]; then
    reason=$(grep -m 1 -E '^ERROR|%Error' "$log" || echo "exit status $status")
  elif ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
    reason="no BENCH PASS"
  elif [ -z "$cycles" ] || [ "$cycles" -eq 0 ]; then
    reason="no cycles judged by the enable check"
  fi
  if [ -n "$reason" ]; then
    failed+=("$name")
    [ -z "$first_reason" ] && first_reason="$name: $reason"
    echo "$name: FAIL, $reason"
  else
    judged=$((judged + cycles))
    echo "$name: PASS, $cycles core cycles judged"
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  verdict_fail "${#failed[@]} of ${#names[@]} runs failed, first $first_reason"
fi
echo "macro_enable: PASS (${#names[@]} runs, $judged core cycles judged, build ${build_seconds} s, runs ${run_seconds} s)"
