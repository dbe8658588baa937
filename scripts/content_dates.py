#!/usr/bin/env python3
"""Make the flow's stages follow content, not dates.

OpenROAD-flow-scripts redoes a stage when an input is newer than its
output. This script keeps a ledger of each input's content hash and the
date it had when that content was first seen. An input whose content is
in the ledger gets that date back, so a checkout, a copy or a rewrite with
the same content redoes nothing; an input with new content keeps its new
date and enters the ledger, so every stage that reads it is redone.

    content_dates.py --ledger FILE PATH...      (folders are walked)
    content_dates.py --self-test                 (must see a bad ledger fail)
"""
import argparse
import fcntl
import hashlib
import json
import os
import sys
import tempfile


def digest(path):
    h = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            h.update(block)
    return h.hexdigest()


def files(paths):
    for path in paths:
        if os.path.isdir(path):
            for folder, dirs, names in os.walk(path):
                dirs.sort()
                for name in sorted(names):
                    yield os.path.join(folder, name)
        elif os.path.isfile(path):
            yield path
        else:
            raise SystemExit(f'content_dates: no file or folder {path}')


def settle(ledger_path, paths):
    # Flow calls that run side by side share the ledger: one at a time
    os.makedirs(os.path.dirname(os.path.abspath(ledger_path)), exist_ok=True)
    with open(ledger_path + '.lock', 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return settle_locked(ledger_path, paths)


def settle_locked(ledger_path, paths):
    ledger = {}
    if os.path.exists(ledger_path):
        with open(ledger_path) as stream:
            ledger = json.load(stream)
        if not isinstance(ledger, dict) or any(
                not isinstance(v, dict) or set(v) != {'sha256', 'mtime_ns'} for v in ledger.values()):
            raise SystemExit(f'content_dates: {ledger_path} is not a ledger')
    restored = entered = 0
    for path in files(paths):
        key = os.path.abspath(path)
        sha = digest(path)
        mtime = os.stat(path).st_mtime_ns
        entry = ledger.get(key)
        if entry and entry['sha256'] == sha:
            if entry['mtime_ns'] != mtime:
                os.utime(path, ns=(entry['mtime_ns'], entry['mtime_ns']))
                restored += 1
        else:
            ledger[key] = {'sha256': sha, 'mtime_ns': mtime}
            entered += 1
    temporary = f'{ledger_path}.{os.getpid()}.tmp'
    with open(temporary, 'w') as stream:
        json.dump(ledger, stream, indent=0, sort_keys=True)
    os.replace(temporary, ledger_path)
    print(f'content_dates: {entered} inputs with new content, {restored} dates restored')
    return entered, restored


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, 'a.tcl')
        ledger = os.path.join(folder, 'ledger.json')
        with open(source, 'w') as stream:
            stream.write('one\n')
        os.utime(source, ns=(10**18, 10**18))
        assert settle(ledger, [source]) == (1, 0)
        with open(source, 'w') as stream:
            stream.write('one\n')          # same content, new date
        assert settle(ledger, [source]) == (0, 1)
        assert os.stat(source).st_mtime_ns == 10**18
        with open(source, 'w') as stream:
            stream.write('two\n')          # new content keeps its date
        assert settle(ledger, [source]) == (1, 0)
        assert os.stat(source).st_mtime_ns != 10**18
        with open(ledger, 'w') as stream:
            stream.write('[1, 2]')         # a bad ledger must fail
        try:
            settle(ledger, [source])
        except SystemExit as error:
            print(f'content_dates: self-test saw the bad ledger fail ({error})')
        else:
            raise SystemExit('content_dates: self-test: a bad ledger passed')
    print('content_dates: self-test PASS')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--ledger')
    parser.add_argument('--self-test', action='store_true')
    parser.add_argument('paths', nargs='*')
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.ledger or not args.paths:
        raise SystemExit('content_dates: --ledger and at least one path are needed')
    settle(args.ledger, args.paths)


if __name__ == '__main__':
    main()
