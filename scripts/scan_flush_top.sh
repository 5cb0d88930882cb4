#!/usr/bin/env bash
# Scan flush of the top through both partitions

set -u -o pipefail

fail() {
  echo "scan_flush_top: FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${FLUSH_WORK:-build/flat/scanflush}
time_limit=${FLUSH_TIMEOUT:-2400}
chains=${FLUSH_SCAN_CHAINS:-}
limit=400
start=$SECONDS

# Check the tools and inputs
for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for name in FLUSH_TOP_ODB FLUSH_INGRESS_ODB FLUSH_SLICE_ODB FLUSH_TOP_REPORT FLUSH_INGRESS_REPORT \
  FLUSH_SLICE_REPORT FLUSH_SCAN_CHAINS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
models="scripts/scan_flush_tb.sv scripts/scan_flush_top.sv scripts/scan_flush_cells.v rtl/models/fakeram7_64x256.sv
  rtl/models/fakeram7_64x28.sv"
for path in $FLUSH_TOP_ODB $FLUSH_INGRESS_ODB $FLUSH_SLICE_ODB $FLUSH_TOP_REPORT $FLUSH_INGRESS_REPORT \
  $FLUSH_SLICE_REPORT $models ${FLUSH_EDIT:-}; do
  [ -f "$path" ] || fail "missing $path"
done
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for vt in RVT LVT SLVT; do
    found=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null)
    [ "$(echo "$found" | grep -c .)" -eq 1 ] || fail "no single TT Liberty for $group $vt in $liberty_dir"
    liberty="$liberty $found"
  done
done
rm -rf "$work"
mkdir -p "$work"
echo "scan_flush_top: $FLUSH_TOP_ODB with its partitions into $work"

