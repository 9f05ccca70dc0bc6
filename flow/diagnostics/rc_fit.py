#!/usr/bin/env python3
"""Fit per-layer wire R and C of a routed level's nets to its extracted SPEF.

usage: rc_fit.py FINAL.def SPEF SETRC.tcl

For the clock nets and the signal nets apart, prints the least-squares
resistance (ohm/um) and capacitance (fF/um) of each routing layer, with a
resistance per via and a capacitance per net, beside the platform's
set_layer_rc values (kohm/um and pF/um in SETRC.tcl), and the ratio of the
nets' summed estimate under those values to their summed extracted R and C.
The estimate leaves the vias out, so its R ratio is a lower bound.
"""
import re
import sys
import numpy as np

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
SETRC_R = {}
SETRC_C = {}


def read_setrc(path):
    """Per-layer resistance in ohm/um and capacitance in fF/um from set_layer_rc lines"""
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)', line.strip())
            if match:
                layer, res, cap = match.groups()
                SETRC_R[layer] = float(res) * 1000.0
                SETRC_C[layer] = float(cap)
    missing = [layer for layer in LAYERS if layer not in SETRC_R]
    if missing:
        sys.exit(f'rc_fit: no set_layer_rc for {missing} in {path}')


def read_def(path):
    nets = {}
    units = 1000.0
    with open(path) as handle:
        in_nets = False
        name = None
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1]
                nets[name] = {'use': 'SIGNAL', 'len': dict.fromkeys(LAYERS, 0.0), 'vias': 0}
            if name is None:
                continue
            entry = nets[name]
            match = re.search(r'\+ USE (\w+)', text)
            if match:
                entry['use'] = match.group(1)
            match = re.match(r'(?:\+ ROUTED|NEW) (M\d|V\d)\s+(.*)', text)
            if not match:
                continue
            layer, rest = match.groups()
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
            after = re.sub(r'\([^)]*\)', ' ', rest).split()
            if any(word.startswith('RECT') for word in after):
                continue
            if len(points) >= 2 and layer in entry['len']:
                x0, y0 = float(points[0][0]), float(points[0][1])
                x1 = x0 if points[1][0] == '*' else float(points[1][0])
                y1 = y0 if points[1][1] == '*' else float(points[1][1])
                entry['len'][layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            entry['vias'] += sum(1 for word in after if word not in (';',) and not word.startswith('M') and word != 'NEW')
    return nets


def read_spef(path):
    names = {}
    totals = {}
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if line.startswith('*') and line[1:2].isdigit():
                    key, value = line.split(maxsplit=1)
                    names[key] = value.strip().replace('\\', '')
                    continue
                if line.strip() == '':
                    continue
                section = None
            if line.startswith('*D_NET'):
                _, key, cap = line.split()
                net = names.get(key, key)
                totals[net] = [float(cap) * 1000.0, 0.0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
            elif section == 'res' and line.strip() and line[0].isdigit():
                totals[net][1] += float(line.split()[3])
    return totals


def fit(rows, label):
    if not rows:
        print(f'{label}: no nets')
        return
    lengths = np.array([[row[0]['len'][layer] for layer in LAYERS] for row in rows])
    vias = np.array([row[0]['vias'] for row in rows], dtype=float)
    caps = np.array([row[1][0] for row in rows])
    ress = np.array([row[1][1] for row in rows])
    used = [i for i, layer in enumerate(LAYERS) if lengths[:, i].sum() > 1.0]
    a_res = np.column_stack([lengths[:, used], vias])
    r_fit, *_ = np.linalg.lstsq(a_res, ress, rcond=None)
    a_cap = np.column_stack([lengths[:, used], np.ones(len(rows))])
    c_fit, *_ = np.linalg.lstsq(a_cap, caps, rcond=None)
    total = lengths.sum()
    print(f'{label}: {len(rows)} nets, {total:.0f} um routed')
    print(f'  {"layer":6} {"share":>6} {"r fit":>8} {"r setRC":>8} {"c fit":>7} {"c setRC":>7}   (ohm/um, fF/um)')
    for k, i in enumerate(used):
        layer = LAYERS[i]
        print(f'  {layer:6} {lengths[:, i].sum() / total:6.1%} {r_fit[k]:8.2f} {SETRC_R[layer]:8.2f} {c_fit[k]:7.4f} {SETRC_C[layer]:7.4f}')
    print(f'  via r {r_fit[-1]:.2f} ohm; cap offset {c_fit[-1]:.3f} fF per net')
    est_r = lengths @ np.array([SETRC_R[layer] for layer in LAYERS])
    est_c = lengths @ np.array([SETRC_C[layer] for layer in LAYERS])
    print(f'  setRC / extracted, summed over nets: R {est_r.sum() / ress.sum():.3f}, C {est_c.sum() / caps.sum():.3f}')


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    read_setrc(sys.argv[3])
    nets = read_def(sys.argv[1])
    spef = read_spef(sys.argv[2])
    clock = []
    signal = []
    for name, entry in nets.items():
        if name not in spef or sum(entry['len'].values()) < 1.0:
            continue
        (clock if entry['use'] == 'CLOCK' else signal).append((entry, spef[name]))
    print(f'{len(nets)} nets in the DEF, {len(spef)} in the SPEF')
    if not spef:
        sys.exit('rc_fit: no net in the SPEF')
    fit(clock, 'clock nets')
    fit(signal, 'signal nets')


if __name__ == '__main__':
    main()
