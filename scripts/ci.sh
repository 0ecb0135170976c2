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
step sim-unit-netlist make --no-print-directory sim-unit-netlist

# the planted faults share the unit vectors made above and then run beside the other benches
( step_start=$SECONDS
  if make --no-print-directory faults > "$log_dir/faults.log" 2>&1; then
      echo pass > "$log_dir/faults.status"
  else
      echo fail > "$log_dir/faults.status"
  fi
  echo $((SECONDS - step_start)) > "$log_dir/faults.time" ) &
faults_job=$!

step sim-mult make --no-print-directory sim-mult
step sim-unitctl make --no-print-directory sim-unitctl

# the ring bench is led by one long case, so it runs beside the host and top-level benches
( step_start=$SECONDS
  if make --no-print-directory sim-ring > "$log_dir/sim-ring.log" 2>&1; then
      echo pass > "$log_dir/sim-ring.status"
  else
      echo fail > "$log_dir/sim-ring.status"
  fi
  echo $((SECONDS - step_start)) > "$log_dir/sim-ring.time" ) &
ring_job=$!

step sim-host make --no-print-directory sim-host
step sim-top make --no-print-directory sim-top
step sim-top-icarus make --no-print-directory sim-top-icarus
collect() {
    local name="$1"
    local job="$2"
    wait "$job"
    if [ "$(cat "$log_dir/$name.status" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(cat "$log_dir/$name.time") s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED, last lines:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

collect sim-ring $ring_job
collect faults $faults_job
collect synth_pack $synth_job

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
