#!/bin/bash
set -euo pipefail
top=$1
sources=$2
netlist=$(realpath "$3")
stages=$4
scan_outputs=${6:-}
tools=$(dirname "$(realpath "$0")")

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
mkdir -p "$5"
work=$(realpath "$5")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# LIBRARIES
libs=()
for vt in $EQUIV_VT; do
  libs+=("$LIBERTY_DIR/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$LIBERTY_DIR/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$LIBERTY_DIR/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$LIBERTY_DIR/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$LIBERTY_DIR/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in $SYNTH_MACROS; do
  libs+=("$LIBERTY_DIR/$macro.lib")
done

# REFERENCE
# Hardened blocks stay black boxes on both sides and are compared at their pins.
ref_options=()
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in $EQUIV_BLACKBOXES; do
  ref_options+=(--blackbox "$box")
done
for port in $scan_outputs; do
  ref_options+=(--remove-port "$port")
done
# shellcheck disable=SC2086
"$EQUIV_REF_TOOL" ref --top "$top" "${ref_options[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  --ignore-assertions $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
# shellcheck disable=SC2086
python3 "$tools/prepare_netlist.py" "$netlist" "$work/in/net.v" "$top" $scan_outputs
hints=""
if [ -n "$stages" ] && [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi

# JOB
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $EQUIV_CLOCKS)
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL_S|" -e "s|^clock: .*|clock: [${clock_list%, }]|" \
    "$tools/equiv_job.yaml" > "$work/job.yaml"
# With several clocks the pulse rule is off, so glitches and crossings are left to the crossing check.
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi
if [ -n "$scan_outputs" ]; then
  # Scan is compared in functional mode, and the chain simulation covers shift.
  echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# PROOF
cd "$work"
status=0
"$EQUIV_TOOL" --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
echo "exit $status" > status.txt
exit $status
