#!/bin/bash
set -u
source_tree=$1
mutant=$2
work=$3
run=${4:-test=stall}
tree=$work/tree
objects=$(realpath -m "$work/obj")
log=$work/bench.log

# Scratch tree, laid out as the bench include expects
rm -rf "$tree"
mkdir -p "$tree/tests"
cp -rp "$source_tree/rtl" "$source_tree/tb" "$source_tree/model" "$tree/" || exit 1
cp -r tests/cases "$tree/tests/" || exit 1
if ! patch -s -p1 -d "$tree" < "$mutant"; then
  echo "mutant check: $mutant does not apply to $source_tree"
  exit 1
fi

# A build failure or a run that never reports is no catch
if ${MAKE:-make} -C "$tree" -f tb/bench.mk bench BENCH_RUNS="$run" BENCH_DIR="$objects" > "$log" 2>&1; then
  echo "mutant check: $run passes with $mutant, the mutant is not caught"
  exit 1
fi
if ! grep -q "^$run  *FAIL" "$log"; then
  echo "mutant check: $run gave no verdict with $mutant (see $log)"
  tail -n 5 "$log"
  exit 1
fi
echo "mutant check: $mutant caught by $run"
grep -h -m 3 "BENCH FAIL" "$objects/$(echo "$run" | tr ':=' '_-').log"
exit 0
