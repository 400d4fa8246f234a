# step NAME COMMAND...: runs one step of a check list, goes on after a failure and keeps the tally;
# steps_summary prints it and fails if any step failed. Sourced by ci.sh and signoff.sh
failed=()
passed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    passed+=("$name")
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

steps_summary() {
  echo "${#passed[@]} passed, ${#failed[@]} failed"
  if [ ${#failed[@]} -gt 0 ]; then
    echo "failed steps: ${failed[*]}"
    return 1
  fi
}
