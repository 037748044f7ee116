#!/usr/bin/env python3
"""Counts of a testbench trace.

'counts TRACE' prints the core cycles, accepted lookups, taken decisions, feedback words, ring
cycles and expected decisions of a trace. Transfers are counted in cycles with rst_n high. There
a bit of a valid or ready that is neither 0 nor 1, where the other is not 0, stops the count,
since the transfer is then unknown.
"""
import sys

PIPES = 8


def bits(text):
    """Bits of a %h field, lowest first, with None for an unknown bit."""
    out = []
    for digit in reversed(text):
        try:
            value = int(digit, 16)
            out += [(value >> i) & 1 for i in range(4)]
        except ValueError:
            out += [None] * 4
    return out


def transfers(valid, ready, where):
    count = 0
    for v, r in zip(bits(valid), bits(ready)):
        if (v is None and r != 0) or (r is None and v != 0):
            sys.exit(f"trace: unknown transfer in {where}")
        count += v == 1 and r == 1
    return count


def counts(lines, first=0):
    result = {"core cycles": 0, "lookups": 0, "decisions": 0, "feedback words": 0, "ring cycles": 0,
              "expected decisions": set()}
    for number, line in enumerate(lines[first:], start=first + 1):
        if line.startswith("C "):
            pipes = line.split(" | ")[1:]
            if len(pipes) != PIPES:
                sys.exit(f"trace: line {number} has {len(pipes)} pipelines")
            result["core cycles"] += 1
            if line.split(" | ")[0].split()[-1] != "1":
                continue
            for pipe in pipes:
                fields = pipe.split()
                if len(fields) != 8:
                    sys.exit(f"trace: line {number} has a pipeline of {len(fields)} fields")
                result["lookups"] += transfers(fields[0], fields[1], f"line {number}")
                result["decisions"] += transfers(fields[3], fields[4], f"line {number}")
                result["feedback words"] += transfers(fields[6], "1", f"line {number}")
        elif line.startswith("R "):
            result["ring cycles"] += 1
        elif line.startswith("E   "):
            result["expected decisions"].add(line)
        elif line.startswith(("E ", "F ", "BENCH ", "ERROR", "test ")):
            pass
        else:
            sys.exit(f"trace: line {number} not understood: {line[:60]}")
    result["expected decisions"] = len(result["expected decisions"])
    return result


def show(label, result):
    return f"{label} " + ", ".join(f"{value} {key}" for key, value in result.items())


def read(path):
    return open(path).read().splitlines()


def main():
    if len(sys.argv) != 3 or sys.argv[1] != "counts":
        sys.exit("usage: trace_counts.py counts TRACE")
    print(show(sys.argv[2], counts(read(sys.argv[2]))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
