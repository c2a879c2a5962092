#!/usr/bin/env python3
# Clock gates of the low-power tile against their enables

import argparse
import itertools
import re
from dataclasses import dataclass

from flat_netlist import BUFFER, CLOCK_GATE, CONSTANT, INVERTER, PORT, REGISTER, fail, progress, read_netlist, run
from signoff_run import pin_activity, read_activity
from sram_toggle_check import back_through_buffers, rate_ratio, source_label, tied_high

TAG = "tile gate toggles"
TOLERANCE = 0.01
CLOCK_PORT = "clk"
RESET_PORT = "rst_n"
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")
TEST_PORTS = ("scan_en", "test_mode")


@dataclass
class Gate:
    name: str
    registers: str
    count: int
    enable_port: str | None = None
    bits: tuple | None = None

    def holds(self, plain):
        # A register of the group, within the group's bits of its vector if it has them
        match = re.fullmatch(self.registers, plain)
        if match is None:
            return False
        if self.bits is None:
            return True
        bit = int(re.search(r"\[(\d+)\]$", plain).group(1))
        return self.bits[0] <= bit <= self.bits[1]


GATES = [
    *(Gate(f"g_beat_port[{quarter}].u_gate.u_icg", r"beat_data_q\[\d+\]", 72, "beat_valid",
           (72 * quarter, 72 * quarter + 71)) for quarter in range(4)),
    Gate("u_detector_0.u_branch_metric.u_level_gate.u_icg", r"u_detector_0\.u_branch_metric\..*level_q\[\d+\]", 128),
    Gate("u_detector_1.u_branch_metric.u_level_gate.u_icg", r"u_detector_1\.u_branch_metric\..*level_q\[\d+\]", 128),
    Gate("u_packer.u_word_gate.u_icg", r"u_packer\.word_q\[\d+\]", 64),
]

# Logic of the cells that may sit between the test ports and a gate's SE. Any
# other cell there stops the check rather than being guessed.
CELL_LOGIC = [
    (re.compile(r"^(BUF|HB)"), lambda values: values[0]),
    (re.compile(r"^(INV|CKINV)"), lambda values: not values[0]),
    (re.compile(r"^AND\d"), all),
    (re.compile(r"^NAND\d"), lambda values: not all(values)),
    (re.compile(r"^OR\d"), any),
    (re.compile(r"^NOR\d"), lambda values: not any(values)),
]


def back_through_plain_buffers(netlist, net):
    # Follow a net back through buffers alone to its first other driver
    hops = []
    while net is not None and len(hops) <= 50:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in (PORT, CONSTANT):
            return driver, hops
        if not BUFFER.match(netlist.instances[driver[0]].cell) or driver[1] != "Y":
            return driver, hops
        hops.append(driver[0])
        net = netlist.pin_net(driver[0], "A")
    return None, hops


def forward_through_buffers(netlist, net, sinks, buffers):
    # Every pin a net reaches through buffers
    for instance, pin in netlist.loads.get(net, []):
        if instance != PORT and pin == "A" and BUFFER.match(netlist.instances[instance].cell):
            buffers.append(instance)
            forward_through_buffers(netlist, netlist.pin_net(instance, "Y"), sinks, buffers)
        else:
            sinks.append((instance, pin))


def evaluate(netlist, net, values, depth=0):
    # Value of a net with the test ports set, or a reason it cannot be had
    driver = netlist.driver.get(net)
    if driver is None:
        raise ValueError(f"net {net} is undriven")
    instance, pin = driver
    if instance == PORT:
        if pin not in values:
            raise ValueError(f"it depends on port {pin}")
        return values[pin]
    if instance == CONSTANT:
        return pin == "1'b1"
    cell = netlist.instances[instance].cell
    logic = next((function for pattern, function in CELL_LOGIC if pattern.match(cell)), None)
    if logic is None or depth > 20:
        raise ValueError(f"it passes {instance} ({cell})")
    inputs = [bits[0] for name, bits in netlist.instances[instance].pins.items() if name != pin]
    return logic([evaluate(netlist, input_net, values, depth + 1) for input_net in inputs])


