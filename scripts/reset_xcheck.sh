#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh : Icarus four-state reset check of the RTL
# =============================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
source_root="${1:-$root}"
work="${2:-$root/build/checks/xcheck}"
mkdir -p "$work"

# sources, package first
files=("$source_root/rtl/vpe_pkg.sv")
for file in "$source_root"/rtl/*.sv; do
  [ "$(basename "$file")" = "vpe_pkg.sv" ] || files+=("$file")
done
files+=("$root/tb/models/fakeram_256x64.sv" "$root/tb/models/icg_model.sv" "$root/scripts/reset_xcheck_tb.sv")

iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb "${files[@]}" > "$work/compile.log" 2>&1 || {
  cat "$work/compile.log"
  echo "XCHECK FAIL compile"
  exit 1
}
vvp -n "$work/xcheck.vvp" | tee "$work/run.log"
# Icarus prints its $finish line after the verdict, so the verdict is
# looked for anywhere in the log.
grep -qx "XCHECK PASS" "$work/run.log"
! grep -q "XCHECK FAIL\|XCHECK unknown" "$work/run.log"
