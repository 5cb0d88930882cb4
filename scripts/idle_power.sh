#!/usr/bin/env bash
# Idle against full-load power of one level

set -u -o pipefail

usage() {
  echo "usage: scripts/idle_power.sh slice|ingress|top"
  exit 2
}

fail() {
  echo "idle_power: FAIL $*"
  exit 1
}

# Read the level
[ $# -eq 1 ] || usage
level=$1
case $level in
  slice)
    design=xbar_slice
    scope=xbar_tb/dut/u_slice0
    design_file=designs/xbar_slice.json
    ;;
  ingress)
    design=xbar_ingress
    scope=xbar_tb/dut/u_ingress
    design_file=designs/xbar_ingress.json
    ;;
  top)
    design=xbar_top
    scope=xbar_tb/dut
    design_file=design.json
    ;;
  *)
    usage
    ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${POWER_THREADS:-3}
limit=${POWER_LIMIT:-15}
work=${POWER_WORK:-build/checks/power/$level}
database=${POWER_ODB:-}
netlists=${POWER_NETLISTS:-}
parasitics=${POWER_SPEF:-}
start=$SECONDS

# Check the tools and inputs
for tool in openroad yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "$database" ] || fail "POWER_ODB is not set"
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "POWER_LIMIT $limit is not a percentage"
models="scripts/idle_power_trace.sv scripts/scan_flush_cells.v scripts/activity_window.py scripts/idle_power.tcl"
for path in $database $netlists $parasitics $models $design_file design.json; do
  [ -f "$path" ] || fail "missing $path"
