#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import os
import re
import sys

LIMIT = 0.25
FLAVOURS = ("L", "R", "SL")
# Flavour suffix of a standard cell (NAND2x1_ASAP7_75t_SL)
STANDARD = re.compile(r"_ASAP7_75t_([A-Z]+)$")
# Physical-only masters
# These are the tap cells (TAPCELL, TAPCELL_WITH_FILLER), fillers (FILLER, FILLERxp5) and decaps (DECAPx*)
# of the CORE WELLTAP and CORE SPACER classes in the ASAP7 cell LEFs.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    """Master of each component in the COMPONENTS section, and the count the section declares."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise RuntimeError("no COMPONENTS section")
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise RuntimeError(f"unreadable component '{statement.strip()[:60]}'")
        masters.append(words[2])
    return int(match.group(1)), masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    build = os.environ.get("ZCE_BUILD", "build/zce")
    parser.add_argument("def_file", nargs="?", default=f"{build}/final.def")
    parser.add_argument("--report", help=f"report file (default {build}/reports/slvt_share.txt)")
    options = parser.parse_args()
    report_path = options.report or f"{build}/reports/slvt_share.txt"

    print(f"Reading the components of {options.def_file}", flush=True)
    try:
        declared, masters = read_components(options.def_file)
        if not masters:
            raise RuntimeError("the DEF has no components")
        if len(masters) != declared:
            raise RuntimeError(f"the DEF declares {declared} components and lists {len(masters)}")
    except Exception as error:
        print(f"FAIL  SLVT share: {options.def_file} could not be read ({type(error).__name__}: {error})")
        return 1

    flavours, physical, other = collections.Counter(), collections.Counter(), collections.Counter()
    for master in masters:
        match = STANDARD.search(master)
        if not match:
            other[master] += 1
        elif PHYSICAL_ONLY.match(master):
            physical[master] += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    share = flavours["SL"] / cells if cells else 0.0

    lines = [f"SLVT share of {options.def_file}", f"{len(masters)} components", ""]
    lines.append("Standard cells by threshold flavour")
    for flavour in FLAVOURS + tuple(sorted(set(flavours) - set(FLAVOURS))):
        count = flavours[flavour]
        lines.append(f"  {flavour:<4} {count:>8}  {100 * count / cells if cells else 0:6.2f}%")
    lines.append(f"  all  {cells:>8}")
    lines.append("")
    lines.append(f"Left out, physical only: {sum(physical.values())}")
    lines.extend(f"  {master:<36} {count:>8}" for master, count in sorted(physical.items()))
    lines.append(f"Left out, macros and other masters: {sum(other.values())}")
    lines.extend(f"  {master:<36} {count:>8}" for master, count in sorted(other.items()))
    lines.append("")
    passed = cells > 0 and share <= LIMIT
    verdict = "PASS" if passed else "FAIL"
    if cells:
        lines.append(f"{verdict}  SLVT share: {flavours['SL']} of {cells} standard cells, "
                     f"{100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
    else:
        lines.append(f"{verdict}  SLVT share: no standard cells among {len(masters)} components")

    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:-1]))
    print(f"Report in {report_path}")
    print(lines[-1], flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
