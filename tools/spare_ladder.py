import re
import sys
from pathlib import Path

# Arguments: the ladder.txt of a copy of gatesyn's stages, the routed netlist and the spare
# flop that an ECO wired as a new register. The one kept register of the ladder whose cell
# the netlist lacks is given the spare as its cell, so that eqcheck's ladder pairs them. The
# hints are not believed, so a wrong pairing can only leave the proof undecided.
ladder_path, netlist_path, spare = sys.argv[1:]

cells = set()
for line in Path(netlist_path).read_text().splitlines():
    match = re.match(r"^\s*\w+\s+\\?(\S+)\s+\(", line)
    if match:
        cells.add(match.group(1))
if spare not in cells:
    sys.exit(f"spare_ladder: {netlist_path} has no cell {spare}")

lines = Path(ladder_path).read_text().splitlines()
missing = []
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) >= 4 and fields[1] == "kept" and fields[2].replace("/", ".") not in cells:
        missing.append(index)
if len(missing) != 1:
    names = ", ".join(lines[index].split("\t")[0] for index in missing)
    sys.exit(f"spare_ladder: {len(missing)} kept registers lack a cell in {netlist_path}, expected one: {names}")

fields = lines[missing[0]].split("\t")
print(f"spare_ladder: {fields[0]} is paired with {spare}")
fields[2] = spare
lines[missing[0]] = "\t".join(fields)
Path(ladder_path).write_text("\n".join(lines) + "\n")
