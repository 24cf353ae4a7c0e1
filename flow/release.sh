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

# Synthesize the corrected RTL beside the base revision's 1.0 layout
part r11_synth r11-synth
synth_job=$!
$MAKE --no-print-directory finish > $logs/make_base.log 2>&1 || { echo "release: base 1.0 layout failed"; exit 1; }
mark "base 1.0 layout done after"
wait $synth_job || failed="$failed r11-synth"

# Sign a 1.1 revision off in the background
sign() {
  ( signoff run signoff/$1.toml $SIGNOFF_ARGS > $logs/signoff_$1.log 2>&1; status=$?
    mark "signoff $1 done after"; exit $status ) &
}

# The base revision's 1.0 GDS, its 1.1 layout and sign-off, and the ECO revision's 1.0 and then
# 1.1 layout side by side
part base_1.0 gds
base_job=$!
( $MAKE --no-print-directory r11-gds > $logs/make_base_1.1.log 2>&1 && mark "base 1.1 layout done after" ) &
base_r11_job=$!
( $MAKE --no-print-directory eco-gds > $logs/make_eco_1.0.log 2>&1 && mark "eco 1.0 layout done after" &&
  $MAKE --no-print-directory r11-eco-gds > $logs/make_eco_1.1.log 2>&1 && mark "eco 1.1 layout done after" ) &
eco_job=$!
if wait $base_r11_job; then
  sign ${DESIGN}_r11
  signoff_base=$!
else
  failed="$failed base-1.1"
fi
if wait $eco_job; then
  sign ${DESIGN}_eco_r11
  signoff_eco=$!
else
  failed="$failed eco-1.1"
fi

# Make the views and run the own checks while the sign-offs run
$MAKE --no-print-directory base-views eco-views r11-views r11-eco-views > $logs/make_views.log 2>&1 ||
  failed="$failed views"
mark "views done after"
for target in check clocks xcheck r11-xcheck eco-budgets eco-cells r11-cells r11-scan-sim; do
  $MAKE --no-print-directory $target > $logs/check_$target.log 2>&1 || failed="$failed $target"
  tail -n 3 $logs/check_$target.log
done
mark "own checks done after"
wait $base_job || failed="$failed base-1.0-gds"
for config in base eco; do
  eval "job=\${signoff_$config:-}"
  [ -n "$job" ] && { wait $job || failed="$failed signoff:$config"; }
done
for config in ${DESIGN}_r11 ${DESIGN}_eco_r11; do
  echo "release: $config"
  tail -n 40 $logs/signoff_$config.log 2>/dev/null || echo "release: $config was not signed off"
done
mark "release run done after"
if [ -n "$failed" ]; then
  echo "release: failed:$failed"
  exit 1
fi
