import re
import sys

COLUMN = ("u_slice1", "u_slice5")
SHIFT_UM = 2.5
REACH_UM = 25.0
MARGIN_UM = 1.0
SPARES_NEAR = 6

SLICE = r"(\n    - {name} lb_slice \+ \w+ \( )(-?\d+)( -?\d+ \) \w+ ;)"
SPARE = re.compile(r"^    - (spare_group\d+)_\w+ \S+ [^(\n]*\( (-?\d+) (-?\d+) \)", re.M)
DROP_COUNT = re.compile(r"^    - u_regs\.drop_count\\\[\S+ \S+ [^(\n]*\( (-?\d+) (-?\d+) \)", re.M)


def middle(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main(source, target):
    text = open(source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # The second column of slices moves east, which widens the channel west of it.
    for name in COLUMN:
        pattern = SLICE.format(name=re.escape(name))
        text, count = re.subn(pattern, lambda found: found.group(1) + str(int(found.group(2)) + round(SHIFT_UM * units))
                              + found.group(3), text)
        if count != 1:
            sys.exit(f"top_floorplan_fault: slice {name} not found")

    # The groups nearest DROP_COUNT go, one at a time, until fewer than six remain in its reach.
    # The reach is taken a little wider here, because the check measures from cell centres and
    # this script from cell origins.
    groups = {}
    for group, x, y in SPARE.findall(text):
        groups.setdefault(group, []).append((int(x) / units, int(y) / units))
    drop_count = [(int(x) / units, int(y) / units) for x, y in DROP_COUNT.findall(text)]
    if not groups or not drop_count:
        sys.exit("top_floorplan_fault: no spare groups or no DROP_COUNT flops")
    count_x, count_y = middle(drop_count)
    distances = sorted((abs(x - count_x) + abs(y - count_y), group)
                       for group, (x, y) in ((group, middle(points)) for group, points in groups.items()))
    near = [group for distance, group in distances if distance <= REACH_UM + MARGIN_UM]
    removed = near[: max(len(near) - SPARES_NEAR + 1, 0)]
    if not removed:
        sys.exit("top_floorplan_fault: no group to remove")

    for group in removed:
        text, components = re.subn(rf"^    - {group}_\w+ [^\n]*;\n", "", text, flags=re.M)
        text, pins = re.subn(rf" \( {group}_\w+ \w+ \)", "", text)
        if components != len(groups[group]) or pins == 0:
            sys.exit(f"top_floorplan_fault: {group} not removed cleanly")
    total = len(re.findall(r"^    - ", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")], re.M))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total} ;", text, count=1, flags=re.M)

    open(target, "w").write(text)
    print(f"top_floorplan_fault: {' and '.join(COLUMN)} moved {SHIFT_UM} um east, {' and '.join(removed)} removed "
          f"({len(near)} groups within {REACH_UM + MARGIN_UM:.0f} um of DROP_COUNT before)")


if __name__ == "__main__":
    main(*sys.argv[1:])
