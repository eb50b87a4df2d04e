#!/usr/bin/env bash
# Hand-off views of one revision, from its own database
# Takes REVISION, DATABASE, GDS, OUT, FUNC_SDC and SHIFT_SDC (lists), CONFIGURATION and SUPPLY (the sign-off
# configuration and feed points), LAYOUT_EXE, EXTRACTOR (the sign-off's extractor), PYTHON and THREADS
# from the environment; run from the project's root.
set -euo pipefail

scripts=flow/views
fail() { echo "views ($REVISION): $*" >&2; exit 1; }

for input in "$DATABASE" "$GDS" $FUNC_SDC $SHIFT_SDC; do
    test -s "$input" || fail "$input is missing or empty"
done
test -x "$LAYOUT_EXE" || fail "no layout executable ('$LAYOUT_EXE')"
test -x "$EXTRACTOR" || fail "no extractor ('$EXTRACTOR')"

work=$OUT.new
rm -rf "$work"
mkdir -p "$work"/{gds,lef,lib,netlist,spef,sdc,ir,pins,logs}
printf 'view\tseconds\n' > "$work/logs/times.tsv"

# Timed step: step NAME COMMAND...
step() {
    local name=$1 start=$EPOCHREALTIME
    shift
    if ! "$@" > "$work/logs/$name.log" 2>&1; then
        tail -20 "$work/logs/$name.log"
        fail "$name failed, see $work/logs/$name.log"
    fi
    # A name that the constraints give but the layout lacks fails the step too.
    if grep -n "not found" "$work/logs/$name.log"; then
        fail "$name: the constraints name what the layout lacks"
    fi
    local seconds
    seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
    printf '%s\t%s\n' "$name" "$seconds" >> "$work/logs/times.tsv"
    echo "views ($REVISION): $name in $seconds s"
}

# Layout session: layout SCRIPT VARIABLE=VALUE...
layout() {
    local script=$1
    shift
    env VIEW_DATABASE="$DATABASE" "$@" "$LAYOUT_EXE" -exit -threads "$THREADS" "$scripts/$script"
}

# Layout views
step gds cp "$GDS" "$work/gds/ittiri_cfr.gds"
step lef layout abstract.tcl VIEW_OUT="$work/lef/ittiri_cfr.lef"
step netlist layout netlist.tcl VIEW_OUT="$work/netlist/ittiri_cfr_physical.v" \
    VIEW_LOGIC_OUT="$work/netlist/ittiri_cfr.v"
step pins layout pins.tcl VIEW_OUT="$work/pins/ittiri_cfr_pins.csv"

# Parasitics by the sign-off's extractor and rules, from a DEF of the database, because the router's own
# extraction read the compact derivative's latest clk leaves earlier than the sign-off's.
step spef_def layout parasitics.tcl VIEW_CORNER=tt VIEW_DEF="$work/spef/ittiri_cfr.def" VIEW_INPUTS="$work/spef/inputs.txt"
lefs=$(sed -n 's/^lefs //p' "$work/spef/inputs.txt")
cuts=$(sed -n 's/^cuts //p' "$work/spef/inputs.txt")
test -n "$lefs" -a -n "$cuts" || fail "no LEF files or cut resistances in $work/spef/inputs.txt"
step spef env EXTRACT_LEFS="$lefs" EXTRACT_DEF="$work/spef/ittiri_cfr.def" EXTRACT_CUTS="$cuts" \
    EXTRACT_RULES="$FLOW_HOME/platforms/asap7/rcx_patterns.rules" EXTRACT_SPEF="$work/spef/ittiri_cfr.spef" \
    "$EXTRACTOR" -exit -no_init -threads "$THREADS" flow/extract_spef.tcl
rm "$work/spef/ittiri_cfr.def" "$work/spef/inputs.txt"