done
case "$work" in
  build/*/*) ;;
  *) fail "the work folder $work is not a folder under build/" ;;
esac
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
echo "idle_power: $design from $database into $work"

# Copy the database and parasitics, which the flow may rewrite during the run
source_database=$database
database=$work/$design.odb
cp "$source_database" "$database" || fail "cannot copy $source_database"
if [ -n "$parasitics" ]; then
  cp "$parasitics" "$work/$design.spef" || fail "cannot copy $parasitics"
  parasitics=$work/$design.spef
fi

# Read the bench, the period and the constraints from the design files
settings=$(python3 - "$design_file" << 'EOF'
import glob
import json
import sys
top = json.load(open("design.json"))
level = json.load(open(sys.argv[1]))
files = []
for pattern in top["files"] + top["bench"]["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit("no file matches " + pattern)
    files += [name for name in matches if name not in files]
print(top["clocks"][0]["period_ns"])
print(level["flow"]["sdc"][0])
print(" ".join(files))
EOF
) || fail "cannot read the design files"
period=$(echo "$settings" | sed -n 1p)
constraints=$(echo "$settings" | sed -n 2p)
sources=$(echo "$settings" | sed -n 3p)
[ -f "$constraints" ] || fail "missing $constraints"
echo "idle_power: clk period $period ns, constraints $constraints"

# Write a netlist from each database in the list, and from the level's own when the list is empty
if [ -z "$netlists" ]; then
  [ $level != top ] || fail "the top needs POWER_NETLISTS with its own and both partitions' netlists"
  netlists=$source_database
fi
written=""
for source in $netlists; do
  [ "$source" != "$source_database" ] || source=$database
  case $source in
    *.odb)
      netlist=$work/$(basename "$(dirname "$(dirname "$source")")")_$(basename "$source" .odb).v
      [ "$source" != "$database" ] || netlist=$work/$design.v
      echo "idle_power: writing the netlist of $source"
      echo "read_db $source; write_verilog $netlist" > "$work/write_netlist.tcl"
      timeout 600 openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "openroad could not write the netlist of $source, see $work/write_netlist.log"
      written="$written $netlist"
      ;;
    *)
      written="$written $source"
      ;;
  esac
done

# Rename escaped nets for the simulation
# Verilator traces a dotted escaped name as nested scopes, which the trace scope would leave out. Each copy is named
# after its design's folder too, since every level's final netlist is called 6_final.v.
netlists=""
for source in $written; do
  netlist=$work/simulated_$(basename "$(dirname "$(dirname "$source")")")_$(basename "$source")
  python3 scripts/activity_window.py --rename "$source" --out "$netlist" || fail "cannot rename the nets of $source"
  netlists="$netlists $netlist"
done

# Drop the RTL of every module that a netlist holds
defined=$(grep -hoE '^\s*module\s+[A-Za-z_][A-Za-z0-9_$]*' $netlists | awk '{print $2}' | sort -u)
echo "$defined" | grep -qx "$design" || fail "no module $design in $netlists"
rtl=""
for name in $sources; do
  if grep -hoE '^\s*module\s+[A-Za-z_][A-Za-z0-9_$]*' "$name" | awk '{print $2}' | grep -qxF "$defined"; then
    echo "idle_power: $name replaced by the netlist"
  else
    rtl="$rtl $name"
  fi
done

# Build the cell models from Liberty
echo "idle_power: building cell models"
timeout 600 yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not build the cell models, see $work/yosys.log"

# Give physical-only cells an empty model, and fail on any other cell without one
known=$(cat $work/cells.v scripts/scan_flush_cells.v rtl/models/*.sv $netlists \
  | grep -oE '^\s*module\s+[A-Za-z_][A-Za-z0-9_$]*' | awk '{print $2}' | sort -u)
used=$(grep -hoE '^\s+[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(' $netlists | awk '{print $1}' | sort -u)
: > "$work/physical.v"
for cell in $(comm -13 <(echo "$known") <(echo "$used")); do
  if grep -qE "^\s+$cell\s+\S+\s*\(\s*\)\s*;" $netlists && ! grep -qE "^\s+$cell\s+\S+\s*\(\s*\.[A-Za-z]" $netlists; then
    echo "module $cell; endmodule" >> "$work/physical.v"
  else
    fail "no model for $cell"
  fi
done
echo "idle_power: $(grep -c . "$work/physical.v") physical-only cells modelled empty"

# Trace only the nets of the level itself
# Tracing every net in the bench, cell models included, more than doubles the build time.
printf '%s\n' '`verilator_config' 'tracing_off -scope "xbar_tb.*"' \
  "tracing_on -scope \"$(echo "$scope" | tr / .)\" -levels 1" > "$work/trace.vlt"

# Compile the bench around the netlists
echo "idle_power: compiling with Verilator, $threads threads"
timeout 3600 verilator --binary --timing --trace-saif --trace-underscore -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --top-module xbar_tb --timescale 1ns/1ps -Mdir "$work/obj" -o power_sim \
  "$work/trace.vlt" $rtl rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv scripts/idle_power_trace.sv $netlists \
  "$work/cells.v" scripts/scan_flush_cells.v "$work/physical.v" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator timed out"
[ $status -eq 0 ] || { grep -m 10 "%Error" "$work/compile.log"; fail "compile error, see $work/compile.log"; }

# Run the bench, which must pass
simulate() {
  local name=$1
  shift
  echo "idle_power: running $name"
  timeout 1800 "$work/obj/power_sim" +period_ns="$period" "$@" > "$work/$name.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "run $name timed out"
  [ $status -eq 0 ] || fail "run $name exited with $status, see $work/$name.log"
  ! grep -q "BENCH FAIL" "$work/$name.log" || fail "run $name failed: $(grep -m 1 'BENCH FAIL' "$work/$name.log")"
}
simulate workload +test=workload +power_saif="$work/workload.saif"
grep -q "^BENCH PASS" "$work/workload.log" || fail "run workload did not pass, see $work/workload.log"
simulate idle +test=idle
grep -q "^BENCH PASS" "$work/idle.log" || fail "run idle did not pass, see $work/idle.log"

# Take the idle window from the run's figures
idle_start=$(sed -nE 's/^FIGURE idle_start_ns ([0-9.]+)$/\1/p' "$work/idle.log")
idle_end=$(sed -nE 's/^FIGURE idle_end_ns ([0-9.]+)$/\1/p' "$work/idle.log")
[ "$(echo "$idle_start" | grep -c .)" -eq 1 ] || fail "no single FIGURE idle_start_ns in $work/idle.log"
[ "$(echo "$idle_end" | grep -c .)" -eq 1 ] || fail "no single FIGURE idle_end_ns in $work/idle.log"
echo "idle_power: idle window $idle_start to $idle_end ns"

# Repeat the idle run up to each end of the window
simulate idle_start +test=idle +power_saif="$work/idle_start.saif" +power_stop_ns="$idle_start"
simulate idle_end +test=idle +power_saif="$work/idle_end.saif" +power_stop_ns="$idle_end"
grep -q "^FIGURE idle_start_ns $idle_start$" "$work/idle_end.log" || fail "the repeated idle run took another course"
for name in idle_start idle_end; do
  grep -q "^idle_power_trace: stopped at" "$work/$name.log" || fail "run $name did not stop at its window"
done

# Cut the activity of the level out of the dumps
python3 scripts/activity_window.py --scope "$scope" --end "$work/workload.saif" --out "$work/workload_$level.txt" \
  || fail "cannot read the workload activity"
python3 scripts/activity_window.py --scope "$scope" --start "$work/idle_start.saif" --end "$work/idle_end.saif" \
  --out "$work/idle_$level.txt" || fail "cannot read the idle activity"

# Report power in each run
declare -A power
for run in workload idle; do
  echo "idle_power: power of the $run run"
  POWER_ODB=$database POWER_SDC=$constraints POWER_SPEF=$parasitics POWER_ACTIVITY=$work/${run}_$level.txt \
    POWER_PERIOD_NS=$period POWER_RUN=$run \
    timeout 1200 openroad -exit -no_init -threads "$threads" scripts/idle_power.tcl > "$work/power_$run.log" 2>&1
  status=$?
  grep "^idle_power:" "$work/power_$run.log"
  [ $status -eq 124 ] && fail "openroad timed out on the $run run"
  [ $status -eq 0 ] || fail "openroad exited with $status on the $run run, see $work/power_$run.log"
  line=$(grep -E "^idle_power: $run standard cells [0-9.eE+-]+ mW" "$work/power_$run.log")
  [ "$(echo "$line" | grep -c .)" -eq 1 ] || fail "no single power line in $work/power_$run.log"
  power[$run]=$(echo "$line" | awk '{print $5}')
done

# Judge the ratio
ratio=$(python3 -c "import sys; print(f'{100 * float(sys.argv[1]) / float(sys.argv[2]):.2f}')" \
  "${power[idle]}" "${power[workload]}") || fail "full-load power is ${power[workload]} mW"
elapsed=$((SECONDS - start))
if python3 -c "import sys; sys.exit(float(sys.argv[1]) > float(sys.argv[2]))" "$ratio" "$limit"; then
  echo "idle_power: PASS $design idle ${power[idle]} mW, full load ${power[workload]} mW, ratio $ratio%, limit $limit%," \
    "${elapsed} s"
else
  fail "$design idle ${power[idle]} mW, full load ${power[workload]} mW, ratio $ratio%, limit $limit%"
fi
