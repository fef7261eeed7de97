#!/usr/bin/env python3
"""Power tables of the releases for the plan and the run records.

  power_table.py breakdown CELLS TT_SIGNOFF SS_FLOW
      Power at TT over the workload (sign-off's per-instance table) and
      leakage at SS (the flow's report), by threshold, region and class.
  power_table.py estimate SLACKS CELLS TT_SIGNOFF SS_FLOW LIBDIR MARGIN
      Cells that each measure may touch, the slack they have, and the
      expected saving, from the recovery stage's slack table before any change.
  power_table.py sram TT_SIGNOFF ACTIVITY CLOCK_HZ [LABEL]
      SRAM power while not enabled, from sign-off's per-instance power and the
      workload's activity at each SRAM's clock and enable pins. With a
      release's LABEL, also the totals by class (tables and lane buffers).
  power_table.py sram-compare TT_1 ACTIVITY_1 TT_2 ACTIVITY_2 CLOCK_HZ [LABEL_1 LABEL_2]
      The SRAM classes of two releases side by side (1.1 and 1.2 by default).
  power_table.py compare CELLS_1 TT_1 SS_1 CELLS_2 TT_2 SS_2 [LABEL_1 LABEL_2]
      Before and after by group, threshold and class (1.1 and 1.2 by default).

CELLS is eco/power_report.tcl's cells table, TT_SIGNOFF sign-off's
power/instances.tsv, ACTIVITY sign-off's activity/activity.tcl, SS_FLOW the
report's instances JSON at SS. Power in mW. Every input must hold every cell
that the others name, or the script stops.
"""

import collections
import glob
import gzip
import json
import re
import sys

VTS = ['SLVT', 'LVT', 'RVT']
CLASSES = ['trunk', 'regional_gate', 'leaf_gate', 'local_tree', 'register', 'logic', 'sram']
SRAM_CLASSES = ['tables', 'lane buffers']


def fail(message):
    sys.exit('power table: ' + message)


