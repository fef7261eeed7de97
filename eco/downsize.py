#!/usr/bin/env python3
"""Smaller sizes that fit a routed cell without routing it again.

Reads a routed DEF and the kit's cell LEFs, and lists for each logic cell the
masters of the same function and a lower drive whose pins still take every
routed connection of the cell where it lies: each M1 landing (a via from M2,
or an M1 wire or patch) of the cell's nets inside the cell keeps its cut
inside the smaller cell's pin of the same name, and keeps the M1 spacing to
the smaller cell's other pins and obstructions. The smaller cell keeps the
origin and orientation; it is narrower, so it covers no new area.

Usage: downsize.py DEF OUT LEF... ; OUT lists "instance size..." per line,
sizes as master names without the threshold suffix, largest drive first.
"""

import re
import sys

M1_SPACING = 18          # nm, M1 SPACING of the technology LEF
VIA12_CUT = (9, 9)       # half sizes of the V1 cut, nm
VIA12_M1 = (9, 11)       # half sizes of the via's M1 enclosure, nm
M1_WIDTH = 18            # nm
NO_USE = re.compile(r'x1p|xp')   # the flow's dont_use patterns for repair

DRIVE = re.compile(r'^(.*?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(SL|L|R)$')


def drive_value(text):
    if text.startswith('p'):
        return float('0.' + text[1:])
    return float(text.replace('p', '.'))


