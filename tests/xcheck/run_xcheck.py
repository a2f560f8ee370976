#!/usr/bin/env python3
# =============================================================================
# run_xcheck.py: four-state check of the chip's control outputs
# =============================================================================

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def kit_models(design):
    """Verilog models of the kit cells and SRAMs that the RTL instantiates."""
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [os.path.join(library, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(library, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(library, "sg13g2_io", "verilog", "sg13g2_io.v")]
    memories = os.path.join(library, "sg13g2_sram", "verilog")
    models += [os.path.join(memories, name + ".v") for name in design["macros"]]
    models.append(os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return models


def main():
    parser = argparse.ArgumentParser(description="Icarus four-state run of msap_chip")
    parser.add_argument("--no-reset", action="store_true",
                        help="never assert rst_n, a run that must fail")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "verif", "xcheck"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design.json whose RTL is run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    os.makedirs(arguments.build, exist_ok=True)
    image = os.path.join(arguments.build, "xcheck.vvp")
    sources = ([os.path.join(ROOT, "tests", "xcheck", "xcheck_tb.sv")]
               + [os.path.join(ROOT, name) for name in design["files"]] + kit_models(design))

    # Compile
    compile_log = os.path.join(arguments.build, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", image] + sources
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        with open(compile_log) as log:
            errors = [line.rstrip() for line in log if "error" in line]
        print("\n".join(errors[:20]))
        print(f"xcheck FAIL: iverilog stopped with code {result.returncode}, see {compile_log}")
        return 1

    # Simulate
    command = ["vvp", "-n", image] + (["+no_reset"] if arguments.no_reset else [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    except subprocess.TimeoutExpired:
        print("xcheck FAIL: vvp ran past 300 s")
        return 1
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    if result.returncode != 0 or "XCHECK PASS" not in lines or "XCHECK FAIL" in lines:
        print("xcheck FAIL")
        return 1
    print("xcheck PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
