#!/bin/sh
# usage: eqcheck.sh LEVEL_DIR TOP NETLIST STAGES "CLOCKS" -- RTL FILES
# EQ_WORK names the working folder in LEVEL_DIR (eqcheck by default)

# the checker refuses linked paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below; a step that fails
# before the checker ends exits 2, which no caller takes for a found difference
level_dir=$(realpath "$1") || exit 2
top=$2
netlist=$(realpath "$3") || exit 2
stages=$(realpath "$4") || exit 2
clocks=$5
shift 6

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"

work=$level_dir/${EQ_WORK:-eqcheck}
rm -rf "$work"
mkdir -p "$work/in" || exit 2

lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

box_args=""
for box in $EQ_BLACKBOXES; do
  box_args="$box_args --blackbox $box"
done

gatesyn ref --top "$top" $lib_args $box_args --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" "$@" || exit 2
cp "$netlist" "$work/in/net.v" || exit 2
cp -r "$stages" "$work/in/stages" || exit 2

clock_list=""
for clock in $clocks; do
  clock_list="$clock_list${clock_list:+, }$clock"
done

# two jobs: the functional mode with the rule against pulses on clocks and
# resets, and every value of test_mode without it, because the reset bypass
# multiplexer may pulse while test_mode changes, which it does only between tests
write_job() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {$2}
hints: ['in/stages']
budget_wall_s: 900
threads: 8
report_json: '$1.json'
log_file: '$1.log'
JOB
}
write_job functional "scan_en: 0, test_mode: 0"
write_job test_mode "scan_en: 0"
echo "control_rule: off" >> "$work/test_mode.yaml"

# the rule needs one clock; with several, crossings and pulses go unchecked here
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/functional.yaml"
fi

# both jobs run; exit 0 when both are proved, 1 when a job found a difference
# and neither went unanswered, and 2 for no answer, a refusal or a crash
cd "$work" || exit 2
status=0
for job in functional test_mode; do
  eqcheck --config $job.yaml > $job.out 2>&1
  code=$?
  verdict=$(grep -h 'Verdict:' $job.log 2>/dev/null | sed 's/.*Verdict: //')
  echo "$job: ${verdict:-no verdict, see $work/$job.out}"
  if [ $code -eq 0 ] && grep -q '"verdict": *"EQUIVALENT"' $job.json 2>/dev/null; then
    continue
  elif [ $code -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $job.json 2>/dev/null; then
    grep -h 'Found difference\|diagnosis:' $job.log | sed "s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /$job: /"
    [ $status -eq 2 ] || status=1
  else
    tail -5 $job.out
    status=2
  fi
done
exit $status
