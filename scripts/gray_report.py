"""Writes the hand-over report of the Gray pointer crossings from the per-corner reports of flow/checks/gray_buses.tcl.

python3 scripts/gray_report.py --run RUN --commit SHA --output doc/handover/gray_buses.rst slow=A.rpt typical=B.rpt fast=C.rpt

Exits 1 after writing the report when a pointer misses a limit, and 2 without writing it when an input is missing,
a line is not understood or the pointers are not the ones the specification counts."""
import argparse
import filecmp
import os
import re
import subprocess
import sys

DELAY_LIMIT = 800.0
WRITE_POINTER_BOUND = 500.0
SKEW_LIMIT = 250.0
BITS = 4
COLUMNS = ['instance', 'synchronizer', 'bits', 'source', 'from', 'to', 'delay', 'bound', 'skew', 'status']

# the six pointers of an instance, by synchronizer
POINTERS = [('u_rx_deskew.g_lane[%d].u_wptr_sync' % lane, 'lane %d write' % lane, WRITE_POINTER_BOUND)
            for lane in range(4)]
POINTERS += [('u_tx_gearbox.u_write_sync', 'gearbox write', WRITE_POINTER_BOUND),
             ('u_tx_gearbox.u_read_sync', 'gearbox read', DELAY_LIMIT)]
POINTER_NAMES = {sync: name for sync, name, bound in POINTERS}
POINTER_BOUNDS = {sync: bound for sync, name, bound in POINTERS}


class InputError(Exception):
    pass


def parse(corner, path):
    if not os.path.isfile(path):
        raise InputError('%s: report of corner %s is missing' % (path, corner))
    lines = open(path).read().split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    report = {'rows': [], 'misses': [], 'result': None}
    patterns = [
        ('title', r'Gray pointer buses, corner (\w+), mode (\w+), (flat athi_ll|athi_port alone)$'),
        ('netlists', r'netlists: (\S.*)$'),
        ('parasitics', r'parasitics: (\S.*)$'),
        ('limits', r'delay: .*; limits ([0-9.]+) ps \(([0-9.]+) ps for write pointers\), skew ([0-9.]+) ps$'),
        ('blank', r'$'),
        ('header', r'\s*'.join(COLUMNS) + r'$'),
    ]
    for number, line in enumerate(lines, 1):
        where = '%s:%d' % (path, number)
        if number <= len(patterns):
            key, pattern = patterns[number - 1]
            match = re.match(pattern, line)
            if not match:
                raise InputError('%s: line not understood, %s expected: %s' % (where, key, line))
            report[key] = match.groups()
            continue
        fields = line.split()
        if len(fields) == len(COLUMNS) and report['result'] is None and not report['misses']:
            row = dict(zip(COLUMNS, fields))
            try:
                row['bits'] = int(row['bits'])
                for key in ('delay', 'bound', 'skew'):
                    row[key] = float(row[key])
            except ValueError:
                raise InputError('%s: row not understood: %s' % (where, line))
            if row['status'] not in ('ok', 'MISS'):
                raise InputError('%s: status not understood: %s' % (where, line))
            report['rows'].append(row)
        elif line == '' and report['result'] is None and not report['misses']:
            continue
        elif line.startswith('MISS: ') and report['result'] is None:
            report['misses'].append(line[len('MISS: '):])
        elif re.match(r'result: (\d+) buses in (\d+) scopes, (\d+) misses$', line) and report['result'] is None:
            report['result'] = [int(n) for n in re.findall(r'\d+', line)]
        else:
            raise InputError('%s: line not understood: %s' % (where, line))
    if len(lines) < len(patterns) or report['result'] is None:
        raise InputError('%s: report ends early' % path)
    if report['title'][0] != corner or report['title'][1] != 'func':
        raise InputError('%s: corner %s mode %s, corner %s mode func expected'
                         % (path, report['title'][0], report['title'][1], corner))
    if report['title'][2] != 'flat athi_ll':
        raise InputError('%s: %s, the flat design expected' % (path, report['title'][2]))
    if [float(x) for x in report['limits']] != [DELAY_LIMIT, WRITE_POINTER_BOUND, SKEW_LIMIT]:
        raise InputError('%s: limits %s ps, the specification\'s %g, %g and %g expected'
                         % (path, ', '.join(report['limits']), DELAY_LIMIT, WRITE_POINTER_BOUND, SKEW_LIMIT))
    if report['result'][2] != len(report['misses']):
        raise InputError('%s: %d misses counted, %d listed' % (path, report['result'][2], len(report['misses'])))
    return report


