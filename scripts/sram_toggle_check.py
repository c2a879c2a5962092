#!/usr/bin/env python3
# Gated SRAM clocks against their enables

import argparse
import math

from flat_netlist import (BUFFER, CLOCK_GATE, CONSTANT, INVERTER, PORT, fail, progress, read_netlist, run)
from signoff_run import SRAM, SRAM_CLOCKS, pin_activity, read_activity

TAG = "sram toggles"
SRAM_COUNT = 12
TOLERANCE = 0.01
CLOCK_PORT = "clk"


def back_through_buffers(netlist, net):
    # Follow a net back through buffers and inverters to its first other driver
    hops = []
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return None, hops
        instance, pin = driver
        if instance in (PORT, CONSTANT):
            return driver, hops
        cell = netlist.instances[instance].cell
        if not (BUFFER.match(cell) or INVERTER.match(cell)) or pin != "Y":
            return driver, hops
        hops.append(instance)
        net = netlist.pin_net(instance, "A")
        if net is None or len(hops) > 50:
            return None, hops


def source_label(netlist, driver):
    if driver is None:
        return "undriven"
    instance, pin = driver
    if instance == PORT:
        return f"port {pin}"
    if instance == CONSTANT:
        return pin
    return f"{instance}/{pin} ({netlist.instances[instance].cell})"


def tied_high(netlist, driver):
    if driver is None:
        return False
    instance, pin = driver
    if instance == CONSTANT:
        return pin == "1'b1"
    return instance != PORT and netlist.instances[instance].cell.startswith("TIEHI")


def rate_ratio(pin_rate, enable_rate):
    if enable_rate == 0.0:
        return math.inf if pin_rate else 1.0
    return pin_rate / enable_rate


