#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow", "polarization"))

import report_floorplan  # noqa: E402

# TARGETS
PLANNED_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL_HEIGHT_UM = 55.0
ROW_HEIGHT_UM = 3.78
# The top places four partitions 2x2 beside a 40 um clock strip, a 30 um channel and 50 um
# margins, over a 170 um spine, in a die of about 1.3:1.
DIE_ASPECT = (1.25, 1.35)
SIGNAL_PIN_LAYER = "Metal4"
SUPPLY_PIN_LAYER = "TopMetal1"
TOP_ROUTING_LAYER = "Metal5"

# Pin groups along the spine edge, as fractions of the outline width from the west end.
PIN_GROUPS = [
    (r"rx_.*|tracker_.*|core_rst_n|rx_rst_n", 0.0, 0.4),
    (r"partner_(out|in)_.*", 0.3, 0.7),
    (r"config_.*|readback_.*|scan_.*|test_mode", 0.3, 0.8),
    (r"fec_.*|error_.*", 0.6, 1.0),
]
CHAIN_CLOCKS = {0: "core_clk", 1: "rx_clk"}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail):
        if condition:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def layer_range(text, option):
    match = re.search(option + r"\s+(\w+)-(\w+)", text)
    return match.groups() if match else (None, None)


def check_settings(checks, routing_file, limits_file):
    with open(routing_file) as settings:
        text = settings.read()
    with open(limits_file, "rb") as limits:
        routing = tomllib.load(limits)["routing"]
    checks.expect(routing["top_layer"] == TOP_ROUTING_LAYER and routing["top_supply_layer"] == SUPPLY_PIN_LAYER,
                  "limits", f"top layer {routing['top_layer']}, supply layer {routing['top_supply_layer']}")
    for option in ("-signal", "-clock"):
        bottom, top = layer_range(text, option)
        checks.expect(bottom in ("Metal1", "Metal2") and top == TOP_ROUTING_LAYER,
                      f"routing layers {option}", f"{bottom} to {top} in {os.path.relpath(routing_file, ROOT)}")


