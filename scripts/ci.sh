#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    if "$@"; then
        echo "=== ${name}: passed"
        passed=$((passed + 1))
    else
        echo "=== ${name}: FAILED"
        failed=$((failed + 1))
        failures+=("${name}")
    fi
}

# Compare the committed cases with freshly generated ones
cases_current() {
    local fresh
    fresh=$(mktemp -d)
    "${PYTHON}" tests/gen_cases.py --out "${fresh}" > /dev/null && diff -r -q tests/cases "${fresh}"
    local status=$?
    rm -rf "${fresh}"
    return ${status}
}

step formats "${PYTHON}" model/check_formats.py
step cases cases_current
step function signoff run signoff/ulva_tka.toml --only lock,design,bench,coverage,mutants -j "${THREADS}" --out build/signoff/ci-function
step revision-sources make eco2-sources
step revision-function signoff run signoff/ulva_tka_eco2.toml --only design,bench,coverage,mutants -j "${THREADS}" \
    --out build/signoff/ci-function-eco2
step layout make ci THREADS="${THREADS}"

echo
if [ ${failed} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
