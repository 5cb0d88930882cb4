#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/model
threads=2
time_limit=300

# Stop at once on a missing tool
for tool in rumur gcc timeout stdbuf; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool is not installed (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$build"
failures=0
summary=()

# Copy a model into the build folder with some constants replaced
make_variant() {
  local source=$1 name=$2
  shift 2
  cp "$source" "$build/$name.m"
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant: .*;\$" "$build/$name.m")" != 1 ]; then
      echo "model: $name: constant $constant is not defined exactly once in $source"
      exit 1
    fi
    sed -i "s/^  $constant: .*;\$/  $constant: $value;/" "$build/$name.m"
  done
}

# Generate, compile and run one verifier, then judge its result.
# The expected result is "pass" or the text of the assertion that must fail.
check() {
  local name=$1 expected=$2
  local log=$build/$name.log
  echo "model: $name: generating the verifier"
  rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 || {
    cat "$build/$name.rumur.log"
    echo "model: $name: rumur failed"
    failures=$((failures + 1))
    return
  }
  gcc -O2 -mcx16 -std=c11 -o "$build/$name" "$build/$name.c" -lpthread

  echo "model: $name: checking, expecting $expected"
  local status
  set +e
  timeout "$time_limit" stdbuf -oL "$build/$name" 2>&1 | tee "$log" \
    | awk -v name="$name" '/states explored in/ {
        count = ($1 == "thread") ? $3 : $1
        if (count % 500000 == 0) { print "model: " name ": " count " states"; fflush() }
      }'
  status=${PIPESTATUS[0]}
  set -e

  # Read the verifier's own summary
  local explored seconds
  explored=$(sed -n 's/^\t\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\.$/\1/p' "$log")
  seconds=$(sed -n 's/^\t\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\.$/\2/p' "$log")
  local verdict
  if [ "$status" = 124 ]; then
    verdict="FAIL (cut short after ${time_limit}s)"
  elif [ -z "$explored" ] || [ -z "$seconds" ]; then
    verdict="FAIL (no result, exit status $status)"
  elif [ "$expected" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found\." "$log"; then
      verdict="pass"
    else
      verdict="FAIL"
      sed -n '/error trace for/,/^$/p' "$log"
      grep "not hit\|violated" "$log" || true
    fi
  else
    if [ "$status" != 0 ] && grep -q "Assertion failed: .*: $expected\$" "$log"; then
      verdict="pass (fails as expected)"
    else
      verdict="FAIL (expected the assertion \"$expected\")"
      sed -n '/error trace for/,/^$/p' "$log"
    fi
  fi

  echo "model: $name: $verdict, ${explored:-?} states in ${seconds:-?}s"
  summary+=("$(printf '%-22s %10s %6ss  %s' "$name" "${explored:-?}" "${seconds:-?}" "$verdict")")
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

# Message model
make_variant model/messages.m messages
check messages pass

# Pipeline at the specified credit count
make_variant model/pipeline.m pipeline
check pipeline pass

# Numbered flits of one lane, for order and loss
make_variant model/pipeline.m pipeline_order NUMBERED=true DRAIN_CHECK=false
check pipeline_order pass

# Flits for other slices ahead in the ingress queues, for the wake
make_variant model/pipeline.m pipeline_wake OTHER_SLICES=true
check pipeline_wake pass

# One credit more still passes at this size
make_variant model/pipeline.m pipeline_spare CREDIT_EXCESS=1 DRAIN_CHECK=false
check pipeline_spare pass

# Two credits more overflow a bank
make_variant model/pipeline.m pipeline_excess CREDIT_EXCESS=2 DRAIN_CHECK=false
check pipeline_excess "bank select meets a full bank"

# The same margin with banks of three entries
make_variant model/pipeline.m pipeline_deep_spare BANK_DEPTH=3 CREDIT_EXCESS=1 DRAIN_CHECK=false
check pipeline_deep_spare pass
make_variant model/pipeline.m pipeline_deep_excess BANK_DEPTH=3 CREDIT_EXCESS=2 DRAIN_CHECK=false
check pipeline_deep_excess "bank select meets a full bank"

# Without the hold the drain register loses its clock
make_variant model/pipeline.m pipeline_no_hold HOLD_CYCLES=0 DRAIN_CHECK=false
check pipeline_no_hold "drain register loads on a stopped clock"

# A wake pulse lets a waiting flit land on a stopped clock
make_variant model/pipeline.m pipeline_wake_pulse OTHER_SLICES=true WAKE_LEVEL=false DRAIN_CHECK=false
check pipeline_wake_pulse "landing while the slice clock is stopped"

echo
echo "model: run                      states   time  result"
for line in "${summary[@]}"; do
  echo "model: $line"
done
if [ "$failures" -gt 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: every run gave its expected result"
