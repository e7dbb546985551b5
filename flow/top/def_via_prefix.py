"""Copy a DEF with a prefix on the names of the vias that its VIAS section defines.

Usage: def_via_prefix.py IN_DEF OUT_DEF PREFIX

The router names its generated vias by their parameters (VIA45_1_2_58_58), and the cluster's
GDS holds cells of the same names with other enclosures. KLayout merges cells of one name when it
streams the top with the cluster's GDS, so the cluster's via cells would take the top's shapes as
well. The prefix keeps the top's vias apart.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: def_via_prefix.py IN_DEF OUT_DEF PREFIX")
    source, target, prefix = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"def_via_prefix: {source} has no VIAS section")
    names = re.findall(r"^\s*- (\S+)", section.group(1), re.M)
    if not names:
        raise SystemExit(f"def_via_prefix: the VIAS section of {source} defines no via")
    taken = [name for name in names if prefix + name in names]
    if taken:
        raise SystemExit(f"def_via_prefix: {prefix}{taken[0]} is already a via name")
    pattern = re.compile(r"(?<![\w\[\]/.$\\])(" + "|".join(map(re.escape, sorted(names, key=len, reverse=True)))
                         + r")(?![\w\[\]/.$\\])")
    text, count = pattern.subn(lambda match: prefix + match.group(1), text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"def_via_prefix: {len(names)} vias renamed with {prefix}, {count} names replaced in {target}")


if __name__ == "__main__":
    main()
