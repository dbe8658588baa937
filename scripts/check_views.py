#!/usr/bin/env python3
"""Check that every hand-off view of a level is there, not empty, and names the level,
and that the timing models' clock insertion arcs hold together and agree with the
flat measurement and sign-off.

    check_views.py --folder build/handoff/csm_top --level csm_top \
        [--measure build/measure/flat_func.log] [--signoff build/signoff/csm_top/report.json]
    check_views.py --model csm_top_slow.lib     (clock arcs of one model alone)
    check_views.py --self-test        (must see a missing view and swapped arcs fail)
"""
import argparse
import json
import os
import re
import shutil
import sys
import tempfile

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift", "capture", "bist"]
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "views_clock_arcs")

# The models' clock arcs are without derates, and the flat measurement and
# sign-off take the 5% derates of the SDC (late on the latest sink, early
# on the earliest)
EARLY = 0.95
LATE = 1.05
# Allowed difference from the flat measurement and sign-off, in ps
# (doc/integration.rst, Views)
TOLERANCE_PS = 10.0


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


def clock_arcs(path):
    """{pin: {"min": {"rise": ps, "fall": ps}, "max": {...}}} of every pin with clock tree path arcs"""
    with open(path, errors="replace") as stream:
        text = stream.read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise CannotRun(f"{path} gives no time_unit of 1ps or 1ns")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)]
    arcs = {}
    for index, (start, pin) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        group = text[start:end]
        kinds = re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", group)
        if not kinds:
            continue
        found = {}
        for kind in kinds:
            match = re.search(kind + r'_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}'
                              r'\s*cell_fall\(scalar\)\s*\{\s*values\("([^"]+)"\);', group)
            if not match or kind in found or kinds.count(kind) != 1:
                raise CannotRun(f"{path}: unreadable {kind}_clock_tree_path on pin {pin}")
            try:
                found[kind] = {"rise": float(match.group(1)) * scale, "fall": float(match.group(2)) * scale}
            except ValueError:
                raise CannotRun(f"{path}: {kind}_clock_tree_path on pin {pin} is not a number")
        if set(found) != {"min", "max"}:
            raise CannotRun(f"{path}: pin {pin} has only {' '.join(found)}_clock_tree_path")
        arcs[pin] = found
    return arcs


def arc_verdict(path):
    """(verdict, words, arcs) on the clock arcs of one model: each pin's minimum at or below its maximum"""
    try:
        arcs = clock_arcs(path)
    except CannotRun as error:
        return "FAIL", f"cannot run: {error}", None
    if not arcs:
        return "FAIL", "no clock tree path arcs", None
    wrong = [f"{pin} {edge} min {sides['min'][edge]:.1f} ps above max {sides['max'][edge]:.1f} ps"
             for pin, sides in sorted(arcs.items()) for edge in ("rise", "fall")
             if sides["min"][edge] > sides["max"][edge]]
    if wrong:
        return "FAIL", "; ".join(wrong), arcs
    words = ", ".join(f"{pin} {sides['min']['rise']:.1f} to {sides['max']['rise']:.1f} ps"
                      for pin, sides in sorted(arcs.items()))
    return "PASS", f"clock arcs, rise, {words}", arcs


