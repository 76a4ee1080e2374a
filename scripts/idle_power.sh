#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
odb=${ODB:-build/flow/banks16/results/asap7/rds_scanner/banks16/6_final.odb}
work=${WORK_DIR:-build/checks/idle_power}
rtl=${RTL_DIR:-rtl}
limit=${LIMIT_PCT:-15}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
started=$(date +%s)

fail() {
    echo "IDLE POWER FAIL: $*"
    exit 1
}

# INPUTS
# SPEF=none runs a placed database without parasitics, for trials only.
if [ -n "${SPEF:-}" ]; then
    spef=$SPEF
else
    spef=$(dirname "$odb")/6_final.spef
fi
[ -f "$odb" ] || fail "no database $odb"
if [ "$spef" != none ] && [ ! -f "$spef" ]; then
    fail "no parasitics $spef (SPEF=none runs without them)"
fi
rm -rf "$work"
mkdir -p "$work/models"

# The database and the parasitics are copied first, because the flow may write them again while this runs.
cp "$odb" "$work/design.odb"
if [ "$spef" != none ]; then
    cp "$spef" "$work/design.spef"
fi
echo "idle_power: database $odb"
echo "idle_power: parasitics $spef"

# NETLIST
if [ -n "${NETLIST:-}" ]; then
    cp "$NETLIST" "$work/netlist.v"
    echo "idle_power: netlist $NETLIST"
else
    printf 'read_db %s\nwrite_verilog %s\n' "$work/design.odb" "$work/netlist.v" > "$work/write_netlist.tcl"
    timeout 600 openroad -no_init -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
        fail "write_verilog stopped (see $work/write_netlist.log)"
    echo "idle_power: netlist written from the database"
fi

# CELL MODELS
# Each threshold flavour is read from its TT Liberty. The clock gate comes from scripts/idle_power_cells.v,
# and cells that the netlist instantiates without connections (taps, fill, decaps) get empty modules.
for vt in R L SL; do
    timeout 300 yosys -q -l "$work/models/cells_$vt.log" \
        -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $libs/asap7sc7p5t_*_${vt}VT_TT_nldm_2*.lib*" \
        -p "write_verilog -noattr $work/models/cells_$vt.v" > /dev/null ||
        fail "yosys could not read the $vt Liberty files"
done
grep -h '^module ' "$work"/models/cells_*.v scripts/idle_power_cells.v sim/*.v |
    sed -E 's/^module +([A-Za-z0-9_]+).*/\1/' | sort -u > "$work/models/known.txt"
awk '$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $1 !~ /^(module|endmodule|input|output|inout|wire|assign)$/ && /\(/ {
        print $1, (/\(\);/ ? "empty" : "connected")
    }' "$work/netlist.v" | sort -u > "$work/models/used.txt"
missing=0
: > "$work/models/physical.v"
while read -r cell kind; do
    if grep -qx "$cell" "$work/models/known.txt"; then
        continue
    fi
    if [ "$kind" = empty ] && ! grep -q "^$cell connected$" "$work/models/used.txt"; then
        printf 'module %s;\nendmodule\n' "$cell" >> "$work/models/physical.v"
    else
        echo "idle_power: no model for $cell"
        missing=1
    fi
done < "$work/models/used.txt"
[ $missing -eq 0 ] || fail "cells without a model"

