"""Lists the routed wires, vias and patches of every net, special nets too,
that come within R database units of a point, from a DEF written by the flow
(write_def), to see what lies over a pin:

usage: def_window.py FILE.def X Y R

A wire is listed when its centreline, widened by 50 units, meets the window;
a via when its point lies within R + 100. Only the ROUTED, FIXED, SHIELD and
NEW statements are read."""
import re, sys
path, ax, ay, r = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
x0, x1, y0, y1 = ax - r, ax + r, ay - r, ay + r
net = None; section = None
tok = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w\[\]\\\.]*)')
def near(xa, ya, xb, yb, half=50):
    return max(xa, xb) + half >= x0 and min(xa, xb) - half <= x1 and max(ya, yb) + half >= y0 and min(ya, yb) - half <= y1
with open(path) as f:
    for line in f:
        s = line.strip()
        if s.startswith('NETS') or s.startswith('SPECIALNETS'):
            section = s.split()[0]; continue
        if s.startswith('END NETS') or s.startswith('END SPECIALNETS'):
            section = None; continue
        if section is None: continue
        if s.startswith('- '):
            net = s.split()[1]; continue
        m = re.match(r'(?:\+ ROUTED|\+ FIXED|NEW|\+ SHIELD \S+)\s+(\S+)\s+(.*)', s)
        if not m: continue
        layer, rest = m.group(1), m.group(2)
        if section == 'SPECIALNETS':
            # width first
            parts = rest.split(None, 1); rest = parts[1] if len(parts) > 1 else ''
        pts = []; last = None; items = []
        for p in re.finditer(r'\(([^)]*)\)|(\S+)', rest):
            if p.group(1) is not None:
                f = p.group(1).split()
                if len(f) == 4:
                    dx0, dy0, dx1, dy1 = map(int, f)
                    if last and near(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1, 0):
                        print(section, net, layer, 'patch', last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                    continue
                x = last[0] if f[0] == '*' else int(f[0])
                y = last[1] if f[1] == '*' else int(f[1])
                last = (x, y); items.append(('pt', x, y))
            else:
                w = p.group(2)
                if w in (';', '+', 'SHAPE', 'STRIPE', 'FOLLOWPIN', 'RECT', 'MASK', 'VIRTUAL') or w.startswith('SHAPE'): continue
                if re.match(r'^-?\d+$', w): continue
                items.append(('via', w, last))
        ptsonly = [(a, b) for t, a, b in [i for i in items if i[0] == 'pt']]
        for (xa, ya), (xb, yb) in zip(ptsonly, ptsonly[1:]):
            if near(xa, ya, xb, yb): print(section, net, layer, 'wire', xa, ya, xb, yb)
        if len(ptsonly) == 1 and near(*ptsonly[0], *ptsonly[0]): print(section, net, layer, 'point', *ptsonly[0])
        for t, v, at in [i for i in items if i[0] == 'via']:
            if at and near(at[0], at[1], at[0], at[1], 100): print(section, net, layer, 'via', v, *at)
