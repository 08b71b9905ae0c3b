#!/usr/bin/env python3
"""Rewrite a stage's stamp file only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import sys


def digest(paths, words):
    total = hashlib.sha256()
    total.update(words.encode())
    for path in paths:
        total.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--words", default="", help="settings that count as an input")
    args = parser.parse_intermixed_args()

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.stamp}: missing inputs: {' '.join(missing)}")

    current = digest(args.inputs, args.words)
    try:
        with open(args.stamp) as existing:
            if existing.read().strip() == current:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as target:
        target.write(current + "\n")


if __name__ == "__main__":
    main()