# Timing views, a session each
for corner in ss tt ff; do
    step "lib_$corner" layout timing_model.tcl VIEW_CORNER=$corner VIEW_SDC="$FUNC_SDC" \
        VIEW_SPEF="$work/spef/ittiri_cfr.spef" VIEW_OUT="$work/lib/ittiri_cfr_$corner.lib"
done
step check_models "$PYTHON" "$scripts/check_models.py" ss="$work/lib/ittiri_cfr_ss.lib" \
    tt="$work/lib/ittiri_cfr_tt.lib" ff="$work/lib/ittiri_cfr_ff.lib"
step sdc_func layout mode_sdc.tcl VIEW_CORNER=ss VIEW_SDC="$FUNC_SDC" VIEW_SPEF="$work/spef/ittiri_cfr.spef" \
    VIEW_OUT="$work/sdc/ittiri_cfr_func.sdc"
step sdc_shift layout mode_sdc.tcl VIEW_CORNER=ss VIEW_SDC="$SHIFT_SDC" VIEW_SPEF="$work/spef/ittiri_cfr.spef" \
    VIEW_OUT="$work/sdc/ittiri_cfr_shift.sdc"

# IR drop at the typical corner
step supply "$PYTHON" "$scripts/supply_points.py" --configuration "$CONFIGURATION" \
    --supply "$SUPPLY" --sources "$work/ir/feed_points.csv" --macro-power "$work/ir/sram_power.csv"
step ir layout ir_drop.tcl VIEW_CORNER=tt VIEW_SDC="$FUNC_SDC" VIEW_SPEF="$work/spef/ittiri_cfr.spef" \
    VIEW_SOURCES="$work/ir/feed_points.csv" VIEW_MACRO_POWER="$work/ir/sram_power.csv" VIEW_OUT="$work/ir"
sed -n '/IR report/,/^#####*$/p' "$work/logs/ir.log" > "$work/ir/ir_drop.rpt"
nets=$(cd "$work/ir" && ls -- *.vsrc | sed 's/\.vsrc$//')
for net in $nets; do
    grep -q "^Net *: $net\$" "$work/ir/ir_drop.rpt" || fail "no IR report for $net in $work/logs/ir.log"
    if test -s "$work/ir/${net}_faults.txt"; then
        fail "the supply grid of $net has faults, see $work/ir/${net}_faults.txt"
    fi
    step "ir_map_$net" "$PYTHON" "$scripts/ir_map.py" --net $net --voltages "$work/ir/${net}_voltage.csv" \
        --sources "$work/ir/$net.vsrc" --lef "$work/lef/ittiri_cfr.lef" --png "$work/ir/$net.png"
    grep "^$net: " "$work/logs/ir_map_$net.log" >> "$work/ir/ir_drop.rpt"
done

# Every view must be there and hold something
views="gds/ittiri_cfr.gds lef/ittiri_cfr.lef netlist/ittiri_cfr.v netlist/ittiri_cfr_physical.v
    spef/ittiri_cfr.spef lib/ittiri_cfr_ss.lib lib/ittiri_cfr_tt.lib lib/ittiri_cfr_ff.lib
    sdc/ittiri_cfr_func.sdc sdc/ittiri_cfr_shift.sdc pins/ittiri_cfr_pins.csv
    ir/ir_drop.rpt ir/power.rpt $(for net in $nets; do echo ir/${net}_voltage.csv ir/$net.png; done)"
missing=0
for view in $views; do
    if ! test -s "$work/$view"; then
        echo "views ($REVISION): $view is missing or empty" >&2
        missing=1
    fi
done
test $missing -eq 0 || fail "views missing, kept in $work"

"$PYTHON" "$scripts/readme.py" --revision "$REVISION" --database "$DATABASE" --func-sdc "$FUNC_SDC" \
    --shift-sdc "$SHIFT_SDC" --configuration "$CONFIGURATION" --supply "$SUPPLY" --views "$work" > "$work/README.rst"

rm -rf "$OUT"
mv "$work" "$OUT"
echo "views ($REVISION): written to $OUT"
column -t "$OUT/logs/times.tsv"
