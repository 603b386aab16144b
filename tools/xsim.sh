#!/usr/bin/env bash
# Four-state simulation of the row after both resets, run by the simulator.
# Usage: tools/xsim.sh WORK_DIR rtl [RTL_DIR]
#        tools/xsim.sh WORK_DIR netlist NETLIST...   (the partition's first)
set -u
work=${1:?work folder}
kind=${2:-rtl}
shift 2 || shift $#
root=$(cd "$(dirname "$0")/.." && pwd)
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# FILE LIST
# The package first, then the rest of the RTL, the SRAM model, the kit cells
# that the wrappers instantiate, and the bench. A netlist is copied with its
# LVT and SLVT cells named as RVT, whose models alone the kit has.
list=$work/files.f
options=()
case $kind in
  rtl)
    rtl=${1:-rtl}
    {
      echo "$rtl/opn_pkg.sv"
      ls "$rtl"/*.sv | grep -v '/opn_pkg.sv$'
    } > "$list"
    ;;
  netlist)
    if [ $# -eq 0 ]; then
      echo "FAIL xsim: no netlist given"
      exit 1
    fi
    for file in "$@"; do
      if [ ! -f "$file" ]; then
        echo "FAIL xsim: missing $file"
        exit 1
      fi
    done
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$@" > "$work/netlist.v"
    echo "$work/netlist.v" > "$list"
    options=(-nospecify -D NETLIST)
    ;;
  *)
    echo "FAIL xsim: unknown kind $kind"
    exit 1
    ;;
esac
{
  echo "$root/rtl/models/fakeram_256x64.sv"
  ls "$models"/asap7sc7p5t_*.v
  echo "$models/empty.v"
  echo "$root/tests/xsim/opn_row_xsim_tb.sv"
} >> "$list"
for file in $(cat "$list"); do
  if [ ! -f "$file" ]; then
    echo "FAIL xsim: missing $file"
    exit 1
  fi
done

# RUN
# Only a finished run that prints its pass line passes.
timeout 1800 poppy sim -f "$list" "${options[@]}" --top opn_row_xsim_tb --seed 1 --threads 4 > "$work/xsim.log" 2>&1
status=$?
grep "^XSIM\|rror" "$work/xsim.log" | head -30
if [ $status -ne 0 ] || ! grep -q "^XSIM PASS" "$work/xsim.log"; then
  echo "FAIL xsim: exit $status, see $work/xsim.log"
  exit 1
fi
echo "PASS xsim"