def check_start(checks, facts):
    utilization = facts["utilization"]
    checks.expect(abs(utilization - PLANNED_UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
                  f"{100 * utilization:.1f}% with scan flops, planned {100 * PLANNED_UTILIZATION:.0f}%")


def check_placed(checks, facts):
    x0, y0, x1, y1 = facts["die"]
    width = x1 - x0
    middle = (x0 + x1) / 2
    height = y1 - y0
    aspect = (40.0 + 2 * width + 30.0 + 100.0) / (2 * height + 170.0)
    checks.expect(DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1], "outline", f"{width:.2f} x {height:.2f} um, top die {aspect:.2f}:1")
    checks.expect(facts["unplaced"] == 0, "placement", f"{facts['unplaced']} unplaced instances")

    # SRAMS
    macros = {macro["master"].split("_")[2]: macro for macro in facts["macros"]}
    checks.expect(sorted(macros) == ["1P", "2P"] and len(facts["macros"]) == 2, "SRAMs",
                  ", ".join(macro["master"] for macro in facts["macros"]))
    if sorted(macros) == ["1P", "2P"]:
        buffer = macros["2P"]
        taps = macros["1P"]
        core_top = facts["core"][3]
        for macro in (buffer, taps):
            checks.expect(macro["orient"] == "R0", f"orientation {macro['name']}",
                          f"{macro['orient']}, R0 faces the pins on its lower edge south")
            centre = (macro["box"][0] + macro["box"][2]) / 2
            checks.expect(abs(centre - middle) <= 1.0, f"centered {macro['name']}",
                          f"centre at {centre:.2f} um, outline middle {middle:.2f} um")
        checks.expect(core_top - buffer["box"][3] < ROW_HEIGHT_UM, "input buffer outermost",
                      f"top edge {buffer['box'][3]:.2f} um, core top {core_top:.2f} um")
        channel = buffer["box"][1] - taps["box"][3]
        checks.expect(CHANNEL_HEIGHT_UM <= channel < CHANNEL_HEIGHT_UM + ROW_HEIGHT_UM, "pin channel height",
                      f"{channel:.2f} um between the SRAMs, sized at {CHANNEL_HEIGHT_UM:.0f} um")
    checks.expect(facts["cells_in_keepouts"] == 0, "SRAM keep-outs", f"{facts['cells_in_keepouts']} cells inside")
    channels = [region for region in facts["regions"] if region["name"] == "pin_channel"]
    checks.expect(len(channels) == 1 and channels[0]["members"] > 0 and not channels[0]["members_outside"]
                  and not channels[0]["others_inside"], "pin channel contents",
                  "; ".join(f"{region['members']} registers, {len(region['members_outside'])} outside, "
                            f"{len(region['others_inside'])} other cells inside" for region in channels) or "no region")

    # PINS
    off_edge = [pin["name"] for pin in facts["pins"]
                if not pin["shapes"] or any(shape["box"][1] > y0 for shape in pin["shapes"])]
    checks.expect(not off_edge, "pins on the spine edge", f"{len(facts['pins'])} pins, off the edge: {off_edge[:5]}")
    wrong_layer = [pin["name"] for pin in facts["pins"]
                   if any(shape["layer"] != SIGNAL_PIN_LAYER for shape in pin["shapes"])]
    checks.expect(not wrong_layer, "signal pin layer", f"{SIGNAL_PIN_LAYER}, others: {wrong_layer[:5]}")
    for pattern, start, end in PIN_GROUPS:
        members = [pin for pin in facts["pins"] if re.fullmatch(pattern, pin["name"])]
        outside = [pin["name"] for pin in members for shape in pin["shapes"]
                   if not x0 + start * width <= (shape["box"][0] + shape["box"][2]) / 2 <= x0 + end * width]
        checks.expect(members and not outside, f"pin group {pattern}",
                      f"{len(members)} pins within {start:.1f} to {end:.1f} of the width, outside: {outside[:5]}")
    clock = [shape for pin in facts["pins"] if pin["name"] == "core_clk" for shape in pin["shapes"]]
    clock_x = [(shape["box"][0] + shape["box"][2]) / 2 for shape in clock]
    checks.expect(clock_x and all(abs(x - middle) <= 1.0 for x in clock_x), "core_clk pin",
                  f"at {clock_x} um, middle {middle:.2f} um")
    for net in ("VDD", "VSS"):
        layers = facts["supply_pins"].get(net, [])
        checks.expect(layers == [SUPPLY_PIN_LAYER], f"supply pins {net}", f"on {layers}")

    # SCAN
    chains = {chain["index"]: chain for chain in facts["chains"]}
    checks.expect(sorted(chains) == sorted(CHAIN_CLOCKS), "scan chain count", f"{len(chains)} chains")
    for index, clock_name in CHAIN_CLOCKS.items():
        chain = chains.get(index)
        if chain is None:
            continue
        checks.expect(chain["clocks"] == [clock_name] and chain["ends_at_port"], f"scan chain {index}",
                      f"{chain['length']} flops on {chain['clocks']}, reaches scan_out[{index}]: {chain['ends_at_port']}")
        checks.expect(chain["last"] is not None and "stage1" not in chain["last"], f"scan chain {index} end",
                      f"last flop {chain['last']}")
    checks.expect(facts["flops"] > 0 and not facts["flops_off_chain"], "flops on a chain",
                  f"{facts['flops']} flops, off every chain: {facts['flops_off_chain'][:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", default=os.path.join(ROOT, "build/polarization/2_2_scan.odb"))
    parser.add_argument("--placed", default=os.path.join(ROOT, "build/polarization/3_2_placed.odb"))
    parser.add_argument("--routing", default=os.path.join(ROOT, "flow/common/routing.tcl"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/xpic_polarization.limits.toml"))
    arguments = parser.parse_args()

    checks = Checks()
    check_settings(checks, arguments.routing, arguments.limits)
    check_start(checks, report_floorplan.load_facts(arguments.start))
    check_placed(checks, report_floorplan.load_facts(arguments.placed))
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
