#!/usr/bin/env python3
"""Rewrites a make stamp only when the hash of its inputs, or of the words given, changes."""

import argparse
import hashlib
import pathlib
import sys


def digest(files, words):
    sha = hashlib.sha256()
    for word in words:
        sha.update(b"word\0" + word.encode() + b"\0")
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        if path.is_dir():
            members = sorted(p for p in path.rglob("*") if p.is_file())
        elif path.is_file():
            members = [path]
        else:
            raise FileNotFoundError(name)
        for member in members:
            sha.update(b"file\0" + str(member).encode() + b"\0")
            sha.update(hashlib.sha256(member.read_bytes()).digest())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("--word", action="append", default=[], help="a text that counts like a file")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    try:
        value = digest(args.files, args.word) + "\n"
    except FileNotFoundError as missing:
        sys.exit(f"stamp: missing input {missing}")

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