def text_of(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail('cannot read %s: %s' % (path, error.strerror))


def read_cells(path):
    cells = {}
    for line in text_of(path).splitlines():
        if line.startswith('#') or line.startswith('instance\t'):
            continue
        fields = line.split('\t')
        if len(fields) != 5:
            fail('unparsed line in %s: %s' % (path, line))
        name, master, vt, cls, region = fields
        cells[name] = (master, vt, cls, region)
    if not cells:
        fail('no cells in ' + path)
    return cells


def read_signoff(path):
    power = {}
    lines = text_of(path).splitlines()
    if not lines or lines[0].split('\t')[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        fail('unexpected header in ' + path)
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 6:
            fail('unparsed line in %s: %s' % (path, line))
        power[fields[0]] = tuple(1e3 * float(v) for v in fields[2:])
    return power


def read_flow(path):
    power = {}
    try:
        items = json.loads(text_of(path))
    except ValueError as error:
        fail('unparsed JSON in %s: %s' % (path, error))
    for item in items:
        power[item['name'].replace('\\', '')] = 1e3 * float(item['leakage'])
    if not power:
        fail('no cells in ' + path)
    return power


def joined(cells, tt, ss, release=''):
    """Rows of cell, class data and power; fill and ties are left out."""
    rows = []
    for name, (master, vt, cls, region) in cells.items():
        if cls == 'other':
            continue
        if name not in tt:
            fail('cell %s missing from the sign-off table%s' % (name, release))
        if name not in ss:
            fail('cell %s missing from the flow report%s' % (name, release))
        internal, switching, leakage, total = tt[name]
        rows.append(dict(name=name, master=master, vt=vt, cls=cls, region=region, internal=internal,
                         switching=switching, leakage=leakage, total=total, ss=ss[name]))
    return rows


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    print(title)
    print()
    print(rule)
    print('  '.join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for r in rows:
        print('  '.join(str(v).ljust(w) for v, w in zip(r, widths)))
    print(rule)
    print()


def group_rows(rows, key, order):
    sums = collections.OrderedDict((k, [0, 0.0, 0.0, 0.0, 0.0, 0.0]) for k in order)
    for r in rows:
        k = key(r)
        if k not in sums:
            sums[k] = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
        s = sums[k]
        s[0] += 1
        s[1] += r['total']
        s[2] += r['internal']
        s[3] += r['switching']
        s[4] += r['leakage']
        s[5] += r['ss']
    out = []
    for k, s in sums.items():
        if s[0]:
            out.append([k, s[0]] + ['%.3f' % v for v in s[1:5]] + ['%.3f' % s[5]])
    total = [sum(s[i] for s in sums.values()) for i in range(6)]
    out.append(['all', total[0]] + ['%.3f' % v for v in total[1:5]] + ['%.3f' % total[5]])
    return out


HEADER = ['group', 'cells', 'total TT', 'internal TT', 'switching TT', 'leakage TT', 'leakage SS']


def breakdown(cells_path, tt_path, ss_path):
    rows = joined(read_cells(cells_path), read_signoff(tt_path), read_flow(ss_path))
    logic = [r for r in rows if r['cls'] != 'sram']
    table('By threshold (kit cells)', HEADER, group_rows(logic, lambda r: r['vt'], VTS))
    table('By class', HEADER, group_rows(rows, lambda r: r['cls'], CLASSES))
    regions = ['control', 'tables'] + sorted({r['region'] for r in rows if r['region'].startswith('lane')})
    table('By region (kit cells)', HEADER, group_rows(logic, lambda r: r['region'], regions))
    table('By region (SRAMs)', HEADER, group_rows([r for r in rows if r['cls'] == 'sram'], lambda r: r['region'], regions))


def liberty_leakage(libdir, corner):
    """Mean leakage of each kit cell over its states, in mW."""
    means = {}
    for path in glob.glob('%s/asap7sc7p5t_*_%s_nldm_*.lib*' % (libdir, corner)):
        if 'SRAM' in path or 'FAKE' in path:
            continue
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for cell in re.finditer(r'\n  cell \((\S+)\) \{(.*?)\n  \}', text, re.S):
            values = [float(v) for v in re.findall(r'leakage_power \(\) \{\s*value : ([0-9.eE+-]+)', cell.group(2))]
            if values:
                means[cell.group(1)] = 1e-9 * sum(values) / len(values)
    if not means:
        fail('no leakage in the %s views of %s' % (corner, libdir))
    return means


def estimate(slack_path, cells_path, tt_path, ss_path, libdir, margin):
    margin = float(margin)
    cells = read_cells(cells_path)
    tt = read_signoff(tt_path)
    ss = read_flow(ss_path)
    leak_tt = liberty_leakage(libdir, 'TT')
    leak_ss = liberty_leakage(libdir, 'SS')
    rows = []
    for line in text_of(slack_path).splitlines():
        if line.startswith('#') or line.startswith('instance\t'):
            continue
        name, master, kept, setup, hold = line.rstrip('\n').split('\t')
        rows.append((name, master, kept == '1', float(setup), float(hold)))
    if not rows:
        fail('no candidates in ' + slack_path)

    def to_rvt(master):
        return re.sub(r'_(SL|L)$', '_R', master)

    bands = [(margin + 240, None), (margin + 60, margin + 240), (margin + 15, margin + 60), (margin, margin + 15), (None, margin)]
    out = []
    for low, high in bands:
        picked = [r for r in rows if not r[2] and re.search(r'_(SL|L)$', r[1])
                  and (low is None or r[3] >= low) and (high is None or r[3] < high)]
        save_tt = sum(leak_tt.get(r[1], 0) - leak_tt.get(to_rvt(r[1]), 0) for r in picked)
        save_ss = sum(leak_ss.get(r[1], 0) - leak_ss.get(to_rvt(r[1]), 0) for r in picked)
        # Internal energy of the kit's RVT cells lies about 10% under SLVT and
        # 5% under LVT (NAND2x1 at TT)
        save_internal = sum(tt[r[0]][0] * (0.10 if r[1].endswith('_SL') else 0.05) for r in picked if r[0] in tt)
        label = ('>= %.0f' % low if high is None else '< %.0f' % high if low is None else '%.0f to %.0f' % (low, high))
        slvt = sum(1 for r in picked if r[1].endswith('_SL'))
        out.append([label, len(picked), slvt, len(picked) - slvt, '%.4f' % save_tt, '%.4f' % save_ss, '%.4f' % save_internal])
    kept = [r for r in rows if r[2] and re.search(r'_(SL|L)$', r[1])]
    out.append(['in a near-critical neighbourhood', len(kept), sum(1 for r in kept if r[1].endswith('_SL')),
                sum(1 for r in kept if r[1].endswith('_L')), '-', '-', '-'])
    table('Threshold recovery: SLVT and LVT candidates by setup slack (ps) at SS in the recovery session, '
          'and the leakage they save at RVT (Liberty means, mW)',
          ['slack band', 'cells', 'SLVT', 'LVT', 'leakage saving TT', 'leakage saving SS', 'internal saving TT'], out)
    logic = [r for r in joined(cells, tt, ss) if r['cls'] != 'sram']
    print('Kit cells leak %.4f mW at TT (sign-off, workload) and %.4f mW at SS (flow report).' % (
        sum(r['leakage'] for r in logic), sum(r['ss'] for r in logic)))
    print()


def read_activity(path):
    """Toggle rate (1/s) and duty of each pin and port."""
    activity = {}
    for number, line in enumerate(text_of(path).splitlines(), 1):
        if line.startswith('foreach '):
            return activity
        m = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if not m:
            fail('unparsed line %d in %s: %s' % (number, path, line))
        activity[m.group(1).replace('\\', '')] = (float(m.group(2)), float(m.group(3)))
    # The script ends with the loop that applies the figures; a copy without
    # it was cut short and may lack SRAMs
    fail('%s ends before its closing foreach loop, so it is incomplete' % path)


def sram_rows(tt_path, activity_path, clock_hz):
    clock_hz = float(clock_hz)
    tt = read_signoff(tt_path)
    activity = read_activity(activity_path)
    names = sorted(name for name in tt if name.endswith('u_ram'))
    if not names:
        fail('no SRAMs in ' + tt_path)
    for pin in sorted(activity):
        if pin.endswith('u_ram.clk') and pin[:-len('.clk')] not in tt:
            fail('SRAM %s has activity but no power in %s' % (pin[:-len('.clk')], tt_path))
    rows = []
    for name in names:
        internal, switching, leakage, total = tt[name]
        clk = activity.get(name + '.clk')
        ce = activity.get(name + '.ce_in')
        if clk is None or ce is None:
            fail('no activity at the clock or enable pin of ' + name)
        running = clk[0] / (2.0 * clock_hz)          # share of core cycles with a clock edge
        enabled = min(1.0, ce[1] / running) if running else 0.0   # share of those edges with the enable high
        rows.append(dict(name=name, total=total, internal=internal, running=running, duty=ce[1], enabled=enabled,
                         idle=internal * (1.0 - enabled)))
    return rows


def sram_class(name):
    if name.startswith('u_tables.'):
        return 'tables'
    if name.startswith('g_lane'):
        return 'lane buffers'
    fail('SRAM %s is in neither the tables nor a lane' % name)


def share_span(values):
    low, high = 100 * min(values), 100 * max(values)
    if '%.1f' % low == '%.1f' % high:
        return '%.1f%%' % low
    return '%.1f to %.1f%%' % (low, high)


def sram_classes(rows):
    """Each SRAM class and all SRAMs: count, power sums and share spans."""
    out = collections.OrderedDict()
    for cls in SRAM_CLASSES + ['all']:
        members = [r for r in rows if cls == 'all' or sram_class(r['name']) == cls]
        if not members:
            fail('no SRAMs in the class ' + cls)
        out[cls] = dict(count=str(len(members)),
                        total='%.3f' % sum(r['total'] for r in members),
                        internal='%.3f' % sum(r['internal'] for r in members),
                        idle='%.3f' % sum(r['idle'] for r in members))
        for key in ['running', 'duty', 'enabled']:
            out[cls][key] = '' if cls == 'all' else share_span([r[key] for r in members])
    return out


SRAM_COLUMNS = [('count', 'SRAMs'), ('total', 'total TT'), ('internal', 'internal TT'), ('running', 'clocked share'),
                ('duty', 'enable duty'), ('enabled', 'enabled edges'), ('idle', 'internal while idle')]


def sram(tt_path, activity_path, clock_hz, label=None):
    rows = sram_rows(tt_path, activity_path, clock_hz)
    out = []
    totals = [0.0, 0.0, 0.0]
    for r in rows:
        totals[0] += r['total']
        totals[1] += r['internal']
        totals[2] += r['idle']
        out.append([r['name'], '%.3f' % r['total'], '%.3f' % r['internal'], '%.3f' % r['running'], '%.3f' % r['duty'],
                    '%.3f' % r['enabled'], '%.3f' % r['idle']])
    out.append(['all', '%.3f' % totals[0], '%.3f' % totals[1], '', '', '', '%.3f' % totals[2]])
    release = '' if label is None else ' of release %s' % label
    table('SRAMs%s at TT over the workload: clock edges while the enable is low' % release,
          ['SRAM', 'total', 'internal', 'clocked share', 'enable duty', 'enabled edges', 'internal while idle'], out)
    if label is None:
        return
    classes = sram_classes(rows)
    table('SRAM classes of release %s at TT over the workload' % label, ['class'] + [c[1] for c in SRAM_COLUMNS],
          [[cls] + [figures[c[0]] for c in SRAM_COLUMNS] for cls, figures in classes.items()])


def sram_compare(tt_1, activity_1, tt_2, activity_2, clock_hz, label_1='1.1', label_2='1.2'):
    before = sram_classes(sram_rows(tt_1, activity_1, clock_hz))
    after = sram_classes(sram_rows(tt_2, activity_2, clock_hz))
    out = [[cls] + ['%s -> %s' % (before[cls][c[0]], after[cls][c[0]]) if before[cls][c[0]] else '' for c in SRAM_COLUMNS]
           for cls in before]
    table('SRAM classes at TT over the workload, %s -> %s' % (label_1, label_2), ['class'] + [c[1] for c in SRAM_COLUMNS], out)


def compare(c1, t1, s1, c2, t2, s2, label_1='1.1', label_2='1.2'):
    before = joined(read_cells(c1), read_signoff(t1), read_flow(s1), ' of ' + label_1)
    after = joined(read_cells(c2), read_signoff(t2), read_flow(s2), ' of ' + label_2)
    for title, key, order in [('threshold', lambda r: r['vt'], VTS), ('class', lambda r: r['cls'], CLASSES)]:
        rows_b = {r[0]: r for r in group_rows([r for r in before if r['cls'] != 'sram' or title == 'class'], key, order)}
        rows_a = {r[0]: r for r in group_rows([r for r in after if r['cls'] != 'sram' or title == 'class'], key, order)}
        # Keep a group new on either side in its place and the totals last
        groups = [k for k in order if k in rows_b or k in rows_a]
        groups += [k for k in dict.fromkeys(list(rows_b) + list(rows_a)) if k not in groups and k != 'all'] + ['all']
        out = []
        for k in groups:
            b = rows_b.get(k, [k, 0, '0', '0', '0', '0', '0'])
            a = rows_a.get(k, [k, 0, '0', '0', '0', '0', '0'])
            out.append([k, '%d -> %d' % (b[1], a[1]), '%s -> %s' % (b[2], a[2]), '%s -> %s' % (b[5], a[5]),
                        '%s -> %s' % (b[6], a[6])])
        table('By %s, %s -> %s' % (title, label_1, label_2), ['group', 'cells', 'total TT', 'leakage TT', 'leakage SS'], out)


def main():
    commands = {'breakdown': (breakdown, [3]), 'estimate': (estimate, [6]), 'sram': (sram, [3, 4]),
                'sram-compare': (sram_compare, [5, 7]), 'compare': (compare, [6, 8])}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 not in commands[sys.argv[1]][1]:
        sys.exit(__doc__)
    commands[sys.argv[1]][0](*sys.argv[2:])


if __name__ == '__main__':
    main()
