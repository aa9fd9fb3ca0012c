#!/bin/sh
# Rumur check runner

set -u
check=$1
build=$2
source_dir=$(dirname "$0")
name=$(basename "$check" .sed)
rumur=${RUMUR:-rumur}
threads=${MODEL_THREADS:-4}
cc=${MODEL_CC:-gcc}
cflags=${MODEL_CFLAGS:--std=c11 -O2 -mcx16}
limit=${MODEL_TIMEOUT:-600}
memory=${MODEL_MEMORY_KB:-16000000}

fail() {
    echo "FAIL $name: $*"
    exit 1
}

model=$(sed -n 's/^# model: //p' "$check")
expect=$(sed -n 's/^# expect: //p' "$check")
[ -n "$model" ] && [ -n "$expect" ] || fail "no '# model:' or '# expect:' line in $check"
[ -f "$source_dir/$model.m" ] || fail "no model $source_dir/$model.m"
command -v "$rumur" > /dev/null || fail "rumur not found"
mkdir -p "$build"

# Take the edits of the base check, if any, then this check's own
base=$(sed -n 's/^# base: //p' "$check")
: > "$build/$name.edits"
if [ -n "$base" ]; then
    [ -f "$(dirname "$check")/$base.sed" ] || fail "no base check $base"
    grep -v '^#' "$(dirname "$check")/$base.sed" >> "$build/$name.edits"
fi
grep -v '^#' "$check" >> "$build/$name.edits"

# Apply the edits one at a time so that an edit that no longer matches shows
cp "$source_dir/$model.m" "$build/$name.m"
while IFS= read -r edit; do
    [ -n "$edit" ] || continue
    sed -e "$edit" "$build/$name.m" > "$build/$name.edit"
    cmp -s "$build/$name.m" "$build/$name.edit" && fail "edit does not apply: $edit"
    mv "$build/$name.edit" "$build/$name.m"
done < "$build/$name.edits"

# Generate and compile the verifier
echo "$name: $model, expect $expect"
"$rumur" --quiet --threads "$threads" --deadlock-detection off "$build/$name.m" --output "$build/$name.c" \
    || fail "rumur could not translate $build/$name.m"
$cc $cflags "$build/$name.c" -o "$build/$name" -lpthread || fail "$cc could not compile $build/$name.c"

# Run it with a time and memory limit
start=$(date +%s)
(ulimit -v "$memory"; timeout "$limit" "$build/$name") > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
summary="${states:-?} states, $seconds s, log $build/$name.log"

[ "$status" -ne 124 ] || fail "timed out after $limit s ($summary)"
if [ "$expect" = pass ]; then
    [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log" || fail "verifier reported an error ($summary)"
else
    [ "$status" -eq 1 ] || fail "verifier ended with status $status, not a reported error ($summary)"
    grep -qF -- "$expect" "$build/$name.log" || fail "error is not '$expect' ($summary)"
fi
echo "PASS $name: $summary"
