import re
import shutil
import sys
from pathlib import Path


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

    # The sums stay those of the good folder.
    (target / "MANIFEST").unlink()
    shutil.copyfile(source / "MANIFEST", target / "MANIFEST")
    print(f"handoff_fault: pin {pin.group(1)} left out of the LEF, pin {first.group(1)} renamed in the fast model")


if __name__ == "__main__":
    main(*sys.argv[1:])
