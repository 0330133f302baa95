import sys, collections
def load(p):
    rows = {}
    with open(p) as f:
        head = f.readline().split()
        for line in f:
            v = line.split()
            if len(v) != len(head): continue
            r = dict(zip(head, v))
            for k in ('ss_launch','ss_capture','ff_launch','ff_capture','crpr','hold_time','slack','dist_um'):
                try: r[k] = float(r[k])
                except: r[k] = None
            r['buffers'] = int(r['buffers']); r['same_leaf'] = int(r['same_leaf'])
            rows[(r['launch'], r['capture'])] = r
    return rows
tree = load(sys.argv[1]); cts = load(sys.argv[2]); gr = load(sys.argv[3]) if len(sys.argv) > 3 else {}
def skew(r): return r['ff_capture'] - r['ff_launch'] + r['crpr']
print("links", len(tree), "cts rows", len(cts), "groute rows", len(gr))
# per-link classes
B = collections.Counter(); L = collections.Counter()
rows = []
for k, t in tree.items():
    if t['slack'] is None: continue
    c = cts.get(k); g = gr.get(k)
    bc = c['buffers'] if c else None
    bg = (g['buffers'] - bc) if (g and c) else None
    core = t['clock'] == 'core_clk'
    rows.append((t, bc, bg, core, g))
def bucket(x, edges):
    for e in edges:
        if x < e: return "<%g" % e
    return ">=%g" % edges[-1]
edges = [-10, 0, 5, 10, 15, 20, 25, 30, 40]
print("\nall links by FF effective skew (capture - launch + CRPR), tree stage, unbuffered")
tab = collections.defaultdict(lambda: [0,0,0,0,0,0])
for t, bc, bg, core, g in rows:
    b = ("same" if t['same_leaf'] else "change", bucket(skew(t), edges))
    tab[b][0] += 1
    tab[b][1] += t['slack'] < 10
    tab[b][2] += (bc or 0) > 0
    tab[b][3] += bc or 0
    tab[b][4] += (bg or 0) > 0
    tab[b][5] += bg or 0
print("%-7s %-6s %6s %8s %8s %8s %8s %8s" % ("leaf", "skew", "links", "slack<10", "ctsLinks", "ctsBufs", "grLinks", "grBufs"))
for k in sorted(tab, key=lambda k: (k[0], float(k[1].lstrip('<>=')) + (0.5 if k[1].startswith('>') else 0))):
    print("%-7s %-6s %6d %8d %8d %8d %8d %8d" % (k + tuple(tab[k])))
# SS jump the reorder saw vs FF skew for leaf changes
print("\nleaf changes: SS jump (what the reorder saw) vs FF skew")
tab2 = collections.Counter(); tab2b = collections.Counter()
for t, bc, bg, core, g in rows:
    if t['same_leaf']: continue
    ssj = t['ss_capture'] - t['ss_launch']
    key = (bucket(ssj, [-10, -2, 2, 5, 10, 20]), bucket(skew(t), [0, 10, 15, 20, 30]))
    tab2[key] += 1
    tab2b[key] += (bc or 0) + (bg or 0)
for k in sorted(tab2): print("%-8s %-6s links %5d  buffers cts+groute %5d" % (k[0], k[1], tab2[k], tab2b[k]))
# hold time and zero-skew slack of same-leaf hops
same = [t for t, *_ in rows if t['same_leaf']]
import statistics as st
print("\nsame-leaf hops: slack median %.1f, p5 %.1f; hold time median %.2f max %.2f; skew median %.1f" % (
    st.median(t['slack'] for t in same), sorted(t['slack'] for t in same)[len(same)//20],
    st.median(t['hold_time'] for t in same), max(t['hold_time'] for t in same), st.median(skew(t) for t in same)))
hold_times = [t['hold_time'] for t, *_ in rows]
print("SI hold time all: min %.2f median %.2f max %.2f" % (min(hold_times), st.median(hold_times), max(hold_times)))
# buffer totals per stage and clock
tot = collections.Counter()
for t, bc, bg, core, g in rows:
    tot[(t['clock'], 'cts')] += bc or 0; tot[(t['clock'], 'groute')] += bg or 0
print("\nbuffers on links", dict(tot))
# groute-stage links: slack at cts end (with buffers) vs slack at groute (before its repair not available)
