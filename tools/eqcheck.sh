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
placed=""
if [ -n "${EQ_PLACED_ODB:-}" ]; then
  placed=$(realpath -e "$EQ_PLACED_ODB") || fail "no database before the tree $EQ_PLACED_ODB"
fi
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/clones"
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

# Write the netlist, without the scan outputs. With a database before the tree, the RTL is
# proved against that one, and it against the routed one register by register below, because the
# tree's copies of clock gates have no partner in the reference and left the search without an
# answer after 900 s.
first=$odb
[ -n "$placed" ] && first=$placed
echo "eqcheck: netlist of $first"
EQ_ODB=$first EQ_NETLIST=$work/in/net.v "$LAYPNR" -no_init -exit "$EQ_SCRIPT" > netlist.log 2>&1 \
  || { tail -20 netlist.log; fail "no netlist, see $work/netlist.log"; }
[ -s in/net.v ] || fail "empty netlist, see $work/netlist.log"
grep '^eqcheck: ' netlist.log

# Write the job; every input clock counts. test_mode is held at 0 and scan_en left free, so the
# proof also shows that scan_en changes nothing in functional mode.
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
constants: {test_mode: 0}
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
  0) echo "eqcheck: equivalent in $seconds s" ;;
  1) fail "not equivalent (exit 1) after $seconds s, see $work/run.log" ;;
  2) fail "no answer (exit 2) after $seconds s, see $work/run.log" ;;
  *) fail "exit $status after $seconds s, see $work/run.log" ;;
esac
[ -z "$placed" ] && { echo "eqcheck: PASS"; exit 0; }

# Prove the routed netlist against the one before the tree, register by register, with copies of
# a clock gate taken to power up alike
mkdir -p clones/in
cp in/net.v clones/in/before.v
cp in/ref.v.boxes clones/in/ref.v.boxes
echo "eqcheck: netlist of $odb"
EQ_ODB=$odb EQ_NETLIST=$work/clones/in/after.v "$LAYPNR" -no_init -exit "$EQ_SCRIPT" > clones/netlist.log 2>&1 \
  || { tail -20 clones/netlist.log; fail "no netlist, see $work/clones/netlist.log"; }
[ -s clones/in/after.v ] || fail "empty netlist, see $work/clones/netlist.log"
cd clones
cat > job.yaml <<JOB
input_paths:
  - ['in/before.v', 'in/ref.v.boxes']
  - ['in/after.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$(listed "${quoted_libs[@]}")]
registers: paired
cloned_gates: allow
clock: [$(listed $EQ_CLOCKS)]
control_rule: off
constants: {test_mode: 0}
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL
report_json: report.json
log_file: eqcheck.log
JOB
echo "eqcheck: proving the routed netlist against the one before the tree, at most $EQ_WALL s"
start=$(date +%s)
"$EQCHECK" --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
tail -2 run.log | sed 's/^/eqcheck: /'
case $status in
  0) echo "eqcheck: equivalent in $seconds s"; echo "eqcheck: PASS" ;;
  1) fail "not equivalent (exit 1) after $seconds s, see $work/clones/run.log" ;;
  2) fail "no answer (exit 2) after $seconds s, see $work/clones/run.log" ;;
  *) fail "exit $status after $seconds s, see $work/clones/run.log" ;;
esac
