#!/usr/bin/env python3
"""Probe of the testbench: sweep writes that also write bit 1 of one unaged field.

'prepare' writes, for one stepping, a copy of its lane in which one table macro (m = 0 or 1)
takes a write mask with bit 4*u+1 added on sweep writes, in one lane instance of slice 6
only, and one file list for each macro, lane, field and testbench run, plus a list with no
instance mutated for each run. 'summary' reads the runs' logs and prints, for each macro and
lane, the fields whose fault some run caught. A run catches a fault when it does not end with
BENCH PASS, or prints BENCH FAIL or ERROR. The summary fails when a run without a fault does
not pass, when a log has no BENCH line, or when a field of some macro and lane is caught by no
run, unless that field is listed in EXPLAINED with the reason that no lookup can expose it.
"""
import json
import pathlib
import sys

UPLINKS = 16
SLICE = 6
MACROS = 2
MARK = "  // TABLE MACROS\n"
SWITCH = """  // PROBE: on only in the instance that PROBE_PATH names
  logic probe_on;
  initial begin
    probe_on = 1'b0;
    #1;
    probe_on = ($sformatf("%m") == `PROBE_PATH);
  end
"""

# (stepping, macro, lane, field): reason. No field needs one with the testbench as it stands.
EXPLAINED = {}


def mask(m):
    return f"""    .write_data   (write_data(write[{m}])),
    .write_mask   (write_mask(write[{m}]))"""


def probed(m):
    return f"""    .write_data   (write_data(write[{m}])),
    .write_mask   (write_mask(write[{m}]) | ((probe_on && `PROBE_MACRO == {m} && write[{m}].valid
                                           && write[{m}].kind == WRITE_SWEEP) ? `PROBE_BITS : 64'd0))"""


def prepare(out, design, bench, lane_file, lanes, period, models):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(lane_file).read_text()
    if text.count(MARK) != 1 or any(text.count(mask(m)) != 1 for m in range(MACROS)):
        sys.exit(f"probe: {lane_file} does not hold each table macro's write mask once")
    for m in range(MACROS):
        text = text.replace(mask(m), probed(m))
    lane = out / "lb_lane_probe.sv"
    lane.write_text(text.replace(MARK, MARK + SWITCH))
    spec = json.load(open(design))
    files = [str(lane.resolve()) if f == lane_file else str(pathlib.Path(f).resolve()) for f in spec["files"]]
    if str(lane.resolve()) not in files:
        sys.exit(f"probe: {design} does not list {lane_file}")
    runs = {"_".join(t.lstrip("+").replace("=", "_") for t in a.split()): a.split()
            for a in spec["bench"]["plusargs"]}
    jobs = []
    cases = [("none", "none", 0, 0)]
    cases += [(f"m{m}l{l}u{u}", f"freeland_lb_tb.dut.u_slice{SLICE}.lanes[{l}].u_lane", m, 2 << (4 * u))
              for m in range(MACROS) for l in range(lanes) for u in range(UPLINKS)]
    for name, path, macro, bits in cases:
        for run, plusargs in runs.items():
            stem = out / f"{name}_{run}"
            header = stem.with_suffix(".svh")
            header.write_text(f'`define PROBE_PATH "{path}"\n`define PROBE_MACRO {macro}\n'
                              f'`define PROBE_BITS 64\'h{bits:016x}\n')
            lines = [str(header.resolve())] + [str(pathlib.Path(m).resolve()) for m in models] + files
            lines += [str(pathlib.Path(bench, "lb_ref_model.sv").resolve()),
                      str(pathlib.Path(bench, "freeland_lb_tb.sv").resolve()),
                      *plusargs, f"+period_ns={period}"]
            stem.with_suffix(".f").write_text("\n".join(lines) + "\n")
            jobs.append(str(stem))
    (out / "jobs.txt").write_text("\n".join(jobs) + "\n")
    (out / "cases.json").write_text(json.dumps({"lanes": lanes, "runs": list(runs)}))


def verdict(log):
    try:
        text = pathlib.Path(log).read_text(errors="replace")
    except FileNotFoundError:
        return None
    lines = [l.strip() for l in text.splitlines()]
    bench = [l for l in lines if l.startswith("BENCH")]
    if not bench:
        return None
    failed = any(l == "BENCH FAIL" or l.startswith("ERROR") for l in lines)
    return "caught" if failed or bench[-1] != "BENCH PASS" else "passed"


def summary(out, stepping):
    out = pathlib.Path(out)
    cases = json.loads((out / "cases.json").read_text())
    status = 0
    rows = []
    for run in cases["runs"]:
        v = verdict(out / f"none_{run}.log")
        if v != "passed":
            print(f"probe: {stepping} run {run} without a fault: {v or 'no BENCH line'}")
            status = 1
    for m in range(MACROS):
        for l in range(cases["lanes"]):
            caught = []
            by_run = {}
            for u in range(UPLINKS):
                hit = False
                for run in cases["runs"]:
                    v = verdict(out / f"m{m}l{l}u{u}_{run}.log")
                    if v is None:
                        print(f"probe: {stepping} macro {m} lane {l} field {u} run {run}: no BENCH line")
                        status = 1
                    elif v == "caught":
                        hit = True
                        by_run[run] = by_run.get(run, 0) + 1
                if hit:
                    caught.append(u)
                elif (stepping, m, l, u) in EXPLAINED:
                    rows.append(f"{stepping} macro {m} lane {l} field {u} not caught: {EXPLAINED[(stepping, m, l, u)]}")
                else:
                    print(f"probe: {stepping} macro {m} lane {l} field {u}: caught by no run")
                    status = 1
            runs = ", ".join(f"{r} {n}" for r, n in sorted(by_run.items())) or "none"
            rows.append(f"{stepping} macro {m} lane {l}: {len(caught):2d} of {UPLINKS} fields caught "
                        f"({' '.join(map(str, caught))}); catching runs: {runs}")
    print("\n".join(rows))
    return status


if __name__ == "__main__":
    if sys.argv[1] == "prepare":
        out, design, bench, lane_file, lanes, period = sys.argv[2:8]
        prepare(out, design, bench, lane_file, int(lanes), period, sys.argv[8:])
    elif sys.argv[1] == "summary":
        sys.exit(summary(sys.argv[2], sys.argv[3]))
    else:
        sys.exit("usage: sweep_probe.py prepare|summary ...")