def main():
    parser = argparse.ArgumentParser(description="Check that every SRAM clock pin is gated by its own enable.")
    parser.add_argument("--activity", required=True, help="activity of a sign-off run (activity/activity.tcl)")
    parser.add_argument("--netlist", required=True, help="final netlist of the top (6_final.v)")
    parser.add_argument("--clock-hz", type=float, default=1e9, help="clock frequency of the workload")
    args = parser.parse_args()

    activity = read_activity(args.activity, TAG)
    netlist = read_netlist(args.netlist, TAG)
    srams = sorted(name for name, instance in netlist.instances.items() if instance.cell == SRAM)
    progress(TAG, f"read {len(netlist.instances):,} cells from {args.netlist}, {len(srams)} of them {SRAM}")
    if len(srams) != SRAM_COUNT:
        fail(f"{args.netlist}: {len(srams)} instances of {SRAM}, expected {SRAM_COUNT}")

    # Check the workload's clock against the frequency the rates are taken at
    clock_toggles, _ = pin_activity(activity, CLOCK_PORT, args.activity)
    if abs(clock_toggles / 2.0 - args.clock_hz) > TOLERANCE * args.clock_hz:
        fail(f"{args.activity}: port {CLOCK_PORT} toggles {clock_toggles:g} times a second, "
             f"not twice {args.clock_hz:g} Hz")

    # Trace each clock pin back to its gate, and each enable to its source
    rows = []
    problems = {}
    drivers = {}
    for sram in srams:
        for clock, enable in SRAM_CLOCKS.items():
            pin = f"{sram}.{clock}"
            net = netlist.pin_net(sram, clock)
            enable_net = netlist.pin_net(sram, enable)
            if net is None or enable_net is None:
                fail(f"{args.netlist}: {sram} has no single net on {clock} or {enable}")
            driver, hops = back_through_buffers(netlist, net)
            direct = hops[0] if hops else (driver[0] if driver else "undriven")
            gate = driver[0] if driver and driver[0] not in (PORT, CONSTANT) else None
            gated = gate is not None and CLOCK_GATE.match(netlist.instances[gate].cell) and driver[1] == "GCLK"
            label = gate if gated else direct
            cell = netlist.instances[label].cell if label in netlist.instances else "-"
            drivers.setdefault(label, []).append(pin)

            toggles, _ = pin_activity(activity, pin, args.activity)
            _, enable_duty = pin_activity(activity, f"{sram}.{enable}", args.activity)
            pin_rate = toggles / 2.0
            ratio = rate_ratio(pin_rate, enable_duty * args.clock_hz)
            reasons = []
            if not gated:
                reasons.append(f"driven by {direct} ({cell}) from {source_label(netlist, driver)}, not by a clock gate")
            if abs(ratio - 1.0) > TOLERANCE:
                reasons.append(f"{pin_rate / 1e6:.2f} M enabled cycles/s against {enable_duty * args.clock_hz / 1e6:.2f} M "
                               f"{enable} high cycles/s (ratio {ratio:.3f}, outside {TOLERANCE:.0%})")
            gate_duty = None
            if gated:
                gate_enable = netlist.pin_net(gate, "ENA")
                if gate_enable is None:
                    fail(f"{args.netlist}: clock gate {gate} has no single net on ENA")
                _, gate_duty = pin_activity(activity, f"{gate}.ENA", args.activity)
                source, _ = back_through_buffers(netlist, gate_enable)
                if tied_high(netlist, source):
                    reasons.append(f"gate {gate} has ENA tied high by {source_label(netlist, source)}")
                # The gate must open while shifting
                test_enable = netlist.pin_net(gate, "SE")
                test_source, test_hops = back_through_buffers(netlist, test_enable) if test_enable else (None, [])
                inversions = sum(1 for hop in test_hops if INVERTER.match(netlist.instances[hop].cell))
                if test_source != (PORT, "scan_en") or inversions % 2:
                    reasons.append(f"gate {gate} has SE from {source_label(netlist, test_source)}, not from scan_en")
                if abs(rate_ratio(gate_duty, enable_duty) - 1.0) > TOLERANCE:
                    reasons.append(f"gate ENA duty {gate_duty:.4f} differs from {enable} duty {enable_duty:.4f}")
            if hops and gated:
                label = f"{gate} (+{len(hops)} buffers)"
            rows.append((pin, label, cell, pin_rate, enable_duty, gate_duty, ratio))
            if reasons:
                problems[pin] = reasons

    # One gate for each clock pin
    for driver, pins in drivers.items():
        if len(pins) > 1:
            for pin in pins:
                problems.setdefault(pin, []).append(f"shares its driver with {len(pins) - 1} other SRAM clock pin(s)")

    # Table of the pins, one line each
    pin_width = max(len(row[0]) for row in rows)
    label_width = max(len(row[1]) for row in rows)
    cell_width = max(len(row[2]) for row in rows)
    print()
    print(f"{'pin':<{pin_width}}  {'gate or driver':<{label_width}}  {'cell':<{cell_width}}  {'Mcycles/s':>9}  "
          f"{'enable duty':>11}  {'ENA duty':>8}  {'ratio':>6}")
    for pin, label, cell, pin_rate, enable_duty, gate_duty, ratio in rows:
        gate_text = f"{gate_duty:.4f}" if gate_duty is not None else "-"
        print(f"{pin:<{pin_width}}  {label:<{label_width}}  {cell:<{cell_width}}  {pin_rate / 1e6:>9.2f}  "
              f"{enable_duty:>11.4f}  {gate_text:>8}  {ratio:>6.3f}")
    print()

    failing = sorted(problems)
    for pin in failing:
        print(f"FAIL  {pin}: {'; '.join(problems[pin])}")
    if failing:
        print(f"sram_toggle_check: FAIL on {len(failing)} of {len(rows)} clock pins: {', '.join(failing[:4])}"
              + (" ..." if len(failing) > 4 else ""), flush=True)
        return 1
    print(f"sram_toggle_check: PASS, {len(rows)} clock pins each gated by its own enable within {TOLERANCE:.0%}, "
          f"every gate's SE on scan_en",
          flush=True)
    return 0


if __name__ == "__main__":
    run(main)
