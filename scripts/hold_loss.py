#!/usr/bin/env python3
"""Hold lost between the repair's parasitics and the extraction, by endpoint class.

Reads the end-format hold reports that scripts/hold_loss.tcl writes (groute_<scene>.txt with
placement parasitics on the global-routed database, routed_<scene>.txt with the extraction),
and prints, for each scene and class, how much hold slack each endpoint under the limit lost.
Classes: memory inputs (the endpoint's cell is a memory macro), APB registers (path group
apb_pclk), scan links (SCD pins) and the other registers and ports. A report with no endpoint
line, a line that does not parse, or a scene without both reports fails the run.
"""
import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r'^(\S+)\s+(?:\((\S+)\)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$')
GROUP = re.compile(r'^min_delay/hold group (\S+)$')
SKIP = re.compile(r'^(\s*$|-+$|\s*Required\s+Actual$|Endpoint\s+Delay\s+Delay\s+Slack$|No paths found\.$)')


def read(path):
    slacks, groups, cells = {}, {}, {}
    group = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if m := GROUP.match(line):
            group = m.group(1)
        elif m := ENDPOINT.match(line):
            pin, cell, slack = m.group(1), m.group(2) or '', float(m.group(5))
            if pin not in slacks or slack < slacks[pin]:
                slacks[pin], groups[pin], cells[pin] = slack, group, cell
        elif not SKIP.match(line):
            sys.exit(f'{path}:{number}: line not understood: {line}')
    if not slacks:
        sys.exit(f'{path}: no endpoint')
    return slacks, groups, cells


def category(pin, group, cell):
    if cell.startswith('RM_IHPSG13'):
        return 'memory'
    if pin.endswith('/SCD'):
        return 'scan'
    if group == 'apb_pclk':
        return 'apb'
    return 'register'


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: hold_loss.py <report folder> <limit ns>')
    folder, limit = Path(sys.argv[1]), float(sys.argv[2])
    scenes = sorted(p.name[len('groute_'):-4] for p in folder.glob('groute_*.txt'))
    if not scenes:
        sys.exit(f'{folder}: no groute_<scene>.txt report')
    print(f'{"scene":11s} {"class":9s} {"endpoints":>9s} {"median":>7s} {"p99":>7s} {"max":>7s}  '
          f'{"routed worst":>12s}')
    for scene in scenes:
        routed_path = folder / f'routed_{scene}.txt'
        if not routed_path.exists():
            sys.exit(f'{routed_path}: missing')
        before, groups, cells = read(folder / f'groute_{scene}.txt')
        after, _, _ = read(routed_path)
        losses = {}
        for pin, slack in before.items():
            if slack < limit and pin in after:
                losses.setdefault(category(pin, groups[pin], cells[pin]), []).append(
                    (slack - after[pin], after[pin]))
        if not losses:
            print(f'{scene:11s} {"none":9s} {0:9d}  (no endpoint under {limit} ns)')
        for name in ('register', 'memory', 'apb', 'scan'):
            if name not in losses:
                continue
            values = sorted(loss for loss, _ in losses[name])
            worst = min(slack for _, slack in losses[name])
            print(f'{scene:11s} {name:9s} {len(values):9d} {quantile(values, 0.5):+7.3f} '
                  f'{quantile(values, 0.99):+7.3f} {values[-1]:+7.3f}  {worst:+12.3f}')


if __name__ == '__main__':
    main()
