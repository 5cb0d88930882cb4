#!/usr/bin/env bash
# Scan flush of a placed partition

set -u -o pipefail

usage() {
  echo "usage: scripts/scan_flush.sh slice|ingress [--break CHAIN]"
  exit 2
}

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

# Read the arguments
[ $# -ge 1 ] || usage
level=$1
shift
cut_chain=""
while [ $# -gt 0 ]; do
  case $1 in
    --break)
      [ $# -ge 2 ] || usage
      cut_chain=$2
      shift 2
      ;;
    *)
      usage
      ;;
  esac
done
case $level in
  slice | ingress) design=xbar_$level ;;
  *) usage ;;
esac
if [ -n "$cut_chain" ] && ! [[ $cut_chain =~ ^[0-9]+$ ]]; then
  usage
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${FLUSH_THREADS:-4}
time_limit=${FLUSH_TIMEOUT:-1800}
start=$SECONDS

# Check the tools and inputs
for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
database=build/$level/results/asap7/$design/base/${FLUSH_STAGE:-3_place}.odb
chain_report=build/$level/reports/asap7/$design/base/scan_chains.rpt
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
models="scripts/scan_flush_tb.sv scripts/scan_flush_cells.v rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv"
for path in $database $chain_report $models; do
  [ -f "$path" ] || fail "missing $path"
done
liberty=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for vt in RVT LVT SLVT; do
    found=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null)
    [ "$(echo "$found" | grep -c .)" -eq 1 ] || fail "no single TT Liberty for $group $vt in $liberty_dir"
    liberty="$liberty $found"
  done
done

work=build/scanflush/$level${cut_chain:+_break$cut_chain}
rm -rf "$work"
mkdir -p "$work"
echo "scan_flush: $design from $database into $work"

# Read the stitching report
declare -A reported
header_seen=0
while read -r line; do
  if [[ $line =~ ^chain\ +clock\ +scan_in\ +scan_out\ +flops$ ]]; then
    header_seen=1
  elif [[ $line =~ ^[0-9]+\ +[A-Za-z_][A-Za-z0-9_]*\ +scan_in\[([0-9]+)\]\ +scan_out\[([0-9]+)\]\ +([0-9]+)$ ]]; then
    [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ] || fail "chain report pairs scan_in[${BASH_REMATCH[1]}] with scan_out[${BASH_REMATCH[2]}]"
    reported[${BASH_REMATCH[1]}]=${BASH_REMATCH[3]}
  else
    fail "unparsed line in $chain_report: $line"
  fi
done < "$chain_report"
[ $header_seen -eq 1 ] || fail "no header in $chain_report"
chains=${#reported[@]}
[ "$chains" -gt 0 ] || fail "no chains in $chain_report"
longest=0
total=0
for bit in "${!reported[@]}"; do
  total=$((total + reported[$bit]))
  [ "${reported[$bit]}" -gt $longest ] && longest=${reported[$bit]}
done
echo "scan_flush: $chains chains, $total flops in the chain report"

# Write the netlist and trace the chains
echo "scan_flush: writing the netlist"
FLUSH_ODB=$root/$database FLUSH_NETLIST=$root/$work/$design.v FLUSH_TRACE=$root/$work/trace.txt FLUSH_BREAK=$cut_chain \
  timeout 600 openroad -exit -no_init -threads "$threads" scripts/scan_flush.tcl > "$work/openroad.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "openroad timed out, see $work/openroad.log"
[ $status -eq 0 ] || fail "openroad exited with $status, see $work/openroad.log"
grep '^Flush: disconnected' "$work/openroad.log"
[ -f "$work/$design.v" ] || fail "no netlist in $work"

# Read the trace
declare -A traced inverters ends
while read -r line; do
  [[ $line =~ ^([0-9]+)\ ([0-9]+)\ ([0-9]+)\ (.+)$ ]] || fail "unparsed line in $work/trace.txt: $line"
  traced[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
  inverters[${BASH_REMATCH[1]}]=${BASH_REMATCH[3]}
  ends[${BASH_REMATCH[1]}]=${BASH_REMATCH[4]}
done < "$work/trace.txt"
[ ${#traced[@]} -eq "$chains" ] || fail "the netlist has ${#traced[@]} chains, the report $chains"

# Build the cell models from Liberty
echo "scan_flush: building cell models"
timeout 600 yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not build the cell models, see $work/yosys.log"

# Compile the testbench
echo "scan_flush: compiling"
timeout 900 iverilog -g2012 -s scan_flush_tb -o "$work/flush.vvp" -DDESIGN="$design" \
  -Pscan_flush_tb.CHAINS="$chains" -Pscan_flush_tb.LONGEST="$longest" \
  scripts/scan_flush_tb.sv "$work/$design.v" "$work/cells.v" scripts/scan_flush_cells.v \
  rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out"
[ $status -eq 0 ] || { tail -20 "$work/compile.log"; fail "compile error, see $work/compile.log"; }

# Shift the patterns through
echo "scan_flush: shifting"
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
    echo "$line"
  elif [[ $line == "scan_flush: done" ]]; then
    done_seen=1
  else
    fail "unparsed line in $work/sim.log: $line"
  fi
done < "$work/sim.log"
[ $done_seen -eq 1 ] || fail "the simulation did not finish, see $work/sim.log"

# Judge each chain against the report and the trace
names=(plain inverted)
failed=0
printf "%-6s %-14s %-8s %-8s %-10s %-8s %-10s %s\n" chain end report traced expected measured polarity result
for bit in $(printf "%s\n" "${!reported[@]}" | sort -n); do
  expected=$(((reported[$bit] + ${inverters[$bit]:-0}) % 2))
  result=PASS
  [ "${traced[$bit]:-}" = "${reported[$bit]}" ] || result=FAIL
  [ "${ends[$bit]:-}" = "scan_out[$bit]" ] || result=FAIL
  [ "${measured[$bit]:-}" = "${reported[$bit]}" ] || result=FAIL
  [ "${polarity[$bit]:-}" = "$expected" ] || result=FAIL
  [ $result = PASS ] || failed=$((failed + 1))
  shown=${polarity[$bit]:--}
  [ "$shown" = - ] || shown=${names[$shown]}
  printf "%-6s %-14s %-8s %-8s %-10s %-8s %-10s %s\n" "$bit" "${ends[$bit]:-}" "${reported[$bit]}" "${traced[$bit]:-}" \
    "${names[$expected]}" "${measured[$bit]:-}" "$shown" $result
done

# Hold the longest chain to the limit
limit=400
verdict=PASS
[ $longest -le $limit ] || verdict=FAIL
echo "scan_flush: longest chain $longest flops, limit $limit, $verdict"

elapsed=$((SECONDS - start))
if [ $failed -gt 0 ] || [ $verdict = FAIL ]; then
  fail "$design, $failed of $chains chains failed, longest $longest of $limit, ${elapsed} s"
fi
echo "scan_flush: PASS $design, $chains chains, $total flops, ${elapsed} s"
