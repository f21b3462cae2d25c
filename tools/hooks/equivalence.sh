#!/bin/sh
# Prove a layout netlist equal to the RTL
# Words: top, file list, netlist, synthesis folder, work folder, threads
set -e
top="$1"; file_list="$2"; netlist="$3"; synthesis="$4"; work="$5"; threads="$6"
libraries="$FLOW_HOME/platforms/asap7/lib/NLDM"

# Work in the real folder, with the inputs one folder below, because the checker refuses links
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work/report.json" "$work/equivalence.log"

# List the libraries, slow corner, with the macros last
lib_list=""
lib_words=""
for vt in LVT RVT SLVT; do
    for file in "$libraries"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do
        case "$file" in *FAKE*) continue ;; esac
        lib_list="$lib_list'$file', "
        lib_words="$lib_words --lib $file"
    done
done
for macro in fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46; do
    lib_list="$lib_list'$libraries/$macro.lib', "
    lib_words="$lib_words --lib $libraries/$macro.lib"
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: writing the reference"
gatesyn ref --top "$top" $lib_words -f "$file_list" --remove-port scan_out -o "$work/in/ref.v" > "$work/ref.log" 2>&1

# Copy the netlist with the scan outputs turned into wires
echo "equivalence: preparing the netlist"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(';')
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:header_end])
body = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text[header_end:])
open(sys.argv[2], 'w').write(header + body)
PYTHON
cp -r "$synthesis/stages" "$work/in/stages"

# Write the job
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, cfg_clk]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
report_json: report.json
log_file: equivalence.log
JOB

# Run the proof, in which only exit 0 is a pass
echo "equivalence: running the proof"
cd "$work"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
tail -5 run.out
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: PASS"
