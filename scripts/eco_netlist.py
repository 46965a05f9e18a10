#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys


def modules(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);.*?^endmodule\s*$", text, re.S | re.M):
        found[match.group(1)] = (match.group(0), " ".join(match.group(2).split()))
    return text, found


def source_modules(path):
    return re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--sources", required=True, help="folder of the released RTL")
    parser.add_argument("--patched-sources", required=True, help="folder of the patched RTL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = []
    for name in sorted(os.listdir(arguments.patched_sources)):
        old = os.path.join(arguments.sources, name)
        new = os.path.join(arguments.patched_sources, name)
        if not os.path.isfile(old):
            sys.exit(f"{name} is new in the patched sources; a new file needs a synthesis of its own")
        if not filecmp.cmp(old, new, shallow=False):
            changed += source_modules(new)
    if not changed:
        sys.exit("no source differs from the release")

    released_text, released = modules(arguments.released)
    _, patched = modules(arguments.patched)
    if set(released) != set(patched):
        sys.exit(f"the netlists define other modules: {sorted(set(released) ^ set(patched))[:5]}")

    # A changed source module must stand in the netlist as a module of its own (a kept unit). Synthesis also
    # gives some unchanged units other ports when a source changes (an unused port left out), so a module
    # whose ports differ between the netlists is taken from the patched synthesis together with every module
    # on the other side of those ports, until all ports between the two sources agree.
    swapped = set()
    for source in changed:
        names = [name for name in released if name == source or name.startswith(source + "__")]
        if not names:
            sys.exit(f"module {source} changed but is flattened into its parents in the netlist")
        swapped |= set(names)

    def children(body):
        found = set()
        for match in re.finditer(r"^\s*(\S+)\s+\S+\s*\(", body, re.M):
            if match.group(1) in released:
                found.add(match.group(1))
        return found

    uses = {name: children(released[name][0]) | children(patched[name][0]) for name in released}
    while True:
        more = set()
        for name in swapped:
            for child in uses[name]:
                if child not in swapped and released[child][1] != patched[child][1]:
                    more.add(child)
            if released[name][1] != patched[name][1]:
                more |= {parent for parent in released if name in uses[parent] and parent not in swapped}
        if not more:
            break
        swapped |= more
    swapped = sorted(swapped)

    text = released_text
    for name in swapped:
        text = text.replace(released[name][0], patched[name][0], 1)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"modules from the patched synthesis: {' '.join(swapped)}")
    print(f"modules from the release: {len(released) - len(swapped)}")


if __name__ == "__main__":
    main()
