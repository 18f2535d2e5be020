#!/bin/sh
# The views check must fail on a copy of the views whose typical Liberty has lost snap_valid.
set -u
views=${1:-build/views/base}
database=${2:-build/flow/final.odb}
work=build/views/tests/port_removed
if [ ! -f "$views/abf_func_typical.lib" ] || [ ! -f "$database" ]; then
  echo "FAIL: no views at $views or no database at $database"
  exit 1
fi
rm -rf $work
mkdir -p $(dirname $work)
cp -al "$views" $work
rm $work/abf_func_typical.lib
python3 tests/cases/views_liberty_port_removed.py "$views/abf_func_typical.lib" $work/abf_func_typical.lib || {
  echo "FAIL: could not write the bad copy"; exit 1; }
python3 scripts/check_views.py $work --database "$database" > $work/check_bad.log 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL liberty-func-typical" $work/check_bad.log \
    || ! grep -q "no pin snap_valid" $work/check_bad.log; then
  echo "FAIL: check_views did not catch snap_valid missing from abf_func_typical.lib (exit $status)"
  cat $work/check_bad.log
  exit 1
fi
echo "PASS: check_views rejects abf_func_typical.lib without snap_valid"
