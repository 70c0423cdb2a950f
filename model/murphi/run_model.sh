#!/bin/sh
# Usage: run_model.sh SOURCE NAME pass|fail [CONSTANT=VALUE ...]
set -eu

source_file=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

# Configured copy
model="$build/$name.m"
cp "$source_file" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : [^;]*;" "$model"; then
    echo "$name: no constant $constant in $source_file" >&2
    exit 1
  fi
  sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$model"
done

# Verifier
rumur --quiet --threads "$threads" --output "$build/$name.c" "$model"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run
log="$build/$name.log"
start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

# A time-out or a crash is never a pass, and a broken variant must fail on
# a property with a trace.
if [ "$status" -eq 124 ]; then
  result="timed out after $limit s"
  outcome=error
elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
  result="no error"
  outcome=pass
elif [ "$status" -eq 1 ] && grep -q "error(s) found" "$log"; then
  result=$(grep -A 2 "error trace for the error" "$log" | sed -n 3p)
  if [ -z "$result" ]; then
    result=$(grep -m 1 "violated\|not hit" "$log")
  fi
  result=$(echo "$result" | sed 's/^[[:space:]]*//')
  outcome=fail
else
  result="verifier exited with $status"
  outcome=error
fi

printf '%-24s %10s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$result"

if [ "$outcome" != "$expect" ]; then
  echo "$name: expected $expect, see $log" >&2
  exit 1
fi
