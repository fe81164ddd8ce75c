#!/bin/sh
# ==============================================================================
# run_mutants.sh : unit testbenches on mutant copies of the RTL
# ==============================================================================
#
# Usage: tests/units/run_mutants.sh [N ...]   (default: every mutant_N.patch)
# N is the part of the patch name after mutant_, for example 5 or f9_3.
# Each patch is applied to its own copy of rtl/ under build/mutants/N, and
# make -k unit-tests runs there. A mutant passes this script only when at
# least one testbench fails on it.

set -u
cd "$(dirname "$0")/../.."

numbers=$*
if [ -z "$numbers" ]; then
    numbers=$(ls tests/probes/mutant_*.patch | sed 's/.*mutant_\(.*\)\.patch/\1/' | sort -V)
fi

status=0
for n in $numbers; do
    dir=build/mutants/$n
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/"
    if ! patch -s -d "$dir" -p1 < tests/probes/mutant_$n.patch; then
        echo "mutant $n: patch does not apply"
        status=1
        continue
    fi

    make --no-print-directory -k unit-tests UNIT_RTL=$dir/rtl UNIT_DIR=$dir/units \
        > "$dir/make.log" 2>&1
    if grep -q '^unit-tests: PASS' "$dir/make.log"; then
        echo "mutant $n: SURVIVED"
        status=1
    else
        echo "mutant $n: caught"
    fi
    grep -h '^UNIT FAIL' "$dir"/units/*/seed*.log 2>/dev/null | head -n 6 | sed 's/^/    /'
    grep -h 'failed, see' "$dir/make.log" | sed 's/^/    /'
done
exit $status
