#!/usr/bin/env bash
# Proves a placed netlist equal to the RTL: tools/equivalence.sh WORK_DIR NETLIST SYNTH_DIR SOURCES..
set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
synth_dir=$3
shift 3
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses paths through links and inputs in its own folder, so every input is copied below it
rm -rf "$work"
mkdir -p "$work/reference" "$work/netlist" "$work/hints"
cp -r "$synth_dir/stages/." "$work/hints/"

libs=()
for vt in RVT LVT SLVT; do
    libs+=($platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz)
    libs+=($platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
done
libs+=($platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib)
for lib in "${libs[@]}"; do
    case $lib in *.gz) gunzip -c "$lib" > "$work/reference/$(basename "${lib%.gz}")" ;; *) cp "$lib" "$work/reference/" ;; esac
done
lib_args=()
lib_list=
for lib in "$work"/reference/*.lib; do
    lib_args+=(--lib "$lib")
    lib_list+="'reference/$(basename "$lib")', "
done

# RTL macros, such as the revision
define_args=()
for define in ${EQUIVALENCE_DEFINES:-}; do
    define_args+=(-D "$define")
done

# Reference without the scan outputs, which the RTL ties low and the layout drives from the chains
gatesyn ref --top ittiri_cfr "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out --findings "$work/reference/findings.txt" \
    -o "$work/reference/ittiri_cfr.v" "$@" > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Netlist with the scan outputs made inner wires
python3 - "$netlist" "$work/netlist/ittiri_cfr.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = re.sub(r",\s*scan_out\s*\)", ")", re.sub(r"\bscan_out\s*,\s*", "", text[:header_end]))
body = re.sub(r"\boutput\s+\[16:0\]\s+scan_out\s*;", "wire [16:0] scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
EDIT

# An x that the RTL leaves (findings x, undriven, full_case, parallel_case) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/reference/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/reference/findings.txt" | sed 's/^/reference leaves an x: /'
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['reference/ittiri_cfr.v', 'reference/ittiri_cfr.v.boxes']
  - ['netlist/ittiri_cfr.v', 'reference/ittiri_cfr.v.boxes']
verilog_design1_top: 'ittiri_cfr'
verilog_design2_top: 'ittiri_cfr'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 16
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_R']
constants: {scan_en: 0}
hints: ['hints']
budget_wall_s: 3600
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
