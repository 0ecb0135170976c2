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
pending=""

tally() {
    local name="$1"
    local status="$2"
    local seconds="$3"
    if [ "$status" = pass ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $seconds s, last lines:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        tally "$name" pass $((SECONDS - start))
    else
        tally "$name" fail $((SECONDS - start))
    fi
}

background() {
    local name="$1"
    shift
    ( start=$SECONDS
      if "$@" > "$log_dir/$name.log" 2>&1; then
          echo pass > "$log_dir/$name.status"
      else
          echo fail > "$log_dir/$name.status"
      fi
      echo $((SECONDS - start)) > "$log_dir/$name.time" ) &
    pending="$pending $name:$!"
}

collect() {
    local entry name
    for entry in $pending; do
        name="${entry%%:*}"
        wait "${entry##*:}"
        tally "$name" "$(cat "$log_dir/$name.status" 2>/dev/null || echo fail)" \
            "$(cat "$log_dir/$name.time" 2>/dev/null || echo '?')"
    done
}

# longest chains first
# The job counts are sized for 15 cores. The top-level scenarios set the length, and the
# ring bench comes next, most of it one lap case.
background sim-top make --no-print-directory sim-top TOP_JOBS=8
background sim-ring make --no-print-directory sim-ring
background synth_pack make --no-print-directory synth pack
background sim-top-icarus make --no-print-directory sim-top-icarus
background model-test make --no-print-directory model-test
background formal make --no-print-directory formal

# The unit vectors are made here once, before the faults step links them into its copies,
# so that two makes never write them at the same time. A case that fails here fails again
# in sim-unit and in the faults step.
make --no-print-directory -j 6 unit-vectors > "$log_dir/unit-vectors.log" 2>&1
background faults make --no-print-directory faults

step params-check make --no-print-directory params-check
step lint make --no-print-directory lint
step pins-check make --no-print-directory pins-check
step docs make --no-print-directory docs
step sim-unit make --no-print-directory sim-unit
step sim-unit-netlist make --no-print-directory sim-unit-netlist
step sim-mult make --no-print-directory sim-mult
step sim-unitctl make --no-print-directory sim-unitctl
step sim-host make --no-print-directory sim-host
step sim-host-icarus make --no-print-directory sim-host-icarus HOST_JOBS=4

collect

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
