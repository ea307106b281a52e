#!/usr/bin/env python3
"""Tell whether a sign-off report was made from the files as they are now.

Sign-off's report.json lists the SHA-256 of every input that it read. This
script exits 0 when each named file is among those inputs with the same
content, and 1 otherwise (a missing report, a file that the report does not
list, or changed content), so that make runs the level's sign-off again.
"""
import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('report', help="sign-off's report.json")
    parser.add_argument('files', nargs='+', help='paths as sign-off names them, from the project root')
    args = parser.parse_args()
    if not os.path.isfile(args.report):
        print(f'signoff_current: no report at {args.report}')
        return 1
    try:
        with open(args.report) as handle:
            inputs = json.load(handle)['inputs']
    except (ValueError, KeyError) as error:
        print(f'signoff_current: cannot read the inputs of {args.report}: {error}')
        return 1
    stale = 0
    for name in args.files:
        if name not in inputs:
            print(f'signoff_current: {args.report} does not list {name}')
            stale = 1
        elif not os.path.isfile(name):
            print(f'signoff_current: {name} is missing')
            stale = 1
        elif sha256(name) != inputs[name]:
            print(f'signoff_current: {name} changed since {args.report} was made')
            stale = 1
    if not stale:
        print(f'signoff_current: {args.report} was made from the present {" ".join(args.files)}')
    return stale


if __name__ == '__main__':
    sys.exit(main())
