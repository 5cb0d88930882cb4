#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

work=build/xcheck/reset
patch_file=""
time_limit=${XCHECK_TIMEOUT:-300}

fail() {
  echo "reset_xcheck: FAIL $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a file"
      patch_file=$2
      shift 2
      ;;
    --work)
      [ $# -ge 2 ] || fail "--work needs a folder"
      work=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

# Resolve the patch before moving to the repository root
if [ "$patch_file" != "" ]; then
  [ -r "$patch_file" ] || fail "missing $patch_file"
  patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
fi
cd "$(dirname "$0")/.." || fail "cannot enter the repository"

# Keep the work folder, which is removed first, under build/ of the repository
case "$work" in
  build/*/*)
    ;;
  *)
    fail "the work folder $work is not a folder under build/"
    ;;
esac

# Find the tools and the kit model
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
iverilog -V 2>/dev/null | head -n 1 | grep -q "version 13\." || fail "iverilog is not version 13"
if [ "$patch_file" != "" ]; then
  command -v patch > /dev/null || fail "missing tool patch"
fi
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -r "$cell_model" ] || fail "missing $cell_model"
grep -q "module ICGx1_ASAP7_75t_R" "$cell_model" || fail "no ICGx1_ASAP7_75t_R in $cell_model"

rm -rf "$work"
mkdir -p "$work"

# Copy the RTL and apply the patch to the copy
source_root=.
if [ "$patch_file" != "" ]; then
  echo "reset_xcheck: applying $patch_file to a copy of the RTL"
  mkdir -p "$work/copy"
  cp -r rtl design.json "$work/copy/"
  patch -p1 -d "$work/copy" < "$patch_file" > "$work/patch.log" 2>&1 || {
    cat "$work/patch.log"
    fail "patch does not apply"
  }
  source_root=$work/copy
fi

# List the RTL in the order of the design file
rtl_files=$(cd "$source_root" && python3 -c '
import glob
import json
import sys
listed = []
for pattern in json.load(open("design.json"))["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit("no file matches " + pattern)
    listed += [name for name in matches if name not in listed]
print("\n".join(listed))
') || fail "cannot read the file list of the design"
packages=()
sources=()
for name in $rtl_files; do
  case "$name" in
    *_pkg.sv)
      packages+=("$source_root/$name")
      ;;
    *)
      sources+=("$source_root/$name")
      ;;
  esac
done
for name in "$source_root"/rtl/models/*.sv; do
  sources+=("$name")
done
echo "reset_xcheck: ${#packages[@]} packages, ${#sources[@]} RTL and model files from $source_root"

# Compile the bench ahead of the RTL so that its time scale covers the RTL
echo "reset_xcheck: compiling"
iverilog -g2012 -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" "${packages[@]}" tests/cases/reset_xcheck_tb.sv \
  "${sources[@]}" "$cell_model" > "$work/compile.log" 2>&1
status=$?
# Skip the kit model's timing paths, which Icarus does not support and the bench does not need
other=$(grep -v "asap7sc7p5t_SEQ_RVT_TT_220101.v:[0-9]*: sorry: ifnone with an edge-sensitive path" "$work/compile.log")
if [ $status -ne 0 ] || [ "$other" != "" ]; then
  printf '%s\n' "$other" | head -n 20
  fail "compile error or unexpected compiler output, see $work/compile.log"
fi

# Simulate
echo "reset_xcheck: simulating, time limit $time_limit s"
timeout "$time_limit" vvp -n "$work/reset_xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^(reset_xcheck|RESULT)" "$work/sim.log"
[ $status -ne 124 ] || fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with $status"

# Reject any line that the bench and the RTL assertions do not write
unparsed=$(grep -cvE '^(reset_xcheck: |RESULT |ERROR: |       Time: |tests/cases/reset_xcheck_tb.sv:[0-9]+: \$finish called)' \
  "$work/sim.log")
[ "$unparsed" -eq 0 ] || fail "$unparsed unparsed lines in $work/sim.log"

# Count the assertion failures of the RTL
errors=$(grep -c "^ERROR: " "$work/sim.log")
if [ "$errors" -gt 0 ]; then
  grep -A1 "^ERROR: " "$work/sim.log" | head -n 6
  echo "reset_xcheck: $errors assertion failures, see $work/sim.log"
fi

# Judge the result line
result=$(grep -E "^RESULT samples=[0-9]+ unknown_control=[0-9]+ unknown_valid_data=[0-9]+$" "$work/sim.log")
[ "$(printf '%s\n' "$result" | grep -c RESULT)" -eq 1 ] || fail "no single result line in $work/sim.log"
read -r samples unknown_control unknown_valid_data <<< "$(echo "$result" | sed -E 's/^RESULT //; s/[a-z_]+=//g')"
[ "$samples" -gt 0 ] || fail "no samples were judged"
if [ "$unknown_control" -ne 0 ] || [ "$unknown_valid_data" -ne 0 ] || [ "$errors" -ne 0 ]; then
  fail "$unknown_control unknown control samples, $unknown_valid_data unknown data samples while valid," \
    "$errors assertion failures"
fi
echo "reset_xcheck: PASS $samples samples, every control output known"
