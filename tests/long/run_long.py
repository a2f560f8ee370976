#!/usr/bin/env python3
# =============================================================================
# run_long.py: bench runs too long for the sign-off bench
# =============================================================================
"""Builds the bench of a design description with Verilator and runs one
test. The RTL may come from another description, to show that the test
fails on it."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELL_MODELS = os.path.join(ROOT, "tests", "long", "cell_models.sv")
CLK_PERIOD_NS = 11.364


def fail(message):
    print(f"run_long FAIL: {message}")
    sys.exit(1)


def kit_memories(design):
    memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(memories, name + ".v") for name in design["macros"]]
    files.append(os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in files:
        if not os.path.isfile(path):
            fail(f"no model {path}")
    return files


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="description of the bench and its cases")
parser.add_argument("--rtl-design", help="description whose RTL is simulated, the bench's by default")
parser.add_argument("--test", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
arguments = parser.parse_args()

# =============================================================================
# Build
# =============================================================================
bench_design = json.load(open(os.path.join(ROOT, arguments.design)))
rtl_design = json.load(open(os.path.join(ROOT, arguments.rtl_design or arguments.design)))

rtl_files = [os.path.join(ROOT, name) for name in rtl_design["files"]]
bench_files = [os.path.join(ROOT, name) for name in bench_design["bench"]["files"]]
for path in rtl_files + bench_files:
    if not os.path.isfile(path):
        fail(f"no source {path}")

# The bench opens its cases by paths from the checkout's root.
case_root = os.path.join(ROOT, bench_design["bench"]["data"][0])
if not os.path.isdir(os.path.join(case_root, arguments.test)):
    fail(f"no case {arguments.test} under {case_root}")

os.makedirs(arguments.work, exist_ok=True)
objects = os.path.join(arguments.work, "obj")
build_log = os.path.join(arguments.work, "build.log")
command = ["verilator", "--timing", "--binary", "-j", "4", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
           "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
           "--Mdir", objects, "--top-module", bench_design["bench"]["top"], "-o", "bench",
           CELL_MODELS] + kit_memories(rtl_design) + rtl_files + bench_files
with open(build_log, "w") as log:
    built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if built.returncode != 0:
    fail(f"verilator exit {built.returncode}, see {build_log}")

# =============================================================================
# Run
# =============================================================================
run_log = os.path.join(arguments.work, f"{arguments.test}.log")
began = time.time()
with open(run_log, "w") as log:
    try:
        ran = subprocess.run([os.path.join(objects, "bench"), "+verilator+seed+1", f"+test={arguments.test}",
                              f"+period_ns={CLK_PERIOD_NS}"],
                             cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{arguments.test} ran past {arguments.timeout} s, see {run_log}")
seconds = time.time() - began

lines = open(run_log).read().splitlines()
verdicts = [line for line in lines if line.startswith("BENCH ")]
if ran.returncode != 0:
    fail(f"{arguments.test} exit {ran.returncode}, see {run_log}")
if verdicts != ["BENCH PASS"]:
    fail(f"{arguments.test}: {verdicts[-1] if verdicts else 'no verdict'}, see {run_log}")
print(f"run_long PASS: {arguments.test} in {seconds:.0f} s")
