#!/usr/bin/env python3
"""Wire length by layer of some nets, as routed and as global route left them.

    slew_layers.py --def 6_final.def --guide route.guide --nets NETS [--out FILE]
    slew_layers.py --def 6_final.def --guide route.guide --facts ROUTED GRT [--out FILE]
    slew_layers.py --self-test        (must see a bad input fail)

NETS lists one net a line. ROUTED and GRT are the lines of
top_slew_report.tcl, one a pin, which give the nets and the slew of each
pin on the extraction and on global route's estimate. The routed length comes from the DEF's ROUTED
and NEW segments, the global-route length from the guide's boxes (the
longer side of each box less one box width on a layer where the box is a
gcell only, which counts a via stack as no wire). A net that neither file
holds, or a line that cannot be read, fails the run.
"""
import argparse
import collections
import re
import sys


def def_lengths(path, wanted):
    """Routed length per layer in microns, for each wanted net."""
    lengths = {}
    units = None
    in_nets = False
    net = None
    with open(path) as stream:
        text = stream.read()
    m = re.search(r'^UNITS DISTANCE MICRONS (\d+)\s*;', text, re.M)
    if not m:
        raise SystemExit(f'slew_layers: {path} has no UNITS DISTANCE MICRONS')
    units = float(m.group(1))
    start = re.search(r'^NETS \d+\s*;', text, re.M)
    end = re.search(r'^END NETS', text, re.M)
    if not start or not end:
        raise SystemExit(f'slew_layers: {path} has no NETS section')
    body = text[start.end():end.start()]
    # One statement a net, ended by ';'
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        name = statement[1:].split()[0]
        name = name.replace('\\', '')
        if name not in wanted:
            continue
        per_layer = collections.Counter()
        for part in re.split(r'\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b', statement)[1:]:
            tokens = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)', part)
            layer = None
            x = y = None
            for px, py, word in tokens:
                if word:
                    if layer is None:
                        layer = word
                    continue
                if layer is None:
                    raise SystemExit(f'slew_layers: segment without layer in net {name}')
                nx = x if px == '*' else int(px)
                ny = y if py == '*' else int(py)
                if x is not None:
                    per_layer[layer] += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        lengths[name] = {layer: v / units for layer, v in per_layer.items()}
    return lengths


def guide_lengths(path, wanted, units):
    lengths = {}
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    i = 0
    while i < len(lines):
        name = lines[i]
        if not name:
            i += 1
            continue
        if i + 1 >= len(lines) or lines[i + 1] != '(':
            raise SystemExit(f'slew_layers: {path} line {i + 1}: no "(" after net {name}')
        i += 2
        boxes = []
        while i < len(lines) and lines[i] != ')':
            fields = lines[i].split()
            if len(fields) != 5:
                raise SystemExit(f'slew_layers: {path} line {i + 1}: not a guide box')
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
            i += 1
        i += 1
        key = name.replace('\\', '')
        if key not in wanted:
            continue
        gcell = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes) if boxes else 0
        per_layer = collections.Counter()
        for x0, y0, x1, y1, layer in boxes:
            per_layer[layer] += max(x1 - x0, y1 - y0) - gcell
        lengths[key] = {layer: v / units for layer, v in per_layer.items()}
    return lengths


def fmt(per_layer):
    if not per_layer:
        return '-'
    return ' '.join(f'{layer}:{v:.1f}' for layer, v in sorted(per_layer.items()))


FACT = re.compile(r'^(\S+) (routed|grt) slew (-?[\d.]+) net (\S+) driver (\S+) (\S+) '
                  r'driver_slew (\S+) loads (\d+)$')


def read_facts(path):
    facts = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            m = FACT.match(line.strip())
            if not m:
                raise SystemExit(f'slew_layers: {path} line {number}: not a slew report line')
            pin, _, slew, net, driver, cell, driver_slew, loads = m.groups()
            facts[pin] = dict(slew=float(slew), net=net.replace('\\', ''), driver=driver, cell=cell,
                              driver_slew=driver_slew, loads=int(loads))
    return facts


