#!/usr/bin/env python3
"""Out-of-context place and route of synthesized units on several seeds, with a table of the results."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

from check_timing import clock_name

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


def unit_clocks(elaboration, unit, targets):
    # A unit's clock port is known by the hs_top net it is connected to, so that a walk's clk is
    # timed as clk_flow and a port's rgmii_rxc as its receive clock.
    clocks = {}
    inside = False
    with open(elaboration) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["cell", "\\" + unit]:
                inside = True
            elif inside and words[:1] == ["end"]:
                break
            elif inside and words[:1] == ["connect"] and len(words) >= 3:
                net = words[2].lstrip("\\").rsplit(".", 1)[-1]
                if net in targets:
                    clocks[words[1].lstrip("\\")] = (net, targets[net])
    return clocks


def place_and_route(folder, unit, seed, timeout):
    base = os.path.join(folder, f"{unit}.seed{seed}")
    report = base + ".report.json"
    if os.path.exists(report):
        os.remove(report)

    # Missing a target is reported in the table, so nextpnr must not stop on it. Any other failure
    # of nextpnr still gives a non-zero status.
    command = ["nextpnr-ecp5", *DEVICE, "--out-of-context", "--placer", "static", "--seed", str(seed),
               "--json", os.path.join(folder, f"{unit}.json"),
               "--pre-pack", os.path.join(folder, f"{unit}.clocks.py"),
               "--report", report, "--timing-allow-fail", "--log", base + ".log"]
    try:
        status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return f"stopped after {timeout} s"
    if status != 0:
        return f"nextpnr failed with status {status}, see {base}.log"
    return report


def read_report(path, clocks):
    with open(path) as handle:
        report = json.load(handle)
    fmax = {clock_name(net): figures for net, figures in report["fmax"].items()}
    used = {cell: figures["used"] for cell, figures in report["utilization"].items()}
    problems = [f"clock {net} was not asked for" for net in fmax if net not in clocks]
    for port, (_, target) in clocks.items():
        if port not in fmax:
            problems.append(f"clock {port} is not in the report")
        elif abs(fmax[port]["constraint"] - target) > 0.1:
            problems.append(f"clock {port} timed at {fmax[port]['constraint']:.2f} MHz, asked {target:g}")
    return fmax, used, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with <unit>.json of each unit")
    parser.add_argument("--units", required=True, help="file naming one unit a line")
    parser.add_argument("--elaboration", required=True, help="elaborated hs_top with its units as cells")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock=MHz, the target of each clock")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one run")
    arguments = parser.parse_args()

    targets = {}
    for item in arguments.clocks:
        name, _, frequency = item.partition("=")
        targets[name] = float(frequency)

    with open(arguments.units) as handle:
        units = [line.strip() for line in handle if line.strip()]
    if not units:
        sys.exit(f"unit_timing: no unit named in {arguments.units}")

    failed = False
    clocks = {}
    for unit in units:
        clocks[unit] = unit_clocks(arguments.elaboration, unit, targets)
        if not clocks[unit]:
            print(f"unit_timing: {unit} has no clock input on {', '.join(targets)}")
            failed = True
        with open(os.path.join(arguments.folder, f"{unit}.clocks.py"), "w") as handle:
            for port, (_, target) in clocks[unit].items():
                handle.write(f'ctx.addClock("{port}", {target:g})\n')

    # nextpnr places and routes on one core, so the runs go side by side
    runs = [(unit, seed) for unit in units for seed in arguments.seeds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip(runs, pool.map(lambda run: place_and_route(arguments.folder, *run, arguments.timeout),
                                          runs)))

    for unit in units:
        names = list(clocks[unit])
        print()
        print(unit.split("$hs_top.", 1)[-1])
        print(f"{'seed':>6}" + "".join(f"{net + ' (' + format(target, 'g') + ')':>20}"
                                      for net, target in clocks[unit].values())
              + f"{'COMB':>8}{'FF':>8}{'EBR':>5}{'DSP':>5}  result")
        for seed in arguments.seeds:
            result = results[(unit, seed)]
            if not result.endswith(".report.json"):
                print(f"{seed:>6}  {result}")
                failed = True
                continue
            try:
                fmax, used, problems = read_report(result, clocks[unit])
            except (OSError, ValueError, KeyError) as error:
                print(f"{seed:>6}  report not readable: {error}")
                failed = True
                continue
            line = f"{seed:>6}" + "".join(f"{fmax[name]['achieved']:>20.1f}" if name in fmax else f"{'absent':>20}"
                                          for name in names)
            line += f"{used.get('TRELLIS_COMB', 0):>8}{used.get('TRELLIS_FF', 0):>8}"
            line += f"{used.get('DP16KD', 0):>5}{used.get('MULT18X18D', 0):>5}"
            missed = [clocks[unit][name][0] for name in names
                      if name in fmax and fmax[name]["achieved"] < clocks[unit][name][1]]
            if problems:
                line += "  failed: " + "; ".join(problems)
                failed = True
            elif missed:
                line += "  missed: " + ", ".join(missed)
            else:
                line += "  met"
            print(line)

    if failed:
        sys.exit("unit_timing: a run failed or its report is incomplete")


if __name__ == "__main__":
    main()
