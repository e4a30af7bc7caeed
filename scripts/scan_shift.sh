#!/usr/bin/env bash
# usage: scan_shift.sh NETLIST CHAIN_LIST OUT_DIR
set -euo pipefail

netlist=$1
chains=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# run-time cell models for every Vt
# The platform ships RVT models only. The LVT and SLVT copies take the RVT bodies under their own
# names, without a second copy of the shared primitives. Flop and latch outputs get 10 ps so that a
# zero-delay clock tree cannot race the data between neighbouring stages.
models=$out/cells.v
: > "$models"
for vt in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
        if [[ $vt == R ]]; then
            cat "$file"
        else
            sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
        fi
    done | sed -E 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #0.01 (\2, int_fwire_\3);/' >> "$models"
done
cat "$cells/empty.v" >> "$models"
for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/empty.v" >> "$models"
done

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    "$root/scripts/scan_shift.sv" "$netlist" "$models" "$root"/sim/macros/*.v \
    2> >(grep -v "sorry: ifnone" >&2)
vvp -n "$out/scan_shift.vvp" +chains="$chains" | tee "$out/scan_shift.log"
grep -q '^PASS scan_shift' "$out/scan_shift.log"
