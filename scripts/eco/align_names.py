#!/usr/bin/env python3
# ============================================================================
# align_names.py  Register names of a resynthesis, as the release has them
# ============================================================================
"""Renames registers of a resynthesized netlist to the release's names.

Yosys names a register after its RTL name and the flop type it inferred
($_DFF_P_, $_SDFF_PP0_ and so on). Where a change turns a synchronous clear
into a loaded value, the type and so the name change, and an equivalence
check that pairs registers by name loses them. A register whose RTL name
matches exactly one release register of another type takes that name; every
other name stays.

    align_names.py RESYNTHESIS.v RELEASE.v OUTPUT.v
"""

import re
import sys

REGISTER = re.compile(r"\\(\S+?)(\$_[A-Z0-9]+_[A-Z0-9]*_?) ")


def registers(text):
    names = {}
    for match in REGISTER.finditer(text):
        names.setdefault(match.group(1), set()).add(match.group(2))
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    resynthesis, release, output = sys.argv[1:]
    text = open(resynthesis).read()
    new = registers(text)
    old = registers(open(release).read())

    renames = {}
    for name, types in new.items():
        if len(types) != 1 or name not in old or len(old[name]) != 1:
            continue
        (new_type,), (old_type,) = types, old[name]
        if new_type != old_type:
            renames["\\" + name + new_type + " "] = "\\" + name + old_type + " "

    for before, after in renames.items():
        count = text.count(before)
        if count == 0:
            sys.exit(f"align_names: {before.strip()} not found")
        text = text.replace(before, after)
    open(output, "w").write(text)
    print(f"align_names: {len(renames)} registers renamed to the release's names")
    for before, after in sorted(renames.items()):
        print(f"  {before.strip()} -> {after.strip()}")


if __name__ == "__main__":
    main()
