#!/bin/sh
# usage: tools/equiv.sh WORK TOP NETLIST STAGES RTL...
# Proves NETLIST equal to the RTL with scan taken out: scan_out is removed from
# both sides and scan_en is held at 0. EQUIV_CLOCKS lists the clock inputs.
# Exits with the checker's own status.
set -eu

work=$1
top=$2
netlist=$3
stages=$4
shift 4

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT SLVT RVT; do
  libs="$libs $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  libs="$libs $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
done
libs="$libs $kit/fakeram7_64x256.lib $kit/fakeregfile_64x64.lib"

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# reference from the RTL
gatesyn ref --top "$top" $lib_flags --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# an x in the reference may stand for any value only where the RTL leaves it open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

python3 "$(dirname "$0")/remove_ports.py" "$top" "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# every clock of the level; with more than one the glitch guard cannot judge the crossings
clocks=${EQUIV_CLOCKS:-core_clk}
clock_list=""
control_rule=""
for clock in $clocks; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
$control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_WALL_S:-900}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
exec eqcheck --config job.yaml
