#!/bin/sh
# Usage: tools/netlist_equivalence.sh TOP GOLDEN CANDIDATE WORK [BOX_LIBERTY...]
# Proves an ECO netlist equal to the frozen layout netlist it came from, register
# by register, with scan shift held off. Hardened blocks inside TOP are compared
# at their pins, from their Liberty views (BOX_LIBERTY). Writes WORK/result.txt
# and exits as eqcheck does: only 0 is a pass.
set -eu
top=$1
golden=$2
candidate=$3
mkdir -p "$4/in"
work=$(readlink -f "$4")
shift 4
libs=$(readlink -f "$PLATFORM_DIR")/lib/NLDM

# LIBRARIES
boxes="$*"
set --
for vt in LVT RVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    set -- "$@" "$libs/asap7sc7p5t_$group"
  done
done
set -- "$@" "$libs/fakeregfile_128x64.lib" "$libs/fakeram_256x128.lib"
for box in $boxes; do
  cp "$box" "$work/in/$(basename "$box")"
  set -- "$@" "$work/in/$(basename "$box")"
done
lib_list=$(for lib in "$@"; do printf "'%s', " "$lib"; done)

# NETLISTS
# eqcheck refuses inputs reached through links, so both are copied in.
rm -f "$work/result.txt" "$work/report.json" "$work/eqcheck.log"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# JOB
clocks="['clk']"
extra=""
if grep -q '^ *input aclk' "$work/in/golden.v"; then
  clocks="['clk', 'aclk']"
  extra="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: $clocks
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-3}
budget_wall_s: 3600
$extra
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
case $status in
  0) result="equivalent" ;;
  1) result="not equivalent" ;;
  2) result="no answer" ;;
  *) result="not run (exit $status)" ;;
esac
{
  echo "result $result"
  echo "exit $status"
  echo "golden $golden $(sha256sum < "$work/in/golden.v" | cut -c1-16)"
  echo "candidate $candidate $(sha256sum < "$work/in/candidate.v" | cut -c1-16)"
  echo "date $(date -u '+%Y-%m-%d %H:%M')"
  grep -m1 'Verdict' eqcheck.log 2>/dev/null | sed 's/.*Verdict: /verdict /' || true
} > result.txt
cat result.txt
exit $status