# BENCH BUILDS
mapfile -t sources < <(jq -r '.files[]' design.json | sed "s|^rtl/|$rtl/|")
mapfile -t bench < <(jq -r '.bench.files[]' design.json)
bench_top=$(jq -r '.bench.top' design.json)
[ ${#sources[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] && [ "$bench_top" = rds_scanner_tb ] ||
    fail "design.json does not give the RTL and the bench"
period=$(jq -r '.clocks[0].period_ns' design.json)

# Netlist nets are mostly named _N_, which Verilator leaves out of a dump unless told.
build() {
    local name=$1
    shift
    timeout 1800 verilator --binary --timing --trace --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module idle_power_dump -Mdir "$work/$name" "$@" sim/*.v scripts/idle_power_cells.v \
        "${bench[@]}" scripts/idle_power_dump.sv > "$work/$name.build.log" 2>&1 ||
        fail "the $name bench does not build (see $work/$name.build.log)"
}

run() {
    local name=$1
    local binary=$2
    shift 2
    timeout 900 "$work/$binary/Vidle_power_dump" +test=workload "$@" +period_ns="$period" > "$work/$name.log" 2>&1 ||
        fail "the $name run stopped or timed out (see $work/$name.log)"
}

# A run passes when the bench's last line is BENCH PASS. Verilator's own report lines begin with a dash.
passed() {
    ! grep -qE '^(BENCH FAIL|%Error)|Assertion failed' "$1" && [ "$(grep -v '^- ' "$1" | tail -1)" = "BENCH PASS" ]
}

# The last value of a FIGURE line in a run's log, or nothing.
figure() {
    sed -nE "s/^FIGURE $2 ([0-9.]+)\$/\1/p" "$1" | tail -1
}

# RTL REFERENCE
build rtl "${sources[@]}"
run rtl rtl
passed "$work/rtl.log" || fail "the RTL run does not end with BENCH PASS"
names=(full_load_start_ns full_load_end_ns idle_start_ns idle_end_ns)
declare -A reference
for name in "${names[@]}"; do
    reference[$name]=$(figure "$work/rtl.log" "$name")
    [ -n "${reference[$name]}" ] || fail "no FIGURE $name in the RTL run"
done
# IDLE_WINDOW_NS="START END" replaces the idle window, to try the check on another stretch of the run.
read -r -a idle_window <<< "${IDLE_WINDOW_NS:-${reference[idle_start_ns]} ${reference[idle_end_ns]}}"
[ ${#idle_window[@]} -eq 2 ] || fail "IDLE_WINDOW_NS must give a start and an end"
echo "idle_power: full load ${reference[full_load_start_ns]} to ${reference[full_load_end_ns]} ns," \
    "idle ${idle_window[0]} to ${idle_window[1]} ns"

# NETLIST RUNS
# One run goes through the whole bench to compare with the RTL, and one for each window dumps the DUT.
build netlist "$work/netlist.v" "$work"/models/cells_*.v "$work/models/physical.v"
run netlist netlist &
whole=$!
run full_load netlist +dump_start_ns="${reference[full_load_start_ns]}" +dump_end_ns="${reference[full_load_end_ns]}" \
    +dump_file="$work/full_load.vcd" &
full_load=$!
run idle netlist +dump_start_ns="${idle_window[0]}" +dump_end_ns="${idle_window[1]}" \
    +dump_file="$work/idle.vcd" &
idle=$!
status=0
for job in $whole $full_load $idle; do
    wait "$job" || status=1
done
[ $status -eq 0 ] || exit 1

passed "$work/netlist.log" || fail "the netlist run does not end with BENCH PASS"
for name in "${names[@]}"; do
    value=$(figure "$work/netlist.log" "$name")
    [ -n "$value" ] || fail "no FIGURE $name in the netlist run"
    [ "$value" = "${reference[$name]}" ] ||
        fail "FIGURE $name is $value on the netlist and ${reference[$name]} on the RTL"
done
echo "idle_power: the netlist run passes with the RTL's window figures"
for window in full_load idle; do
    grep -q '^DUMP END' "$work/$window.log" && [ -s "$work/$window.vcd" ] || fail "no $window dump"
done

# POWER
# Both windows are measured at once, in sessions of two threads each.
power_libs=$(ls "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_TT_nldm_2*.lib* | tr '\n' ' ')
for macro in $(jq -r '.macros[]' design.json); do
    [ -f "$libs/$macro.lib" ] || fail "no Liberty for $macro"
    power_libs+="$libs/$macro.lib "
done
if [ "$spef" = none ]; then
    power_spef=none
else
    power_spef=$work/design.spef
fi
declare -A session
for window in full_load idle; do
    RDS_LIBS=$power_libs RDS_ODB=$work/design.odb RDS_SDC=flow/rds_scanner.sdc RDS_SPEF=$power_spef \
        RDS_SCOPE=idle_power_dump/bench/dut RDS_VCD=$work/$window.vcd RDS_UNANNOTATED=$work/$window.unannotated \
        timeout 900 openroad -no_init -threads 2 -exit scripts/idle_power.tcl > "$work/$window.power.log" 2>&1 &
    session[$window]=$!
done
status=0
for window in full_load idle; do
    wait "${session[$window]}" || status=1
done
[ $status -eq 0 ] || fail "a power session stopped (see $work/*.power.log)"

# Standard-cell power is every group but the macros, and each group's total is its internal, switching and
# leakage power. The share of pins that the dump annotates comes from the tool's summary.
measure() {
    awk '
        /^Annotated [0-9]+ pin activities/ { annotation = 1 }
        annotation && NF == 2 && $1 ~ /^[a-z]+$/ && $2 ~ /^[0-9]+$/ {
            pins += $2
            if ($1 == "vcd")
                annotated = $2
        }
        /^Group/ { annotation = 0 }
        $1 ~ /^(Sequential|Combinational|Clock|Macro|Pad|Total)$/ && NF >= 5 {
            seen[$1] = 1
            for (i = 2; i <= 4; i++)
                sum[$1] += $i
            total[$1] = $5
        }
        END {
            if (!pins || !seen["Sequential"] || !seen["Combinational"] || !seen["Clock"] || !seen["Macro"] ||
                !seen["Total"])
                exit 1
            for (group in seen)
                if (sum[group] < 0.999 * total[group] || sum[group] > 1.001 * total[group] + 1e-12)
                    exit 1
            cells = total["Sequential"] + total["Combinational"] + total["Clock"] + total["Pad"]
            printf "%.6f %.6f %.1f\n", cells * 1e3, total["Macro"] * 1e3, 100 * annotated / pins
        }' "$1"
}

for window in full_load idle; do
    log=$work/$window.power.log
    if grep -qE '^(\[ERROR|Error)' "$log"; then
        grep -E '^(\[ERROR|Error)' "$log" | head -5
        fail "the $window power session reports errors"
    fi
    measure "$log" > "$work/$window.figures" || fail "no power groups or annotation summary in $log"
done
read -r full_cells full_macros full_share < "$work/full_load.figures"
read -r idle_cells idle_macros idle_share < "$work/idle.figures"

if [ "$spef" = none ]; then
    echo "idle_power: no parasitics, pin capacitance only"
fi
printf 'idle_power: full load  standard cells %.3f mW, SRAMs %.3f mW, %.1f%% of pins annotated\n' \
    "$full_cells" "$full_macros" "$full_share"
printf 'idle_power: idle       standard cells %.3f mW, SRAMs %.3f mW, %.1f%% of pins annotated\n' \
    "$idle_cells" "$idle_macros" "$idle_share"
echo "idle_power: wall time $(($(date +%s) - started)) s"

# VERDICT
ratio=$(awk -v idle="$idle_cells" -v full="$full_cells" 'BEGIN { if (full > 0) printf "%.2f", 100 * idle / full }')
[ -n "$ratio" ] || fail "no full-load power"
for share in "$full_share" "$idle_share"; do
    awk -v share="$share" 'BEGIN { exit !(share >= 90) }' ||
        fail "ratio $ratio% (limit $limit%), but the dump annotates only $share% of pins"
done
if awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }'; then
    echo "IDLE POWER PASS: ratio $ratio% (limit $limit%)"
else
    echo "IDLE POWER FAIL: ratio $ratio% (limit $limit%)"
    exit 1
fi
