#!/bin/bash
# ============================================================================
# run_models.sh : build and check the Murphi protocol models
# ============================================================================

set -u

cd "$(dirname "$0")/.."

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done

output=build/model
mkdir -p "$output"
failures=0

# Generate, compile and run one verifier within five minutes.
check_model() {
  local name=$1
  shift
  local log=$output/$name.log
  local verdict

  if ! rumur --quiet --threads 2 --colour off "$@" \
         --output "$output/$name.c" "model/murphi/$name.m"; then
    echo "model $name: FAIL (rumur)"
    failures=$((failures + 1))
    return
  fi

  if ! cc -O2 -mcx16 -o "$output/$name" "$output/$name.c" -lpthread; then
    echo "model $name: FAIL (cc)"
    failures=$((failures + 1))
    return
  fi

  timeout 300 "$output/$name" > "$log" 2>&1
  case $? in
    0)   verdict=PASS ;;
    124) verdict="FAIL (time-out after 300 s)" ;;
    *)   verdict="FAIL (see $log)" ;;
  esac

  if [ "$verdict" = PASS ] && ! grep -q "No error found" "$log"; then
    verdict="FAIL (no verdict in $log)"
  fi

  grep -m1 "Assertion failed\|invariant .* failed\|violated\|deadlock" "$log"
  echo "model $name: $(grep -o '[0-9]* states[ ,].*in [0-9]*s' "$log" | tail -1)"
  echo "model $name: $verdict"
  if [ "$verdict" != PASS ]; then
    failures=$((failures + 1))
  fi
}

# The crossing model proves return to idle with the verifier's liveness
# check, so its own deadlock check is off.
check_model crossing --deadlock-detection off

# The lookup model drains every state and relies on the deadlock check.
check_model lookup --pack-state off --set-capacity 268435456

if [ "$failures" -ne 0 ]; then
  echo "run_models: $failures model(s) failed"
  exit 1
fi
echo "run_models: all models passed"