# Read a stitching report into the lengths of its chains by scan input
read_report() {
  local report=$1 array=$2 line header=0
  while read -r line; do
    if [[ $line =~ ^chain\ +clock\ +scan_in\ +scan_out\ +flops$ ]]; then
      header=1
    elif [[ $line =~ ^[0-9]+\ +[A-Za-z_][A-Za-z0-9_]*\ +scan_in\[([0-9]+)\]\ +scan_out\[([0-9]+)\]\ +([0-9]+)$ ]]; then
      [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ] \
        || fail "$report pairs scan_in[${BASH_REMATCH[1]}] with scan_out[${BASH_REMATCH[2]}]"
      eval "$array[${BASH_REMATCH[1]}]=${BASH_REMATCH[3]}"
    else
      fail "unparsed line in $report: $line"
    fi
  done < "$report"
  [ $header -eq 1 ] || fail "no header in $report"
}
declare -A top_report ingress_report slice_report
read_report "$FLUSH_TOP_REPORT" top_report
read_report "$FLUSH_INGRESS_REPORT" ingress_report
read_report "$FLUSH_SLICE_REPORT" slice_report
slice_chains=${#slice_report[@]}
ingress_chains=${#ingress_report[@]}
[ "$slice_chains" -gt 0 ] && [ "$ingress_chains" -gt 0 ] && [ ${#top_report[@]} -gt 0 ] \
  || fail "a chain report is empty"
echo "scan_flush_top: $slice_chains chains a slice, $ingress_chains in the ingress, ${#top_report[@]} in the top"

# Expect each top scan bit on its partition's chain, in slice, ingress, top order
declare -A expected_path expected_length
for ((bit = 0; bit < chains; bit++)); do
  if [ $bit -lt $((4 * slice_chains)) ]; then
    chain=$((bit % slice_chains))
    expected_path[$bit]=u_slice$((bit / slice_chains)):$chain
    expected_length[$bit]=${slice_report[$chain]:-}
  elif [ $bit -lt $((4 * slice_chains + ingress_chains)) ]; then
    chain=$((bit - 4 * slice_chains))
    expected_path[$bit]=u_ingress:$chain
    expected_length[$bit]=${ingress_report[$chain]:-}
  else
    expected_path[$bit]=top
    expected_length[$bit]=${top_report[$bit]:-}
  fi
  [ -n "${expected_length[$bit]}" ] || fail "no chain report gives scan_in[$bit]"
done
[ ${#top_report[@]} -eq $((chains - 4 * slice_chains - ingress_chains)) ] \
  || fail "the top report has ${#top_report[@]} chains, and $((chains - 4 * slice_chains - ingress_chains)) are left"

# Write each level's netlist and trace its chains
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}
work=$(absolute "$work")
trace_level() {
  local name=$1 database=$2
  shift 2
  env FLUSH_ODB="$(absolute "$database")" FLUSH_NETLIST="$work/$name.v" FLUSH_TRACE="$work/$name.trace" FLUSH_EDIT= \
    FLUSH_PARTITION_TRACES= "$@" \
    timeout 900 openroad -exit -no_init -threads 1 scripts/scan_flush_trace.tcl > "$work/$name.openroad.log" 2>&1
  echo $? > "$work/$name.status"
}
echo "scan_flush_top: tracing the slice"
trace_level xbar_slice "$FLUSH_SLICE_ODB"
[ "$(cat "$work/xbar_slice.status")" = 0 ] || fail "openroad failed on xbar_slice, see $work/xbar_slice.openroad.log"
echo "scan_flush_top: tracing the ingress"
trace_level xbar_ingress "$FLUSH_INGRESS_ODB"
[ "$(cat "$work/xbar_ingress.status")" = 0 ] \
  || fail "openroad failed on xbar_ingress, see $work/xbar_ingress.openroad.log"
echo "scan_flush_top: tracing the top"
trace_level xbar_top "$FLUSH_TOP_ODB" \
  FLUSH_PARTITION_TRACES="xbar_slice=$work/xbar_slice.trace xbar_ingress=$work/xbar_ingress.trace" \
  FLUSH_EDIT="${FLUSH_EDIT:+$(absolute "$FLUSH_EDIT")}"
[ "$(cat "$work/xbar_top.status")" = 0 ] || fail "openroad failed on xbar_top, see $work/xbar_top.openroad.log"
grep '^Flush: edit' "$work/xbar_top.openroad.log"

# Read the top's trace
declare -A traced inverters ends paths
while read -r line; do
  [[ $line =~ ^([0-9]+)\ ([0-9]+)\ ([0-9]+)\ ([^ ]+)\ ([^ ]+)$ ]] || fail "unparsed line in $work/xbar_top.trace: $line"
  traced[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
  inverters[${BASH_REMATCH[1]}]=${BASH_REMATCH[3]}
  ends[${BASH_REMATCH[1]}]=${BASH_REMATCH[4]}
  paths[${BASH_REMATCH[1]}]=${BASH_REMATCH[5]}
done < "$work/xbar_top.trace"
[ ${#traced[@]} -eq "$chains" ] || fail "the top has ${#traced[@]} scan inputs, the package $chains"

# Build the cell models from Liberty
echo "scan_flush_top: building cell models"
timeout 600 yosys -q -l "$work/yosys.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not build the cell models, see $work/yosys.log"

# Compile the testbench
longest=0
for bit in "${!expected_length[@]}"; do
  [ "${expected_length[$bit]}" -gt $longest ] && longest=${expected_length[$bit]}
done
echo "scan_flush_top: compiling"
timeout 1200 iverilog -g2012 -s scan_flush_tb -o "$work/flush.vvp" -DDESIGN=scan_flush_top \
  -Pscan_flush_tb.CHAINS="$chains" -Pscan_flush_tb.LONGEST="$longest" \
  scripts/scan_flush_tb.sv scripts/scan_flush_top.sv "$work/xbar_top.v" "$work/xbar_ingress.v" "$work/xbar_slice.v" \
  "$work/cells.v" scripts/scan_flush_cells.v rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv \
  > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out"
[ $status -eq 0 ] || { tail -20 "$work/compile.log"; fail "compile error, see $work/compile.log"; }

# Shift the patterns through
echo "scan_flush_top: shifting"
timeout "$time_limit" vvp -n "$work/flush.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"

# Read the measured lengths
declare -A measured polarity
done_seen=0
while read -r line; do
  if [[ $line =~ ^scan_flush:\ chain\ ([0-9]+)\ length\ ([0-9]+)\ inverted\ ([01])$ ]]; then
    measured[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    polarity[${BASH_REMATCH[1]}]=${BASH_REMATCH[3]}
  elif [[ $line =~ ^scan_flush:\ chain\ ([0-9]+)\ length\ none$ ]]; then
    measured[${BASH_REMATCH[1]}]=none
    polarity[${BASH_REMATCH[1]}]=-
  elif [[ $line =~ ^scan_flush:\ shifting\  ]]; then
    echo "scan_flush_top: ${line#scan_flush: }"
  elif [[ $line == "scan_flush: done" ]]; then
    done_seen=1
  else
    fail "unparsed line in $work/sim.log: $line"
  fi
done < "$work/sim.log"
[ $done_seen -eq 1 ] || fail "the simulation did not finish, see $work/sim.log"

# Judge each chain against the reports and the trace
names=(plain inverted)
failed=0
total=0
printf "%-6s %-14s %-13s %-7s %-7s %-9s %-8s %-9s %s\n" chain end path report traced expected measured polarity result
for ((bit = 0; bit < chains; bit++)); do
  expected=$(((expected_length[$bit] + ${inverters[$bit]:-0}) % 2))
  result=PASS
  [ "${paths[$bit]:-}" = "${expected_path[$bit]}" ] || result=FAIL
  [ "${traced[$bit]:-}" = "${expected_length[$bit]}" ] || result=FAIL
  [ "${ends[$bit]:-}" = "scan_out[$bit]" ] || result=FAIL
  [ "${measured[$bit]:-}" = "${expected_length[$bit]}" ] || result=FAIL
  [ "${polarity[$bit]:-}" = "$expected" ] || result=FAIL
  [ $result = PASS ] || failed=$((failed + 1))
  total=$((total + expected_length[$bit]))
  shown=${polarity[$bit]:--}
  [ "$shown" = - ] || shown=${names[$shown]}
  printf "%-6s %-14s %-13s %-7s %-7s %-9s %-8s %-9s %s\n" "$bit" "${ends[$bit]:-}" "${paths[$bit]:-}" \
    "${expected_length[$bit]}" "${traced[$bit]:-}" "${names[$expected]}" "${measured[$bit]:-}" "$shown" $result
done

# Hold the longest chain to the limit
verdict=PASS
[ $longest -le $limit ] || verdict=FAIL
echo "scan_flush_top: longest chain $longest flops, limit $limit, $verdict"

elapsed=$((SECONDS - start))
if [ $failed -gt 0 ] || [ $verdict = FAIL ]; then
  fail "xbar_top, $failed of $chains chains failed, longest $longest of $limit, ${elapsed} s"
fi
echo "scan_flush_top: PASS xbar_top, $chains chains, $total flops, ${elapsed} s"
