import re
import sys

PLACED = re.compile(r"^    - (\S+) (\S+) \+ SOURCE \w+ \+ PLACED \( (\d+) (\d+) \) (\S+) ;$", re.M)
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)
ROW_HEIGHT = 270


# The middle of the gap between rows at height y that lies nearest the die's middle, which is a
# channel between two slices.
def gap_middle(text, y, die_right):
    spans = sorted((int(x), int(x) + int(count) * int(step))
                   for x, row_y, count, step in ROW.findall(text) if int(row_y) == y)
    gaps = [(left[1], right[0]) for left, right in zip(spans, spans[1:]) if right[0] > left[1]]
    if not gaps:
        sys.exit(f"rows_fault: no gap between the rows at y {y}")
    west, east = min(gaps, key=lambda gap: abs(gap[0] + gap[1] - die_right))
    return (west + east) // 2


def main(source, target):
    text = open(source).read()
    die_right, die_top = map(int, re.search(r"^DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \) ;", text, re.M).groups())
    logic = [m for m in PLACED.finditer(text)
             if not m.group(1).startswith(("FILLER", "TAP", "PHY")) and "DECAP" not in m.group(2)]
    logic.sort(key=lambda m: m.group(1))
    if len(logic) < 4:
        sys.exit("rows_fault: fewer than four placed logic cells")
    first, second, third, fourth = logic[:4]

    # The first cell lands on the second, the third moves half a site east and the fourth moves
    # into the channel nearest the die's middle, a hundred rows below the die's middle height,
    # where the south slices stand and no row crosses the channel.
    low_y = die_top // 2 // ROW_HEIGHT * ROW_HEIGHT - ROW_HEIGHT * 100
    moves = {
        first.group(1): (second.group(3), second.group(4), second.group(5)),
        third.group(1): (str(int(third.group(3)) + 27), third.group(4), third.group(5)),
        fourth.group(1): (str(gap_middle(text, low_y, die_right)), str(low_y), fourth.group(5)),
    }

    def move(match):
        if match.group(1) not in moves:
            return match.group(0)
        x, y, orient = moves[match.group(1)]
        return f"    - {match.group(1)} {match.group(2)} + SOURCE DIST + PLACED ( {x} {y} ) {orient} ;"

    changed = PLACED.sub(move, text)
    open(target, "w").write(changed)
    print("rows_fault: " + ", ".join(f"{name} to ({x}, {y})" for name, (x, y, _) in moves.items()))


if __name__ == "__main__":
    main(*sys.argv[1:])
