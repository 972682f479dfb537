"""Estimate against sign-off, stage by stage, for clock sinks."""
import json, sys, statistics as st

folder = sys.argv[1]
views = sys.argv[2].split(',')
nets = json.load(open(f'{folder}/nets.json'))
rows = {}
for view in views + ['signoff']:
    for line in open(f'{folder}/stages_{view}.txt'):
        p = line.split()
        _, net, dcell, sink, scell = p[:5]
        in_rise, in_fall, out_rise, out_slew, arr, slew = map(float, p[5:])
        inverting = 'inv' in dcell
        drv_in = in_fall if inverting else in_rise
        rows.setdefault((net, sink), {})[view] = dict(net=net, dcell=dcell, scell=scell,
            drv=out_rise - drv_in, wire=arr - out_rise, out_slew=out_slew, arr=arr, slew=slew, stage=arr - drv_in)

def kind(scell, sink):
    if scell.startswith('sky130_sram'):
        return 'sram'
    if sink.endswith('/CLK') or sink.endswith('/GATE'):
        return 'register'
    return 'tree'

for view in views:
    print(f'== {view} minus signoff, ps (driver delay, wire delay, stage, sink slew, out slew)')
    groups = {}
    for key, r in rows.items():
        if view not in r or 'signoff' not in r:
            continue
        a, b = r[view], r['signoff']
        g = kind(a['scell'], key[1])
        groups.setdefault(g, []).append([1000 * (a[k] - b[k]) for k in ('drv', 'wire', 'stage', 'slew', 'out_slew')])
    for g, vals in sorted(groups.items()):
        cols = list(zip(*vals))
        print(f'{g:9s} n={len(vals):5d} ' + ' '.join(f'{st.mean(c):+7.1f} [{min(c):+6.1f},{max(c):+6.1f}]' for c in cols))

if len(sys.argv) > 3:
    for key, r in rows.items():
        if any(w in key[1] for w in sys.argv[3].split(',')) or key[0] in sys.argv[3].split(','):
            n = nets
            print(key[0], key[1], r['signoff']['dcell'])
            for view in views + ['signoff']:
                a = r[view]
                c = nets[view].get(key[0], {})
                print(f'  {view:9s} drv {1000*a["drv"]:6.1f} wire {1000*a["wire"]:5.1f} stage {1000*a["stage"]:6.1f} '
                      f'out_slew {1000*a["out_slew"]:5.1f} sink_slew {1000*a["slew"]:5.1f} '
                      f'Cwire {c.get("ground",0)+c.get("coupling",0):6.2f} (cc {c.get("coupling",0):5.2f}) R {c.get("res",0):6.1f}')
