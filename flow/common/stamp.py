#!/usr/bin/env python3

import hashlib
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def lines(texts, files):
    found = [f"text {hashlib.sha256(text.encode()).hexdigest()} {text}" for text in texts]
    for name in sorted(set(files)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        found.append(f"file {digest(path)} {path.resolve()}")
    return found


USAGE = "usage: stamp.py check|write STAMP [--text WORDS] FILE..."


# file times are not used, because a build folder can outlive the checkout
def main(argv):
    if len(argv) < 3 or argv[1] not in ("check", "write"):
        sys.exit(USAGE)
    action, stamp = argv[1], Path(argv[2])
    texts, files = [], []
    words = iter(argv[3:])
    for word in words:
        if word == "--text":
            texts.append(next(words, ""))
        else:
            files.append(word)
    now = lines(texts, files)

    if action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text("\n".join(now) + "\n")
        return 0

    if not stamp.is_file():
        print(f"stamp: {stamp.name} missing, stage runs")
        return 1
    before = stamp.read_text().splitlines()
    changed = sorted(set(now) ^ set(before))
    if not changed:
        print(f"stamp: {stamp.name} current, stage skipped")
        return 0
    names = sorted({line.split(" ", 2)[2] for line in changed})
    print(f"stamp: {stamp.name} changed in {', '.join(names)}")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
