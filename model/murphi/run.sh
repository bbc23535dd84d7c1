#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}

# model files to check instead of both models here
if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here/gbb_messages.m" "$here/state_pipeline.m")
fi

if ! command -v rumur > /dev/null; then
  echo "rumur not found (Debian package rumur)" >&2
  exit 2
fi

mkdir -p "$build"
status=0
summary=()

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$build/$name.log"

  if ! rumur --threads "$threads" --output "$build/$name.c" "$model" > "$build/$name.gen.log" 2>&1; then
    cat "$build/$name.gen.log" >&2
    summary+=("$name: does not translate")
    status=1
    continue
  fi

  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    cat "$build/$name.cc.log" >&2
    summary+=("$name: does not compile")
    status=1
    continue
  fi

  start=$(date +%s%N)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  result=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%01d' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

  if [ $result -eq 124 ]; then
    summary+=("$name: FAIL, no result within $limit s")
    status=1
  elif [ $result -ne 0 ] || ! grep -q "No error found" "$log"; then
    grep -m 1 -E "failed|deadlock|liveness" "$log" >&2
    summary+=("$name: FAIL after ${states:-?} states, $seconds s (trace in $log)")
    status=1
  else
    summary+=("$name: pass, $states states, $seconds s")
  fi
done

printf '%s\n' "${summary[@]}"
exit $status
