# ============================================================================
# steps.sh : named steps with a pass and fail count
# ============================================================================

BUILD=${BUILD:-build}
NUM_CORES=${NUM_CORES:-8}
STEP_LOGS=${STEP_LOGS:-$BUILD/ci}
mkdir -p "$STEP_LOGS"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  local log="$STEP_LOGS/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    | /'
  fi
}

# Start one named step in the background; join counts it
background_steps=()
step_background() {
  local name=$1
  shift
  echo "=== $name, in the background: $*"
  ( step "$name" "$@" > "$STEP_LOGS/$name.step" 2>&1
    [ "$failed" -eq 0 ]; echo $? > "$STEP_LOGS/$name.rc" ) &
  background_steps+=("$name")
}

# Wait for the background steps and count them
join() {
  wait
  local name
  for name in "${background_steps[@]}"; do
    cat "$STEP_LOGS/$name.step"
    if [ "$(cat "$STEP_LOGS/$name.rc" 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  background_steps=()
}

# Print the count and fail if any step failed
summary() {
  echo "$1: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
  [ "$failed" -eq 0 ]
}
