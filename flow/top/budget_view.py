#!/usr/bin/env python3
"""Budget view of hj_slice for the top's placement.

Reads the slice's slow timing view and writes one with the same pins,
capacitances and transitions, in which every output is valid and every
input is needed at the clock period less the port budget. The scan ports
keep their own arcs, because they are timed in shift mode, and the clock
tree path is dropped, because the budgets count from the mean clock
arrival at the slice's registers.

usage: budget_view.py SLICE_LIB OUT_LIB PERIOD_PS BUDGET_PS
"""
import re
import sys


def main():
    source, target, period, budget = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    edge = '%.1f' % (period - budget)
    text = open(source).read()
    text = re.sub(r'^library \((\w+)\)', r'library (\1_budget)', text, count=1, flags=re.M)

    # Clock tree path on the clock pin
    text, dropped = re.subn(r'\s*timing\(\) \{\s*timing_sense : positive_unate;\s*'
                            r'timing_type : (?:min|max)_clock_tree_path;.*?\n      \}', '', text, flags=re.S)

    # Outputs: clock to output at the budget edge
    def output_arc(match):
        return '%s(scalar) {\n          values("%s");\n        }' % (match.group(1), edge)
    text, outputs = re.subn(r'(cell_rise|cell_fall)\(template_\d+\) \{\s*index_1\([^)]*\);\s*'
                            r'values\([^)]*\);\s*\}', output_arc, text)

    # Inputs: setup at the budget edge, except the scan ports
    inputs = 0

    def input_pin(match):
        nonlocal inputs
        if match.group(1).startswith('scan_'):
            return match.group(0)
        inputs += 1
        return re.sub(r'(timing_type : setup_rising;.*?)values\("[-0-9.]+"\)(.*?)values\("[-0-9.]+"\)',
                      r'\g<1>values("%s")\g<2>values("%s")' % (edge, edge), match.group(0), flags=re.S)
    text = re.sub(r'pin\("([^"]+)"\) \{\s*direction : input;.*?\n    \}\n', input_pin, text, flags=re.S)

    if dropped != 2 or outputs == 0 or inputs == 0 or 'clock_tree_path' in text \
            or text.count('{') != text.count('}'):
        sys.exit('budget_view: unexpected view format (%d clock tree paths, %d output tables, %d inputs)'
                 % (dropped, outputs, inputs))
    open(target, 'w').write(text)
    print('budget_view: %d output tables and %d input pins at %s ps' % (outputs, inputs, edge))


if __name__ == '__main__':
    main()
