#!/usr/bin/env bash
# Landing checks: function, then the flow through global placement with its checks, for 1.0 and grade 8000, and
# revision A1's bench, ECO stage and equivalence, and revision B0's bench and flow through global placement
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -40 "build/ci/$name.log"
    fi
}

# Steps that share no output run side by side; each group is reported in its own order once all have ended.
together() {
    local names=()
    local spec
    for spec in "$@"; do
        local name=${spec%%:*}
        names+=("$name")
        ( start=$SECONDS; eval "${spec#*:}" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status"
          echo $((SECONDS - start)) > "build/ci/$name.seconds" ) &
    done
    wait
    local name
    for name in "${names[@]}"; do
        echo "== $name"
        if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS $name ($(cat "build/ci/$name.seconds") s)"
        else
            failed=$((failed + 1))
            echo "FAIL $name"
            tail -40 "build/ci/$name.log"
        fi
    done
}

step stats-copy make stats-copy
step grade-copy make grade-copy
step a1-copy make a1-copy
step b0-copy make b0-copy
together \
    "function:signoff run signoff/huaraz_sch.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j 8" \
    "function-stats:signoff run signoff/huaraz_sch_stats.toml --only lock,design,bench,mutants,coverage --out build/ci/function_stats -j 8" \
    "function-grade:signoff run signoff/huaraz_sch_8000.toml --only lock,design --out build/ci/function_grade -j 4" \
    "function-b0:signoff run signoff/huaraz_sch_8000_b0.toml --only lock,design --out build/ci/function_b0 -j 4" \
    "bench-units:make bench-units && make bench-units-selftest"
# A1's and B0's benches run the unit testbenches too, whose release 1.1 results share one folder with those above.
step bench-a1 make a1-bench
step bench-b0 make b0-bench
step place make place
step grade-place make grade-place
together \
    "early:signoff run signoff/huaraz_sch.toml --early build/layout/4_place.def --out build/ci/early -j 8" \
    "early-grade:signoff run signoff/huaraz_sch_8000.toml --early build/g8000/layout/4_place.def --out build/ci/early_grade -j 8" \
    "a1-equivalence:make a1-eco && make a1-equivalence" \
    "early-b0:make b0-place && signoff run signoff/huaraz_sch_8000_b0.toml --early build/b0/layout/4_place.def --out build/ci/early_b0 -j 8" \
    "checks:make check-place && make check-place-selftest && make equivalence EQ_NETLIST=build/layout/4_place.v EQ_DIR=build/ci/equivalence && make check-floorplan && make check-floorplan-selftest && make check-scan && make check-scan-selftest && make check-reset-x && make check-reset-x-selftest"
grep -hE '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^figures' build/ci/function.log build/ci/function_stats.log \
    build/ci/early.log build/ci/function_grade.log build/ci/early_grade.log build/ci/function_b0.log build/ci/early_b0.log 2>/dev/null

echo "ci: $passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
