#!/usr/bin/env python3
"""Check that every hand-off view of a level is there, not empty, and names the level.

    check_views.py --folder build/handoff/csm_top --level csm_top
    check_views.py --self-test        (must see a missing view fail)
"""
import argparse
import os
import re
import sys
import tempfile

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift", "capture", "bist"]


class CannotRun(Exception):
    pass


def first_match(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as stream:
        for line in stream:
            if expression.search(line):
                return True
    return False


def gds_top_cells(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CannotRun(f"the klayout module is needed to read GDS ({error})")
    layout = kdb.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def views(level, corners, modes):
    """(file, what the file must say) for every view of a level"""
    name = re.escape(level)
    found = [(f"{level}.gds", None),
             (f"{level}.lef", rf"^\s*MACRO\s+{name}\s*$"),
             (f"{level}.v", rf"^\s*module\s+{name}\s*[(#;]?")]
    for corner in corners:
        found.append((f"{level}_{corner}.lib", rf'^\s*library\s*\(\s*"?{name}_{corner}"?\s*\)'))
        found.append((f"{level}_{corner}.lib", rf'^\s*cell\s*\(\s*"?{name}"?\s*\)'))
        found.append((f"{level}_{corner}.spef", rf'^\*DESIGN\s+"{name}"'))
    for mode in modes:
        found.append((f"{level}_{mode}.sdc", rf"^\s*current_design\s+{name}\s*$"))
    return found


def check(folder, level, corners, modes):
    """Lines of the report and the number of failures"""
    lines = []
    failures = 0
    for file_name, pattern in views(level, corners, modes):
        path = os.path.join(folder, file_name)
        if not os.path.isfile(path):
            verdict = "FAIL", "missing"
        elif os.path.getsize(path) == 0:
            verdict = "FAIL", "empty"
        elif pattern is None:
            try:
                tops = gds_top_cells(path)
            except CannotRun as error:
                verdict = "FAIL", f"cannot run: {error}"
            except RuntimeError as error:
                verdict = "FAIL", f"unreadable GDS: {str(error).splitlines()[0]}"
            else:
                if tops == [level]:
                    verdict = "PASS", f"top cell {level}"
                else:
                    verdict = "FAIL", f"top cells {' '.join(tops) or 'none'}, not {level}"
        elif first_match(path, pattern):
            verdict = "PASS", f"{os.path.getsize(path):,} bytes, names {level}"
        else:
            verdict = "FAIL", f"does not name {level} (no line matching {pattern})"
        failures += verdict[0] == "FAIL"
        lines.append(f"{verdict[0]}  {path}: {verdict[1]}")
    return lines, failures


def write_stand_in(folder, level):
    import klayout.db as kdb
    layout = kdb.Layout()
    cell = layout.create_cell(level)
    cell.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    layout.write(os.path.join(folder, f"{level}.gds"))
    texts = {f"{level}.lef": f"VERSION 5.8 ;\nMACRO {level}\n  CLASS BLOCK ;\nEND {level}\n",
             f"{level}.v": f"module {level} (clk);\n  input clk;\nendmodule\n"}
    for corner in CORNERS:
        texts[f"{level}_{corner}.lib"] = f"library ({level}_{corner}) {{\n  cell ({level}) {{\n  }}\n}}\n"
        texts[f"{level}_{corner}.spef"] = f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n'
    for mode in MODES:
        texts[f"{level}_{mode}.sdc"] = f"current_design {level}\ncreate_clock -period 1 clk\n"
    for file_name, words in texts.items():
        with open(os.path.join(folder, file_name), "w") as stream:
            stream.write(words)


def self_test():
    level = "csm_chain"
    cases = [("complete", None, 0),
             ("typical Liberty missing", f"{level}_typical.lib", 2),
             ("GDS missing", f"{level}.gds", 1),
             ("shift SDC empty", f"{level}_shift.sdc", 1),
             ("LEF of another level", f"{level}.lef", 1)]
    for label, victim, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            write_stand_in(folder, level)
            if victim is not None:
                path = os.path.join(folder, victim)
                if "empty" in label:
                    open(path, "w").close()
                elif "another" in label:
                    with open(path, "w") as stream:
                        stream.write("MACRO csm_top\nEND csm_top\n")
                else:
                    os.remove(path)
            lines, failures = check(folder, level, CORNERS, MODES)
        if failures != expected:
            print("\n".join(lines))
            raise SystemExit(f"check_views: self-test: {label}: {failures} failures, expected {expected}")
        print(f"check_views: self-test: {label}: {failures} failures, as expected")
    print("check_views: self-test PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder")
    parser.add_argument("--level")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.folder or not args.level:
        raise SystemExit("check_views: --folder and --level are needed")
    lines, failures = check(args.folder, args.level, args.corners, args.modes)
    print("\n".join(lines))
    if failures:
        print(f"FAIL views {args.level}: {failures} of {len(lines)} items")
        sys.exit(1)
    print(f"PASS views {args.level}: {len(lines)} items")


if __name__ == "__main__":
    main()
