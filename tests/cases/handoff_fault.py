import re
import shutil
import sys
from pathlib import Path

OUTSIDE = "/opt/signoff/sdc.tcl"


def main(source, target, level):
    source, target = Path(source), Path(target)
    target.mkdir(parents=True)
    for path in source.iterdir():
        if path.is_file():
            (target / path.name).symlink_to(path.resolve())

    # The abstract loses its first signal pin.
    lef = (source / f"{level}.lef").read_text()
    pin = re.search(r"^  PIN (\S+)\n(?:(?!^  END ).*\n)*?    USE SIGNAL ;\n(?:.*\n)*?^  END \1\n", lef, re.M)
    if not pin:
        sys.exit(f"handoff_fault: {level}.lef has no signal pin")
    (target / f"{level}.lef").unlink()
    (target / f"{level}.lef").write_text(lef[:pin.start()] + lef[pin.end():])

    # The fast model calls its first pin by another name.
    library = (source / f"{level}_ff.lib").read_text()
    first = re.search(r'^\s*pin\s*\(\s*"([^"]+)"\s*\)', library, re.M)
    if not first:
        sys.exit(f"handoff_fault: {level}_ff.lib has no pin")
    renamed = library[:first.start(1)] + first.group(1) + "_renamed" + library[first.end(1):]
    (target / f"{level}_ff.lib").unlink()
    (target / f"{level}_ff.lib").write_text(renamed)

    # The database differs from the signed-off one in one byte, and the DEF is left out.
    database = bytearray((source / f"{level}.odb").read_bytes())
    database[len(database) // 2] ^= 0xFF
    (target / f"{level}.odb").unlink()
    (target / f"{level}.odb").write_bytes(database)
    (target / f"{level}.def").unlink()

    # The slow functional SDC sources the sign-off helper again.
    constraints = (source / f"{level}_func_ss.sdc").read_text()
    (target / f"{level}_func_ss.sdc").unlink()
    (target / f"{level}_func_ss.sdc").write_text(constraints + f"source {OUTSIDE}\n")

    # The sums stay those of the good folder.
    (target / "MANIFEST").unlink()
    shutil.copyfile(source / "MANIFEST", target / "MANIFEST")
    print(f"handoff_fault: pin {pin.group(1)} left out of the LEF, pin {first.group(1)} renamed in the fast model, "
          f"one byte of {level}.odb changed, {level}.def left out, {OUTSIDE} sourced by {level}_func_ss.sdc")


if __name__ == "__main__":
    main(*sys.argv[1:])
