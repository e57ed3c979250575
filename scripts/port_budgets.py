#!/usr/bin/env python3
"""Slice port budgets against flat timing, written into the integration notes.

usage: port_budgets.py FLAT_DIR TOP_RUN SLICE_RUN DOCUMENT
"""
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSIONS = ('func_slow', 'func_fast', 'shift_slow', 'shift_fast')
INSTANCES = tuple('u_slice%d' % index for index in range(8))
GROUPS = ('rec', 'res', 'gat', 'rd', 'rel', 'crd', 'cfg', 'evt', 'scan', 'rst')
DIRECTIONS = ('slice_to_spine', 'spine_to_slice', 'slice_to_slice')
BEGIN = '.. port-budgets-begin'
END = '.. port-budgets-end'

# Figure lines of port_groups.txt
NUMBER = r'(none|-?\d+(?:\.\d+)?)'
LINES = {
    'pins': re.compile(r'^pins (u_slice\d) (\w+) (\d+) (\d+)$'),
    'group': re.compile(r'^group (u_slice\d) (\w+) (setup|hold) %s (\d+) (\d+)$' % NUMBER),
    'boundary': re.compile(r'^boundary (u_slice\d) (slice_to_spine|spine_to_slice|slice_to_slice|spine_to_spine) '
                           r'(hold) %s (\d+) (\d+)$' % NUMBER),
    'header': re.compile(r'^(mode|corner|inputs) (\S+)$'),
}


class Failure(Exception):
    pass


def read_session(directory, session):
    name = os.path.join(directory, session, 'port_groups.txt')
    if not os.path.isfile(name):
        raise Failure('no session %s: %s is missing' % (session, name))
    header, pins, groups, boundary = {}, {}, {}, {}
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            for kind, pattern in LINES.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise Failure('unparsed line %d in %s: %s' % (number, name, line))
            fields = match.groups()
            if kind == 'header':
                header[fields[0]] = fields[1]
                continue
            if kind == 'pins':
                pins[fields[:2]] = (int(fields[2]), int(fields[3]))
                continue
            worst = None if fields[3] == 'none' else float(fields[3])
            paths, failing = int(fields[4]), int(fields[5])
            wrong = (worst is None) != (paths == 0) or failing > paths
            if wrong or (worst is not None and (worst < 0) != (failing > 0)):
                raise Failure('inconsistent figures on line %d in %s: %s' % (number, name, line))
            (groups if kind == 'group' else boundary)[fields[:3]] = (worst, paths, failing)

    mode, corner = session.split('_')
    if header.get('mode') != mode or header.get('corner') != corner or 'inputs' not in header:
        raise Failure('%s does not name mode %s, corner %s and its inputs' % (name, mode, corner))
    for instance in INSTANCES:
        for group in GROUPS:
            if (instance, group) not in pins:
                raise Failure('no pin count of group %s_ on %s in %s' % (group, instance, name))
            for check in ('setup', 'hold'):
                if (instance, group, check) not in groups:
                    raise Failure('no %s figure of group %s_ on %s in %s' % (check, group, instance, name))
        for direction in DIRECTIONS:
            if (instance, direction, 'hold') not in boundary:
                raise Failure('no %s hold figure on %s in %s' % (direction, instance, name))
    return {'inputs': header['inputs'], 'pins': pins, 'groups': groups, 'boundary': boundary}


def read_sessions(directory):
    sessions = {session: read_session(directory, session) for session in SESSIONS}
    inputs = {session['inputs'] for session in sessions.values()}
    if len(inputs) != 1:
        raise Failure('the sessions in %s were run on different inputs: %s' % (directory, ', '.join(sorted(inputs))))
    return sessions


def read_slice_budgets(mode):
    name = os.path.join(ROOT, 'constraints', 'hj_slice_%s.sdc' % mode)
    text = open(name).read()
    budgets = {}
    pattern = r'^set_(input|output)_delay \S+ -(max|min) (-?[\d.]+) (\$data_inputs|\[all_outputs\])$'
    for direction, side, value, _ in re.findall(pattern, text, flags=re.M):
        budgets[direction, side] = float(value)
    if len(budgets) != 4:
        raise Failure('%s does not set the four port delays of the slice' % name)
    return budgets


def read_top_budget():
    name = os.path.join(ROOT, 'flow', 'top.mk')
    match = re.search(r'budget_view\.py \S+ \S+ ([\d.]+) ([\d.]+)$', open(name).read(), flags=re.M)
    if not match:
        raise Failure('no budget view of the slice in %s' % name)
    return float(match.group(1)), float(match.group(2))


