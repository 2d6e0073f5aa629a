#!/bin/sh
# Outcome of the equivalence check run in FOLDER, read from its JSON report: equal, different or
# undecided. eqcheck exits 0 for equivalent, 1 for a difference and 2 or more for no answer.
report=$1/report.json
if [ ! -f "$report" ]; then
  echo "undecided: $report is missing"
  exit 1
fi
code=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' "$report") || {
  echo "undecided: $report cannot be read"
  exit 1
}
case $code in
  0) echo "equal" ;;
  1) echo "different" ;;
  *) echo "undecided (exit $code)" ;;
esac
