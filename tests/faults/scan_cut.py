#!/usr/bin/env python3
# ============================================================================
# scan_cut.py  One scan flop cut off its chain in a netlist
# ============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^(\s*SDFH\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", choices=("SI", "SE"), required=True)
    parser.add_argument("--name", default="", help="first scan flop whose name starts so")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    match = next((m for m in FLOP.finditer(text) if m.group(2).lstrip("\\").startswith(args.name)), None)
    if not match:
        print(f"scan cut: no scan flop in {args.netlist}")
        return 1
    pins, count = re.subn(rf"\.{args.pin}\([^()]*\)", f".{args.pin}(1'b0)", match.group(4))
    if count != 1:
        print(f"scan cut: {match.group(2)} has no single {args.pin} pin")
        return 1

    # SI tied low breaks the chain, SE tied low makes the flop capture D
    with open(args.netlist, "w") as handle:
        handle.write(text[:match.start(4)] + pins + text[match.end(4):])
    print(f"scan cut: {args.pin} of {match.group(2).strip()} tied low in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
