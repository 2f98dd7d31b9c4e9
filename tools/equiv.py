#!/usr/bin/env python3
# =============================================================================
# equiv.py    eqcheck of a placed netlist against the RTL
# =============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a placed netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="working folder, made and cleared here")
    parser.add_argument("--netlist", required=True, help="netlist without the scan outputs")
    parser.add_argument("--stages", required=True, help="synthesis stages, given as hints")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once each")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--define", action="append", default=[], help="macro defined for the RTL")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--gatesyn", default="gatesyn", help="synthesis command, for the reference")
    parser.add_argument("--eqcheck", default="eqcheck", help="equivalence checker command")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    parser.add_argument("rtl", nargs="+")
    return parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    arguments = parse_arguments()

    # eqcheck refuses paths through a symbolic link and inputs in its own folder
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = [os.path.realpath(path) for path in arguments.lib]
    shutil.copy(arguments.netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

    # Reference
    command = [arguments.gatesyn, "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "ref.findings")]
    for path in libraries:
        command += ["--lib", path]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    for name in arguments.define:
        command += ["-D", name]
    command += [os.path.realpath(path) for path in arguments.rtl]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"equiv: the reference of {arguments.top} was not written, see {work}/ref.log")
            return 1

    # Under golden_x: free the netlist must meet every value an x of the
    # reference may take, so such findings are shown and weaken nothing.
    notable = []
    with open(os.path.join(work, "ref.findings")) as findings:
        for line in findings:
            kind = line.split(" ", 1)[0]
            if kind == "stop":
                print(f"equiv: reference stopped: {line.strip()}")
                return 1
            if kind not in ("wire", "memory", "module", "file", "box"):
                notable.append(line.strip())
    for line in notable:
        print(f"equiv: reference finding: {line}")

    # Job
    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    # With several clocks the control rule must be off, which leaves crossings to sign-off
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Proof
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        code = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=work,
                              stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    report_path = os.path.join(work, "report.json")
    if not os.path.exists(report_path):
        print(f"equiv: {arguments.top}: eqcheck exit {code} without a report, see {work}/run.log")
        return 1
    with open(report_path) as handle:
        report = json.load(handle)
    counted = report.get("counted", {})
    print(f"equiv: {arguments.top}: {report.get('verdict')} (exit {code}) in {seconds:.1f} s")
    print(f"equiv: outputs {counted.get('outputs_compared')}, box pins {counted.get('box_pins_compared')}, "
          f"registers {counted.get('stores')}, dropped instances {counted.get('instances_dropped')}")
    for assumption in report.get("assumes", []):
        print(f"equiv: assumes {assumption}")
    for difference in report.get("comparison", {}).get("differences", [])[:8]:
        print(f"equiv: difference {json.dumps(difference)[:300]}")
    if report.get("why"):
        print(f"equiv: why {report['why']}")

    # Only exit 0 is a proof. Exit 2 (no answer) can hide a real fault.
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
