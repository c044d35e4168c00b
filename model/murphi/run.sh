#!/bin/bash
# Protocol model checks

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
cases=$root/tests/cases/murphi
work=${MODEL_WORK:-$root/build/model}
threads=4
limit=300
failures=0

# check the tools
for tool in rumur cc patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

# generate and compile one verifier
build() {
  local name=$1
  local source=$2
  rumur --threads "$threads" --deadlock-detection stuck --colour off \
    --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 || return 1
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1
}

# run one verifier under the time limit
verify() {
  local name=$1
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
}

explored() {
  grep -E 'states, [0-9]+ rules fired' "$work/$1.log" | sed 's/^[[:space:]]*//'
}

# models, each expected to pass
for source in "$models"/*.m; do
  name=$(basename "$source" .m)
  echo "model $name: checking"
  if ! build "$name" "$source"; then
    echo "FAIL $name: verifier not built, see $work/$name.rumur.log"
    failures=$((failures + 1))
    continue
  fi
  verify "$name"
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$name.log"; then
    echo "FAIL $name: see $work/$name.log"
    grep -E 'failed|violated|not hit|error' "$work/$name.log" | head -5
    failures=$((failures + 1))
  else
    echo "PASS $name: $(explored "$name")"
  fi
done

# broken copies, each expected to fail with its own message
for patch_file in "$cases"/*.patch; do
  [ -e "$patch_file" ] || continue
  name=case_$(basename "$patch_file" .patch)
  model=$(sed -n 's/^Model: //p' "$patch_file")
  expect=$(sed -n 's/^Expect: //p' "$patch_file")
  echo "case $name: checking"
  if [ -z "$model" ] || [ -z "$expect" ]; then
    echo "FAIL $name: no Model or Expect line"
    failures=$((failures + 1))
    continue
  fi
  if ! patch -s -o "$work/$name.m" "$models/$model" < "$patch_file" > "$work/$name.patch.log" 2>&1; then
    echo "FAIL $name: patch does not apply to $model"
    failures=$((failures + 1))
    continue
  fi
  if ! build "$name" "$work/$name.m"; then
    echo "FAIL $name: verifier not built, see $work/$name.rumur.log"
    failures=$((failures + 1))
    continue
  fi
  verify "$name"
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    failures=$((failures + 1))
  elif [ "$status" -eq 0 ]; then
    echo "FAIL $name: the broken copy passes"
    failures=$((failures + 1))
  elif ! grep -qF -- "$expect" "$work/$name.log"; then
    echo "FAIL $name: failed without \"$expect\", see $work/$name.log"
    failures=$((failures + 1))
  else
    echo "PASS $name: fails with \"$expect\" after $(explored "$name")"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
