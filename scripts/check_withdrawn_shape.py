#!/usr/bin/env python3
"""Fail if a netlist instantiates the withdrawn context shape fakeram7_64x256."""
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram7_64x256"
RELEASED = ("fakeram7_128x64", "fakeregfile_128x64")

instance_pattern = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\?[\w$\[\]\.]+)\s*\(", re.M)


def scan(path):
    text = path.read_text()
    if "module" not in text or "endmodule" not in text:
        raise ValueError(f"{path}: no module found, not a netlist")
    counts = {}
    for match in instance_pattern.finditer(text):
        master = match.group(1).lstrip("\\")
        counts[master] = counts.get(master, 0) + 1
    withdrawn = counts.get(WITHDRAWN, 0)
    if WITHDRAWN in text and withdrawn == 0:
        withdrawn = text.count(WITHDRAWN)
    return withdrawn, {name: counts.get(name, 0) for name in RELEASED}


def main(paths):
    if not paths:
        print("check_withdrawn_shape: no netlist given")
        return 1
    failed = 0
    for name in paths:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL {name}: missing or empty")
            failed += 1
            continue
        try:
            withdrawn, released = scan(path)
        except ValueError as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        macros = ", ".join(f"{count} {master}" for master, count in released.items())
        if withdrawn:
            print(f"FAIL {name}: {withdrawn} reference(s) to {WITHDRAWN}; {macros}")
            failed += 1
        else:
            print(f"ok   {name}: no {WITHDRAWN}; {macros}")
    print(f"withdrawn shape: {len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
