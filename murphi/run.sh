#!/bin/sh
# ============================================================================
# run.sh
# Build and check the Murphi protocol models
# ============================================================================
#
# murphi/run.sh                      check both models, every check must pass
#                                    (the message model in each of its scopes)
# murphi/run.sh MODEL:NAME ...       one planted fault, which must fail, or one
#                                    relaxed rule, which must still pass
# murphi/run.sh planted              every planted fault of both models
# murphi/run.sh variants             every relaxed rule

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/murphi"
limit=${MURPHI_TIMEOUT:-300}
threads=${MURPHI_THREADS:-4}
status=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$build" || exit 2

# ---- One model run ----------------------------------------------------------
# check MODEL NAME KNOB EXPECT [SCOPE], where KNOB is PLANT or VARIANT and
# SCOPE a named value of the model's SCOPE constant
check() {
  model=$1
  fault=$2
  knob=$3
  expect=$4
  scope=${5:-}
  source="$root/murphi/$model.m"
  name=$model
  [ -z "$scope" ] || name="$name-$(echo "$scope" | tr 'A-Z' 'a-z')"
  [ "$fault" = none ] || name="$name-$fault"
  copy="$build/$name.m"

  if [ ! -f "$source" ]; then
    echo "run.sh: $source missing" >&2
    status=1
    return
  fi
  if [ "$fault" = none ]; then
    cp "$source" "$copy"
  else
    value=$(sed -n "s/^  $fault *: *\([0-9][0-9]*\);.*/\1/p" "$source")
    if [ -z "$value" ]; then
      echo "run.sh: $model has no planted fault $fault" >&2
      status=1
      return
    fi
    sed "s/^  $knob  *: 0;/  $knob : $value;/" "$source" > "$copy"
    if ! grep -q "^  $knob : $value;" "$copy"; then
      echo "run.sh: could not plant $fault in $model" >&2
      status=1
      return
    fi
  fi

  if [ -n "$scope" ]; then
    sed -i "s/^  SCOPE  *: [A-Z0-9]*;/  SCOPE : $scope;/" "$copy"
    if ! grep -q "^  SCOPE : $scope;" "$copy"; then
      echo "run.sh: could not set scope $scope in $model" >&2
      status=1
      return
    fi
  fi

  if ! rumur --deadlock-detection stuck --pack-state off --threads "$threads" \
         --output "$build/$name.c" "$copy" > "$build/$name.rumur.log" 2>&1; then
    echo "run.sh: rumur failed on $name, see $build/$name.rumur.log" >&2
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
         > "$build/$name.cc.log" 2>&1; then
    echo "run.sh: cc failed on $name, see $build/$name.cc.log" >&2
    status=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.out" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))

  if [ $rc -eq 124 ]; then
    echo "$name: time-out after $limit s" >&2
    status=1
    return
  fi

  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired in .*/\1 states, \2 rules/p' \
           "$build/$name.out" | tail -n 1)
  passed=$(grep -c "No error found" "$build/$name.out")
  failed=$(grep -c "error(s) found" "$build/$name.out")
  reason=$(grep -m 1 -E "Assertion failed|invariant .* failed|liveness property .* violated|^[[:space:]]*deadlock" \
           "$build/$name.out" | sed 's/^[[:space:]]*//')

  if [ -z "$states" ] || [ $((passed + failed)) -ne 1 ]; then
    echo "$name: result not understood (exit $rc), see $build/$name.out" >&2
    status=1
    return
  fi

  if [ "$expect" = pass ]; then
    if [ "$passed" -eq 1 ] && [ $rc -eq 0 ]; then
      echo "$name: pass, $states, $seconds s"
    else
      echo "$name: FAIL, $reason, $states, $seconds s" >&2
      status=1
    fi
  else
    if [ "$failed" -eq 1 ] && [ -n "$reason" ]; then
      echo "$name: fault caught, $reason, $states, $seconds s"
    else
      echo "$name: FAULT MISSED, $states, $seconds s" >&2
      status=1
    fi
  fi
}

# ---- Planted faults and relaxed rules ---------------------------------------------
# names MODEL KNOB lists the named values that follow "KNOB : 0;"
names() {
  sed -n "/^  $2  *: 0;/,/^\$/s/^  \([A-Z_][A-Z_]*\) *: *[1-9][0-9]*;.*/\1/p" "$root/murphi/$1.m"
}

# scope_of MODEL NAME gives EGRESS for a fault marked "egress scope", and
# TRIGGER for one marked "trigger scope"
scope_of() {
  sed -n "s/^  $2  *: *[0-9][0-9]*; *-- \([a-z][a-z]*\) scope.*/\1/p" "$root/murphi/$1.m" \
    | tr 'a-z' 'A-Z'
}

echo "rumur $(rumur --version 2>&1 | head -n 1)"

if [ $# -eq 0 ]; then
  check messages none PLANT pass
  check messages none PLANT pass EGRESS
  check messages none PLANT pass TRIGGER
  check commit none PLANT pass
elif [ "$1" = planted ]; then
  for model in messages commit; do
    for fault in $(names $model PLANT); do
      check $model "$fault" PLANT fail "$(scope_of $model "$fault")"
    done
  done
elif [ "$1" = variants ]; then
  for model in messages commit; do
    for variant in $(names $model VARIANT); do
      check $model "$variant" VARIANT pass
    done
  done
else
  for arg in "$@"; do
    model=${arg%%:*}
    name=${arg#*:}
    if names "$model" VARIANT | grep -qx "$name"; then
      check "$model" "$name" VARIANT pass
    else
      check "$model" "$name" PLANT fail "$(scope_of "$model" "$name")"
    fi
  done
fi

exit $status
