"""Cells and flops per unit of the synthesized netlist, against the plan's original estimate.

Usage: python3 flow/size_table.py NETLIST
"""

import collections
import glob
import os
import re
import sys

# Original estimate per lane in cells and flops. A unit added later has None, and its row is
# left out of a netlist that lacks it (the base has no dropout qualifier).
LANE_UNITS = [
    ('interpolator', 'Interpolator and coefficients', (1100, 140)),
    ('timing', 'Timing loop', (450, 80)),
    ('expected', 'Expected sample and LMS', (600, 140)),
    ('alignment', 'Alignment', (450, 110)),
    ('buffer', 'Buffer sides, start queue, crossings', (400, 210)),
    ('grader', 'Grader and collection stage', (450, 115)),
    ('configuration', 'Lane configuration', (150, 80)),
    ('statistics', 'Slot statistics', None),
    ('dropout', 'Dropout qualifier', None),
]
SHARED_ESTIMATE = (1800, 350)
ESTIMATED_LANES = 8
KEYS = ('cells', 'buffers', 'flops')

# RTL module to unit, inside a lane
LANE_MODULES = {
    'lane': 'configuration',
    'lane_sample': 'configuration',
    'lane_settings': 'configuration',
    'lane_interpolator': 'interpolator',
    'lane_coefficients': 'interpolator',
    'lane_timing_loop': 'timing',
    'lane_expected': 'expected',
    'lane_sync_detector': 'alignment',
    'lane_aligner': 'alignment',
    'lane_writer': 'buffer',
    'lane_bit_feeder': 'buffer',
    'lane_buffer_ram': 'buffer',
    'start_queue': 'buffer',
    'sync_bits': 'buffer',
    'lane_grader': 'grader',
    'collection_stage': 'grader',
    'lane_stats': 'statistics',
    'stats_carry': 'statistics',
    'lane_dropout': 'dropout',
}

# Clock gates count with the logic that they clock.
LANE_INSTANCES = {
    'u_taps_gate': 'expected',
    'u_grader_gate': 'grader',
    'u_settings_gate': 'configuration',
    'u_datapath_gate': 'configuration',
}
INHERITED_MODULES = {'clock_gate'}

SHARED_MODULES = {
    'ambriza_raw', 'wb_distributor', 'log_controller', 'log_ram', 'register_file', 'ahb_slave',
    'sample_cycle_counter', 'stats_window', 'reset_sync', 'sync_bits', 'scan_out_gate', 'clock_gate',
}

LANE_PATTERN = re.compile(r'g_lane\[(\d+)\]')
INSTANCE_PATTERN = re.compile(r'^  (\S+)\s+(\S+)\s+\($')


def fail(message):
    sys.exit('size_table: ' + message)


def read_liberty(path):
    """Kinds of the cells in a Liberty file: flop, buffer, tie, clock_gate or logic."""
    if not os.path.isfile(path):
        fail('missing Liberty ' + path)
    kinds = {}
    cell = None
    inputs = []
    functions = []
    flop = gate = False

    def close():
        if cell is None:
            return
        if flop:
            kinds[cell] = 'flop'
        elif gate:
            kinds[cell] = 'clock_gate'
        elif not inputs and functions and all(f in ('0', '1') for f in functions):
            kinds[cell] = 'tie'
        elif len(inputs) == 1 and functions == inputs:
            kinds[cell] = 'buffer'
        else:
            kinds[cell] = 'logic'

    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                close()
                cell, inputs, functions, flop, gate, pin = match.group(1), [], [], False, False, None
                continue
            if cell is None:
                continue
            match = re.match(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'^\s*(ff|ff_bank)\s*\(', line):
                flop = True
            elif 'clock_gating_integrated_cell' in line:
                gate = True
            elif re.match(r'^\s*direction\s*:\s*"?input"?', line) and pin:
                inputs.append(pin)
            elif re.match(r'^\s*function\s*:', line):
                functions.append(line.split(':', 1)[1].strip().strip(';').strip('"').strip())
    close()
    if not kinds:
        fail('no cell in ' + path)
    return kinds


def read_macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    names.add(match.group(1))
    return names


def read_netlist(path):
    """Instances of each module as (type, name) pairs, from a netlist that Yosys wrote."""
    if not os.path.isfile(path):
        fail('missing netlist ' + path)
    modules = {}
    module = None
    opened = closed = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('module '):
                module = line.split()[1].split('(')[0]
                modules[module] = []
                opened = closed = 0
                continue
            if line.startswith('endmodule'):
                if opened != closed:
                    fail('%s: %d instances opened, %d closed' % (module, opened, closed))
                module = None
                continue
            if module is None or not line.endswith(' ('):
                if module is not None and line == '  );':
                    closed += 1
                continue
            match = INSTANCE_PATTERN.match(line)
            if not match:
                fail('unparsed line %d: %s' % (number, line))
            modules[module].append((match.group(1), match.group(2).lstrip('\\')))
            opened += 1
    if not modules:
        fail('no module in ' + path)
    return modules


def module_type(name):
    return name.lstrip('\\').split('$')[0]


