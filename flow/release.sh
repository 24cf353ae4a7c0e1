#!/bin/sh
# Release run

MAKE=${MAKE:-make}
DESIGN=${DESIGN:-acq}
logs=build/logs
times=$logs/release_times.txt
mkdir -p $logs
: > $times
failed=""
start=$(date +%s)

# Note how long a part took since the run started
mark() {
  echo "$1 $(( ($(date +%s) - start) / 60 )) min" | tee -a $times
}

# Run make on some targets in the background, logging to a file of the part's name
part() {
  name=$1
  shift
  ( $MAKE --no-print-directory "$@" > $logs/make_$name.log 2>&1 && mark "$name done after" ) &
}

# Synthesize the corrected RTL of both releases beside the base revision's 1.0 layout
part synth r11-synth r12-synth
synth_job=$!
$MAKE --no-print-directory finish > $logs/make_base.log 2>&1 || { echo "release: base 1.0 layout failed"; exit 1; }
mark "base 1.0 layout done after"
wait $synth_job || failed="$failed synth"

# Sign a 1.2 revision off in the background
sign() {
  ( signoff run signoff/$1.toml $SIGNOFF_ARGS > $logs/signoff_$1.log 2>&1; status=$?
    mark "signoff $1 done after"; exit $status ) &
}

# The base revision's 1.0 GDS, its 1.1 and 1.2 layouts, and the ECO revision's 1.0, 1.1 and 1.2
# layouts side by side
part base_1.0 gds
base_job=$!
( $MAKE --no-print-directory r11 > $logs/make_base_1.1.log 2>&1 && mark "base 1.1 layout done after" &&
  $MAKE --no-print-directory r12-gds > $logs/make_base_1.2.log 2>&1 && mark "base 1.2 layout done after" ) &
base_r12_job=$!
( $MAKE --no-print-directory eco > $logs/make_eco_1.0.log 2>&1 && mark "eco 1.0 layout done after" &&
  $MAKE --no-print-directory r11-eco > $logs/make_eco_1.1.log 2>&1 && mark "eco 1.1 layout done after" &&
  $MAKE --no-print-directory r12-eco-gds > $logs/make_eco_1.2.log 2>&1 && mark "eco 1.2 layout done after" ) &
eco_job=$!
if wait $base_r12_job; then
  sign ${DESIGN}_r12
  signoff_base=$!
  $MAKE --no-print-directory r12-views > $logs/make_views_base.log 2>&1 || failed="$failed views"
  mark "base views done after"
else
  failed="$failed base-1.2"
fi
if wait $eco_job; then
  sign ${DESIGN}_eco_r12
  signoff_eco=$!
else
  failed="$failed eco-1.2"
fi

# Make the ECO revision's views and run the own checks while the sign-offs run. A check that
# fails with a row of its name in signoff/pending is a listed miss.
$MAKE --no-print-directory r12-eco-views > $logs/make_views_eco.log 2>&1 || failed="$failed views"
mark "views done after"
listed=""
for target in check clocks xcheck r12-xcheck eco-budgets eco-cells r11-cells r12-cells r12-scan-sim balance antenna; do
  if ! $MAKE --no-print-directory $target > $logs/check_$target.log 2>&1; then
    if grep -q "^$target " signoff/pending 2>/dev/null; then
      listed="$listed $target"
    else
      failed="$failed $target"
    fi
  fi
  tail -n 3 $logs/check_$target.log
done
mark "own checks done after"
wait $base_job || failed="$failed base-1.0-gds"
for config in base eco; do
  eval "job=\${signoff_$config:-}"
  [ -n "$job" ] && { wait $job || failed="$failed signoff:$config"; }
done
for config in ${DESIGN}_r12 ${DESIGN}_eco_r12; do
  echo "release: $config"
  tail -n 40 $logs/signoff_$config.log 2>/dev/null || echo "release: $config was not signed off"
done
mark "release run done after"
[ -n "$listed" ] && echo "release: failed, listed in signoff/pending:$listed"
if [ -n "$failed" ]; then
  echo "release: failed:$failed"
  exit 1
fi