# every instance holds exactly the six pointers, each launched and captured in its own port's clocks
def check_pointers(corner, report, expected):
    errors = []
    rows = report['rows']
    if report['result'][0] != expected or len(rows) != expected:
        errors.append('corner %s: %d Gray buses found and %d timed, %d expected'
                      % (corner, report['result'][0], len(rows), expected))
    instances = {}
    for row in rows:
        instances.setdefault(row['instance'], []).append(row['synchronizer'])
        sync = row['synchronizer']
        if sync not in POINTER_NAMES:
            errors.append('corner %s: %s %s is not a pointer of the specification' % (corner, row['instance'], sync))
            continue
        if row['bits'] != BITS:
            errors.append('corner %s: %s %s has %d bits, %d expected' % (corner, row['instance'], sync, row['bits'], BITS))
        if row['bound'] != POINTER_BOUNDS[sync]:
            errors.append('corner %s: %s %s bound %g ps, %g expected'
                          % (corner, row['instance'], sync, row['bound'], POINTER_BOUNDS[sync]))
        port = re.match(r'u_port(\d+)$', row['instance'])
        clocks = [clock for clock in (row['from'], row['to']) if clock != 'core_clk']
        if not port or len(clocks) != 1 or not clocks[0].startswith('p%s_' % port.group(1)):
            errors.append('corner %s: %s %s runs from %s to %s' % (corner, row['instance'], sync, row['from'], row['to']))
    for instance, syncs in sorted(instances.items()):
        if sorted(syncs) != sorted(POINTER_NAMES):
            errors.append('corner %s: %s has %s' % (corner, instance, ', '.join(sorted(syncs))))
    if len(instances) * len(POINTERS) != expected:
        errors.append('corner %s: %d instances with Gray buses, %d expected'
                      % (corner, len(instances), expected // len(POINTERS)))
    return errors


def slacks(row):
    return (DELAY_LIMIT - row['delay'], row['bound'] - row['delay'], SKEW_LIMIT - row['skew'])


def missed(row):
    return row['status'] != 'ok' or min(slacks(row)) < 0


def simple_table(header, rows):
    cells = [[str(cell) for cell in row] for row in header + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(cells[0]))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == len(header) - 1:
            lines.append(rule)
    lines.append(rule)
    return '\n'.join(lines)


# the project's files that shape the figures, where they differ from the commit
def changed_files(commit):
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
    paths = ['constraints', 'flow/checks', 'flow/checks.mk', 'scripts/gray_report.py']
    git = ['git', '-C', root]
    tracked = subprocess.run(git + ['diff', '--name-only', commit, '--'] + paths, check=True,
                             capture_output=True, text=True).stdout.split()
    untracked = subprocess.run(git + ['ls-files', '--others', '--exclude-standard', '--'] + paths, check=True,
                               capture_output=True, text=True).stdout.split()
    return sorted(tracked + untracked)


def relative(path):
    path = os.path.abspath(path)
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def write(arguments, corners, reports, failures, changed):
    first = reports[corners[0]]
    rows = {corner: {(row['instance'], row['synchronizer']): row for row in reports[corner]['rows']}
            for corner in corners}
    keys = sorted(rows[corners[0]], key=lambda key: (int(key[0][len('u_port'):]),
                                                     [sync for sync, name, bound in POINTERS].index(key[1])))
    port0 = {row['synchronizer']: row for row in first['rows'] if row['instance'] == keys[0][0]}

    text = []
    text.append('.. Written by scripts/gray_report.py (make gray-report) from the reports of flow/checks/gray_buses.tcl.')
    text.append('   Run the target again rather than editing this file.')
    text.append('')
    text.append('Gray pointer crossings')
    text.append('======================')
    text.append('')
    text.append('Every counter that crosses a clock boundary in ``athi_port`` is a %d-bit Gray pointer, which' % BITS)
    text.append('enters the reading clock through the first stage of an ``athi_sync``. Each instance of the')
    text.append('partition holds six, and the eight instances hold the 48 that the specification counts')
    text.append('(section Crossings). The top has no multi-bit synchronizer. The clocks below are those of')
    text.append('``u_port0``, and every other instance has its own port number in their names.')
    text.append('')
    pointer_rows = []
    for sync, name, bound in POINTERS:
        row = port0[sync]
        pointer_rows.append([name, '``%s``' % sync, '``%s``' % row['source'], '``%s``' % row['from'],
                             '``%s``' % row['to'], '%.0f' % bound])
    text.append(simple_table([['pointer', 'synchronizer', 'launching register', 'from', 'to', 'bound (ps)']],
                             pointer_rows))
    text.append('')
    text.append('The specification limits the datapath delay of every pointer to %.0f ps and its bit-to-bit'
                % DELAY_LIMIT)
    text.append('skew to %.0f ps. It holds the write pointers to a bound of %.0f ps, so that the two write pointer'
                % (SKEW_LIMIT, WRITE_POINTER_BOUND))
    text.append('crossings on a pass-through path stay within its latency limit (section Pass-through latency).')
    text.append('')

    text.append('Method')
    text.append('------')
    text.append('')
    text.append('The pointers are timed flat in OpenSTA: the top\'s netlist with the partition\'s netlist in each')
    text.append('of its eight instances, each level with its own parasitics, and the constraints of both levels')
    text.append('in the functional mode, with propagated clocks and the derates of the constraints (0.95 early,')
    text.append('1.05 late). The delay of a pointer is the latest arrival at the D pin of a first stage less the')
    text.append('arrival of the clock at the bit\'s launching register, for the worst bit. It therefore holds')
    text.append('the clock-to-output delay and the wires, as the ``set_max_delay -ignore_clock_latency`` bound')
    text.append('of the constraints counts them. The skew is the latest late arrival less the earliest early')
    text.append('arrival over the bits, each taken against the clock arrival at its own first stage. It holds')
    text.append('the clock skew between the launching registers and between the first stages as well as the')
    text.append('spread of the datapaths. The launching clock\'s path common to all bits also counts with both')
    text.append('derates, so the skew is an upper bound.')
    text.append('')
    text.append('A pointer also fails when a net on its path has no parasitics, when it is launched and captured')
    text.append('by one clock, or when its launching register is not the Gray register. The report is not')
    text.append('written when a corner\'s report is missing or has a line that is not understood, or when the')
    text.append('pointers found are not the 48 above.')
    text.append('')

    text.append('Inputs')
    text.append('------')
    text.append('')
    text.append(simple_table([['item', 'value']],
                             [['run', arguments.run],
                              ['commit', '``%s``' % arguments.commit],
                              ['written by', '``scripts/gray_report.py`` through ``make gray-report``'],
                              ['corners', ', '.join(corners)]]))
    text.append('')
    if changed:
        names = ['``%s``' % name for name in changed]
        text.append('The report was written from a working tree in which %s differed from that commit.'
                    % (names[0] if len(names) == 1 else ', '.join(names[:-1]) + ' and ' + names[-1]))
        text.append('')
    level_rows = []
    netlists = first['netlists'][0].split()
    same_extraction = []
    for level, netlist, index in (('athi_ll', netlists[0], 0), ('athi_port', netlists[1], 1)):
        spefs = [reports[corner]['parasitics'][0].split()[index] for corner in corners]
        if len(set(spefs)) == 1:
            parasitics = '``%s``' % relative(spefs[0])
        else:
            parasitics = ', '.join(['``%s`` (%s)' % (relative(spefs[0]), corners[0])]
                                   + ['``%s`` (%s)' % (os.path.basename(spef), corner)
                                      for spef, corner in zip(spefs[1:], corners[1:])])
            if all(filecmp.cmp(spefs[0], spef, shallow=False) for spef in spefs[1:]):
                same_extraction.append(level)
        level_rows.append([level, '``%s``' % relative(netlist), parasitics])
    text.append(simple_table([['level', 'netlist', 'parasitics']], level_rows))
    text.append('')
    for level in same_extraction:
        text.append('The parasitics of ``%s`` are one extraction, written once for each corner, so its corners' % level)
        text.append('differ in the cell libraries only.')
        text.append('')
    if arguments.top_db:
        text.append('The routed top is not available yet, so the top in these figures is a stand-in: the netlist')
        text.append('of its globally routed database (``%s``), written by' % relative(arguments.top_db))
        text.append('``make check-views`` with parasitics estimated from placement, one set for every corner.')
        text.append('The delays depend on the partition alone. The skews also hold the launching clock\'s path')
        text.append('through the top, most of all for the gearbox write pointers, which are launched in')
        text.append('``core_clk``, so they are estimates until the report is written again from the routed top.')
        text.append('')

    text.append('Results')
    text.append('-------')
    text.append('')
    failed = [key for key in keys if any(missed(rows[corner][key]) for corner in corners)]
    if failed:
        text.append('%d of the %d pointers %s a limit at one corner or more.'
                    % (len(failed), len(keys), 'misses' if len(failed) == 1 else 'miss'))
    else:
        text.append('Every pointer meets both limits and its bound at every corner.')
    text.append('The worst figures of each corner are below, in ps.')
    text.append('')
    summary = []
    for corner in corners:
        worst_delay = max(rows[corner].values(), key=lambda row: row['delay'])
        worst_skew = max(rows[corner].values(), key=lambda row: row['skew'])
        summary.append([corner,
                        '%.1f' % worst_delay['delay'],
                        '%s %s' % (worst_delay['instance'], POINTER_NAMES[worst_delay['synchronizer']]),
                        '%.1f' % slacks(worst_delay)[0],
                        '%.1f' % min(slacks(row)[1] for row in rows[corner].values()),
                        '%.1f' % worst_skew['skew'],
                        '%s %s' % (worst_skew['instance'], POINTER_NAMES[worst_skew['synchronizer']]),
                        '%.1f' % slacks(worst_skew)[2]])
    text.append(simple_table([['corner', 'worst delay', 'at', 'to 800 ps', 'least to bound',
                               'worst skew', 'at', 'to 250 ps']], summary))
    text.append('')
    if failures:
        text.append('The check reported:')
        text.append('')
        for failure in failures:
            text.append('- %s' % failure)
        text.append('')
    text.append('The table below gives every pointer at every corner, with the slack of its delay to the %.0f ps'
                % DELAY_LIMIT)
    text.append('limit and to its bound, and of its skew to the %.0f ps limit. All figures are in ps.' % SKEW_LIMIT)
    text.append('')
    table = []
    for key in keys:
        for corner in corners:
            row = rows[corner][key]
            delay_slack, bound_slack, skew_slack = slacks(row)
            table.append([key[0], POINTER_NAMES[key[1]], corner, '%.1f' % row['delay'], '%.1f' % row['skew'],
                          '%.1f' % delay_slack, '%.1f' % bound_slack, '%.1f' % skew_slack,
                          'miss' if missed(row) else 'met'])
    text.append(simple_table([['instance', 'pointer', 'corner', 'delay', 'skew', 'to 800 ps', 'to bound',
                               'to 250 ps', 'result']], table))
    text.append('')

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, 'w') as out:
        out.write('\n'.join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True)
    parser.add_argument('--commit', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--expected', type=int, default=48)
    parser.add_argument('--top-db', default='')
    parser.add_argument('reports', nargs='+', metavar='CORNER=REPORT')
    arguments = parser.parse_args()

    corners = []
    reports = {}
    errors = []
    for item in arguments.reports:
        corner, _, path = item.partition('=')
        corners.append(corner)
        try:
            reports[corner] = parse(corner, path)
        except InputError as error:
            errors.append(str(error))
    for corner in reports:
        errors += check_pointers(corner, reports[corner], arguments.expected)
    if not errors:
        keys = [sorted((row['instance'], row['synchronizer']) for row in reports[corner]['rows']) for corner in corners]
        if any(key != keys[0] for key in keys):
            errors.append('the corners do not hold the same pointers')
        netlists = set(reports[corner]['netlists'] for corner in corners)
        if len(netlists) != 1:
            errors.append('the corners were timed on different netlists')
    if not errors:
        signed_off = relative(reports[corners[0]]['netlists'][0].split()[0]) == 'build/signoff/athi_ll/layout/final.v'
        if signed_off and arguments.top_db:
            errors.append('a stand-in database is named, but the top netlist is the signed-off one')
        if not signed_off and not arguments.top_db:
            errors.append('the top netlist is not the signed-off one, and no stand-in database is named')
    if not arguments.run or not arguments.commit:
        errors.append('the run and the commit must be named')
    try:
        changed = changed_files(arguments.commit)
    except (OSError, subprocess.CalledProcessError) as error:
        errors.append('the working tree cannot be compared with commit %s: %s' % (arguments.commit, error))
    if errors:
        for error in errors:
            print('ERROR: %s' % error)
        print('gray report: not written')
        return 2

    failures = ['%s: %s' % (corner, miss) for corner in corners for miss in reports[corner]['misses']]
    write(arguments, corners, reports, failures, changed)
    rows = [row for corner in corners for row in reports[corner]['rows']]
    for corner in corners:
        for row in reports[corner]['rows']:
            if missed(row):
                print('MISS: %s %s %s delay %.1f ps (bound %.0f), skew %.1f ps'
                      % (corner, row['instance'], row['synchronizer'], row['delay'], row['bound'], row['skew']))
    for failure in failures:
        print('MISS: %s' % failure)
    print('gray report: %d pointers, corners %s, worst delay %.1f ps, worst skew %.1f ps, written to %s'
          % (len(rows) // len(corners), ' '.join(corners), max(row['delay'] for row in rows),
             max(row['skew'] for row in rows), arguments.output))
    if failures or any(missed(row) for row in rows):
        print('gray report: FAIL')
        return 1
    print('gray report: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
