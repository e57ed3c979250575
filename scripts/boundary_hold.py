#!/usr/bin/env python3
"""Hold across the slice boundary per instance, and the clock paths of the worst boundary hold path.

usage: boundary_hold.py LABEL=FLAT_DIR...
"""
import os
import re
import sys

from port_budgets import DIRECTIONS, INSTANCES, ROOT, SESSIONS, Failure, read_sessions

CORNERS = {'fast': 'FF', 'slow': 'SS'}
POINT = re.compile(r'^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+[\^v]\s+(\S+)(?: \(\S+\))?$')


def read_derates(mode):
    name = os.path.join(ROOT, 'constraints', 'hj_gather_%s.sdc' % mode)
    derates = {}
    for side, value, kind in re.findall(r'^set_timing_derate -(early|late) ([\d.]+) -(cell|net)_delay$',
                                        open(name).read(), flags=re.M):
        derates[side, kind] = float(value)
    if len(derates) != 4 or any(derates[side, 'cell'] != derates[side, 'net'] for side in ('early', 'late')):
        raise Failure('%s does not set one early and one late derate on cells and nets' % name)
    return derates['early', 'cell'], derates['late', 'cell']


def clock_path(lines, instance):
    """Points of a clock path up to and including the register's clock pin."""
    points = []
    for line in lines:
        match = POINT.match(line)
        if not match:
            continue
        points.append((match.group(3), float(match.group(2))))
        if match.group(3).startswith(instance + '/'):
            return points
    return None


def read_clock_report(directory, session):
    name = os.path.join(directory, session, 'boundary_hold_clock.txt')
    if not os.path.isfile(name):
        raise Failure('no clock report of the worst boundary hold path: %s' % name)
    text = open(name).read()
    start = re.search(r'^Startpoint: (\S+)', text, flags=re.M)
    end = re.search(r'^Endpoint: (\S+)', text, flags=re.M)
    slack = re.search(r'^\s*(-?\d+\.\d)\s+slack \((?:MET|VIOLATED)\)$', text, flags=re.M)
    pessimism = re.search(r'^\s*(-?\d+\.\d)\s+-?\d+\.\d\s+clock reconvergence pessimism$', text, flags=re.M)
    parts = text.split('data arrival time', 1)
    if not (start and end and slack) or len(parts) != 2:
        raise Failure('%s is not a full clock report of one hold path' % name)
    launch = clock_path(parts[0].splitlines(), start.group(1))
    capture = clock_path(parts[1].splitlines(), end.group(1))
    if not launch or not capture:
        raise Failure('%s has no clock path at %s or %s' % (name, start.group(1), end.group(1)))

    common = 0
    while common < min(len(launch), len(capture)) and launch[common][0] == capture[common][0]:
        common += 1
    if not common:
        raise Failure('the clock paths in %s share no pin' % name)
    return {
        'start': start.group(1), 'end': end.group(1), 'slack': float(slack.group(1)),
        'pessimism': -float(pessimism.group(1)) if pessimism else 0.0, 'split': launch[common - 1][0],
        'launch': launch[common - 1:], 'capture': capture[common - 1:],
    }


def uncommon_cost(report, early, late):
    launch = report['launch'][-1][1] - report['launch'][0][1]
    capture = report['capture'][-1][1] - report['capture'][0][1]
    return launch, capture, launch / early - launch + capture - capture / late


def cell(entry):
    worst, paths, failing = entry
    if worst is None:
        return 'no path'
    return '%+.1f (%d)' % (worst, failing) if failing else '%+.1f' % worst


def simple_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule]


def instance_table(sessions):
    order = ('func_fast', 'func_slow', 'shift_fast', 'shift_slow')
    header = ['instance', 'direction', 'paths func / shift'] + \
        ['%s %s' % (CORNERS[session.split('_')[1]], session.split('_')[0]) for session in order]
    rows = []
    for instance in INSTANCES:
        for direction in DIRECTIONS:
            key = (instance, direction, 'hold')
            paths = '%d / %d' % (sessions['func_fast']['boundary'][key][1], sessions['shift_fast']['boundary'][key][1])
            rows.append([instance, direction.replace('_', ' '), paths] +
                        [cell(sessions[session]['boundary'][key]) for session in order])
    for mode in ('func', 'shift'):
        for key, entry in sessions[mode + '_fast']['boundary'].items():
            if entry[1] != sessions[mode + '_slow']['boundary'][key][1]:
                raise Failure('%s %s has %d paths at FF and %d at SS in %s' % (
                    key[0], key[1], entry[1], sessions[mode + '_slow']['boundary'][key][1], mode))
    totals = ['all', '', '']
    for session in order:
        entries = [sessions[session]['boundary'][instance, direction, 'hold']
                   for instance in INSTANCES for direction in DIRECTIONS]
        failing = sum(entry[2] for entry in entries)
        totals.append('%d failing' % failing)
    return simple_table(header, rows + [totals])


def main():
    pairs = [argument.split('=', 1) for argument in sys.argv[1:]]
    if not pairs or any(len(pair) != 2 or not pair[0] or not pair[1] for pair in pairs):
        sys.exit('usage: boundary_hold.py LABEL=FLAT_DIR...')
    try:
        derates = {mode: read_derates(mode) for mode in ('func', 'shift')}
        for label, directory in pairs:
            sessions = read_sessions(directory)
            print('%s: %s, inputs %s' % (label, directory, sessions['func_fast']['inputs']))
            print('')
            print('Worst hold slack in ps over the paths through each instance\'s pins, one path per')
            print('endpoint, with the failing count in parentheses')
            print('')
            print('\n'.join(instance_table(sessions)))
            print('')

            rows = []
            details = []
            for session in SESSIONS:
                report = read_clock_report(directory, session)
                mode, corner = session.split('_')
                launch, capture, cost = uncommon_cost(report, *derates[mode])
                rows.append(['%s %s' % (CORNERS[corner], mode), '%+.1f' % report['slack'], report['split'],
                             '%.1f' % launch, '%.1f' % capture, '%.1f' % report['pessimism'], '%.1f' % cost])
                details.append((session, report))
            print('Worst boundary hold path of each session: where its clock paths split, their')
            print('uncommon parts in ps, the pessimism given back on the common part, and what the')
            print('derates cost on the uncommon parts')
            print('')
            print('\n'.join(simple_table(['session', 'slack', 'split at', 'launch', 'capture',
                                          'pessimism', 'derate cost'], rows)))
            print('')
            for session, report in details:
                print('%s: %s to %s' % (session, report['start'], report['end']))
                for side in ('launch', 'capture'):
                    base = report[side][0][1]
                    print('  %s: %s' % (side, ', '.join('%s %+.1f' % (pin, time - base)
                                                        for pin, time in report[side][1:])))
            print('')
    except (Failure, OSError) as error:
        sys.exit('boundary hold: FAIL, %s' % error)


if __name__ == '__main__':
    main()