def measured_figures(path):
    """FIGURE lines of a make measure log"""
    figures = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            match = re.match(r"FIGURE\s+(\S+)\s+(-?[0-9.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def against_measure(arcs, path):
    """The slow model's latest insertion of clk against make measure's flat insertion, less the driving cell"""
    figures = measured_figures(path)
    names = ["flat_insertion_func_ps", "flat_clock_driver_ps"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise CannotRun(f"{path} has no {' '.join(missing)}")
    flat = figures["flat_insertion_func_ps"] - figures["flat_clock_driver_ps"]
    model = arcs["clk"]["max"]["rise"] * LATE
    difference = model - flat
    words = (f"latest clk insertion {model:.1f} ps with the late derate, flat {flat:.1f} ps "
             f"({figures['flat_insertion_func_ps']:.1f} less the driving cell's {figures['flat_clock_driver_ps']:.1f}), "
             f"{difference:+.1f} ps")
    return ("PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"), words


SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def against_signoff(arcs, path, corner):
    """Sign-off's mean arrival of clk at the level's own registers in func, between the model's earliest
    arc with the early derate and its latest with the late one"""
    with open(path) as stream:
        try:
            figures = json.load(stream).get("figures")
        except (json.JSONDecodeError, AttributeError) as error:
            raise CannotRun(f"{path} is not a sign-off report ({error})")
    name = f"clock_arrival_clk_func_{SIGNOFF_CORNERS[corner]}_ns"
    if not isinstance(figures, dict) or not isinstance(figures.get(name), (int, float)):
        raise CannotRun(f"{path} has no figure {name}")
    mean = figures[name] * 1000.0
    low = arcs["clk"]["min"]["rise"] * EARLY
    high = arcs["clk"]["max"]["rise"] * LATE
    words = (f"{corner} model, clk {low:.1f} to {high:.1f} ps with the derates, "
             f"sign-off's mean arrival {mean:.1f} ps ({name})")
    inside = low - TOLERANCE_PS <= mean <= high + TOLERANCE_PS
    return ("PASS" if inside else "FAIL"), words


def check(folder, level, corners, modes, measure=None, signoff=None):
    """Lines of the report and the number of failures"""
    lines = []
    failures = 0

    def report(verdict, path, words):
        nonlocal failures
        failures += verdict == "FAIL"
        lines.append(f"{verdict}  {path}: {words}")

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
        report(verdict[0], path, verdict[1])

    # Clock arcs of each model that is there; a missing one has failed above
    models = {}
    for corner in corners:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        if os.path.isfile(path) and os.path.getsize(path):
            verdict, words, arcs = arc_verdict(path)
            report(verdict, path, words)
            if arcs:
                models[corner] = arcs

    # A faster corner gives less insertion on every arc
    order = [corner for corner in CORNERS if corner in models]
    if len(order) > 1:
        wrong = []
        for slower, faster in zip(order, order[1:]):
            for pin, sides in models[faster].items():
                if pin not in models[slower]:
                    wrong.append(f"{pin} has clock arcs at {faster} only")
                    continue
                for side in ("min", "max"):
                    for edge in ("rise", "fall"):
                        if sides[side][edge] >= models[slower][pin][side][edge]:
                            wrong.append(f"{pin} {side} {edge} {sides[side][edge]:.1f} ps at {faster}, "
                                         f"{models[slower][pin][side][edge]:.1f} ps at {slower}")
        path = os.path.join(folder, f"{level}_{{{','.join(order)}}}.lib")
        if wrong:
            report("FAIL", path, "clock arcs out of corner order: " + "; ".join(wrong))
        else:
            report("PASS", path, "clock arcs shrink from the slow to the fast corner")

    # The slow model against make measure's flat insertion, and every
    # model against sign-off's mean arrival at its corner
    comparisons = []
    if measure is not None:
        comparisons.append((measure, "slow", against_measure))
    if signoff is not None:
        comparisons += [(signoff, corner, against_signoff) for corner in corners]
    for source, corner, compare in comparisons:
        arcs = models.get(corner)
        if arcs is None or "clk" not in arcs:
            report("FAIL", source, f"cannot run: no clk arcs in a {corner} model to compare")
            continue
        try:
            if compare is against_signoff:
                verdict, words = compare(arcs, source, corner)
            else:
                verdict, words = compare(arcs, source)
        except (OSError, CannotRun) as error:
            verdict, words = "FAIL", f"cannot run: {error}"
        report(verdict, source, words)
    return lines, failures


# Stand-in clock arcs in ps: {corner: (min rise, min fall, max rise, max fall)}
STAND_IN_ARCS = {"slow": (160.0, 166.0, 180.0, 186.0),
                 "typical": (130.0, 135.0, 150.0, 155.0),
                 "fast": (110.0, 114.0, 125.0, 130.0)}


def stand_in_model(level, corner):
    min_rise, min_fall, max_rise, max_fall = STAND_IN_ARCS[corner]
    arcs = ""
    for kind, rise, fall in (("min", min_rise, min_fall), ("max", max_rise, max_fall)):
        arcs += (f"      timing() {{\n        timing_type : {kind}_clock_tree_path;\n"
                 f"        cell_rise(scalar) {{\n          values(\"{rise}\");\n        }}\n"
                 f"        cell_fall(scalar) {{\n          values(\"{fall}\");\n        }}\n      }}\n")
    return (f"library ({level}_{corner}) {{\n  time_unit : \"1ps\";\n  cell ({level}) {{\n"
            f"    pin(\"clk\") {{\n      direction : input;\n      clock : true;\n{arcs}    }}\n"
            f"    pin(\"d\") {{\n      direction : input;\n    }}\n  }}\n}}\n")


def write_stand_in(folder, level):
    import klayout.db as kdb
    layout = kdb.Layout()
    cell = layout.create_cell(level)
    cell.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    layout.write(os.path.join(folder, f"{level}.gds"))
    texts = {f"{level}.lef": f"VERSION 5.8 ;\nMACRO {level}\n  CLASS BLOCK ;\nEND {level}\n",
             f"{level}.v": f"module {level} (clk);\n  input clk;\nendmodule\n"}
    for corner in CORNERS:
        texts[f"{level}_{corner}.lib"] = stand_in_model(level, corner)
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
             ("LEF of another level", f"{level}.lef", 1),
             ("clock arcs swapped", f"{level}_slow.lib", 1),
             ("fast model with the slow arcs", f"{level}_fast.lib", 1),
             ("flat measurement agrees", "flat_func_close.log", 0),
             ("flat measurement 42 ps off", "flat_func_far.log", 1),
             ("flat measurement without the driving cell", "flat_func_no_driver.log", 1),
             ("sign-off's mean arrival between the arcs", "signoff_inside.json", 0),
             ("sign-off's mean arrival 41 ps above the latest arc", "signoff_far.json", 1),
             ("sign-off report without the fast corner", "signoff_no_fast.json", 1)]
    for label, victim, expected in cases:
        measure = signoff = None
        with tempfile.TemporaryDirectory() as folder:
            write_stand_in(folder, level)
            path = os.path.join(folder, victim or "")
            if victim is None:
                pass
            elif "empty" in label:
                open(path, "w").close()
            elif "another" in label:
                with open(path, "w") as stream:
                    stream.write("MACRO csm_top\nEND csm_top\n")
            elif "swapped" in label:
                with open(os.path.join(CASES, "csm_top_slow_swapped.lib")) as stream:
                    text = stream.read()
                with open(path, "w") as stream:
                    stream.write(text.replace("csm_top", level))
            elif "slow arcs" in label:
                with open(path, "w") as stream:
                    stream.write(stand_in_model(level, "slow").replace(f"{level}_slow", f"{level}_fast"))
            elif "flat" in label:
                measure = os.path.join(CASES, victim)
            elif "sign-off" in label:
                signoff = os.path.join(CASES, victim)
            else:
                os.remove(path)
            lines, failures = check(folder, level, CORNERS, MODES, measure=measure, signoff=signoff)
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
    parser.add_argument("--measure", help="make measure's log of the flat func run (the top only)")
    parser.add_argument("--signoff", help="sign-off's report.json of the level")
    parser.add_argument("--model", help="check the clock arcs of this one timing model alone")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if args.model:
        verdict, words, arcs = arc_verdict(args.model)
        print(f"{verdict}  {args.model}: {words}")
        sys.exit(verdict == "FAIL")
    if not args.folder or not args.level:
        raise SystemExit("check_views: --folder and --level are needed")
    lines, failures = check(args.folder, args.level, args.corners, args.modes, args.measure, args.signoff)
    print("\n".join(lines))
    if failures:
        print(f"FAIL views {args.level}: {failures} of {len(lines)} items")
        sys.exit(1)
    print(f"PASS views {args.level}: {len(lines)} items")


if __name__ == "__main__":
    main()
