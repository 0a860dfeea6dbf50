#!/bin/bash
# ----------------------------------------------------------------------
# run.sh
# Model-check the protocol models with rumur
# ----------------------------------------------------------------------

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=${1:-$(cd "$model_dir/.." && pwd)/build/model}
threads=4
time_limit=300
passed=0
failed=0

mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done

# Generate, compile and run one model. Prints the verifier's status line.
check() {
  local source=$1 name=$2 run_threads=$3
  local start elapsed

  rumur --quiet --threads "$run_threads" --deadlock-detection off --pack-state off \
    "$source" --output "$out_dir/$name.c" > "$out_dir/$name.log" 2>&1 || return 2
  gcc -std=c11 -O2 -mcx16 -pthread "$out_dir/$name.c" -o "$out_dir/$name" \
    >> "$out_dir/$name.log" 2>&1 || return 2

  start=$(date +%s)
  timeout "$time_limit" "$out_dir/$name" > "$out_dir/$name.log" 2>&1
  local status=$?
  elapsed=$(( $(date +%s) - start ))
  echo "$elapsed" > "$out_dir/$name.seconds"
  return $status
}

states() {
  sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out_dir/$1.log" | tail -1
}

# Models as written must pass every property
for name in fsc_messages fsc_pipeline; do
  check "$model_dir/$name.m" "$name" "$threads"
  status=$?
  if [ $status -eq 0 ] && grep -q "No error found" "$out_dir/$name.log"; then
    echo "PASS $name: $(states $name) states in $(cat $out_dir/$name.seconds) s"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, see $out_dir/$name.log"
    failed=$((failed + 1))
  fi
done

# Each counterexample must still appear with its rule switched off. A
# single thread gives the shortest trace.
counterexamples=(
  "fsc_messages SOURCE_RESET_WITH_CORE message taken without its header"
  "fsc_messages HEADER_AFTER_RESET     invariant \"quiet cache holds the host version\" failed"
  "fsc_messages COMMIT_BEFORE_UPDATE   installed version the host never had"
  "fsc_messages DROP_OLDER_UPDATE      version returned for a key went backwards"
  "fsc_messages REFETCH_ON_ERROR       liveness property \"damaged rows are rewritten\" violated"
  "fsc_messages ERROR_FILL_ANY_VERSION liveness property \"damaged rows are rewritten\" violated"
  "fsc_pipeline BLOCK_AT_STAGING       invariant \"no lookup of the set is in flight once it is drained\" failed"
)

for line in "${counterexamples[@]}"; do
  read -r model rule expected <<< "$line"
  name=${model}_without_$(echo "$rule" | tr 'A-Z' 'a-z')
  sed "s/^\(  $rule *: \)true;/\1false;/" "$model_dir/$model.m" > "$out_dir/$name.m"

  if ! grep -q "^  $rule *: false;" "$out_dir/$name.m"; then
    echo "FAIL $name: rule $rule not found in $model.m"
    failed=$((failed + 1))
    continue
  fi

  check "$out_dir/$name.m" "$name" 1
  status=$?
  if [ $status -eq 1 ] && grep -qF "$expected" "$out_dir/$name.log"; then
    echo "PASS $name: counterexample found, trace in $out_dir/$name.log"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected \"$expected\""
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
