#!/bin/bash
# every step runs even after a failure, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
log_dir="$build/ci"
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# synthesis and pack run beside the simulations
( step_start=$SECONDS
  if make --no-print-directory synth pack > "$log_dir/synth_pack.log" 2>&1; then
      echo pass > "$log_dir/synth_pack.status"
  else
      echo fail > "$log_dir/synth_pack.status"
  fi
  echo $((SECONDS - step_start)) > "$log_dir/synth_pack.time" ) &
synth_job=$!

step params-check make --no-print-directory params-check
step model-test make --no-print-directory model-test
step lint make --no-print-directory lint
step pins-check make --no-print-directory pins-check
step docs make --no-print-directory docs
step sim-unit make --no-print-directory sim-unit
step sim-mult make --no-print-directory sim-mult
step sim-unitctl make --no-print-directory sim-unitctl
step sim-top make --no-print-directory sim-top
step sim-top-icarus make --no-print-directory sim-top-icarus
step faults make --no-print-directory faults

wait $synth_job
if [ "$(cat "$log_dir/synth_pack.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
    echo "ci: synth-pack passed in $(cat "$log_dir/synth_pack.time") s"
else
    failed=$((failed + 1))
    failures="$failures synth-pack"
    echo "ci: synth-pack FAILED, last lines:"
    tail -n 25 "$log_dir/synth_pack.log" | sed 's/^/    /'
fi

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
