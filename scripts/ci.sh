#!/bin/bash
# CI steps; each one fails the run
set -euo pipefail

export LC_ALL=C.UTF-8
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}
export HOME=${HOME:-$(mktemp -d)}
CI_BUILD=build/ci
mkdir -p "$CI_BUILD"

step() {
    echo
    echo "=== $1"
    shift
    local start=$SECONDS
    "$@"
    echo "=== passed in $((SECONDS - start)) s"
}

# packages of the scripts; the flow's tools are installed on the machine
install_packages() {
    local missing=()
    for package in make python3 git; do
        dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
    done
    if [ ${#missing[@]} -gt 0 ]; then
        apt-get update -q
        apt-get install -y -q --no-install-recommends "${missing[@]}"
    fi
    bash tools/installed.sh
}

step "packages" install_packages
step "sign-off lock" signoff lock
step "cases for the benches" make bench-cases
step "design, bench, coverage and mutants" signoff run signoff/rate_est.toml --only lock,design,bench,coverage,mutants
# Its own folder keeps the slice's whole sign-off report, which the top's level check reads.
step "slice design, bench, coverage and mutants" signoff run signoff/rate_slice.toml --only lock,design,bench,coverage,mutants \
    --out "$CI_BUILD/signoff/rate_slice"
step "own checks on bad inputs" make check-bad-inputs
step "four-state reset of the RTL" make check-reset-x-rtl
step "unit testbenches" make unit-benches
step "unit testbenches on bad inputs" make unit-benches-bad
step "slice synthesis" make slice-synth SLICE=$CI_BUILD/rate_slice
step "slice floorplan" make slice-floorplan SLICE=$CI_BUILD/rate_slice
step "slice placement" make slice-place SLICE=$CI_BUILD/rate_slice
step "slice layout targets, placed" make check-layout-slice CHECK_STAGE=placed SLICE=$CI_BUILD/rate_slice CHECKS=$CI_BUILD/checks
step "slice spare islands on bad inputs" make check-spares-bad SLICE=$CI_BUILD/rate_slice CHECKS=$CI_BUILD/checks
step "slice equivalence" make slice-equivalence SLICE=$CI_BUILD/rate_slice
step "slice views" make slice-views SLICE=$CI_BUILD/rate_slice
step "slice early sign-off" make slice-early SLICE=$CI_BUILD/rate_slice
step "top early sign-off" make top-early TOP=$CI_BUILD/rate_est SLICE_VIEWS=$CI_BUILD/rate_slice/views
step "top layout targets, placed" make check-layout-top CHECK_STAGE=placed TOP=$CI_BUILD/rate_est SLICE=$CI_BUILD/rate_slice \
    SLICE_VIEWS=$CI_BUILD/rate_slice/views CHECKS=$CI_BUILD/checks
step "top pins against release 1.2" make check-pins CHECK_STAGE=placed TOP=$CI_BUILD/rate_est CHECKS=$CI_BUILD/checks
step "top pins on a bad input" make check-pins-bad TOP=$CI_BUILD/rate_est CHECKS=$CI_BUILD/checks
step "slice floorplan check" make slice-check SLICE=$CI_BUILD/rate_slice

echo
echo "CI passed"
