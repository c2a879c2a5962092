# Readers of a sign-off run folder

import json
import math
import re
import tomllib
from pathlib import Path

from flat_netlist import fail, progress

SRAM = "fakeregfile_128x64"
SRAM_CLOCKS = {"rclk": "ren_in", "wclk": "wen_in"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def run_file(run, name):
    path = Path(run) / name
    if not path.is_file():
        fail(f"{path} is missing; is {run} a finished sign-off run folder?")
    return path


def read_activity(path, tag):
    # Each pin's toggles per second and duty, by plain name (INST.PIN)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    activity = {}
    footer = None
    for number, line in enumerate(lines, start=1):
        if footer is not None or not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match is None:
            # The annotating loop follows the last pin
            if line.startswith("foreach") and activity:
                footer = number
                continue
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        name = match.group(1).replace("\\", "")
        try:
            toggles, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: a toggle rate or duty is not a number")
        if toggles < 0 or not 0.0 <= duty <= 1.0:
            fail(f"{path}:{number}: toggle rate {toggles:g} or duty {duty:g} out of range")
        if name in activity:
            fail(f"{path}:{number}: pin {name} appears twice")
        activity[name] = (toggles, duty)
    if not activity:
        fail(f"{path}: no pin activity")
    if footer is None or "::so::activity" not in "\n".join(lines[footer - 1:]):
        fail(f"{path}: the loop that annotates the pins is missing, the file looks truncated")
    progress(tag, f"read the activity of {len(activity):,} pins and ports from {path}")
    return activity


def pin_activity(activity, name, path):
    if name not in activity:
        fail(f"{path}: no activity for {name}")
    return activity[name]


def read_instances(path, tag):
    # instance -> (cell, internal, switching, leakage, total) in W
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: header is '{' '.join(header)}', expected '{' '.join(POWER_HEADER)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                fail(f"{path}:{number}: {len(fields)} columns, expected {len(POWER_HEADER)}")
            try:
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power value is not finite")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
            if number % 500000 == 0:
                progress(tag, f"read {number:,} lines of {path}")
    if not rows:
        fail(f"{path}: no instances")
    progress(tag, f"read the power of {len(rows):,} instances from {path}")
    return rows


def read_figures(path, names):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}; did the power check run?")
    return report, {name: float(figures[name]) for name in names}


def read_macro_mw(path, depth=0):
    # power.macro_mw of a configuration and the files it includes
    if depth > 4:
        fail(f"{path} includes too deeply")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    figures = {}
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        figures.update(read_macro_mw(Path(name), depth + 1))
    for master, value in data.get("power", {}).get("macro_mw", {}).items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path}: power.macro_mw.{master} is not a number")
        if master in figures:
            fail(f"{path}: power.macro_mw.{master} is given twice")
        figures[master] = float(value)
    return figures


def ir_watts(path):
    # Each instance's power as the IR analysis counts it, from the script the sign-off wrote
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if match is None:
        fail(f"{path}: no ::so::watts list")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if not items or len(items) % 2:
        fail(f"{path}: cannot read the ::so::watts list")
    watts = {}
    for name, value in zip(items[0::2], items[1::2]):
        try:
            watts[name.replace("\\", "")] = float(value)
        except ValueError:
            fail(f"{path}: the power of {name} is not a number")
    return watts
