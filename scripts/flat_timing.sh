#!/usr/bin/env bash
# Flat timing of the top in every mode and corner

set -u -o pipefail

fail() {
  echo "flat_timing: FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root"
work=${FLAT_WORK:-build/flat}
threads=${FLAT_THREADS:-3}
time_limit=${FLAT_TIMEOUT:-1800}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
start=$SECONDS

# Check the tools and inputs
for tool in sta python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for name in FLAT_TOP_NETLIST FLAT_INGRESS_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_INGRESS_SPEF FLAT_SLICE_SPEF \
  FLAT_SLOW_LIBERTY FLAT_FAST_LIBERTY FLAT_CLOCK_TREE; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for path in $FLAT_TOP_NETLIST $FLAT_INGRESS_NETLIST $FLAT_SLICE_NETLIST $FLAT_TOP_SPEF $FLAT_INGRESS_SPEF \
  $FLAT_SLICE_SPEF $FLAT_SLOW_LIBERTY $FLAT_FAST_LIBERTY; do
  [ -f "$path" ] || fail "missing $path"
done
mkdir -p "$work/reports" "$work/logs"

# Stitch the partitions' port nets into the top's parasitics
echo "flat_timing: stitching $FLAT_TOP_SPEF"
stitched=$work/xbar_top_stitched.spef
timeout 900 python3 scripts/spef_stitch.py --top "$FLAT_TOP_SPEF" --part u_ingress="$FLAT_INGRESS_SPEF" \
  --part u_slice0="$FLAT_SLICE_SPEF" --part u_slice1="$FLAT_SLICE_SPEF" --part u_slice2="$FLAT_SLICE_SPEF" \
  --part u_slice3="$FLAT_SLICE_SPEF" --out "$stitched" || fail "the parasitics could not be stitched"

# Run one session for each mode and corner
run() {
  local mode=$1 corner=$2 liberty
  [ "$corner" = slow ] && liberty=$FLAT_SLOW_LIBERTY || liberty=$FLAT_FAST_LIBERTY
  rm -f "$work/reports/summary_${mode}_$corner.txt"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=constraints/xbar_top_$mode.sdc FLAT_LIBERTY="$liberty" \
    FLAT_NETLISTS="$FLAT_TOP_NETLIST $FLAT_INGRESS_NETLIST $FLAT_SLICE_NETLIST" FLAT_TOP_SPEF=$stitched \
    FLAT_REPORTS=$work/reports timeout "$time_limit" sta -no_init -no_splash -exit scripts/flat_timing.tcl \
    > "$work/logs/${mode}_$corner.log" 2>&1
  echo "flat_timing: $mode $corner finished with status $?"
}
export FLAT_INGRESS_SPEF FLAT_SLICE_SPEF FLAT_CLOCK_TREE
sessions=()
for mode in $modes; do
  for corner in $corners; do
    case $mode in func | shift) ;; *) fail "unknown mode $mode" ;; esac
    case $corner in slow | fast) ;; *) fail "unknown corner $corner" ;; esac
    sessions+=("$mode $corner")
  done
done
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  echo "flat_timing: starting $session"
  run $session &
done
wait

# Judge each session by its last line
failed=0
for session in "${sessions[@]}"; do
  set -- $session
  log=$work/logs/${1}_$2.log
  verdict=$(grep -E '^flat_timing: (PASS|FAIL)' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    tail -5 "$log"
    verdict="flat_timing: FAIL $1 $2 ended without a verdict, see $log"
  fi
  [ -f "$work/reports/summary_${1}_$2.txt" ] && sed "s/^/flat_timing: /" "$work/reports/summary_${1}_$2.txt"
  echo "$verdict"
  [[ $verdict == "flat_timing: PASS"* ]] || failed=$((failed + 1))
done

elapsed=$((SECONDS - start))
[ $failed -eq 0 ] || fail "$failed of ${#sessions[@]} sessions failed, ${elapsed} s"
echo "flat_timing: PASS ${#sessions[@]} sessions, ${elapsed} s"
