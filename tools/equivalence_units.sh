#!/usr/bin/env bash
# Proves units of the RTL equal to an earlier release's, clock gates read as enables:
# tools/equivalence_units.sh WORK_DIR GOLDEN_RTL_DIR UNIT.. -- SOURCES..
# Each unit is synthesized from SOURCES and compared with the same unit of GOLDEN_RTL_DIR, which gets
# an unread test_enable input where the unit now has one. A unit passes only on eqcheck's exit 0.
set -euo pipefail
work=$(realpath -m "$1")
golden_rtl=$(realpath "$2")
shift 2
units=()
while [ "$1" != "--" ]; do
    units+=("$1")
    shift
done
shift
sources=("$@")
platform=$FLOW_HOME/platforms/asap7

rm -rf "$work"
mkdir -p "$work/libs"
libs=()
for vt in RVT LVT SLVT; do
    libs+=($platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz)
    libs+=($platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
done
libs+=($platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib)
for lib in "${libs[@]}"; do
    case $lib in *.gz) gunzip -c "$lib" > "$work/libs/$(basename "${lib%.gz}")" ;; *) cp "$lib" "$work/libs/" ;; esac
done

status=0
for unit in "${units[@]}"; do
    dir=$work/$unit
    mkdir -p "$dir/reference" "$dir/netlist" "$dir/hints" "$dir/golden" "$dir/synth"
    cp "$work"/libs/*.lib "$dir/reference/"
    lib_args=()
    lib_list=
    for lib in "$dir"/reference/*.lib; do
        lib_args+=(--lib "$lib")
        lib_list+="'reference/$(basename "$lib")', "
    done

    # Golden: the earlier release's files, the unit with the test enable input that it lacked
    cp "$golden_rtl"/*.sv "$dir/golden/"
    file=$(grep -l "^module $unit\b" "$dir"/golden/*.sv)
    if ! grep -q "test_enable" "$file"; then
        sed -i "0,/^\(\s*\)input\s\+logic\s\+core_reset,/s//&\n\1input  logic test_enable,/" "$file"
        grep -q "input  logic test_enable," "$file" || { echo "$unit: no core_reset input to place test_enable after"; exit 1; }
    fi
    golden_files=()
    for source in "${sources[@]}"; do
        golden_files+=("$dir/golden/$(basename "$source")")
    done

    # Candidate: this release's unit, synthesized as the flow does
    printf 'create_clock -name clk -period 943.4 [get_ports clk]\n' > "$dir/unit.sdc"
    SYNTH_TOP=$unit gatesyn tools/synth.tcl "$dir/synth" "$dir/unit.sdc" "${sources[@]}" > "$dir/synthesis.log" 2>&1 \
        || { tail -20 "$dir/synthesis.log"; exit 1; }
    cp "$dir/synth/$unit.v" "$dir/netlist/"
    cp -r "$dir/synth/stages/." "$dir/hints/"

    gatesyn ref --top "$unit" "${lib_args[@]}" --findings "$dir/reference/findings.txt" \
        -o "$dir/reference/$unit.v" "${golden_files[@]}" > "$dir/reference.log" 2>&1 || { tail -20 "$dir/reference.log"; exit 1; }
    golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$dir/reference/findings.txt"; then
        golden_x=dont_care
    fi

    cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['reference/$unit.v', 'reference/$unit.v.boxes']
  - ['netlist/$unit.v', 'reference/$unit.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
reset: {core_reset: 1}
reset_cycles: 16
control_rule: off
constants: {test_enable: 0}
clock_gates: as_enables
hints: ['hints']
budget_wall_s: 1800
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
    unit_status=0
    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || unit_status=$?
    echo "$unit: $(grep -h 'Verdict' "$dir/eqcheck.log" "$dir/run.log" 2>/dev/null | tail -1 | sed 's/.*Verdict: //' | cut -c1-160)"
    if [ $unit_status -ne 0 ]; then
        status=$unit_status
    fi
done
exit $status
