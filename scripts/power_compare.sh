#!/bin/bash
# Sign-off's standard-cell power against the idle check's full load, one cause at a time
#
#   scripts/power_compare.sh SIGNOFF_DIR CHECKS_DIR OUT_DIR
#
# SIGNOFF_DIR is a finished sign-off run of a layout, CHECKS_DIR the own checks' folder of the same
# layout (its layout/ and power/ after make idle-power). Each session of scripts/power_split.tcl
# changes one input against the one before, from the idle check's setup to sign-off's, and the
# table gives each step's standard-cell power. Sessions run four at a time, two threads each.
# Needs RWF_CLK_PERIOD for a clk period other than the steppings', and the variables TYPICAL_LIBS,
# LEFS, PLATFORM_DIR and SDC from the make include (make power-compare passes them).
set -u
signoff=$1
checks=$2
out=$3
for file in "$signoff"/power/power.tcl "$signoff"/power/ports.sdc "$signoff"/power/instances.tsv \
    "$signoff"/activity/activity.tcl "$signoff"/layout/final.odb "$signoff"/parasitics/TT.spef \
    "$checks"/layout/layout.def "$checks"/power/workload.saif "$checks"/power/workload.vcd "$checks"/power/workload.log \
    "$checks"/power/workload_power.txt; do
    [ -f "$file" ] || { echo "power-compare: no $file"; exit 1; }
done
mkdir -p "$out"
signoff_libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$signoff"/power/power.tcl | tr -d '"')
[ -n "$signoff_libs" ] || { echo "power-compare: no library list in $signoff/power/power.tcl"; exit 1; }

# The idle check's activity over the whole run after reset, in place of its full-load window
python3 scripts/activity.py saif --vcd "$checks"/power/workload.vcd --bench-log "$checks"/power/workload.log \
    --netlist "$checks"/layout/netlist.v --cells "$checks"/cells --models models/fakeregfile_64x64.sv \
    --window high:rst_n ${RWF_CLK_PERIOD:+--design-period-ps $RWF_CLK_PERIOD} --out "$out"/whole.saif \
    > "$out"/whole.log 2>&1 || { tail -n 5 "$out"/whole.log; exit 1; }

ours="RWF_LIBS=$TYPICAL_LIBS|RWF_LEFS=$LEFS|RWF_DEF=$checks/layout/layout.def|RWF_SDC=$SDC|RWF_PROPAGATE=1"
extract="RWF_SPEF=|RWF_LAYER_RC=$PLATFORM_DIR/setRC.tcl|RWF_EXTRACTION_RULES=$PLATFORM_DIR/rcx_patterns.rules"
theirs="RWF_DB=$signoff/layout/final.odb|RWF_SPEF=$signoff/parasitics/TT.spef|RWF_SDC=$signoff/power/ports.sdc"
window="RWF_SAIF=$checks/power/workload.saif"
steps=(
    "a|the idle check's session: own SDC, propagated clocks, kit libraries, pin capacitance only|$ours|$extract|$window|RWF_NO_READBACK=1"
    "b|the same, with the extracted wires read by the timer|$ours|$extract|$window"
    "c|sign-off's SPEF in place of the session's extraction|$ours|RWF_SPEF=$signoff/parasitics/TT.spef|$window"
    "d|sign-off's database, port file and libraries, no clocks|$theirs|RWF_LIBS=$signoff_libs|RWF_PF_UNITS=1|$window"
    "e|the whole run after reset in place of the full-load window|$theirs|RWF_LIBS=$signoff_libs|RWF_PF_UNITS=1|RWF_SAIF=$out/whole.saif"
    "f|sign-off's own activity in place of the bench's|$theirs|RWF_LIBS=$signoff_libs|RWF_PF_UNITS=1|RWF_ACTIVITY=$signoff/activity/activity.tcl"
)
run() {
    local name=$1 settings=$2
    local -a assignments
    IFS='|' read -r -a assignments <<< "$settings"
    env RWF_SCOPE=rwf_tb/dut "${assignments[@]}" RWF_OUT="$out/$name" \
        timeout 3600 openroad -no_init -no_splash -threads 2 -exit scripts/power_split.tcl > "$out/$name.log" 2>&1
}
pids=()
for index in "${!steps[@]}"; do
    IFS='|' read -r name _ settings <<< "${steps[$index]}"
    run "$name" "$settings" &
    pids+=($!)
    if (( ${#pids[@]} == 4 )); then
        for pid in "${pids[@]}"; do wait "$pid" || { echo "power-compare: a session failed"; exit 1; }; done
        pids=()
    fi
done
for pid in "${pids[@]}"; do wait "$pid" || { echo "power-compare: a session failed"; exit 1; }; done

# Standard cells: the instances' power less the macros', in mW
cells() {
    awk -F'\t' 'NR > 1 && $2 !~ /^fakeregfile/ { sum += $6 } END { if (NR < 2) exit 1; printf "%.3f", sum * 1e3 }' "$1"
}
signoff_cells=$(cells "$signoff"/power/instances.tsv) || { echo "power-compare: cannot read sign-off's instances"; exit 1; }
check_cells=$(python3 -c "
import re, sys
text = open('$checks/power/workload_power.txt').read()
rows = {m.group(1): float(m.group(2)) for m in re.finditer(r'^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)', text, re.M)}
if set(rows) != {'Total', 'Macro', 'Pad'}: sys.exit(1)
print(f\"{(rows['Total'] - rows['Macro'] - rows['Pad']) * 1e3:.3f}\")") || { echo "power-compare: cannot read the idle check's report"; exit 1; }
{
    echo "power-compare: standard-cell power at TT, mW, one input changed at each step"
    printf "%-4s %9s %9s  %s\n" step mW change input
    printf "%-4s %9s %9s  %s\n" - "$check_cells" "" "the idle check as reported, full-load window"
    previous=$check_cells
    for index in "${!steps[@]}"; do
        IFS='|' read -r name text _ <<< "${steps[$index]}"
        value=$(cells "$out/$name.instances.tsv") || { echo "power-compare: no table for step $name"; exit 1; }
        printf "%-4s %9s %+9.3f  %s\n" "$name" "$value" "$(awk "BEGIN { print $value - $previous }")" "$text"
        previous=$value
    done
    printf "%-4s %9s %+9.3f  %s\n" - "$signoff_cells" "$(awk "BEGIN { print $signoff_cells - $previous }")" "sign-off's power check as reported"
} | tee "$out"/compare.txt
