#!/usr/bin/env python3
"""Build and run the control unit test with Verilator."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = [
    "csm_pkg.sv",
    "csm_sync.sv",
    "csm_reset.sv",
    "csm_ahb.sv",
    "csm_cdc.sv",
    "csm_tap.sv",
    "csm_mbist_ctrl.sv",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL directory")
    parser.add_argument("--build", default=str(ROOT / "build" / "top2" / "control"), help="build directory")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    bench = pathlib.Path(__file__).resolve().parent / "tb_control.sv"

    compile_command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "tb_control",
        "--Mdir", str(build / "obj"),
        "-o", "tb_control",
    ] + [str(rtl / name) for name in SOURCES] + [str(bench)]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    (build / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        print("CONTROL TEST FAIL: compile")
        return 1

    try:
        ran = subprocess.run([str(build / "obj" / "tb_control")], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("CONTROL TEST FAIL: simulation time-out")
        return 1
    (build / "run.log").write_text(ran.stdout + ran.stderr)
    print(ran.stdout + ran.stderr, end="")
    if ran.returncode != 0 or "CONTROL TEST PASS" not in ran.stdout:
        print("CONTROL TEST FAIL: exit code %d" % ran.returncode)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
