# =============================================================================
# xcheck.py  Four-state run of the testbench on the RTL in Poppy
# =============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Short four-state testbench run; no control output may be X after reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of kit cells and macros")
    parser.add_argument("--plusargs", default="+test=registers +seed=1")
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.design) as stream:
        design = json.load(stream)
    bench = design.get("bench") or {}
    if not design.get("files") or not bench.get("files") or not bench.get("top"):
        sys.exit(f"xcheck: {arguments.design} names no RTL files or no testbench")

    # Registers start at X, since the simulator runs in four states unless told
    # otherwise, and the testbench checks its control outputs with $isunknown
    include_folders = (design.get("inc") or []) + (bench.get("inc") or [])
    defines = ["FUNCTIONAL"] + (design.get("defines") or []) + (bench.get("defines") or [])
    command = shlex.split(arguments.simulator) + ["sim", "--top", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps")]
    command += [f"+incdir+{folder}" for folder in include_folders]
    command += [f"-D{define}" for define in defines]
    command += design["files"] + bench["files"]
    for model in arguments.models:
        command += ["-v", model]
    command += shlex.split(arguments.plusargs)

    log_path = os.path.join(arguments.out, "xcheck.log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = log.read().splitlines()

    failures = [line for line in lines if "BENCH FAIL" in line]
    passed = status == 0 and not failures and any(line.strip() == "BENCH PASS" for line in lines)
    for line in failures[:20]:
        print(line)
    if not passed:
        print(f"xcheck: failed (exit {status}), log in {log_path}")
        print("\n".join(lines[-10:]))
        sys.exit(1)
    print(f"xcheck: passed ({arguments.plusargs}), log in {log_path}")


if __name__ == "__main__":
    main()