def run(args):
    routed_facts = grt_facts = None
    if args.facts:
        routed_facts = read_facts(args.facts[0])
        grt_facts = read_facts(args.facts[1])
        missing = sorted(set(routed_facts) - set(grt_facts))
        if missing:
            raise SystemExit(f'slew_layers: {len(missing)} pins have no global-route line, {missing[0]} first')
        nets = sorted({f['net'] for f in routed_facts.values()})
    else:
        with open(args.nets) as stream:
            nets = [line.strip().replace('\\', '') for line in stream if line.strip()]
    if not nets:
        raise SystemExit('slew_layers: no nets')
    wanted = set(nets)
    routed = def_lengths(args.def_file, wanted)
    with open(args.def_file) as stream:
        units = float(re.search(r'^UNITS DISTANCE MICRONS (\d+)', stream.read(), re.M).group(1))
    guided = guide_lengths(args.guide, wanted, units)
    out = open(args.out, 'w') if args.out else sys.stdout
    missing = [net for net in nets if net not in routed or net not in guided]
    for net in missing:
        print(f'{net} missing from {"the DEF" if net not in routed else "the guide"}', file=out)
    if routed_facts is None:
        for net in nets:
            if net in missing:
                continue
            print(f'{net} routed {sum(routed[net].values()):.1f} um [{fmt(routed[net])}] '
                  f'guide {sum(guided[net].values()):.1f} um [{fmt(guided[net])}]', file=out)
    else:
        print('pin | slew extracted / estimate (ps) | net | driver (cell) | driver slew (ps) | loads | '
              'routed um by layer | global route um by layer', file=out)
        for pin, fact in sorted(routed_facts.items(), key=lambda item: -item[1]['slew']):
            net = fact['net']
            if net in missing:
                continue
            print(f'{pin} | {fact["slew"]:.1f} / {grt_facts[pin]["slew"]:.1f} | {net} | {fact["driver"]} '
                  f'({fact["cell"]}) | {fact["driver_slew"]} | {fact["loads"]} | '
                  f'{sum(routed[net].values()):.1f} [{fmt(routed[net])}] | '
                  f'{sum(guided[net].values()):.1f} [{fmt(guided[net])}]', file=out)
    if missing:
        raise SystemExit(f'slew_layers: {len(missing)} nets missing')


DEF_CASE = """UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
- n1 ( a Y ) ( b A )
  + ROUTED M2 ( 0 0 ) ( 5000 * ) M2_M1 NEW M3 ( 5000 0 ) ( * 2000 ) ;
END NETS
"""
GUIDE_CASE = """n1
(
0 0 1000 1000 M2
0 0 6000 1000 M2
5000 0 6000 3000 M3
)
"""


def self_test():
    import os
    import tempfile
    with tempfile.TemporaryDirectory() as folder:
        d = os.path.join(folder, 'a.def')
        g = os.path.join(folder, 'a.guide')
        n = os.path.join(folder, 'nets')
        open(d, 'w').write(DEF_CASE)
        open(g, 'w').write(GUIDE_CASE)
        open(n, 'w').write('n1\n')
        lengths = def_lengths(d, {'n1'})
        assert lengths == {'n1': {'M2': 5.0, 'M3': 2.0}}, lengths
        guided = guide_lengths(g, {'n1'}, 1000.0)
        assert guided == {'n1': {'M2': 5.0, 'M3': 2.0}}, guided
        # A net that is not there must fail
        open(n, 'w').write('n2\n')
        try:
            run(argparse.Namespace(nets=n, facts=None, def_file=d, guide=g, out=os.path.join(folder, 'o')))
        except SystemExit as failure:
            assert 'missing' in str(failure)
        else:
            raise AssertionError('a missing net passed')
        # A broken guide must fail
        open(g, 'w').write('n1\n(\n0 0 M2\n)\n')
        try:
            guide_lengths(g, {'n1'}, 1000.0)
        except SystemExit:
            pass
        else:
            raise AssertionError('a broken guide passed')
        # Facts: a good pair is merged, a bad line fails
        open(g, 'w').write(GUIDE_CASE)
        r = os.path.join(folder, 'routed')
        e = os.path.join(folder, 'grt')
        open(r, 'w').write('b/A routed slew 397.0 net n1 driver a/Y BUFx2_ASAP7_75t_L driver_slew 40.0 loads 1\n')
        open(e, 'w').write('b/A grt slew 262.0 net n1 driver a/Y BUFx2_ASAP7_75t_L driver_slew 38.0 loads 1\n')
        o = os.path.join(folder, 'o')
        run(argparse.Namespace(nets=None, facts=[r, e], def_file=d, guide=g, out=o))
        merged = open(o).read()
        assert '397.0 / 262.0' in merged and 'M2:5.0 M3:2.0' in merged, merged
        open(e, 'w').write('b/A grt slew\n')
        try:
            run(argparse.Namespace(nets=None, facts=[r, e], def_file=d, guide=g, out=o))
        except SystemExit:
            pass
        else:
            raise AssertionError('a broken slew line passed')
    print('slew_layers: self-test passed')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--guide')
    parser.add_argument('--nets')
    parser.add_argument('--facts', nargs=2)
    parser.add_argument('--out')
    parser.add_argument('--self-test', action='store_true')
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not (args.def_file and args.guide and (args.nets or args.facts)):
        parser.error('--def, --guide and --nets or --facts are needed')
    run(args)


if __name__ == '__main__':
    main()
