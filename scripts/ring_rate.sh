#!/usr/bin/env bash
# =============================================================================
# ring_rate.sh : receive rate of eight tiles on each ring
# =============================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="$(realpath "${1:-$root/rtl}")"
work="$(realpath -m "${2:-$root/build/ring8/current}")"
threshold="${THRESHOLD:-0.900}"
positions="0 1 2 3 4 5 6 7"
mkdir -p "$work/logs"
rm -f "$work"/logs/*.log

# build
sources=("$rtl/vpe_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = vpe_pkg.sv ] || sources+=("$file")
done
verilator --binary --timing --timescale 1ns/1ps -j 4 --Mdir "$work/obj" \
  --top-module vpe_ring8_tb -o vpe_ring8_tb \
  "$root/tb/models/icg_model.sv" "$root/tb/models/fakeram_256x64.sv" "${sources[@]}" \
  "$root/tb/vpe_ref_arith_pkg.sv" "$root/tb/ring8/vpe_ring8_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "RING8 FAIL build against $rtl"
  exit 1
}
bench="$work/obj/vpe_ring8_tb"

# A case whose log has no verdict line, because it crashed or ran out of
# time, counts as failed.
run_case() {
  local log="$work/logs/$1_$2_$3.log"
  timeout 120 "$bench" +case="$1" +ring="$2" +position="$3" +threshold="$threshold" > "$log" 2>&1 || true
}
export -f run_case
export bench work threshold

# rate and bound cases, four at a time
start=$SECONDS
for kind in rate bound; do
  for ring in row column; do
    for position in $positions; do
      echo "$kind $ring $position"
    done
  done
done | xargs -P 4 -n 3 bash -c 'run_case "$@"' run_case

failed=0
cases=0
declare -A rate
verdict() {
  local log="$work/logs/$1_$2_$3.log"
  local line
  line="$(grep -E "^RING8 $2 .*(PASS|FAIL)$" "$log" | tail -1 || true)"
  [ -n "$line" ] || line="RING8 $2 $1 position $3 no result FAIL"
  grep -E "^RING8 FAIL" "$log" || true
  echo "$line"
  cases=$((cases + 1))
  case "$line" in
    *PASS) ;;
    *) failed=$((failed + 1)) ;;
  esac
  result="$line"
}

for ring in row column; do
  for position in $positions; do
    verdict rate "$ring" "$position"
    rate[$ring,$position]="$(echo "$result" | awk '$5 == "rate" { print $6 }')"
  done
done

# table of rates
echo
printf '%-8s' "ring"
for position in $positions; do printf '%7s' "$position"; done
echo
for ring in row column; do
  printf '%-8s' "$ring"
  for position in $positions; do printf '%7s' "${rate[$ring,$position]:--}"; done
  echo
done
echo

for ring in row column; do
  for position in $positions; do
    verdict bound "$ring" "$position"
  done
done
echo

if [ "$failed" -ne 0 ]; then
  echo "RING8 FAIL $failed of $cases cases, rtl $rtl, $((SECONDS - start)) s"
  exit 1
fi
echo "RING8 PASS $cases cases, rtl $rtl, $((SECONDS - start)) s"
