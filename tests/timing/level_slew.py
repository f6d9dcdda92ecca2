#!/usr/bin/env python3
"""Slew and capacitance of one level alone, on its routed parasitics, with its own constraints.

OpenSTA's own check (report_check_types) holds every pin to the design's transition limit; the
constraints' clock-path limit is checked here pin by pin along the clock network, the clock
ports included. Exit 0 when nothing is over, 1 on a miss, 2 when the run gave nothing to judge.
"""
import argparse
import os
import subprocess
import sys

import flat_session

HERE = os.path.dirname(os.path.abspath(__file__))


def section(lines, name):
    begin, end = f"level: begin {name}", f"level: end {name}"
    if begin not in lines or end not in lines:
        flat_session.give_up(f"sta printed no {name} report")
    return lines[lines.index(begin) + 1:lines.index(end)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--label", required=True, help="level, mode and corner, for the report")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.spef, arguments.sdc, *arguments.liberty]:
        if not os.path.isfile(path):
            flat_session.give_up(f"{path} does not exist")
    environment = dict(os.environ, LIBERTY=" ".join(os.path.abspath(lib) for lib in arguments.liberty),
                       NETLIST=arguments.netlist, SPEF=arguments.spef, SDC=arguments.sdc,
                       DESIGN=arguments.design)
    log = os.path.splitext(arguments.report)[0] + ".log"
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "level_slew.tcl")]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=1800)
        except FileNotFoundError:
            flat_session.give_up("sta is not installed")
        except subprocess.TimeoutExpired:
            flat_session.give_up(f"sta ran past half an hour, see {log}")
    with open(log) as output:
        text = output.read()
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode or errors:
        flat_session.give_up(f"sta stopped ({errors[0] if errors else 'exit ' + str(result.returncode)}), "
                             f"see {log}")
    warnings = [line for line in lines if line.startswith("Warning") and flat_session.BAD_WARNINGS.search(line)]
    if warnings:
        flat_session.give_up(f"{len(warnings)} warnings that leave the figures unfounded, the first: {warnings[0]}")
    unannotated = sum(int(value) for value in flat_session.lines_with(text, "level: unannotated_drivers ")
                      + flat_session.lines_with(text, "level: unannotated_clock_drivers "))
    if unannotated:
        flat_session.give_up(f"{unannotated} loaded drivers have no parasitics, see {log}")
    without = [line.split()[-1] for line in lines if line.startswith("level: clock_without_limit ")]
    if without:
        flat_session.give_up(f"clock {without[0]} has no clock-path transition limit in {arguments.sdc}")

    slew_misses = [line.strip() for line in section(lines, "max_slew") if "VIOLATED" in line]
    cap_misses = [line.strip() for line in section(lines, "max_capacitance") if "VIOLATED" in line]
    clocks = flat_session.lines_with(text, "level: clock ")
    summary = flat_session.lines_with(text, "level: clock_pins ")[0].split()
    if len(summary) != 3 or summary[1] != "over" or int(summary[0]) == 0:
        flat_session.give_up(f"no clock pin was checked ({' '.join(summary)})")
    clock_misses = [line.split()[2:] for line in lines if line.startswith("level: clock_pin_over ")]
    if len(clock_misses) != int(summary[2]):
        flat_session.give_up("the clock pins over their limit do not add up")

    worst = flat_session.lines_with(text, "level: clock_worst ")[0].split()
    if len(worst) != 3:
        flat_session.give_up("unreadable worst clock pin line")
    report = [f"slew and capacitance, {arguments.label}",
              f"clock networks: {'; '.join(clocks)}",
              f"clock pins checked against the clock-path limit: {summary[0]}, over it: {summary[2]}",
              f"closest to its limit: {worst[0]} {worst[1]} ns (at most {worst[2]})"]
    for name, slew, limit in sorted(clock_misses, key=lambda miss: -float(miss[1])):
        report.append(f"  {name}: {slew} ns (at most {limit})")
    report.append(f"pins over the design's transition limit (OpenSTA): {len(slew_misses)}")
    report.extend(f"  {line}" for line in slew_misses)
    report.append(f"drivers over their capacitance limit (OpenSTA): {len(cap_misses)}")
    report.extend(f"  {line}" for line in cap_misses)
    misses = len(clock_misses) + len(slew_misses) + len(cap_misses)
    report.append(f"FAIL: {misses} pins over a limit" if misses else "PASS")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report if len(report) <= 17 else report[:16] + ["  ...", report[-1]]))
    print(f"report {arguments.report}")
    sys.exit(flat_session.MISS if misses else 0)


if __name__ == "__main__":
    main()
