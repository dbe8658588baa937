#!/usr/bin/env python3
"""Build and run the ingress unit test with Verilator."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = [
    "rtl/csm_pkg.sv",
    "rtl/csm_clock_gate.sv",
    "sim/csm_kit_cells.sv",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ingress", default=str(ROOT / "rtl" / "csm_ingress.sv"), help="csm_ingress source to test")
    parser.add_argument("--skid", default=str(ROOT / "rtl" / "csm_skid.sv"), help="csm_skid source to test")
    parser.add_argument("--build", default=str(ROOT / "build" / "ingress" / "unit"), help="build directory")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg, such as plain_last")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    bench = pathlib.Path(__file__).resolve().parent / "tb_ingress.sv"

    compile_command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--top-module", "tb_ingress",
        "--Mdir", str(build / "obj"),
        "-o", "tb_ingress",
    ] + [str(ROOT / name) for name in SOURCES] + [args.skid, args.ingress, str(bench)]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    (build / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        print("INGRESS TEST FAIL: compile")
        return 1

    try:
        run_command = [str(build / "obj" / "tb_ingress"), "+verilator+seed+%d" % args.seed]
        run_command += ["+" + plusarg for plusarg in args.plusarg]
        ran = subprocess.run(run_command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("INGRESS TEST FAIL: simulation time-out")
        return 1
    (build / "run.log").write_text(ran.stdout + ran.stderr)
    print(ran.stdout + ran.stderr, end="")
    if ran.returncode != 0 or "INGRESS TEST PASS" not in ran.stdout:
        print("INGRESS TEST FAIL: exit code %d" % ran.returncode)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
