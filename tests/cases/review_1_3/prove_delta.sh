#!/bin/bash
# ============================================================================
# prove_delta.sh : delta unit of 1.3 against 1.2.1, and a wrong select
# ============================================================================
# Usage: prove_delta.sh BUILD_DIR
# Proves rtl/vdec_delta_unit.sv equal to the unit of commit 8b93103^ over
# every state, register by register, with Yosys's equivalence passes. A copy
# whose output select takes the delta flag in place of the keep flag must
# fail the same proof. Exits 0 only when both come out as expected.

set -u
if [ $# -ne 1 ]; then
    echo "usage: prove_delta.sh BUILD_DIR" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)

git -C "$root" show "8b93103^:rtl/vdec_delta_unit.sv" \
    | sed 's/^module vdec_delta_unit$/module vdec_delta_unit_1_2_1/' > "$build/delta_1_2_1.sv" || exit 1
grep -q '^module vdec_delta_unit_1_2_1$' "$build/delta_1_2_1.sv" || { echo "prove_delta: FAIL: old unit not renamed"; exit 1; }

# Wrong select: a restart segment of a delta list would add the old base
sed 's/out_values\[k\] <= sum_keep_base ? base + sums\[k\] : sums\[k\];/out_values[k] <= sum_delta ? base + sums[k] : sums[k];/' \
    "$root/rtl/vdec_delta_unit.sv" > "$build/delta_wrong.sv"
if cmp -s "$root/rtl/vdec_delta_unit.sv" "$build/delta_wrong.sv"; then
    echo "prove_delta: FAIL: the wrong select was not made"
    exit 1
fi

prove() {
    local name=$1 unit=$2
    cat > "$build/$name.ys" <<EOF
read_slang $root/rtl/vdec_pkg.sv $unit $build/delta_1_2_1.sv --top vdec_delta_unit --top vdec_delta_unit_1_2_1
proc
memory
opt_clean
rename vdec_delta_unit delta_new
rename vdec_delta_unit_1_2_1 delta_old
equiv_make delta_old delta_new equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF
    yosys -q -l "$build/$name.log" "$build/$name.ys" > /dev/null 2>&1
    local status=$?
    echo "$name: status $status, $(grep -E 'are proven and|Equivalence successfully proven' "$build/$name.log" | tr -s ' ' | tr '\n' ' ')"
    return $status
}

failed=0
if prove equal "$root/rtl/vdec_delta_unit.sv"; then
    grep -q 'Equivalence successfully proven!' "$build/equal.log" || failed=1
else
    failed=1
fi
if prove wrong "$build/delta_wrong.sv"; then
    failed=1
elif ! grep -q 'unproven' "$build/wrong.log"; then
    echo "prove_delta: the wrong select stopped before the proof"
    failed=1
fi
if [ $failed -ne 0 ]; then
    echo "prove_delta: FAIL"
    exit 1
fi
echo "prove_delta: PASS"
