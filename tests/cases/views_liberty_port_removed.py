# Writes a copy of a Liberty timing view of abf without its snap_valid pin.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if re.match(r'\s*pin\("snap_valid"\)\s*\{', line))
depth, end = 0, start
for end in range(start, len(lines)):
    depth += lines[end].count("{") - lines[end].count("}")
    if depth == 0:
        break
open(target, "w").writelines(lines[:start] + lines[end + 1:])
