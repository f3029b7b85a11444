#!/usr/bin/env python3
"""Copies a routed DEF with the vias of its VIAS section renamed to PREFIX + name, for streaming.

KLayout's def2stream makes a cell VIA_<name> for each DEF via and merges the hard blocks' GDS into the same
layout by cell name. A top's via and a block's via of the same name but another drawing then become one cell
holding both drawings, and the block is no longer drawn as in its own GDS (run 28: VIA45_1_2_58_58, whose M4
enclosure is 108 x 96 nm at the top and 104 x 24 nm in the lane). Renamed, the top's vias are cells of their own.
usage: prefix_def_vias.py PREFIX IN.def OUT.def
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: prefix_def_vias.py PREFIX IN.def OUT.def")
    prefix, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    section = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS$", text, re.M | re.S)
    if section is None:
        sys.exit(f"prefix_def_vias: {source} has no VIAS section")
    names = re.findall(r"^\s*- (\S+)", section.group(2), re.M)
    if len(names) != int(section.group(1)):
        sys.exit(f"prefix_def_vias: {source} declares {section.group(1)} vias and defines {len(names)}")
    if not names:
        with open(target, "w") as handle:
            handle.write(text)
        print(f"prefix_def_vias: {source} defines no via; copied")
        return
    # a name is a whole token: after a space and before a space, a newline or the end of the statement
    pattern = re.compile(r"(?<=\s)(" + "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True)) + r")(?=[\s;])")
    renamed, count = pattern.subn(lambda match: prefix + match.group(1), text)
    clash = set(prefix + name for name in names) & set(re.findall(r"^\s*- (\S+)", section.group(2), re.M))
    if clash:
        sys.exit(f"prefix_def_vias: renamed vias clash with existing ones: {sorted(clash)}")
    with open(target, "w") as handle:
        handle.write(renamed)
    print(f"prefix_def_vias: {len(names)} vias renamed with {prefix}, {count} references")


if __name__ == "__main__":
    main()
