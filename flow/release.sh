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

# The base revision's 1.0 GDS, its 1.1 layout, and the ECO revision's 1.0 and then 1.1 layout
# side by side
part base_1.0 gds
base_job=$!
part base_1.1 r11-gds
base_r11_job=$!
( $MAKE --no-print-directory eco-gds > $logs/make_eco_1.0.log 2>&1 && mark "eco 1.0 layout done after" &&
  $MAKE --no-print-directory r11-eco-gds > $logs/make_eco_1.1.log 2>&1 && mark "eco 1.1 layout done after" ) &
eco_job=$!
wait $base_r11_job || failed="$failed base-1.1"
wait $eco_job || failed="$failed eco-1.1"

# Sign both 1.1 revisions off, and meanwhile make the views and run the own checks
for config in ${DESIGN}_r11 ${DESIGN}_eco_r11; do
  ( signoff run signoff/$config.toml $SIGNOFF_ARGS > $logs/signoff_$config.log 2>&1; status=$?
    mark "signoff $config done after"; exit $status ) &
  eval "signoff_$config=$!"
done
$MAKE --no-print-directory base-views eco-views r11-views r11-eco-views > $logs/make_views.log 2>&1 ||
  failed="$failed views"
mark "views done after"
for target in check clocks xcheck r11-xcheck eco-budgets eco-cells r11-cells r11-scan-sim; do
  $MAKE --no-print-directory $target > $logs/check_$target.log 2>&1 || failed="$failed $target"
  tail -n 3 $logs/check_$target.log
done
mark "own checks done after"
wait $base_job || failed="$failed base-1.0-gds"
for config in ${DESIGN}_r11 ${DESIGN}_eco_r11; do
  eval "wait \$signoff_$config" || failed="$failed signoff:$config"
  echo "release: $config"
  tail -n 40 $logs/signoff_$config.log
done
mark "release run done after"
if [ -n "$failed" ]; then
  echo "release: failed:$failed"
  exit 1
fi
