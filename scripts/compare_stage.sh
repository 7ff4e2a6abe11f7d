#!/usr/bin/env bash
# Compares two runs of one stage: its step records (steps/) and its summary, file by file.
# Usage: scripts/compare_stage.sh FIRST_STAGE_DIR SECOND_STAGE_DIR
# Prints "REPEAT IDENTICAL" and exits 0 only when both folders hold the same step records, each
# equal byte for byte, and equal summaries; otherwise it names the first file that differs (in
# step order) with its first differing lines and exits 1. A folder without step records or
# without a summary fails: there is nothing to compare.
set -u
first=$1
second=$2
status=0
for dir in "$first" "$second"; do
  if [ ! -d "$dir/steps" ] || [ -z "$(ls -A "$dir/steps" 2>/dev/null)" ]; then
    echo "REPEAT FAILED: no step records in $dir/steps"
    exit 1
  fi
  if [ ! -f "$dir/reports/summary.rpt" ]; then
    echo "REPEAT FAILED: no summary in $dir/reports"
    exit 1
  fi
done
names_first=$(cd "$first/steps" && ls | sort)
names_second=$(cd "$second/steps" && ls | sort)
if [ "$names_first" != "$names_second" ]; then
  echo "REPEAT DIFFERS: the step records differ in their names"
  diff <(echo "$names_first") <(echo "$names_second") | head -10
  exit 1
fi
count=0
for name in $names_first; do
  count=$((count + 1))
  if ! cmp -s "$first/steps/$name" "$second/steps/$name"; then
    lines=$(wc -l < "$first/steps/$name")
    changed=$(diff "$first/steps/$name" "$second/steps/$name" | grep -c '^[<>]')
    echo "REPEAT DIFFERS: first at steps/$name ($changed of $lines lines differ); first differences:"
    diff "$first/steps/$name" "$second/steps/$name" | head -12
    status=1
    break
  fi
done
if ! cmp -s "$first/reports/summary.rpt" "$second/reports/summary.rpt"; then
  echo "REPEAT DIFFERS: reports/summary.rpt"
  diff "$first/reports/summary.rpt" "$second/reports/summary.rpt" | head -20
  status=1
fi
if [ $status -eq 0 ]; then
  echo "REPEAT IDENTICAL: $count step records and the summary of $first and $second"
fi
exit $status
