#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
import tomllib
from pathlib import Path

import bench_run

PROJECT = Path(__file__).resolve().parent.parent
PARTS = 8
MACRO_MW = {"fakeregfile_64x64": 1.5, "fakeregfile_128x64": 2.0}
PART_MACROS = {"fakeregfile_64x64": 4, "fakeregfile_128x64": 4}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(reason):
    print(f"FAIL mbist-power: {reason}")
    sys.exit(1)


def run(command, log, cwd, timeout, env=None):
    try:
        return bench_run.run(command, log, cwd, timeout, env)
    except bench_run.RunError as error:
        fail(str(error))


# SIMULATIONS
def simulate(args, out):
    sim = shlex.split(args.sim)
    netlists = [Path(args.top_netlist).resolve(), Path(args.part_netlist).resolve()]
    for netlist in netlists:
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
    vcds = {"mbist": out / "mbist.vcd", "workload": out / "workload.vcd"}
    for vcd in vcds.values():
        vcd.unlink(missing_ok=True)

    # The MBIST check's own bench, with its verdict, dumps the clean run.
    status, seconds = run([sys.executable, str(PROJECT / "scripts/mbist_netlist.py"),
                           "--top-netlist", str(netlists[0]), "--part-netlist", str(netlists[1]),
                           "--sim", args.sim, "--out", str(out / "mbist_sim"), "--vcd", str(vcds["mbist"]),
                           "--vcd-from", str(args.mbist_from), "--vcd-cycles", str(args.cycles)],
                          out / "mbist_sim.log", out, args.timeout)
    text = (out / "mbist_sim.log").read_text(errors="replace")
    if status != 0 or "PASS mbist-netlist" not in text:
        fail(f"the MBIST run failed (see {out / 'mbist_sim.log'})")
    print(f"mbist-power: MBIST simulation {seconds:.0f} s")

    # The testbench's workload, wrapped by a module that dumps a window of it.
    files = [line for line in (out / "mbist_sim/files.f").read_text().splitlines() if not line.endswith("mbist_netlist.sv")]
    files += [str(PROJECT / "tb/pdcch_tb.sv"), str(PROJECT / "scripts/mbist_power.sv")]
    (out / "workload.f").write_text("".join(f"{f}\n" for f in files))
    command = sim + ["--netlist", "-f", str(out / "workload.f"), "--top", "mbist_power", "--seed", "1",
                     "+test=workload", "+case=workload", f"+cases={PROJECT / 'tests/cases'}",
                     f"+vcd={vcds['workload']}", f"+vcd_from={args.workload_from}", f"+vcd_cycles={args.cycles}"]
    status, seconds = run(command, out / "workload_sim.log", out, args.timeout)
    text = (out / "workload_sim.log").read_text(errors="replace")
    if status != 0 or re.search(r"^(BENCH FAIL|CHECK \S+: fail)", text, re.M):
        fail(f"the workload on the netlists failed (see {out / 'workload_sim.log'})")
    if "power: activity dump ended" not in text:
        fail("the workload ended before its activity window had closed")
    print(f"mbist-power: workload simulation {seconds:.0f} s")
    return vcds


# Start of the dumped window in ps, from the simulation's log.
def window(log, pattern, cycles):
    found = re.search(pattern + r" from ([\d.]+) ns", Path(log).read_text(errors="replace"), re.M)
    if not found:
        fail(f"no activity window in {log}")
    begin = round(float(found.group(1)) * 1000.0)
    return begin, begin + cycles * 1000


