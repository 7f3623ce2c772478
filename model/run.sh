#!/bin/sh
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$build_dir"
failures=0

check() {
  name=$1
  source=$2
  log=$build_dir/$name.log
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$build_dir/$name.c" "$source" > "$build_dir/$name.rumur.log" 2>&1; then
    echo "$name: FAIL, rumur rejected the model"
    sed 's/^/    /' "$build_dir/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread
  status=0
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1 || status=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no result within ${time_limit}s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$name: FAIL, $summary"
    grep -v 'thread [0-9]*:' "$log" | grep -A 2 'error trace for' | sed 's/^/    /'
    echo "    trace in $log"
    failures=$((failures + 1))
  else
    echo "$name: pass, $summary"
  fi
}

check l2_protocol "$model_dir/l2_protocol.m"

# the liveness proof of the pipeline does not finish in time at three credits, so safety
# is checked at three and liveness at two
murphi2murphi --remove-liveness "$model_dir/partition_pipeline.m" > "$build_dir/partition_pipeline_safety.m"
check partition_pipeline_safety "$build_dir/partition_pipeline_safety.m"

sed 's/^  CREDITS: 3;$/  CREDITS: 2;/' "$model_dir/partition_pipeline.m" > "$build_dir/partition_pipeline_liveness.m"
if grep -q '^  CREDITS: 2;$' "$build_dir/partition_pipeline_liveness.m"; then
  check partition_pipeline_liveness "$build_dir/partition_pipeline_liveness.m"
else
  echo "partition_pipeline_liveness: FAIL, credit constant not found"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ]