def read_lef(path, dbu):
    masters = {}
    text = open(path).read()
    for macro in re.finditer(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        width, height = (float(v) for v in re.search(r'SIZE ([0-9.]+) BY ([0-9.]+)', body).groups())
        pins = {}
        for pin in re.finditer(r'PIN (\S+)\n(.*?)END \1', body, re.S):
            if re.search(r'USE (POWER|GROUND)', pin.group(2)):
                continue
            pins[pin.group(1)] = rects(pin.group(2), dbu)
        obs = re.search(r'OBS\n(.*?)\n  END', body, re.S)
        masters[name] = {
            'width': round(width * dbu), 'height': round(height * dbu), 'pins': pins,
            'obs': rects(obs.group(1), dbu) if obs else [],
        }
    return masters


def rects(body, dbu):
    """M1 rectangles of a LEF port or obstruction body, in nm."""
    out = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        m = re.match(r'LAYER (\S+)', line)
        if m:
            layer = m.group(1)
            continue
        m = re.match(r'RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)', line)
        if m and layer == 'M1':
            out.append(tuple(round(float(v) * dbu) for v in m.groups()))
    return out


def place(rect, x, y, width, height, orient):
    """A master's rectangle at a DEF location and orientation."""
    x0, y0, x1, y1 = rect
    if orient == 'N':
        box = (x0, y0, x1, y1)
    elif orient == 'FS':
        box = (x0, height - y1, x1, height - y0)
    elif orient == 'FN':
        box = (width - x1, y0, width - x0, y1)
    elif orient == 'S':
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise ValueError(f'orientation {orient}')
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def gap(a, b):
    """Spacing between two rectangles; negative or zero when they touch."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


def read_def(path):
    """Components and each net's M1 landings and pins."""
    comps = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
        if line.startswith('COMPONENTS'):
            section = 'comps'
            continue
        if line.startswith('NETS'):
            section = 'nets'
            continue
        if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
            section = None
            continue
        if section == 'comps':
            m = re.match(r'\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if m:
                comps[m.group(1)] = (m.group(2), int(m.group(3)), int(m.group(4)), m.group(5))
        elif section == 'nets':
            m = re.match(r'\s*- (\S+)(.*)', line)
            if m:
                net = {'pins': re.findall(r'\( (\S+) (\S+) \)', m.group(2)), 'm1': []}
                nets[m.group(1)] = net
                rest = ''
            elif net is not None and re.match(r'\s*\( ', line) and not net['m1'] and 'ROUTED' not in line:
                net['pins'] += re.findall(r'\( (\S+) (\S+) \)', line)
                continue
            else:
                rest = line
            landing(net, rest if not m else m.group(2))
    return comps, nets


def landing(net, text):
    """M1 shapes of one routing statement: VIA12 cuts, M1 wires and patches."""
    m = re.search(r'(?:ROUTED|NEW) M1 \( (-?\d+) (-?\d+) \)(.*)', text)
    if not m:
        return
    x, y, rest = int(m.group(1)), int(m.group(2)), m.group(3)
    via = re.match(r'\s*(\S+)', rest)
    if via and via.group(1).upper().startswith(('VIA12', 'VIA1_', 'M2_M1')):
        net['m1'].append(('via', (x - VIA12_CUT[0], y - VIA12_CUT[1], x + VIA12_CUT[0], y + VIA12_CUT[1]),
                          (x - VIA12_M1[0], y - VIA12_M1[1], x + VIA12_M1[0], y + VIA12_M1[1])))
        return
    end = re.match(r'\s*\( (\S+) (\S+) \)', rest)
    if end:
        x1 = x if end.group(1) == '*' else int(end.group(1))
        y1 = y if end.group(2) == '*' else int(end.group(2))
        half = M1_WIDTH // 2
        box = (min(x, x1) - half, min(y, y1) - half, max(x, x1) + half, max(y, y1) + half)
        net['m1'].append(('wire', box, box))
        return
    patch = re.match(r'\s*RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', rest)
    if patch:
        dx0, dy0, dx1, dy1 = (int(v) for v in patch.groups())
        box = (x + dx0, y + dy0, x + dx1, y + dy1)
        net['m1'].append(('wire', box, box))
        return
    # Any other M1 statement is a shape this script can't judge
    net['m1'].append(('unknown', None, None))


def main():
    def_path, out_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    masters = {}
    for lef in lefs:
        masters.update(read_lef(lef, 1000))
    comps, nets = read_def(def_path)

    # Families: same function and pin names, by drive
    family = {}
    for name in masters:
        m = DRIVE.match(name)
        if m:
            family.setdefault((m.group(1), m.group(4), tuple(sorted(masters[name]['pins']))), []).append(
                (drive_value(m.group(2)), name))

    # Each instance's pins and their nets
    pins_of = {}
    for net_name, net in nets.items():
        for inst, pin in net['pins']:
            if inst != 'PIN':
                pins_of.setdefault(inst, []).append((pin, net_name))

    listed = 0
    judged = 0
    with open(out_path, 'w') as out:
        out.write('# Generated by eco/downsize.py from %s: instance, then smaller sizes that keep every routed landing\n' % def_path)
        for inst, (master, x, y, orient) in sorted(comps.items()):
            m = DRIVE.match(master)
            if not m or master not in masters:
                continue
            key = (m.group(1), m.group(4), tuple(sorted(masters[master]['pins'])))
            drive = drive_value(m.group(2))
            smaller = sorted((d, n) for d, n in family.get(key, []) if d < drive and not NO_USE.search(n))
            if not smaller:
                continue
            judged += 1
            old = masters[master]
            box = (x, y, x + old['width'], y + old['height'])
            shapes = []
            for pin, net_name in pins_of.get(inst, []):
                for kind, cut, metal in nets[net_name]['m1']:
                    if kind == 'unknown':
                        shapes = None
                        break
                    if gap(metal, box) < 0:
                        shapes.append((pin, cut, metal))
                if shapes is None:
                    break
            if shapes is None:
                continue
            fits = []
            for _, name in reversed(smaller):
                new = masters[name]
                ok = True
                for pin, cut, metal in shapes:
                    own = [place(r, x, y, new['width'], new['height'], orient) for r in new['pins'].get(pin, [])]
                    if not any(inside(cut, r) for r in own):
                        ok = False
                        break
                    others = [place(r, x, y, new['width'], new['height'], orient)
                              for p, rs in new['pins'].items() if p != pin for r in rs]
                    others += [place(r, x, y, new['width'], new['height'], orient) for r in new['obs']]
                    if any(gap(metal, r) < M1_SPACING for r in others):
                        ok = False
                        break
                if ok:
                    fits.append(re.sub(r'_ASAP7_75t_(SL|L|R)$', '', name))
            if fits:
                out.write('%s %s\n' % (inst, ' '.join(fits)))
                listed += 1
    print('downsize: %d cells have a smaller size; %d of them keep every routed landing with one' % (judged, listed))


if __name__ == '__main__':
    main()