# The power workload that a sign-off configuration names, itself or through its includes.
def power_workload(config):
    try:
        data = tomllib.loads(config.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    workload = data.get("power", {}).get("workload", "")
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        workload = workload or power_workload(PROJECT / include)
    return workload


# POWER
def power(args, out, level, run_name, vcd, scope, span):
    database = args.top_db if level == "pdcch_top" else args.part_db
    spef = args.top_spef if level == "pdcch_top" else args.part_spef
    if not database or not Path(database).is_file():
        fail(f"missing database for {level}: {database}")
    env = dict(os.environ, POWER_DB=str(Path(database).resolve()), POWER_VCD=str(vcd), POWER_SCOPE=scope,
               POWER_SDC=str(PROJECT / f"constraints/{level}/func.sdc"), POWER_SPEF=spef or "",
               POWER_BLOCK_LIB=args.part_lib if level == "pdcch_top" else "",
               PLATFORM_DIR=args.platform, POWER_BEGIN_PS=str(span[0]), POWER_END_PS=str(span[1]))
    log = out / f"power_{level}_{run_name}.log"
    status, seconds = run(shlex.split(args.pnr) + [str(PROJECT / "scripts/mbist_power.tcl")], log, out,
                          args.timeout, env)
    text = log.read_text(errors="replace")
    figures = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if row:
            try:
                figures[group] = [float(value) * 1000.0 for value in row.groups()]
            except ValueError:
                pass
    annotated = re.search(r"^vcd\s+(\d+)\s*\nunannotated\s+(\d+)", text, re.M)
    if status != 0 or "Total" not in figures:
        fail(f"no power report for {level} {run_name} (exit {status}, see {log})")
    coverage = None
    if annotated:
        coverage = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(annotated.group(2)))
    if coverage is None:
        fail(f"no activity annotation figure for {level} {run_name} (see {log})")
    if coverage < args.min_annotated:
        fail(f"{level} {run_name}: {coverage:.1f}% of pins annotated, below {args.min_annotated}% (see {log})")
    print(f"mbist-power: {level} {run_name}: total {figures['Total'][3]:.2f} mW (internal {figures['Total'][0]:.2f}, "
          f"switching {figures['Total'][1]:.2f}, leakage {figures['Total'][2]:.3f}), Liberty macro "
          f"{figures.get('Macro', [0, 0, 0, 0])[3]:.2f} mW, {coverage:.1f}% annotated, {seconds:.0f} s")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--part-db", required=True)
    parser.add_argument("--part-lib", required=True, help="the partition's typical timing view")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--part-spef", default="")
    parser.add_argument("--sim", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--pnr", default=os.environ.get("PNR_CMD", ""))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7"))
    parser.add_argument("--cycles", type=int, default=2000, help="clk cycles in each activity window")
    parser.add_argument("--mbist-from", type=int, default=2000, help="window start after the MBIST start")
    parser.add_argument("--workload-from", type=int, default=4000, help="window start after the first beat")
    parser.add_argument("--min-annotated", type=float, default=90.0, help="percent of pins with activity")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="take the VCDs of an earlier run")
    parser.add_argument("--out", default=str(PROJECT / "build/checks2/power"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not args.sim or not args.pnr:
        fail("no simulator or router command (SIM_CMD, PNR_CMD)")
    if not Path(args.part_lib).is_file():
        fail(f"missing partition view {args.part_lib}")
    if args.reuse:
        vcds = {"mbist": out / "mbist.vcd", "workload": out / "workload.vcd"}
        for vcd in vcds.values():
            if not vcd.is_file():
                fail(f"missing {vcd}")
    else:
        vcds = simulate(args, out)

    scopes = {"mbist": "mbist_netlist/dut", "workload": "mbist_power/tb/dut"}
    spans = {"mbist": window(out / "mbist_sim/sim.log", r"^mbist: activity dump", args.cycles),
             "workload": window(out / "workload_sim.log", r"^power: activity dump", args.cycles)}
    results = {}
    for run_name in ("mbist", "workload"):
        part = power(args, out, "pdcch_part", run_name, vcds[run_name], scopes[run_name] + "/u_part0",
                     spans[run_name])
        top = power(args, out, "pdcch_top", run_name, vcds[run_name], scopes[run_name], spans[run_name])
        # Macros count as sign-off counts them, their Liberty power from their simulated pins plus the
        # fixed figure. The top's own Macro group is the partitions' timing views, which carry no power.
        part_logic = part["Total"][3] - part.get("Macro", [0, 0, 0, 0])[3]
        part_liberty = part.get("Macro", [0, 0, 0, 0])[3]
        part_fixed = sum(MACRO_MW[name] * count for name, count in PART_MACROS.items())
        partition = part["Total"][3] + part_fixed
        top_logic = top["Total"][3] - top.get("Macro", [0, 0, 0, 0])[3]
        results[run_name] = {"partition logic": part_logic, "partition macros, Liberty": part_liberty,
                             "partition macros, fixed": part_fixed, "partition": partition,
                             "top logic": top_logic, "die": top_logic + PARTS * partition}

    # REPORT
    report = ["| Figure (mW, typical corner) | MBIST | Decode workload |", "|---|---|---|"]
    for key in results["mbist"]:
        report.append(f"| {key} | {results['mbist'][key]:.2f} | {results['workload'][key]:.2f} |")
    (out / "power.md").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # The sign-off configurations' power workload must be the higher case at both levels.
    higher = "mbist" if results["mbist"]["partition"] > results["workload"]["partition"] else "workload"
    higher_die = "mbist" if results["mbist"]["die"] > results["workload"]["die"] else "workload"
    configured = {}
    for level in ("pdcch_part", "pdcch_top"):
        workload = power_workload(PROJECT / f"signoff/{level}.toml")
        configured[level] = "mbist" if "test=mbist" in workload else "workload"
    ratio_part = results["mbist"]["partition"] / results["workload"]["partition"]
    ratio_die = results["mbist"]["die"] / results["workload"]["die"]
    summary = (f"MBIST {results['mbist']['die']:.1f} mW against workload {results['workload']['die']:.1f} mW "
               f"for the die ({ratio_die:.2f}), {results['mbist']['partition']:.1f} against "
               f"{results['workload']['partition']:.1f} mW a partition ({ratio_part:.2f}); "
               f"{args.cycles}-cycle windows, macros at Liberty power plus fixed figures; "
               f"sign-off's power case: {configured['pdcch_part']} (partition), {configured['pdcch_top']} (top)")
    if higher != higher_die:
        print(f"FAIL mbist-power: the higher case differs between the partition and the die: {summary}")
        sys.exit(1)
    if configured["pdcch_part"] != higher or configured["pdcch_top"] != higher:
        print(f"FAIL mbist-power: sign-off's power workload is not the higher case ({higher}): {summary}")
        sys.exit(1)
    print(f"PASS mbist-power: the {higher} run is the higher case and sign-off's power workload: {summary}")


if __name__ == "__main__":
    main()
