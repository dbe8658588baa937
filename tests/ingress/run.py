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

# Directed cases of tb_ingress_cases.sv, one run each
CASES = ["enable", "pending_5000", "pending_0", "stagger", "enable_replaced", "enable_replaced_busy",
         "late_promoted", "outside_kept", "rest_in_step", "early_after_skip", "rest_write_after_beats"]

# Benches built in this call
BUILT = set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ingress", default=str(ROOT / "rtl" / "csm_ingress.sv"), help="csm_ingress source to test")
    parser.add_argument("--skid", default=str(ROOT / "rtl" / "csm_skid.sv"), help="csm_skid source to test")
    parser.add_argument("--build", default=str(ROOT / "build" / "ingress"), help="build directory")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg, such as plain_last")
    parser.add_argument("--case", action="append", choices=CASES, help="directed case to run (default: all)")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    main_passed = run_bench(args, build / "unit", "tb_ingress", [args.plusarg], "INGRESS TEST PASS")
    failed = [] if main_passed else ["tb_ingress"]
    for name in args.case or CASES:
        if not run_bench(args, build / "cases", "tb_ingress_cases", [args.plusarg, ["case=" + name]],
                         "INGRESS CASE PASS " + name):
            failed.append(name)
    cases = 1 + len(args.case or CASES)
    print("ingress: %d passed, %d failed%s" % (cases - len(failed), len(failed),
                                               (" (" + ", ".join(failed) + ")") if failed else ""))
    return 1 if failed else 0


def run_bench(args, build, top, plusarg_lists, pass_line):
    """Build a bench once a call and run it; True when it prints its pass line."""
    build.mkdir(parents=True, exist_ok=True)
    bench = pathlib.Path(__file__).resolve().parent / (top + ".sv")
    binary = build / "obj" / top
    if top not in BUILT:
        BUILT.add(top)
        compile_command = [
            "verilator", "--binary", "--timing", "--assert", "-j", "3",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
            # A port left out or left empty would read 0 unseen
            "-Wwarn-PINMISSING", "-Wwarn-PINCONNECTEMPTY", "-Werror-PINMISSING", "-Werror-PINCONNECTEMPTY",
            "--top-module", top,
            "--Mdir", str(build / "obj"),
            "-o", top,
        ] + [str(ROOT / name) for name in SOURCES] + [args.skid, args.ingress, str(bench)]
        built = subprocess.run(compile_command, capture_output=True, text=True)
        (build / "compile.log").write_text(built.stdout + built.stderr)
        if built.returncode != 0:
            print(built.stdout + built.stderr)
            print("INGRESS TEST FAIL: %s compile" % top)
            return False

    plusargs = [plusarg for plusarg_list in plusarg_lists for plusarg in plusarg_list]
    label = "_".join([top] + plusargs).replace("=", "-")
    try:
        run_command = [str(binary), "+verilator+seed+%d" % args.seed]
        run_command += ["+" + plusarg for plusarg in plusargs]
        ran = subprocess.run(run_command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("INGRESS TEST FAIL: %s simulation time-out" % label)
        return False
    (build / (label + ".log")).write_text(ran.stdout + ran.stderr)
    print(ran.stdout + ran.stderr, end="")
    if ran.returncode != 0 or pass_line not in ran.stdout:
        print("INGRESS TEST FAIL: %s exit code %d" % (label, ran.returncode))
        return False
    return True


if __name__ == "__main__":
    sys.exit(main())
