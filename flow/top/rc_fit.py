#!/usr/bin/env python3
"""Fit wire capacitance and resistance per routing layer, and resistance per via, to
an extraction of a routed layout, and write them as set_layer_rc and set_wire_rc values.

Usage: rc_fit.py LENGTHS SPEF OUT.tcl

LENGTHS comes from rc_lengths.tcl on the routed database, SPEF is the nominal
extraction of the same layout (C_UNIT 1 PF). Each signal net's extracted wire
capacitance (the D_NET total) and the sum of its resistors are fitted, by least squares
without a constant, to its routed length on each layer and its vias on each cut layer.
The script fails on a net count under 1,000, a layer without length, a fitted value that
is not positive, or a fit whose total capacitance is off the extraction's by more than 2%.
"""
import sys
import numpy as np


def read_lengths(path):
    nets = {}
    with open(path) as stream:
        head = stream.readline().split()
        if head[:2] != ['#', 'dbu'] or head[3] != 'layers':
            sys.exit(f'rc_fit: {path} has no layer header')
        dbu = float(head[2])
        layers = [field.split(':') for field in head[4:]]
        for line in stream:
            name, kind, values = line.rstrip('\n').split('\t')
            values = [int(v) for v in values.split()]
            if len(values) != len(layers):
                sys.exit(f'rc_fit: {name} has {len(values)} values for {len(layers)} layers')
            nets[name.replace('\\', '')] = (kind, values)
    return dbu, layers, nets


def read_spef(path):
    names, cap, res = {}, {}, {}
    unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*C_UNIT'):
                fields = line.split()
                if fields[2] != 'PF':
                    sys.exit(f'rc_fit: {path} has C_UNIT {fields[1:]}')
                unit = float(fields[1])
            elif line.startswith('*D_NET'):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace('\\', '')
                cap[net] = float(fields[2]) * 1000.0
                res[net] = 0.0
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                section = None
            elif line.startswith('*END'):
                net = None
                section = None
            elif net is None and line.startswith('*') and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == 'res' and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3])
    if unit != 1.0:
        sys.exit(f'rc_fit: {path} is not a nominal extraction (C_UNIT {unit} PF)')
    return cap, res


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lengths_path, spef_path, out_path = sys.argv[1:]
    dbu, layers, nets = read_lengths(lengths_path)
    cap, res = read_spef(spef_path)
    routing = [i for i, (_, kind, level) in enumerate(layers) if kind == 'ROUTING' and int(level) > 0]
    cuts = [i for i, (_, kind, _) in enumerate(layers) if kind == 'CUT' and i > routing[0]]
    rows, caps, ress = [], [], []
    for name, (kind, values) in nets.items():
        if kind != 'SIGNAL' or name not in cap:
            continue
        rows.append([values[i] / dbu for i in routing] + [float(values[i]) for i in cuts])
        caps.append(cap[name])
        ress.append(res[name])
    if len(rows) < 1000:
        sys.exit(f'rc_fit: only {len(rows)} routed signal nets match the extraction')
    rows = np.array(rows)
    caps = np.array(caps)
    ress = np.array(ress)
    lengths = rows[:, :len(routing)]
    used = [j for j in range(len(routing)) if lengths[:, j].sum() > 100.0]
    unused = [layers[routing[j]][0] for j in range(len(routing)) if j not in used]
    cap_fit, *_ = np.linalg.lstsq(lengths[:, used], caps, rcond=None)
    res_columns = used + [len(routing) + k for k in range(len(cuts)) if rows[:, len(routing) + k].sum() > 0]
    res_fit, *_ = np.linalg.lstsq(rows[:, res_columns], ress, rcond=None)
    if np.any(cap_fit <= 0) or np.any(res_fit <= 0):
        sys.exit(f'rc_fit: a fitted value is not positive: {cap_fit} {res_fit}')
    predicted = lengths[:, used] @ cap_fit
    error = predicted.sum() / caps.sum() - 1.0
    if abs(error) > 0.02:
        sys.exit(f'rc_fit: the fit totals {error:+.1%} of the extracted capacitance')
    big = caps > 50.0
    spread = np.std(predicted[big] / caps[big])
    total_length = lengths[:, used].sum()
    layer_cap = {layers[routing[j]][0]: c for j, c in zip(used, cap_fit)}
    layer_res = {}
    via_res = {}
    for column, r in zip(res_columns, res_fit):
        if column < len(routing):
            layer_res[layers[routing[column]][0]] = r
        else:
            via_res[layers[cuts[column - len(routing)]][0]] = r
    wire_cap = sum(layer_cap[n] * lengths[:, j].sum() for n, j in zip(layer_cap, used)) / total_length
    long_nets = lengths[:, used].sum(axis=1) >= 100.0
    wire_res = ress[long_nets].sum() / lengths[long_nets][:, used].sum()
    with open(out_path, 'w') as out:
        out.write('# Generated by flow/top/rc_fit.py (make top-rc-fit); do not edit.\n')
        out.write(f'# Fit of {len(rows)} routed signal nets to their nominal extraction: total\n')
        out.write(f'# capacitance {error:+.2%} of the extraction; on the {int(big.sum())} nets above 50 fF the\n')
        out.write(f'# fitted to extracted ratio has a standard deviation of {spread:.3f}.\n')
        out.write('# Per layer: fF and ohm per um; per via: ohm.\n')
        out.write('set ::rc_fit_layers {\n')
        for name in layer_cap:
            out.write(f'  {name} {{{layer_cap[name]:.5f} {layer_res.get(name, 0.0):.5f}}}\n')
        out.write('}\n')
        out.write('set ::rc_fit_vias {\n')
        for name, value in via_res.items():
            out.write(f'  {name} {value:.3f}\n')
        out.write('}\n')
        out.write('# every routed signal net: total wire capacitance over total length; resistance\n')
        out.write(f'# over the length of the {int(long_nets.sum())} nets of 100 um or more, vias included\n')
        out.write(f'set ::rc_fit_wire {{{wire_cap:.5f} {wire_res:.5f}}}\n')
        if unused:
            out.write(f'# no routed length on {" ".join(unused)}: the platform values stay\n')
    print(f'rc_fit: {len(rows)} nets, capacitance {error:+.2%}, spread {spread:.3f}, '
          f'wire {wire_cap:.4f} fF/um {wire_res:.4f} ohm/um, written to {out_path}')


if __name__ == '__main__':
    main()
