#!/usr/bin/env python3
"""Fit the flow's wire RC to sign-off's extraction of routed levels.

For each level, reads the routed DEF (per-layer wire length and via count of
every net) and sign-off's SPEF of the typical corner (total wire capacitance
and the sum of resistances of every net), and fits, by least squares over the
nets longer than 20 um, one capacitance and one resistance per micron for
Metal2 to Metal5 and one resistance per via cut. The SPEFs of the slow and
fast corners give the capacitance scale of those corners (their C_UNIT).
Clock nets and signal nets are fitted apart for the placement estimate.

Usage: fit_layer_rc.py OUT.tcl LEVEL DEF SPEF_DIR [LEVEL DEF SPEF_DIR ...]
"""
import re
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
SEGMENT = re.compile(r'(?:ROUTED|NEW) (Metal\d) ((?:\( [^)]*\) ?)+)')
POINT = re.compile(r'\( (\S+) (\S+)(?: \S+)? \)')
VIA = re.compile(r'\) (Via\d\S*|TopVia\S*)')


def read_def(path):
    """Per-net routed length by layer (um), via count, and the clock nets."""
    length, vias, clock = {}, {}, set()
    dbu = None
    in_nets, net = False, None
    with open(path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            if line.startswith('NETS'):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            m = re.match(r'\s*- (\S+)', line)
            if m:
                net = m.group(1)
                length[net] = dict.fromkeys(['Metal1'] + LAYERS, 0.0)
                vias[net] = 0
            if net is None:
                continue
            if '+ USE CLOCK' in line:
                clock.add(net)
            for layer, points in SEGMENT.findall(line):
                px = py = None
                xy = []
                for x, y in POINT.findall(points):
                    x = px if x == '*' else int(x)
                    y = py if y == '*' else int(y)
                    xy.append((x, y))
                    px, py = x, y
                length[net][layer] += sum(abs(b[0] - a[0]) + abs(b[1] - a[1])
                                          for a, b in zip(xy, xy[1:])) / dbu
            vias[net] += len(VIA.findall(line))
    if dbu is None or not length:
        sys.exit(f'{path}: no units or no nets read')
    return length, vias, clock


def read_spef(path):
    """Per-net total capacitance (fF) and summed resistance (ohm), C_UNIT."""
    names, cap, res = {}, {}, {}
    c_unit = None
    in_map = in_res = False
    net = None
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {'PF': 1e3, 'FF': 1.0}[unit]
            elif line.startswith('*R_UNIT'):
                if line.split()[1:3] != ['1', 'OHM']:
                    sys.exit(f'{path}: unexpected {line.strip()}')
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                in_map = in_res = False
                _, key, total = line.split()
                net = names.get(key, key)
                cap[net] = float(total) * c_unit
                res[net] = 0.0
            elif in_map and re.match(r'^\*\d+ ', line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith('*RES'):
                in_res = True
            elif line.startswith('*END'):
                in_res = False
            elif in_res and line.strip():
                res[net] += float(line.split()[3])
    if c_unit is None or not cap:
        sys.exit(f'{path}: no C_UNIT or no nets read')
    return cap, res, c_unit


def c_unit_of(path):
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                return float(value) * {'PF': 1e3, 'FF': 1.0}[unit]
    sys.exit(f'{path}: no C_UNIT')


def fit(level, def_path, spef_dir):
    length, vias, clock = read_def(def_path)
    typ = f'{spef_dir}/typ_1p20V_25C.spef'
    cap, res, c_typ = read_spef(typ)
    scale = {'slow': c_unit_of(f'{spef_dir}/slow_1p08V_125C.spef') / c_typ,
             'fast': c_unit_of(f'{spef_dir}/fast_1p32V_m40C.spef') / c_typ,
             'typ': 1.0}
    out = {'scale': scale}
    for kind, chosen in (('signal', lambda n: n not in clock), ('clock', lambda n: n in clock)):
        nets = [n for n in length if n in cap and chosen(n)
                and sum(length[n][l] for l in LAYERS) > 20]
        if len(nets) < 50:
            sys.exit(f'{level}: only {len(nets)} {kind} nets to fit')
        a = np.array([[length[n][l] for l in LAYERS] for n in nets])
        c = np.array([cap[n] for n in nets])
        per_layer, *_ = np.linalg.lstsq(a, c, rcond=None)
        av = np.column_stack([a, [vias[n] for n in nets]])
        r = np.array([res[n] for n in nets])
        r_fit, *_ = np.linalg.lstsq(av, r, rcond=None)
        if min(per_layer) <= 0 or min(r_fit) <= 0:
            sys.exit(f'{level} {kind}: fit is not positive: {per_layer} {r_fit}')
        error = float(np.median(np.abs(a @ per_layer - c) / c))
        out[kind] = {'nets': len(nets), 'cap': dict(zip(LAYERS, per_layer)),
                     'res': dict(zip(LAYERS, r_fit[:4])), 'via': r_fit[4],
                     'avg_cap': c.sum() / a.sum(), 'avg_res': r.sum() / a.sum(),
                     'error': error}
    return out


def main():
    if len(sys.argv) < 5 or (len(sys.argv) - 2) % 3:
        sys.exit(__doc__)
    out_path = sys.argv[1]
    lines = ['# Generated by scripts/fit_layer_rc.py; do not edit. Wire RC per level,',
             '# fitted to sign-off\'s typical-corner extraction of the routed level.',
             '# Units as in the kit\'s Liberty: kOhm and pF per um, kOhm per cut.']
    args = sys.argv[2:]
    for i in range(0, len(args), 3):
        level, def_path, spef_dir = args[i:i + 3]
        result = fit(level, def_path, spef_dir)
        s = result['signal']
        lines.append(f'# {level}: {s["nets"]} signal nets, median error of the '
                     f'capacitance fit {100 * s["error"]:.1f}%')
        for corner, k in result['scale'].items():
            lines.append(f'set ::rci_rc_scale({level},{corner}) {k:.4f}')
        for layer in LAYERS:
            lines.append(f'set ::rci_layer_rc({level},{layer}) '
                         f'{{{s["res"][layer] * 1e-3:.4e} {s["cap"][layer] * 1e-3:.4e}}}')
        lines.append(f'set ::rci_via_r({level}) {s["via"] * 1e-3:.4e}')
        for kind in ('signal', 'clock'):
            k = result[kind]
            lines.append(f'set ::rci_wire_rc({level},{kind}) '
                         f'{{{k["avg_res"] * 1e-3:.4e} {k["avg_cap"] * 1e-3:.4e}}}')
    with open(out_path, 'w') as f:
        f.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
