#!/bin/sh
# Usage: tools/equivalence.sh TOP NETLIST STAGES WORK
# Proves a layout netlist equal to the RTL with scan shift held off. eqcheck
# refuses paths through links and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
set -eu
top=$1
netlist=$2
stages=$3
mkdir -p "$4/in"
work=$(readlink -f "$4")
libs=$(readlink -f "$PLATFORM_DIR")/lib/NLDM

set --
for vt in LVT RVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    set -- "$@" "$libs/asap7sc7p5t_$group"
  done
done
set -- "$@" "$libs/fakeregfile_128x64.lib" "$libs/fakeram_256x128.lib"
lib_flags=$(for lib in "$@"; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in "$@"; do printf "'%s', " "$lib"; done)

# REFERENCE
# The RTL ties the scan outputs low and the layout drives them from the chains,
# so both sides leave them out.
gatesyn ref --top "$top" $lib_flags --remove-port scan_out -y "$RTL_DIR" -o "$work/in/ref.v" \
  "$RTL_DIR/hhd_pkg.sv" "$RTL_DIR/$top.sv" > "$work/ref.log" 2>&1
perl -0pe 's{^(module\s+\w+\s*\()(.*?)(\);)}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . $3}mse;
           s{^(\s*)output(\s+\[7:0\])?\s+scan_out;}{$1wire$2 scan_out;}m' "$netlist" > "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# JOB
clocks="['clk']"
extra=""
if [ "$top" = hhd_top ]; then
  clocks="['clk', 'aclk']"
  extra="control_rule: off"
fi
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
clock: $clocks
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: 3600
$extra
JOB
cd "$work"
eqcheck --config job.yaml
