"""Wire cap, coupling and resistance of named nets in SPEF files."""
import re, sys, json

def read(path, wanted):
    names = {}
    nets = {}
    cur = None
    section = None
    cap_unit = 1.0
    res_unit = 1.0
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                v, u = line.split()[1:3]
                cap_unit = float(v) * {'FF': 1.0, 'PF': 1e3}[u.upper()]
            elif line.startswith('*R_UNIT'):
                v, u = line.split()[1:3]
                res_unit = float(v) * {'OHM': 1.0, 'KOHM': 1e3}[u.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and line.startswith('*') and not line.startswith('*D_NET') and re.match(r'^\*\d+\s', line):
                k, v = line.split(None, 1)
                names[k] = v.strip().replace('\\', '')
            elif line.startswith('*D_NET'):
                section = None
                parts = line.split()
                name = names.get(parts[1], parts[1]).replace('\\', '')
                cur = None
                if name in wanted:
                    cur = {'total': float(parts[2]) * cap_unit, 'ground': 0.0, 'coupling': 0.0, 'res': 0.0, 'nres': 0}
                    nets[name] = cur
                mode = None
            elif cur is not None:
                s = line.strip()
                if s.startswith('*CAP'):
                    mode = 'cap'
                elif s.startswith('*RES'):
                    mode = 'res'
                elif s.startswith('*CONN'):
                    mode = 'conn'
                elif s.startswith('*END'):
                    cur = None
                elif s and s[0].isdigit():
                    p = s.split()
                    if mode == 'cap':
                        if len(p) == 3:
                            cur['ground'] += float(p[2]) * cap_unit
                        else:
                            cur['coupling'] += float(p[3]) * cap_unit
                    elif mode == 'res':
                        cur['res'] += float(p[3]) * res_unit
                        cur['nres'] += 1
    return nets

if __name__ == '__main__':
    wanted = set(open(sys.argv[1]).read().split())
    out = {}
    for arg in sys.argv[2:]:
        view, path = arg.split('=', 1)
        out[view] = read(path, wanted)
        print(f'spef_nets: {view} {len(out[view])} nets', file=sys.stderr)
    json.dump(out, sys.stdout)