def test_enable_problem(netlist, gate):
    # SE must equal scan_en | test_mode for all four settings of the two ports
    net = netlist.pin_net(gate, "SE")
    try:
        for levels in itertools.product((False, True), repeat=len(TEST_PORTS)):
            settings = dict(zip(TEST_PORTS, levels))
            if evaluate(netlist, net, settings) != any(levels):
                shown = ", ".join(f"{port} {int(level)}" for port, level in settings.items())
                return f"SE is not scan_en | test_mode (wrong with {shown})"
    except ValueError as error:
        return f"SE is not scan_en | test_mode: {error}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the new clock gates of the tile against their enables.")
    parser.add_argument("--activity", required=True, help="activity of a sign-off run (activity/activity.tcl)")
    parser.add_argument("--netlist", required=True, help="final netlist of the tile (6_final.v)")
    parser.add_argument("--clock-hz", type=float, default=1e9, help="clock frequency of the workload")
    args = parser.parse_args()

    activity = read_activity(args.activity, TAG)
    netlist = read_netlist(args.netlist, TAG)
    progress(TAG, f"read {len(netlist.instances):,} cells from {args.netlist}")

    # Check the workload's clock against the frequency the rates are taken at
    clock_toggles, _ = pin_activity(activity, CLOCK_PORT, args.activity)
    if abs(clock_toggles / 2.0 - args.clock_hz) > TOLERANCE * args.clock_hz:
        fail(f"{args.activity}: port {CLOCK_PORT} toggles {clock_toggles:g} times a second, "
             f"not twice {args.clock_hz:g} Hz")

    # Take the workload's length from its one release of rst_n. A gate may miss
    # its enable by one edge over the workload, because an enable that is high
    # when the workload starts counts half a cycle of duty for a whole edge.
    reset_toggles, reset_duty = pin_activity(activity, RESET_PORT, args.activity)
    if reset_toggles <= 0.0 or not 0.0 < reset_duty < 1.0:
        fail(f"{args.activity}: port {RESET_PORT} is not released in the workload, so its length is not known")
    edge_rate = reset_toggles
    progress(TAG, f"the workload lasts {args.clock_hz / edge_rate:,.0f} cycles by its release of {RESET_PORT}, "
             f"so one edge is {edge_rate / 1e6:.3f} M edges/s")

    # Registers by plain name
    registers = {}
    for name, instance in netlist.instances.items():
        if REGISTER.match(instance.cell):
            registers.setdefault(name.split("$", 1)[0], []).append(name)

    rows = []
    problems = {}
    notes = []
    for gate in GATES:
        reasons = problems.setdefault(gate.name, [])
        progress(TAG, f"tracing {gate.name}")

        # Gate cell and its four pins
        instance = netlist.instances.get(gate.name)
        if instance is None:
            reasons.append(f"no instance {gate.name} in {args.netlist}")
            rows.append((gate.name, "-", 0, gate.count) + (None,) * 6)
            continue
        if not CLOCK_GATE.match(instance.cell):
            reasons.append(f"cell {instance.cell} is not a clock gate")
        missing = [pin for pin in GATE_PINS if netlist.pin_net(gate.name, pin) is None]
        if missing:
            reasons.append(f"no single net on {', '.join(missing)}")
            rows.append((gate.name, instance.cell, 0, gate.count) + (None,) * 6)
            continue

        # Registers of the group, each clocked from GCLK through buffers only
        members = sorted(name for plain, names in registers.items() if gate.holds(plain) for name in names)
        if len(members) != gate.count:
            reasons.append(f"{len(members)} registers match {gate.registers}, expected {gate.count}")
        strays = []
        for member in members:
            clock_net = netlist.pin_net(member, "CLK")
            driver, _ = back_through_plain_buffers(netlist, clock_net) if clock_net else (None, [])
            if driver != (gate.name, "GCLK"):
                strays.append(f"{member} from {source_label(netlist, driver)}")
        if strays:
            reasons.append(f"{len(strays)} of its registers are not clocked from its GCLK through buffers: "
                           f"{', '.join(strays[:3])}" + (" ..." if len(strays) > 3 else ""))

        # Nothing else on the gated clock
        sinks = []
        buffers = []
        forward_through_buffers(netlist, netlist.pin_net(gate.name, "GCLK"), sinks, buffers)
        member_set = set(members)
        others = [f"{sink[0]}/{sink[1]}" for sink in sinks if sink[0] not in member_set or sink[1] != "CLK"]
        if others:
            reasons.append(f"its GCLK also reaches {len(others)} other pins: {', '.join(others[:3])}"
                           + (" ..." if len(others) > 3 else ""))
        clocked = len(sinks) - len(others)

        # Clock input from the clk port through buffers
        driver, _ = back_through_plain_buffers(netlist, netlist.pin_net(gate.name, "CLK"))
        if driver != (PORT, CLOCK_PORT):
            reasons.append(f"CLK comes from {source_label(netlist, driver)}, "
                           f"not from port {CLOCK_PORT} through buffers")

        # Test enable opens the gate while shifting and in test mode
        problem = test_enable_problem(netlist, gate.name)
        if problem:
            reasons.append(problem)

        # Enable source
        source, hops = back_through_buffers(netlist, netlist.pin_net(gate.name, "ENA"))
        inversions = sum(1 for hop in hops if INVERTER.match(netlist.instances[hop].cell))
        tie_cell = source and source[0] not in (PORT, CONSTANT) and netlist.instances[source[0]].cell.startswith("TIE")
        if tied_high(netlist, source) or tie_cell or (source and source[0] == CONSTANT):
            reasons.append(f"ENA is tied by {source_label(netlist, source)}")
        elif gate.enable_port and (source != (PORT, gate.enable_port) or inversions % 2):
            reasons.append(f"ENA comes from {source_label(netlist, source)}, not from port {gate.enable_port}")

        # Gated clock rate against the enable's
        toggles, _ = pin_activity(activity, f"{gate.name}.GCLK", args.activity)
        _, gate_duty = pin_activity(activity, f"{gate.name}.ENA", args.activity)
        enable_name = gate.enable_port or f"{gate.name}.ENA"
        _, enable_duty = pin_activity(activity, enable_name, args.activity)
        gated_rate = toggles / 2.0
        enable_rate = enable_duty * args.clock_hz
        ratio = rate_ratio(gated_rate, enable_rate)
        edges = (gated_rate - enable_rate) / edge_rate
        allowed = max(TOLERANCE * enable_rate, edge_rate)
        if abs(gated_rate - enable_rate) > allowed:
            reasons.append(f"{gated_rate / 1e6:.3f} M rising GCLK edges/s against {enable_rate / 1e6:.3f} M cycles/s "
                           f"with {enable_name} high (ratio {ratio:.3f}, {edges:+.1f} edges over the workload, "
                           f"outside {TOLERANCE:.0%} and one edge)")
        gate_rate = gate_duty * args.clock_hz
        if gate.enable_port and abs(gate_rate - enable_rate) > allowed:
            reasons.append(f"ENA duty {gate_duty:.5f} differs from {gate.enable_port} duty {enable_duty:.5f}")

        # Gates the workload barely opens
        enable_toggles, _ = pin_activity(activity, enable_name, args.activity)
        if enable_duty == 0.0:
            notes.append(f"{gate.name}: {enable_name} is never high in the workload, so the gate is seen closed only "
                         f"({toggles / 2.0 / edge_rate:.0f} GCLK edges)")
        elif enable_toggles <= edge_rate * 1.001:
            notes.append(f"{gate.name}: {enable_name} is high only once, at the start of the workload "
                         f"({enable_duty * args.clock_hz / edge_rate:.1f} cycles)")
        rows.append((gate.name, instance.cell, clocked, gate.count, len(buffers), gate.enable_port or "ENA", gated_rate,
                     enable_duty, ratio, edges))

    # Table of the gates, one line each
    name_width = max(len(row[0]) for row in rows)
    cell_width = max(len(row[1]) for row in rows)
    enable_width = max(len(row[5] or "-") for row in rows)
    print()
    print(f"{'gate':<{name_width}}  {'cell':<{cell_width}}  {'registers':>9}  {'buffers':>7}  "
          f"{'enable':<{enable_width}}  {'GCLK Medges/s':>13}  {'enable duty':>11}  {'ratio':>6}  {'edges':>6}")
    for name, cell, clocked, count, buffers, enable_name, gated_rate, enable_duty, ratio, edges in rows:
        if enable_name is None:
            print(f"{name:<{name_width}}  {cell:<{cell_width}}  {clocked:>4}/{count:<4}  {'-':>7}  "
                  f"{'-':<{enable_width}}  {'-':>13}  {'-':>11}  {'-':>6}  {'-':>6}")
        else:
            print(f"{name:<{name_width}}  {cell:<{cell_width}}  {clocked:>4}/{count:<4}  {buffers:>7}  "
                  f"{enable_name:<{enable_width}}  {gated_rate / 1e6:>13.3f}  {enable_duty:>11.5f}  {ratio:>6.3f}  "
                  f"{edges:>+6.1f}")
    print()

    for note in notes:
        print(f"note: {note}")
    failing = [name for name in problems if problems[name]]
    for name in failing:
        print(f"FAIL  {name}: {'; '.join(problems[name])}")
    if failing:
        print(f"tile_gate_toggle_check: FAIL on {len(failing)} of {len(GATES)} clock gates: {', '.join(failing)}",
              flush=True)
        return 1
    print(f"tile_gate_toggle_check: PASS, {len(GATES)} clock gates each clock their own registers alone from clk, "
          f"follow their enable within {TOLERANCE:.0%} or one edge and open on scan_en | test_mode"
          + (f", {len(notes)} with a note" if notes else ""), flush=True)
    return 0


if __name__ == "__main__":
    run(main)
