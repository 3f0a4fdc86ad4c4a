#!/usr/bin/env python3
"""Hand-off check"""
import argparse
import fnmatch
import os
import pathlib
import re
import shutil
import subprocess
import sys

LEVELS = ["dmr_plane", "dmr_top"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
TOLERANCE_NS = 0.003
SUPPLY_VOLTS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
MEMORIES = {"dmr_plane": "RM_IHPSG13_1P_256x64_c2_bm_bist", "dmr_top": "RM_IHPSG13_2P_256x32_c2_bm_bist"}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
        for detail in details:
            print(f"    {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def reference_slack(path):
    values = {}
    for line in path.read_text().splitlines():
        key, value = line.split()
        values[key] = float(value)
    return values


def check_timing(results, build, handoff, work, name, case, threads):
    level, mode, corner = name.rsplit("_", 2)
    sdc = handoff / f"{name}.sdc"
    if case:
        spoiled = work / sdc.name
        subprocess.run([sys.executable, case, str(sdc), str(spoiled)], check=True)
        sdc = spoiled
    text = sdc.read_text()
    problems = []
    if not text.startswith("# Written by scripts/handoff_sdc.tcl"):
        problems.append("first line does not name its script")
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*source\b", line) or "/opt/signoff" in line:
            problems.append(f"line {number} reads another file: {line.strip()}")

    # Time the views in OpenSTA with the SDC alone
    log = work / f"{name}.log"
    environment = dict(os.environ, HANDOFF_DIR=str(handoff), HANDOFF_LEVEL=level, HANDOFF_MODE=mode,
                       HANDOFF_CORNER=corner, HANDOFF_SDC=str(sdc))
    with open(log, "w") as output:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                              "scripts/handoff_timing.tcl"], env=environment, stdout=output,
                             stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    problems += [line.split("FAIL ", 1)[1] for line in lines if line.startswith("handoff: FAIL")]
    slack = [line for line in lines if line.startswith("handoff: slack")]
    if run.returncode != 0 or not slack:
        problems.append(f"sta exited {run.returncode} without a slack line, see {log}")
        results.record(False, f"timing {name}", problems)
        return
    _, _, _, setup, _, hold = slack[-1].split()
    measured = {"setup": float(setup), "hold": float(hold)}

    # Compare with the flow's own timing of the final database
    reference = reference_slack(build / level / f"handoff_{mode}_{corner}.slack")
    for key in ("setup", "hold"):
        difference = measured[key] - reference[key]
        if abs(difference) > TOLERANCE_NS:
            problems.append(f"{key} {measured[key]:.4f} ns against the flow's {reference[key]:.4f} ns")
    summary = (f"setup {measured['setup']:.4f} ns (flow {reference['setup']:.4f}), "
               f"hold {measured['hold']:.4f} ns (flow {reference['hold']:.4f})")
    if problems:
        results.record(False, f"timing {name}: {summary}", problems)
    else:
        results.record(True, f"timing {name}: {summary}")


def liberty_pins(path):
    text = path.read_text()
    return set(re.findall(r'^\s*pin\("?([^")]+)"?\)', text, re.M))


def liberty_delay(path):
    text = path.read_text()
    values = []
    for block in re.findall(r"cell_rise\([^)]*\)\s*\{\s*values\(([^;]*)\);", text):
        values += [float(value) for value in re.findall(r"[-0-9.eE]+", block)]
    return sum(values) / len(values) if values else 0.0


def lef_macro(path, name):
    text = path.read_text()
    match = re.search(rf"^MACRO {name}\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        return None, set()
    body = match.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = set()
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", pin_body):
            pins.add(pin)
    return (float(size.group(1)), float(size.group(2))), pins


def netlist_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    ports = set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 match.group(1), re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def check_abstracts(results, handoff):
    sizes = {}
    for level in LEVELS:
        print(f"handoff: abstracts of {level}", flush=True)
        size, lef_pins = lef_macro(handoff / f"{level}.lef", level)
        ports = netlist_ports(handoff / f"{level}.v", level)
        sizes[level] = size
        results.record(size is not None and lef_pins == ports,
                       f"lef {level}: {len(lef_pins)} signal pins, {len(ports)} netlist ports, "
                       f"{len(lef_pins ^ ports)} unmatched, size {size}")
        delays = {}
        for corner in CORNERS:
            path = handoff / f"{level}_{corner}.lib"
            text = path.read_text()
            volts = re.search(r"nom_voltage : ([0-9.]+);", text)
            pins = liberty_pins(path)
            delays[corner] = liberty_delay(path)
            ok = volts and abs(float(volts.group(1)) - SUPPLY_VOLTS[corner]) < 1e-6 and pins == ports
            results.record(ok, f"liberty {level} {corner}: {volts.group(1) if volts else 'no'} V, "
                               f"{len(pins)} pins, {len(pins ^ ports)} unmatched, "
                               f"mean output delay {delays[corner]:.4f} ns")

        # A view written with several corners loaded carries the slow delays
        results.record(delays["slow"] > delays["typ"] > delays["fast"] > 0,
                       f"liberty {level}: output delays fall from slow to typ to fast")
    return sizes


def check_layouts(results, handoff, sizes):
    import klayout.db as db

    print("handoff: layouts", flush=True)
    for level, parts in (("dmr_plane", [MEMORIES["dmr_plane"]]), ("dmr_top", ["dmr_plane", MEMORIES["dmr_top"]])):
        size = sizes[level]
        layout = db.Layout()
        layout.read(str(handoff / f"{level}.gds"))
        top = layout.top_cell()
        box = top.dbbox()
        problems = []
        if top.name != level:
            problems.append(f"top cell {top.name}")
        if size is None or abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
            problems.append(f"outline {box.width():.2f} x {box.height():.2f} um against the LEF's {size}")
        for part in parts:
            cell = layout.cell(part)
            if cell is None or cell.dbbox().empty():
                problems.append(f"{part} missing or empty")
        text = f"gds {level}: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, holds {', '.join(parts)}"
        results.record(not problems, text, problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--case", help="script that spoils a copy of each SDC")
    parser.add_argument("--only", default="*", help="pattern of the SDC names to time")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    handoff = build / "handoff"
    work = build / "handoff_check"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    results = Results()

    sizes = check_abstracts(results, handoff)
    check_layouts(results, handoff, sizes)
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}"
                if fnmatch.fnmatch(name, arguments.only):
                    print(f"handoff: timing {name}", flush=True)
                    check_timing(results, build, handoff, work, name, arguments.case, arguments.threads)

    print(f"handoff: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