def ps(value):
    return ('%+.1f' % value) if value else '0.0'


def figure(entry):
    worst, paths, failing = entry
    if worst is None:
        return 'no path'
    if failing:
        return '%s (%d of %d fail)' % (ps(worst), failing, paths)
    return '%s (%d)' % (ps(worst), paths)


def budget_text(budgets, inputs, outputs, side):
    parts = []
    if inputs:
        parts.append('%g in' % budgets['input', side])
    if outputs:
        parts.append('%g out' % budgets['output', side])
    return ', '.join(parts)


def pin_text(inputs, outputs):
    parts = []
    if inputs:
        parts.append('%d input%s' % (inputs, '' if inputs == 1 else 's'))
    if outputs:
        parts.append('%d output%s' % (outputs, '' if outputs == 1 else 's'))
    return ' and '.join(parts)


def row(cells):
    return '   ' + ', '.join('"%s"' % cell for cell in cells)


def tables(sessions, top_run, slice_run):
    top_budget = read_top_budget()[1]
    slice_budgets = {mode: read_slice_budgets(mode) for mode in ('func', 'shift')}
    inputs = sessions['func_slow']['inputs']
    runs = ('run ``%s``' % top_run if top_run == slice_run
            else 'the top of run ``%s`` and the slice of run ``%s``' % (top_run, slice_run))
    source = ('their routed netlists and extracted parasitics' if inputs == 'routed'
              else 'their %s inputs, not the routed ones' % inputs)
    intro = ('The tables below are generated by ``scripts/port_budgets.py`` from the flat timing reports '
             'of %s, timed on %s (``make flat``, then ``make port-budgets``). Each cell gives the '
             'worst slack in ps over the paths through the group\'s pins, then the number of those paths '
             '(one per endpoint) and how many of them fail. The budget rows give the external delays in ps '
             'that the slice is closed against, maximum under setup and minimum under hold, and the share '
             'that the top leaves to the slice.' % (runs, source))
    lines = textwrap.wrap(intro, 76) + ['']
    for group in GROUPS:
        mode = 'shift' if group == 'scan' else 'func'
        ins, outs = sessions['%s_slow' % mode]['pins']['u_slice0', group]
        budgets = slice_budgets[mode]
        if group == 'scan':
            top_setup = 'none, shift uses the slice view'
        else:
            top_setup = '%g each way' % top_budget
        minimum = budget_text(budgets, ins, outs, 'min')
        lines += [
            '.. csv-table:: ``%s_``, %s, %s mode' % (group, pin_text(ins, outs), mode),
            '   :header: "", "setup at SS", "hold at FF", "hold at SS"',
            '',
            row(['budget in the slice', budget_text(budgets, ins, outs, 'max'), minimum, minimum]),
            row(['budget at the top', top_setup, 'none', 'none']),
        ]
        for instance in INSTANCES:
            figures = [sessions['%s_%s' % (mode, corner)]['groups'][instance, group, check]
                       for corner, check in (('slow', 'setup'), ('fast', 'hold'), ('slow', 'hold'))]
            lines.append(row(['``%s``' % instance] + [figure(entry) for entry in figures]))
        lines.append('')
    return lines


def rewrite(document, lines):
    text = open(document).read()
    begin, end = text.find(BEGIN + '\n'), text.find(END + '\n')
    if begin < 0 or end < begin or text.count(BEGIN) != 1 or text.count(END) != 1:
        raise Failure('%s needs exactly one pair of lines %s and %s' % (document, BEGIN, END))
    head = text[:begin + len(BEGIN) + 1]
    with open(document, 'w') as handle:
        handle.write(head + '\n' + '\n'.join(lines) + '\n' + text[end:])


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: port_budgets.py FLAT_DIR TOP_RUN SLICE_RUN DOCUMENT')
    directory, top_run, slice_run, document = sys.argv[1:]
    if not top_run or not slice_run:
        sys.exit('port budgets: FAIL, the runs of the top and the slice must be named')
    try:
        lines = tables(read_sessions(directory), top_run, slice_run)
        rewrite(document, lines)
    except (Failure, OSError) as error:
        sys.exit('port budgets: FAIL, %s' % error)
    print('port budgets: %d groups of %d instances from %s written into %s'
          % (len(GROUPS), len(INSTANCES), directory, document))


if __name__ == '__main__':
    main()
