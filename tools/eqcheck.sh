#!/usr/bin/env bash
# Equivalence of the placed or routed netlist with the RTL
set -uo pipefail

fail() {
  echo "eqcheck: FAIL, $*"
  exit 1
}

# eqcheck refuses paths through a symbolic link, so work in the resolved folder
mkdir -p "$EQ_WORK" || fail "cannot create $EQ_WORK"
work=$(realpath "$EQ_WORK")
stages=$(realpath -e "$EQ_STAGES") || fail "no synthesis stages in $EQ_STAGES"
odb=$(realpath -e "$EQ_ODB") || fail "no placed database $EQ_ODB"
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"
echo "eqcheck: working in $work"

# Write the reference from the RTL, without the scan outputs
libraries=()
for lib in $EQ_LIBS; do
  libraries+=(--lib "$lib")
done
echo "eqcheck: reference of $EQ_TOP"
"$GATESYN" ref --top "$EQ_TOP" -G "LANES=$EQ_LANES" "${libraries[@]}" --remove-port scan_out \
  --findings in/findings.txt --threads "$EQ_THREADS" -o in/ref.v $EQ_RTL > ref.log 2>&1 \
  || { tail -20 ref.log; fail "no reference, see $work/ref.log"; }
[ -s in/ref.v ] || fail "empty reference, see $work/ref.log"
cut -d' ' -f1 in/findings.txt | sort | uniq -c | sed 's/^ */eqcheck: finding /'

# An x of the reference (an index past the end, say) leaves the netlist free there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt | sed 's/^/eqcheck: so golden_x is dont_care: /'
fi

# Write the placed netlist, without the scan outputs
echo "eqcheck: netlist of $odb"
EQ_ODB=$odb EQ_NETLIST=$work/in/net.v "$LAYPNR" -no_init -exit "$EQ_SCRIPT" > netlist.log 2>&1 \
  || { tail -20 netlist.log; fail "no netlist, see $work/netlist.log"; }
[ -s in/net.v ] || fail "empty netlist, see $work/netlist.log"
grep '^eqcheck: ' netlist.log

# Write the job; every input clock counts, and scan stays off
[ -n "$EQ_CLOCKS" ] || fail "no clocks given"
listed() {
  local IFS=,
  echo "$*"
}
quoted_libs=()
for lib in $EQ_LIBS; do
  quoted_libs+=("'$lib'")
done
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$(listed "${quoted_libs[@]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(listed $EQ_CLOCKS)]
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL
report_json: report.json
log_file: eqcheck.log
JOB

# Prove; only exit 0 is a pass, and 2 (no answer) may hide a real fault
echo "eqcheck: proving, at most $EQ_WALL s on $EQ_THREADS threads"
start=$(date +%s)
"$EQCHECK" --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
tail -5 run.log | sed 's/^/eqcheck: /'
case $status in
  0) echo "eqcheck: PASS in $seconds s" ;;
  1) fail "not equivalent (exit 1) after $seconds s, see $work/run.log" ;;
  2) fail "no answer (exit 2) after $seconds s, see $work/run.log" ;;
  *) fail "exit $status after $seconds s, see $work/run.log" ;;
esac
