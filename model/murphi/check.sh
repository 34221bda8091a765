#!/usr/bin/env bash
# Usage: check.sh pass|error SOURCE.m BUILD_DIR NAME [CONSTANT=VALUE ...]
set -uo pipefail

expect=$1
source=$2
build=$3
name=$4
shift 4
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL $name: rumur is not installed (Debian package rumur)"
  exit 1
fi

mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : [0-9]*;" "$model"; then
    echo "FAIL $name: no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$model"
done

rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$model" || { echo "FAIL $name: rumur"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: ran past ${limit} s, cut the model down"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  found=pass
elif [ "$status" -ne 0 ] && grep -q "error(s) found" "$build/$name.log"; then
  found=error
  message=$(grep -A2 -m1 "error trace for the error" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  [ -n "$message" ] || message=$(grep -m1 "liveness property" "$build/$name.log" | sed 's/^[[:space:]]*//')
else
  echo "FAIL $name: verifier exit $status without a verdict, see $build/$name.log"
  exit 1
fi

if [ "$found" != "$expect" ]; then
  echo "FAIL $name: expected $expect, found $found ${message:-} ($build/$name.log)"
  exit 1
fi
if [ "$found" = pass ]; then
  echo "PASS $name: no error, ${states} states, ${seconds} s"
else
  echo "PASS $name: fault found as expected: ${message}"
fi
