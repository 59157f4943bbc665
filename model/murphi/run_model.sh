#!/bin/sh
# usage: run_model.sh BUILD NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" for a clean model, else a pattern (grep -E) for the error
# that its run must report.
set -eu

build=$1
name=$2
source=$3
expect=$4
shift 4

mkdir -p "$build"
model=$build/$name.m
log=$build/$name.log
cp "$source" "$model"

# constants are overridden in place, and each override must take
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$model"
  if ! grep -q "^  $constant: $value;" "$model"; then
    echo "$name: constant $constant not found in $source" >&2
    exit 1
  fi
done

# Faulty variants run on one thread, so the trace is the shortest and
# repeats. A liveness failure needs the whole state space, so it keeps four.
threads=4
case $expect in
  pass|*liveness*) ;;
  *) threads=1 ;;
esac

rumur --quiet --deadlock-detection off --threads $threads --output "$build/$name.c" "$model"
cc -O2 -mcx16 -std=gnu11 -o "$build/$name" "$build/$name.c" -lpthread

# a run past five minutes counts as failed
start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
steps=$(grep -c '^Rule .* fired\.$' "$log" || true)

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    result=pass
  else
    result=FAIL
  fi
  detail="clean"
else
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -qE "$expect" "$log"; then
    result=pass
  else
    result=FAIL
  fi
  detail="trace of $steps rules: $(grep -oE "$expect" "$log" | head -n 1)"
fi

line="$result $name states=${states:-none} time=${seconds}s $detail"
echo "$line" | tee "$build/$name.result"
[ "$result" = pass ]
