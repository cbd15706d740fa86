#!/bin/sh
# usage: tools/equiv_rtl.sh WORK TOP GOLDEN_DIR CANDIDATE_DIR
# with GOLDEN_FILES, CANDIDATE_FILES, GOLDEN_BLACKBOXES, CANDIDATE_BLACKBOXES and EQUIV_CLOCKS set
set -eu

work=$1
top=$2
golden_dir=$3
candidate_dir=$4

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/golden_to_candidate "$work"/candidate_to_golden
mkdir -p "$work/in"

if [ "$GOLDEN_BLACKBOXES" != "$CANDIDATE_BLACKBOXES" ]; then
  echo "FAIL equiv $top: black boxes differ: '$GOLDEN_BLACKBOXES' against '$CANDIDATE_BLACKBOXES'"
  exit 4
fi
box_flags=""
for box in $CANDIDATE_BLACKBOXES; do
  box_flags="$box_flags --blackbox $box"
done

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for group in SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
    AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz; do
  libs="$libs $kit/asap7sc7p5t_$group"
done
libs="$libs $kit/fakeram7_64x256.lib $kit/fakeregfile_64x64.lib"

lib_flags=""
lib_list=""
yosys_libs=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
  yosys_libs="$yosys_libs read_liberty -lib $lib;"
done

# word-level references, each read in its own tree so that includes resolve beside the includer
for side in golden candidate; do
  case $side in
    golden) dir=$golden_dir; files=$GOLDEN_FILES ;;
    candidate) dir=$candidate_dir; files=$CANDIDATE_FILES ;;
  esac
  (cd "$dir" && gatesyn ref --top "$top" $lib_flags $box_flags \
    --findings "$work/in/$side.findings" -o "$work/in/$side.v" $files) > "$work/ref_$side.log" 2>&1 \
    || { echo "FAIL equiv $top: no reference of the $side RTL"; tail -5 "$work/ref_$side.log"; exit 4; }
done

# the partitions' ports must agree, since boxes are compared at their pins
if ! diff -q -I '^/\* generated-by' "$work/in/golden.v.boxes" "$work/in/candidate.v.boxes" > /dev/null; then
  echo "FAIL equiv $top: the black boxes' ports differ"
  diff -I '^/\* generated-by' "$work/in/golden.v.boxes" "$work/in/candidate.v.boxes" | head -20 || true
  exit 1
fi

# The checker reads word-level cells in the golden only, so each side is also
# lowered to plain gate cells, with no optimisation, and the proof runs both
# ways. A constant x of a reference stays free in the proof while the lowered
# side holds 0 there, so the lowered side must agree whatever the x holds.
for side in golden candidate; do
  TMPDIR=/tmp yosys -q -l "$work/lower_$side.log" -p "$yosys_libs \
    read_verilog -icells $work/in/$side.v.boxes; read_verilog -icells $work/in/$side.v; \
    hierarchy -top $top; techmap; setundef -zero; write_verilog -noattr -noexpr $work/in/${side}_gates.v" > /dev/null \
    || { echo "FAIL equiv $top: the $side reference was not lowered"; tail -5 "$work/lower_$side.log"; exit 4; }
done

clock_list=""
for clock in ${EQUIV_CLOCKS:-core_clk}; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done

# exit 0 only when both directions pass
status=0
for direction in golden_to_candidate candidate_to_golden; do
  case $direction in
    golden_to_candidate) reference=golden; lowered=candidate ;;
    candidate_to_golden) reference=candidate; lowered=golden ;;
  esac
  mkdir -p "$work/$direction/in"
  cp "$work/in/$reference.v" "$work/in/$reference.v.boxes" "$work/$direction/in/"
  cp "$work/in/${lowered}_gates.v" "$work/$direction/in/"
  cat > "$work/$direction/job.yaml" <<JOB
input_paths:
  - ['in/$reference.v', 'in/$reference.v.boxes']
  - ['in/${lowered}_gates.v', 'in/$reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: strict
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$clock_list]
threads: ${THREADS:-2}
budget_wall_s: ${EQUIV_WALL_S:-900}
report_json: 'report.json'
log_file: 'equiv.log'
JOB
  start=$(date +%s)
  result=0
  (cd "$work/$direction" && eqcheck --config job.yaml > run.log 2>&1) || result=$?
  verdict=$(grep -h 'Verdict:' "$work/$direction/run.log" | tail -1 | sed 's/.*Verdict: //')
  echo "$top $direction: exit $result in $(( $(date +%s) - start )) s: ${verdict:-no verdict line}"
  if [ $result -ne 0 ] && [ $status -eq 0 ]; then
    status=$result
  fi
done
exit $status