def count(netlist, kinds, macros):
    modules = read_netlist(netlist)
    tops = set(modules) - {cell for instances in modules.values() for cell, _ in instances}
    if len(tops) != 1:
        fail('expected one top module, found %s' % sorted(tops))
    figures = collections.defaultdict(collections.Counter)
    lanes = set()

    def walk(module, path, lane, unit):
        kind = module_type(module)
        if lane is None:
            if kind not in SHARED_MODULES:
                fail('module %s at %s is not assigned to a unit' % (kind, path))
        elif kind in LANE_MODULES:
            unit = LANE_MODULES[kind]
        elif kind not in INHERITED_MODULES:
            fail('module %s at %s is not assigned to a unit' % (kind, path))
        for cell, name in modules[module]:
            if cell in modules:
                inner_path = path + '.' + name
                inner_lane = lane
                inner_unit = unit
                match = LANE_PATTERN.search(name)
                if lane is None and match:
                    inner_lane = int(match.group(1))
                    lanes.add(inner_lane)
                if inner_lane is not None:
                    inner_unit = LANE_INSTANCES.get(name.split('.')[-1], inner_unit)
                walk(cell, inner_path, inner_lane, inner_unit)
                continue
            if cell in kinds:
                cell_kind = kinds[cell]
            elif cell in macros:
                cell_kind = 'macro'
            else:
                fail('cell %s (%s in %s) is in no Liberty' % (cell, name, path))
            key = ('shared', None) if lane is None else ('lane', unit)
            if cell_kind in ('buffer', 'tie'):
                figures[key]['buffers'] += 1
            elif cell_kind == 'macro':
                figures[key]['macros'] += 1
            else:
                figures[key]['cells'] += 1
            if cell_kind == 'flop':
                figures[key]['flops'] += 1
            if cell_kind != 'macro':
                figures[('lane_number', lane)]['cells'] += 1

    top = tops.pop()
    walk(top, module_type(top), None, None)
    if not lanes:
        fail('no lane instance (g_lane[N]) in ' + netlist)
    return figures, sorted(lanes)


def number(value):
    return '{:,}'.format(int(round(value)))


def estimate_at(lanes, lane_estimate):
    return (lane_estimate[0] * lanes + SHARED_ESTIMATE[0], lane_estimate[1] * lanes + SHARED_ESTIMATE[1])


def main():
    if len(sys.argv) != 2:
        fail('usage: size_table.py NETLIST')
    netlist = sys.argv[1]
    kit = os.environ.get('PDK_ROOT', '/opt/pdk') + '/ihp-sg13g2/libs.ref'
    kinds = read_liberty(kit + '/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
    macro_files = glob.glob(kit + '/sg13g2_sram/lib/*_typ_1p20V_25C.lib')
    if not macro_files:
        fail('no SRAM Liberty under ' + kit)
    figures, lanes = count(netlist, kinds, read_macro_names(macro_files))
    lane_count = len(lanes)

    # per-lane rows
    rows = []
    lane_total = collections.Counter()
    lane_estimate = [0, 0]
    for unit, title, estimate in LANE_UNITS:
        measured = figures[('lane', unit)]
        if not estimate and not measured:
            continue
        lane_total.update(measured)
        if estimate:
            lane_estimate[0] += estimate[0]
            lane_estimate[1] += estimate[1]
            shown = (number(estimate[0]), number(estimate[1]))
        else:
            shown = ('none', 'none')
        rows.append((title,) + shown + tuple(number(measured[key] / lane_count) for key in KEYS))
    rows.append(('Lane total', number(lane_estimate[0]), number(lane_estimate[1]))
                + tuple(number(lane_total[key] / lane_count) for key in KEYS))

    # shared logic and totals
    shared = figures[('shared', None)]
    rows.append(('Shared', number(SHARED_ESTIMATE[0]), number(SHARED_ESTIMATE[1]))
                + tuple(number(shared[key]) for key in KEYS))
    total = lane_total + shared
    estimate = estimate_at(lane_count, lane_estimate)
    rows.append(('Total at %d lanes' % lane_count, number(estimate[0]), number(estimate[1]))
                + tuple(number(total[key]) for key in KEYS))
    if lane_count != ESTIMATED_LANES:
        estimate = estimate_at(ESTIMATED_LANES, lane_estimate)
        rows.append(('Total at %d lanes' % ESTIMATED_LANES, number(estimate[0]), number(estimate[1]),
                     'not built', '', ''))

    header = ('Unit (per lane unless stated)', 'Estimate cells', 'Estimate flops',
              'Cells', 'Buffers, ties', 'Flops')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    # Per-lane figures are means, so the spread between lanes is printed with them.
    sizes = [figures[('lane_number', lane)]['cells'] for lane in lanes]
    print()
    print('netlist: %s' % netlist)
    print('lanes: %d, %d to %d cells each with buffers and ties' % (lane_count, min(sizes), max(sizes)))
    print('cells: %d, buffers and ties: %d, together: %d, flops: %d, macros: %d'
          % (total['cells'], total['buffers'], total['cells'] + total['buffers'], total['flops'],
             total['macros']))


if __name__ == '__main__':
    main()
