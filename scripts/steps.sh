# Each step runs to the end with its log in $step_logs, and the caller fails if any step fails.
passed=0
failed=0
missed=()
mkdir -p "$step_logs"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$step_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $step_logs/$name.log:"
    tail -15 "$step_logs/$name.log" | sed 's/^/      /'
  fi
}

# Prints the tally under the given label and returns the verdict.
summary() {
  if [ $failed -ne 0 ]; then
    echo "failed steps: ${missed[*]}"
  fi
  echo "$1: $passed passed, $failed failed"
  [ $failed -eq 0 ]
}
