#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : shift simulation through every scan chain
# =============================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
odb="$(realpath "${1:-$root/build/pnr/6_final.odb}")"
work="$(realpath -m "${2:-$root/build/checks/scan}")"
break_flop="${BREAK_FLOP:-}"
mkdir -p "$work"
cd "$work"

# netlist of the stitched database
printf 'read_db %s\nwrite_verilog %s/netlist.v\n' "$odb" "$work" > write.tcl
openroad -no_init -no_splash -exit write.tcl > write.log 2>&1

# The broken-chain case ties the scan input of the given flop (counted in
# netlist order) low, to show that the check fails on a chain that no longer
# shifts.
if [ -n "$break_flop" ]; then
  awk -v target="$break_flop" '/\.SI\(/ { count++; if (count == target) sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' \
    netlist.v > netlist_broken.v
  mv netlist_broken.v netlist.v
fi

# cell models from the kit's Liberty, in this build folder only
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
rm -f cells_*.lib
for flavour in LVT RVT SLVT; do
  cp "$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib" "cells_seq_${flavour}.lib"
  for group in AO_${flavour}_SS_nldm_211120 OA_${flavour}_SS_nldm_211120 \
               SIMPLE_${flavour}_SS_nldm_211120 INVBUF_${flavour}_SS_nldm_220122; do
    zcat "$lib_dir/asap7sc7p5t_${group}.lib.gz" > "cells_${group}.lib"
  done
done
yosys -q -p "read_liberty -ignore_miss_func cells_*.lib; write_verilog -noattr models.v" > models.log 2>&1
# taps and fillers have no function
grep -oE "^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " netlist.v | sort -u \
  | awk '{ printf "module %s();\nendmodule\n", $1 }' > taps.v

# The kit's clock gates have no function in Liberty. A gate that the flow
# widened takes the bench's ICGx1 model under its own name.
{ grep -oE "^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " netlist.v || true; } | sort -u \
  | { grep -v "ICGx1_ASAP7_75t_R" || true; } | while read -r master; do
      sed "s/ICGx1_ASAP7_75t_R/$master/" "$root/tb/models/icg_model.sv"
    done > icg_widened.sv

iverilog -g2012 -o scan.vvp -s scan_shift_tb models.v taps.v icg_widened.sv \
  "$root/tb/models/icg_model.sv" "$root/tb/models/fakeram_256x64.sv" \
  netlist.v "$root/scripts/scan_shift_tb.sv" > compile.log 2>&1 || {
  tail -20 compile.log
  echo "SCAN FAIL compile"
  exit 1
}
vvp -n scan.vvp | tee run.log

# every scan flop of the netlist but the spare flops must lie on a chain
flops=$(grep -E "^ *SDFH[a-z0-9]*_ASAP7_75t_(L|R|SL) " netlist.v | grep -vc " spare_" || true)
shifted=$(sed -n 's/^SCAN flops in chains //p' run.log)
echo "SCAN flops in the netlist $flops"
grep -qx "SCAN PASS" run.log
[ "$flops" = "$shifted" ]
