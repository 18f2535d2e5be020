#!/bin/bash
set -euo pipefail

# An optional folder stands in for rtl/, to try the check on a damaged copy
rtl_dir=${1:-rtl}
out=${2:-build/equiv}
freeze=24da64e
depth=5
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "EQUIV FAIL: $*"
  exit 1
}
trap 'echo "EQUIV FAIL: stopped at line $LINENO of $0"' ERR

# ENCLOSING LEVELS
# A module whose ports changed since the freeze cannot be matched with its frozen version, and
# one whose reserved inputs the block ties off equals it only with those ties. Each is proven
# as part of the module that instantiates it, and a change to the package with the whole block.
declare -A enclosing=(
  [abf_pkg]=abf
  [abf_config_sync]=abf           # reserved status fields tied off at the top, block configuration
  [abf_core]=abf                  # block configuration
  [abf_sequencer]=abf_core        # block configuration
  [abf_tracker]=abf               # block configuration
  [abf_internal_unit]=abf_core    # no innovation row
  [abf_array_rotation]=abf_internal_unit
)

# CHANGED FILES
# Untracked files count as changed, because they have no frozen version to agree with. The
# plain forms in rtl/original are no part of the block, and the trace compare checks them.
changed=$(git diff --name-only "$freeze" -- rtl/ ':!rtl/original')
untracked=$(git ls-files --others --exclude-standard -- rtl/ ':!rtl/original')
modules=()
for file in $(printf '%s\n' $changed $untracked | sort -u); do
  name=$(basename "$file" .sv)
  [ "$file" = "rtl/$name.sv" ] || fail "$file is not a module file of rtl/"
  # A removed module is left out of the gate side, whose elaboration fails if anything uses it
  if [ ! -e "$file" ] && [ ! -e "$rtl_dir/$name.sv" ]; then
    echo "$name is removed"
    continue
  fi
  [ -f "$rtl_dir/$name.sv" ] || fail "$file is missing from $rtl_dir"
  git cat-file -e "$freeze:$file" 2>/dev/null || fail "$file has no version at $freeze"
  for version in "$(git show "$freeze:$file")" "$(cat "$rtl_dir/$name.sv")"; do
    declared=$(grep -oE '^\s*(module|package)\s+\w+' <<< "$version" | awk '{print $2}' || true)
    [ "$declared" = "$name" ] || fail "$file does not hold exactly the module or package $name (found: ${declared:-none})"
  done
  proven=$name
  while [ -n "${enclosing[$proven]:-}" ]; do
    proven=${enclosing[$proven]}
  done
  [ "$proven" = "$name" ] || echo "$name is proven as part of $proven"
  modules+=("$proven")
done
if [ ${#modules[@]} -eq 0 ]; then
  echo "EQUIV PASS: no RTL file differs from $freeze"
  exit 0
fi
mapfile -t modules < <(printf '%s\n' "${modules[@]}" | sort -u)
echo "modules to prove: ${modules[*]}"

# FREEZE SOURCES
# The configuration crossing's mends change the function on purpose, so the frozen side takes
# them from tb/equiv/mends.patch and everything else must still match the freeze.
mkdir "$out/freeze"
git archive "$freeze" rtl design.json | tar -x -C "$out/freeze"
patch -d "$out/freeze" -p1 --batch --fuzz=0 --quiet < tb/equiv/mends.patch || fail "tb/equiv/mends.patch does not apply to $freeze"

# ELABORATION
# Both sides at P = 1
for dir in "$out/freeze/rtl" "$rtl_dir"; do
  grep -q 'localparam int P = 1;' "$dir/abf_pkg.sv" || fail "$dir/abf_pkg.sv does not set P = 1"
done
for side in gold gate; do
  if [ $side = gold ]; then
    json=$out/freeze/design.json
    dir=$out/freeze/rtl
  else
    json=design.json
    dir=$rtl_dir
  fi
  files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + name[3:] if name.startswith("rtl/") else name)
' "$json" "$dir")
  for file in $files; do
    [ -f "$file" ] || fail "missing $file"
  done
  if ! SIDE=$side OUT=$out KIT_MODELS=tb/equiv/kit_models.sv FILES="$files" MODULES="${modules[*]}" \
       yosys -q -l "$out/$side.log" -c tb/equiv/elaborate.tcl < /dev/null > /dev/null 2>&1; then
    grep -m 5 "ERROR" "$out/$side.log" || true
    fail "Yosys could not elaborate the $side side, see $out/$side.log"
  fi
done
cmp -s "$out/gold.instances" "$out/gate.instances" || fail "instances of the changed modules differ, see $out/*.instances"

# PROOFS
failed=0
while read -r name path work; do
  start=$SECONDS
  if MODULE=$name WORK=$work DEPTH=$depth KIT_MODELS=tb/equiv/kit_models.sv \
     yosys -q -l "$work/prove.log" -c tb/equiv/prove.tcl < /dev/null > /dev/null 2>&1 \
     && grep -q "Equivalence successfully proven!" "$work/prove.log"; then
    echo "EQUIV PASS: $name ($path) $((SECONDS - start)) s"
  else
    echo "EQUIV FAIL: $name ($path) $((SECONDS - start)) s, see $work/prove.log"
    grep -m 10 "Unproven \$equiv\|ERROR" "$work/prove.log" | sed 's/^/    /' || true
    failed=$((failed + 1))
  fi
done < "$out/gate.instances"

[ $failed -eq 0 ] || fail "$failed of $(wc -l < "$out/gate.instances") instances not proven equal to $freeze at P = 1"
echo "EQUIV PASS: $(wc -l < "$out/gate.instances") instances of ${#modules[@]} modules equal to $freeze at P = 1"
