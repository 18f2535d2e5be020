#!/bin/sh
# The routing and ECO stages read the antenna report to find the gate pins that still break a
# ratio (flow/antennas.tcl). The reader must find the one VIOLATED gate pin of a report in the
# checker's format and must stop on a line that it does not know.
# tests/cases/antenna_report_violated.rpt holds the first two pins of run full-8's routing-stage
# report from check_antennas; antenna_report_unparsed.rpt is the same with an unknown suffix
# on two of its ratio lines.
set -u
failures=0
mkdir -p build/tests
run() {
  printf 'source flow/antennas.tcl\nputs "pins: [violated_gate_pins %s]"\n' "$1" > build/tests/antenna_report.tcl
  openroad -no_init -exit build/tests/antenna_report.tcl 2>&1 | grep -v "^OpenROAD\|^Features\|license\|^\[INFO ORD"
}
found=$(run tests/cases/antenna_report_violated.rpt)
if [ "$found" = "pins: {net40147 input_stage.pin_gate.gate/SCE}" ]; then
  echo "PASS: the report's one violated gate pin is found: $found"
else
  echo "FAIL: expected {net40147 input_stage.pin_gate.gate/SCE}, read: $found"
  failures=$((failures + 1))
fi
found=$(run tests/cases/antenna_report_unparsed.rpt)
if echo "$found" | grep -q "antennas: unparsed line"; then
  echo "PASS: an unknown line stops the reader"
else
  echo "FAIL: an unknown line did not stop the reader: $found"
  failures=$((failures + 1))
fi
[ $failures -eq 0 ]
