import argparse
import re
import sys

CALL = re.compile(r"\blookup_at\((?P<pipe>[^,;]+?),\s*(?P<lane>\d+)\s*,")
DECLARATION = re.compile(r"^\s*task automatic lookup_at\(int pipe, int lane,.*\);\s*$")

# Two directed lookups on one pipeline, lane and cycle put only one descriptor on the port and
# can leave an expectation without its decision, so the copy refuses them as they are queued.
GUARD = """\
    if (lane >= LANES)
      fail($sformatf("lane fold: directed lookup on pipeline %0d lane %0d of %0d", pipe, lane, LANES));
    foreach (directed_descs[i])
      if (directed_descs[i].cycle == at && directed_descs[i].pipe == pipe && directed_descs[i].lane == lane)
        fail($sformatf("lane fold: two directed lookups on pipeline %0d lane %0d in cycle %0d", pipe, lane, at));
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("output")
    parser.add_argument("--fold", default="{lane} % LANES",
                        help="expression that replaces a literal lane, {lane} standing for it")
    args = parser.parse_args()

    with open(args.bench) as source:
        lines = source.readlines()

    declarations = [n for n, line in enumerate(lines) if DECLARATION.match(line)]
    if len(declarations) != 1:
        sys.exit(f"{args.bench}: expected one declaration of lookup_at, found {len(declarations)}")
    declaration = declarations[0]

    folded = []
    for number, line in enumerate(lines):
        if number == declaration:
            continue

        def fold(match):
            lane = match.group("lane")
            expression = args.fold.format(lane=lane)
            folded.append((number + 1, match.group("pipe").strip(), lane, expression))
            return f"lookup_at({match.group('pipe')}, {expression},"

        lines[number] = CALL.sub(fold, line)

    if not folded:
        sys.exit(f"{args.bench}: no directed lookup with a literal lane")

    lines.insert(declaration + 1, GUARD)
    with open(args.output, "w") as output:
        output.writelines(lines)

    for number, pipe, lane, expression in folded:
        print(f"line {number}: pipeline {pipe}, lane {lane} -> {expression}")
    print(f"{len(folded)} directed lookups folded into {args.output}")


if __name__ == "__main__":
    main()
