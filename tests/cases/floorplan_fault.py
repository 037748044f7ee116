import re
import sys

PIN = "dec_valid[0]"
MACRO = r"lanes\[1\].u_lane.u_ram1.u_macro"
RING_PAIR = ("ring_in_valid", "ring_out_valid")
SIGNAL_PIN = re.compile(r"^    - (\S+) \+ NET [^;]*?\+ USE SIGNAL[^;]*?\+ FIXED \( (-?\d+) (-?\d+) \)", re.M)


def pin_entry(text, name):
    start = text.find(f"\n    - {name} + NET ")
    end = text.find(";", start)
    if start < 0 or end < 0:
        sys.exit(f"floorplan_fault: pin {name} not found")
    return start, end


def trade_places(text, first, second):
    entries = sorted((pin_entry(text, name), name) for name in (first, second))
    places = {name: re.search(r"\+ FIXED \( \S+ \S+ \)", text[start:end]).group(0)
              for (start, end), name in entries}
    for (start, end), name in reversed(entries):
        other = second if name == first else first
        text = text[:start] + text[start:end].replace(places[name], places[other]) + text[end:]
    return text


# Where the ring's bits stand in pairs at the middle of the spine edge, the output of the first
# pair trades places with the pin two places west of its input, which parts that pair.
def part_ring_pair(text):
    pins = {name: (int(x), int(y)) for name, x, y in SIGNAL_PIN.findall(text)}
    if not all(name in pins for name in RING_PAIR):
        sys.exit("floorplan_fault: no ring_in_valid or ring_out_valid pin")
    edge_y = pins[RING_PAIR[0]][1]
    edge = sorted((x, name) for name, (x, y) in pins.items() if y == edge_y)
    order = [name for _, name in edge]
    west = order.index(RING_PAIR[0])
    if abs(order.index(RING_PAIR[1]) - west) != 1 or west < 2:
        return text, None
    partner = order[west - 2]
    return trade_places(text, RING_PAIR[1], partner), partner


def main(source, target):
    text = open(source).read()
    die_top = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \) ;", text, re.M).group(1))
    text, partner = part_ring_pair(text)

    # One decision pin moves from the south edge to the north edge, keeping its shape.
    start, end = pin_entry(text, PIN)
    entry = text[start:end]
    shape_top = int(re.search(r"\+ LAYER \w+ \( \S+ \S+ \) \( \S+ (\S+) \)", entry).group(1))
    moved = re.sub(r"\+ FIXED \( (\S+) \S+ \)", rf"+ FIXED ( \g<1> {die_top - shape_top} )", entry)
    text = text[:start] + moved + text[end:]

    # One macro is turned upside down in place.
    text, count = re.subn(r"(\n    - " + re.escape(MACRO) + r" \S+ \+ FIXED \( \S+ \S+ \) )N ;", r"\1S ;", text)
    if moved == entry or count != 1:
        sys.exit("floorplan_fault: the pin or the macro was not changed")

    open(target, "w").write(text)
    print(f"floorplan_fault: {PIN} moved to the north edge, {MACRO} turned to S")
    if partner:
        print(f"floorplan_fault: ring pair parted, {RING_PAIR[1]} traded places with {partner}")


if __name__ == "__main__":
    main(*sys.argv[1:])
