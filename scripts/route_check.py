#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def read_pending(path, design):
    keys = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith('#'):
                keys.append(fields[0])
    return keys


def listed(keys, design, key):
    return any(fnmatch.fnmatchcase(f'{design}:{key}', pattern) for pattern in keys)


def summary_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.rpartition(':')
            if name:
                figures[name.strip()] = int(value)
    return figures


def scene_slacks(path):
    scenes = {}
    pattern = re.compile(r'^(\w+)\s+setup\s+(\S+)\s+tns\s+(\S+)\s+hold\s+(\S+)\s*$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name, setup, tns, hold = match.groups()
                scenes[name] = (float(setup), float(tns), float(hold))
    return scenes


def router_markers(path):
    markers = {}
    kind = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r'violation type:\s*(.+?)\s*$', line)
            if match:
                kind = re.sub(r'\W+', '_', match.group(1)).strip('_')
                continue
            match = re.search(r'\bon Layer (\S+)', line)
            if match and kind is not None:
                item = f'rules/{kind}/{match.group(1)}'
                markers[item] = markers.get(item, 0) + 1
                kind = None
    return markers


# a net with two terminals or more and no routed wire; supply nets are left to the grid check
def unrouted_nets(path):
    nets = []
    checked = 0
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                in_nets = re.match(r'^NETS\s+\d+\s*;', stripped) is not None
                continue
            if stripped.startswith('END NETS'):
                break
            statement.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            if not text.startswith('- '):
                continue
            head, _, tail = text[2:].partition(' + ')
            name = head.split()[0]
            terminals = re.findall(r'\(\s*\S+\s+\S+\s*\)', head)
            if re.search(r'\+\s*USE\s+(POWER|GROUND)\b', text):
                continue
            if len(terminals) < 2:
                continue
            checked += 1
            if not re.search(r'\b(ROUTED|FIXED|COVER)\b', tail):
                nets.append(name)
    if not in_nets:
        sys.exit(f'no NETS section in {path}')
    return nets, checked


def main():
    parser = argparse.ArgumentParser(description='router markers, unrouted nets and scene slacks of a routed stage')
    parser.add_argument('--design', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--drc', required=True)
    parser.add_argument('--scenes', required=True)
    parser.add_argument('--def', dest='definition', required=True)
    parser.add_argument('--corner', action='append', default=[], help='flow corner=sign-off corner')
    parser.add_argument('--pending', required=True)
    args = parser.parse_args()

    corners = dict(item.split('=') for item in args.corner)
    pending = read_pending(args.pending, args.design)
    failures = []
    waived = []

    def judge(key, bad, text):
        line = f'{"FAIL" if bad else "pass"}  {args.design}:{key}  {text}'
        if bad and listed(pending, args.design, key):
            line = f'open  {args.design}:{key}  {text} (pending)'
            waived.append(key)
        elif bad:
            failures.append(key)
        print(line)

    # router markers of the last detailed route
    summary = summary_figures(args.summary)
    if 'router violations' not in summary:
        sys.exit(f'no router violation count in {args.summary}')
    markers = router_markers(args.drc)
    count = summary['router violations']
    if sum(markers.values()) != count:
        print(f'FAIL  router markers: {count} counted by the router, {sum(markers.values())} read from {args.drc}')
        failures.append('router markers unread')
    for item, number in sorted(markers.items()):
        judge(f'routing:{item}', True, f'{number} router markers')
    if count == 0:
        judge('routing:rules', False, '0 router markers')

    # unrouted nets
    nets, checked = unrouted_nets(args.definition)
    if checked == 0:
        sys.exit(f'no signal nets in {args.definition}')
    example = f', such as {nets[0]}' if nets else ''
    judge('routing:opens', len(nets) > 0, f'{len(nets)} of {checked} nets without wires{example}')

    # setup and hold of every scene
    scenes = scene_slacks(args.scenes)
    if not scenes:
        sys.exit(f'no scene slacks in {args.scenes}')
    for scene, (setup, tns, hold) in sorted(scenes.items()):
        mode, _, corner = scene.partition('_')
        if corner not in corners:
            sys.exit(f'scene {scene}: corner {corner} has no sign-off name')
        judge(f'slack:setup/{mode}/{corners[corner]}', setup < 0, f'setup {setup:+.3f} ns, tns {tns:.3f} ns')
        judge(f'slack:hold/{mode}/{corners[corner]}', hold < 0, f'hold {hold:+.3f} ns')

    if failures:
        print(f'route check: {len(failures)} failed')
        return 1
    print(f'route check: pass{f", {len(waived)} open and pending" if waived else ""}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
