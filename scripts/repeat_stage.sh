#!/usr/bin/env bash
# Runs one stage again into a second build folder, from a copy of the input files of its first
# run, and compares the two runs (scripts/compare_stage.sh). Called by make repeat, which exports
# the flow's settings; the thread count must be the first run's.
# Usage: scripts/repeat_stage.sh STAGE BUILD REPEAT_BUILD
set -euo pipefail
stage=$1
build=$2
repeat=$3
design=${DESIGN:?}
case $stage in
  cts)    inputs="place/$design.odb place/scan_chains.txt"; script=flow/cts.tcl ;;
  groute) inputs="cts/$design.odb"; script=flow/groute.tcl ;;
  route)  inputs="groute/$design.odb"; script=flow/droute.tcl ;;
  eco)    inputs="route/$design.odb route/$design.spef"; script=flow/eco.tcl ;;
  *) echo "repeat: no repeat of stage $stage (cts, groute, route, eco)"; exit 1 ;;
esac
# The ECO stage writes into the folder named eco, the others into their stage's name
rm -rf "${repeat:?}/$stage"
for file in $inputs; do
  if [ ! -f "$build/$file" ]; then
    echo "repeat: $build/$file is missing"
    exit 1
  fi
  mkdir -p "$repeat/$(dirname "$file")"
  cp "$build/$file" "$repeat/$file"
done
mkdir -p "$repeat/$stage"
echo "repeat: $stage into $repeat at $THREADS threads, log in $repeat/$stage/$stage.log"
BUILD=$repeat SDC=constraints/func.sdc ${OPENROAD:-openroad} -no_init -exit $script \
  > "$repeat/$stage/$stage.log" 2>&1 || { tail -30 "$repeat/$stage/$stage.log"; exit 1; }
scripts/compare_stage.sh "$build/$stage" "$repeat/$stage"
