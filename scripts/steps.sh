# Step runner shared by the CI and sign-off scripts. With STEP_LOGS set,
# each step's output goes to STEP_LOGS/NAME.log and only a failure's tail is
# shown.
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local status
  if [ -n "${STEP_LOGS:-}" ]; then
    "$@" > "$STEP_LOGS/$name.log" 2>&1
    status=$?
    [ $status -eq 0 ] || tail -30 "$STEP_LOGS/$name.log"
  else
    "$@"
    status=$?
  fi
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

summary() {
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
