#!/bin/bash
# Build and run every Murphi model with rumur; exits non-zero when any fails.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
threads=4
limit=300

command -v rumur >/dev/null || { echo "rumur not installed (apt package rumur)"; exit 2; }
command -v cc >/dev/null || { echo "no C compiler"; exit 2; }
mkdir -p "$out"

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here"/*.m)
fi

status=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$out/$name.log
  verdict=FAIL

  if rumur --deadlock-detection stuck --threads $threads --output "$out/$name.c" "$model" >"$log" 2>&1 &&
     cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    start=$(date +%s)
    set +e
    timeout $limit "$out/$name" >>"$log" 2>&1
    rc=$?
    set -e
    seconds=$(( $(date +%s) - start ))
    # a verifier that passes prints this line and hits every cover
    if [ $rc -eq 0 ] && grep -q "No error found" "$log" && ! grep -q "not hit" "$log"; then
      verdict=PASS
    elif [ $rc -eq 124 ]; then
      verdict="FAIL (time-out after ${limit} s)"
    fi
  else
    seconds=0
    verdict="FAIL (build)"
  fi

  states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$log" | tail -1 || true)
  printf "%-18s %-36s %4d s  %s\n" "$name" "${states:-no state count}" "$seconds" "$verdict"
  if [ "$verdict" != PASS ]; then
    grep -m 3 "Assertion failed\|invariant .* failed\|not hit\|deadlock\|liveness\|read of undefined\|error:" "$log" || true
    echo "  log: $log"
    status=1
  fi
done
exit $status
