#!/bin/sh
# The floorplan check must fail on the outline of the earlier floorplans, whose notch kept its
# planned 1,050.24 x 831.60 um while the north arm grew to 1,636.74 um.
set -u
work=build/flow/tests/old_outline
rm -rf $work
mkdir -p $work/reports
if [ ! -f build/flow/synth.v ]; then
  echo "FAIL: no synthesized netlist at build/flow/synth.v"
  exit 1
fi
cp build/flow/synth.v $work/
FLOW_DIR=$work NOTCH_WIDTH=1050.24 NOTCH_HEIGHT=831.60 EAST_WIDTH=1000.32 NORTH_HEIGHT=1636.74 TMPDIR=/tmp \
  openroad -no_init -exit flow/floorplan.tcl > $work/floorplan.log 2>&1 \
  || { echo "FAIL: could not floorplan the old outline"; tail $work/floorplan.log; exit 1; }
python3 scripts/check_floorplan.py $work/floorplan.odb > $work/check_bad.log 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "^FAIL notch_share: notch 17.26% of" $work/check_bad.log \
  || ! grep -q "17.3% is outside 25 +/- 1%" $work/check_bad.log; then
  echo "FAIL: check_floorplan did not reject the old outline's notch share (exit $status)"
  cat $work/check_bad.log
  exit 1
fi
grep "notch_share" $work/check_bad.log
echo "PASS: check_floorplan rejects the old outline"
