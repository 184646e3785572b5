#!/bin/sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 2
  fi
done

if [ $# -eq 0 ]; then
  set -- "$here"/cre_messages.m "$here"/cre_pipeline.m
fi

mkdir -p "$build" || exit 2
status=0

for model in "$@"; do
  name=$(basename "$model" .m)
  log=$build/$name.log
  start=$(date +%s)

  if [ ! -f "$model" ]; then
    echo "FAIL $name: no such model" >&2
    status=1
    continue
  fi

  if ! rumur --threads "$threads" --output "$build/$name.c" "$model" >"$log" 2>&1; then
    echo "FAIL $name: rumur (see $log)" >&2
    status=1
    continue
  fi

  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL $name: cc (see $log)" >&2
    status=1
    continue
  fi

  timeout "$limit" "$build/$name" >>"$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$log" | tail -n 1)

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: time-out after ${limit} s" >&2
    status=1
  elif [ $rc -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL $name: $(grep -m 1 -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//') (see $log)" >&2
    status=1
  else
    echo "PASS $name: ${states:-?} states, ${seconds} s"
  fi
done

exit $status
