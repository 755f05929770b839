#!/bin/bash
# Murphi model check
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 MODEL.m BUILD_DIR DEADLOCK_MODE [CONSTANT=VALUE ...] [EXPECTED_TEXT]" >&2
  echo "with EXPECTED_TEXT the run must fail with it, otherwise it must pass" >&2
  exit 2
fi

model=$1
build=$2
deadlock=$3
shift 3
overrides=()
expected=
for argument in "$@"; do
  if [[ $argument =~ ^[A-Z_0-9]+=[a-z0-9]+$ ]]; then
    overrides+=("$argument")
  else
    expected=$argument
  fi
done
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}

# name the run after its overrides, and refuse a constant that is not there
name=$(basename "$model" .m)
mkdir -p "$build"
for override in "${overrides[@]}"; do
  constant=${override%%=*}
  name="$name-$(echo "$constant" | tr 'A-Z_' 'a-z-')"
  if ! grep -Eq "^  $constant: [a-z0-9]+;" "$model"; then
    echo "FAIL $name: constant $constant not found in $model"
    exit 1
  fi
done

# flip each overridden constant in a copy
source="$build/$name.m"
cp "$model" "$source"
for override in "${overrides[@]}"; do
  sed -i -E "s/^  ${override%%=*}: [a-z0-9]+;/  ${override%%=*}: ${override#*=};/" "$source"
done

echo "generating $name"
rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$build/$name.c" "$source" \
  > "$build/$name.rumur.log" 2>&1 || { cat "$build/$name.rumur.log"; echo "FAIL $name: rumur"; exit 1; }

echo "compiling $name"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 || { cat "$build/$name.cc.log"; echo "FAIL $name: cc"; exit 1; }

echo "running $name (limit ${limit} s)"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no verdict within ${limit} s"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log" && [ -n "$states" ]; then
    echo "PASS $name: $states in ${seconds} s"
    exit 0
  fi
  grep -E 'failed|deadlock|error' "$build/$name.log" | head -5
  echo "FAIL $name: see $build/$name.log"
  exit 1
fi

# a replayed counterexample must fail, and for the expected reason
if [ "$status" -ne 0 ] && grep -q "$expected" "$build/$name.log"; then
  echo "PASS $name: fails as expected ($expected) after $states"
  exit 0
fi
echo "FAIL $name: expected a failure with '$expected', see $build/$name.log"
exit 1
