#!/bin/sh
# usage: check.sh MODEL NAME EXPECT [SED-EXPRESSION ...]
# EXPECT is "pass", or the error text that the run must report.
set -u

model=$1
name=$2
expect=$3
shift 3

: "${RUMUR:=rumur}" "${CC:=cc}" "${MURPHI_THREADS:=2}" "${MURPHI_BUILD:=../../build/murphi}"
mkdir -p "$MURPHI_BUILD" || exit 1
MURPHI_BUILD=$(cd "$MURPHI_BUILD" && pwd) || exit 1
source_file=$(pwd)/$model.m
cd "$MURPHI_BUILD" || exit 1

# configuration
if [ $# -gt 0 ]; then
    sed "$@" "$source_file" > "$name.m" || exit 1
    if cmp -s "$source_file" "$name.m"; then
        echo "$name: the substitutions left $model.m unchanged"
        exit 1
    fi
else
    cp "$source_file" "$name.m" || exit 1
fi

# scalarset symmetry permutes the line names along a trace, so traces are made without it
symmetry=heuristic
[ "$expect" = pass ] || symmetry=off

"$RUMUR" --quiet --colour off --threads "$MURPHI_THREADS" --pack-state off \
    --deadlock-detection stuttering --symmetry-reduction "$symmetry" \
    --output "$name.c" "$name.m" || exit 1
"$CC" -O2 -mcx16 -o "$name" "$name.c" -lpthread || exit 1

./"$name" > "$name.log" 2>&1
status=$?
summary=$(grep -a 'states, .* rules fired in' "$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$name.log" \
        && ! echo "$summary" | grep -q '^0 states'; then
        echo "$name: pass, $summary"
        exit 0
    fi
    echo "$name: FAIL (exit $status), see $MURPHI_BUILD/$name.log"
    grep -a -A2 'following is the error\|violated\|not hit' "$name.log" | head -n 12
    exit 1
fi

if [ $status -ne 0 ] && grep -q -F "$expect" "$name.log"; then
    echo "$name: counterexample found as expected, $summary"
    exit 0
fi
echo "$name: FAIL, expected \"$expect\" (exit $status), see $MURPHI_BUILD/$name.log"
exit 1
