passed=0
failed=0
open=0

# A project check whose name stands as a key in signoff/pending is an open miss when it fails. When it passes,
# its row must go, as sign-off asks of its own rows.
listed() {
  [ -f signoff/pending ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' signoff/pending
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    if listed "$name"; then
      echo "=== $name: passed, but signoff/pending still lists it: remove the row"
      failed=$((failed + 1))
    else
      echo "=== $name: passed"
      passed=$((passed + 1))
    fi
  elif listed "$name"; then
    echo "=== $name: FAILED, open in signoff/pending"
    open=$((open + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
  fi
}

summary() {
  echo "$passed passed, $open open, $failed failed"
  [ "$failed" -eq 0 ]
}
