#!/bin/sh
# Job file of the equivalence check: JOB TOP "CLOCKS" "HELD_LOW" LIBERTY...
job=$1 top=$2 clocks=$3 held=$4
shift 4

list() {
  printf '['
  sep=''
  for item in "$@"; do printf "%s'%s'" "$sep" "$item"; sep=', '; done
  printf ']'
}

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(list "$@")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(list $clocks)"
  # several clocks: glitches and crossings are left to the sign-off checks
  echo "control_rule: off"
  printf 'constants: {'
  sep=''
  for port in $held; do printf '%s%s: 0' "$sep" "$port"; sep=', '; done
  echo '}'
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1800"
  echo "threads: ${THREADS:-4}"
  echo "report_json: report.json"
} > "$job"
