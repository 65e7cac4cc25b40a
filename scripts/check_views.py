#!/usr/bin/env python3
"""Fails when a hand-off view of a level is missing, empty or of another design."""

import argparse
import pathlib
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def expected(design):
    """Each view's file name and a line that names the design in it (None for GDS)."""
    views = {
        f"{design}.gds": None,
        f"{design}.lef": f"MACRO {design}",
        f"{design}.v": f"module {design}",
    }
    for corner in CORNERS:
        views[f"{design}_{corner}.lib"] = f'cell ("{design}")'
        views[f"{design}_{corner}.spef"] = f'*DESIGN "{design}"'
    for mode in MODES:
        views[f"{design}_{mode}.sdc"] = f"current_design {design}"
    return views


def names_design(path, text):
    with path.open(errors="replace") as view:
        return any(line.lstrip().startswith(text) for line in view)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()

    faults = []
    for name, text in expected(args.design).items():
        path = args.folder / name
        if not path.is_file():
            faults.append(f"{name} missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} empty")
        elif text and not names_design(path, text):
            faults.append(f"{name} does not name {args.design} ('{text}')")
        else:
            print(f"{name} {path.stat().st_size} bytes")

    for fault in faults:
        print(f"check_views: {fault}", file=sys.stderr)
    verdict = "FAIL" if faults else "PASS"
    print(f"VIEWS {verdict} {args.design}, {len(faults)} faults in {args.folder}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
