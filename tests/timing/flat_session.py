import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Exit codes: a missed limit, and a run that gave no figure to judge.
MISS = 1
NO_FIGURE = 2

# Warnings that leave a figure unfounded: a constraint that matches nothing, a SPEF name that
# is not in the netlist, a cell or module that did not link.
BAD_WARNINGS = re.compile(r"not found|no valid objects|unknown|not defined|cannot|can't|"
                          r"missing|no such|is not a|unconnected|black box", re.IGNORECASE)


def add_view_arguments(parser):
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+",
                        help="cell and SRAM Liberty of one corner")
    parser.add_argument("--sdc", required=True, help="the top's SDC for the mode")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--estimated", action="store_true",
                        help="placement-estimated SPEF, whose clock nets carry no parasitics")


def give_up(message):
    print(f"NO FIGURE: {message}")
    sys.exit(NO_FIGURE)


def run_sta(script, arguments, log, extra=None):
    for path in [arguments.top_netlist, arguments.partition_netlist, arguments.top_spef,
                 arguments.partition_spef, arguments.sdc, *arguments.liberty]:
        if not os.path.isfile(path):
            give_up(f"{path} does not exist")
    environment = dict(os.environ,
                       LIBERTY=" ".join(os.path.abspath(lib) for lib in arguments.liberty),
                       TOP_NETLIST=arguments.top_netlist,
                       PARTITION_NETLIST=arguments.partition_netlist,
                       TOP_SPEF=arguments.top_spef,
                       PARTITION_SPEF=arguments.partition_spef,
                       SDC=arguments.sdc,
                       MODE=getattr(arguments, "mode", ""),
                       **(extra or {}))
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, script)]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=3600)
        except FileNotFoundError:
            give_up("sta is not installed")
        except subprocess.TimeoutExpired:
            give_up(f"sta ran past an hour, see {log}")
    with open(log) as output:
        text = output.read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode or errors:
        give_up(f"sta stopped ({errors[0] if errors else 'exit ' + str(result.returncode)}), "
                f"see {log}")
    warnings = [line for line in text.splitlines()
                if line.startswith("Warning") and BAD_WARNINGS.search(line)]
    if warnings:
        give_up(f"{len(warnings)} warnings that leave the figures unfounded, the first: "
                f"{warnings[0]}")
    unannotated = int(lines_with(text, "flat: unannotated_drivers ")[0])
    unannotated_clock = int(lines_with(text, "flat: unannotated_clock_drivers ")[0])
    if unannotated or (unannotated_clock and not arguments.estimated):
        give_up(f"{unannotated + unannotated_clock} loaded drivers have no parasitics, see {log}")
    return text


def lines_with(text, prefix):
    found = [line[len(prefix):].strip() for line in text.splitlines() if line.startswith(prefix)]
    if not found:
        give_up(f"no line '{prefix.strip()}' in the output")
    return found
