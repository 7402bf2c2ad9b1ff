#!/bin/bash
# Every check of continuous integration. The testbench runs of the three
# levels go side by side with the layout checks; a failing check does not stop
# the others, and the last line gives the counts. Any failing check fails
# the run.
set -u
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$log_dir/$name.result"
  else
    echo "fail $((SECONDS - start))" >"$log_dir/$name.result"
  fi
}

report() {
  local name=$1
  local verdict seconds
  if ! read -r verdict seconds <"$log_dir/$name.result"; then
    verdict=fail
    seconds=?
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s), log $log_dir/$name.log"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

levels="hn_bank hn_filter hn_slice"
checks=()
rm -f "$log_dir"/*.result

# sources, design descriptions, the testbench and its mutants at every level
for level in $levels; do
  run "signoff-$level" make --no-print-directory "ci-signoff-$level" &
  checks+=("signoff-$level")
done

# the testbench on the A1 sources
run a1-bench make --no-print-directory ci-a1-bench &
checks+=(a1-bench)

# the bank through global placement, its netlist proved equal to the RTL
run flow-bank make --no-print-directory ci-flow
checks+=(flow-bank)

# the proofs of surviving mutants, and one on a control mutant that must fail
for proof in mutant-proofs fault-mutant-proofs; do
  run "$proof" make --no-print-directory "$proof"
  checks+=("$proof")
done

# the flow's own checks, each on a bad input that must fail
for fault in unconstrained unmatched macro supply check; do
  run "fault-$fault" make --no-print-directory "fault-$fault"
  checks+=("fault-$fault")
done

# floorplan and scan targets on the placed partitions
for level in hn_bank hn_filter; do
  run "floorplan-$level" make --no-print-directory "$level-check"
  checks+=("floorplan-$level")
done

# constraints and taps at every level
for level in $levels; do
  run "early-$level" make --no-print-directory "ci-early-$level"
  checks+=("early-$level")
done

wait
for name in "${checks[@]}"; do
  report "$name"
done

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
