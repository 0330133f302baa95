import sys, collections, statistics as st
sys.argv = ['x','tree_links.txt','cts_links.txt','groute_links.txt']
exec(open('summary.py').read().split("# per-link classes")[0])
com = {}
for line in open('common.txt').readlines()[1:]:
    v = line.split(); com[(v[0], v[1])] = tuple(map(float, v[2:7]))
groups = collections.defaultdict(list)
for k, t in tree.items():
    c = cts[k]; g = gr[k]
    if t['same_leaf']:
        key = 'same leaf'
    else:
        eA, eB, eC, da, db = com[k]
        below = eB - eC
        key = 'change, part <50' if below < 50 else 'change, part 50-100' if below < 100 else 'change, part >=100'
    groups[key].append((t, c, g, com.get(k)))
print("%-22s %6s %8s %8s %8s %8s %7s %7s %7s" % ("group","links","nominal","derate","slackT","<12","bufLinks","cts","groute"))
for key in ['same leaf','change, part <50','change, part 50-100','change, part >=100']:
    L = groups[key]
    nom = [x[3][1]-x[3][0] for x in L] if key != 'same leaf' else [0]
    der = [0.1791*(x[3][1]-x[3][2]) for x in L] if key != 'same leaf' else [0]
    bl = sum(1 for t,c,g,x in L if g['buffers']>0)
    print("%-22s %6d %8.1f %8.1f %8.1f %8d %7d %7d %7d" % (key, len(L), st.median(nom), st.median(der), st.median(t['slack'] for t,*_ in L),
        sum(1 for t,*_ in L if t['slack']<12), bl, sum(c['buffers'] for t,c,g,x in L), sum(g['buffers']-c['buffers'] for t,c,g,x in L)))
tot = sum(len(v) for v in groups.values()); print("total links", tot)
# same-leaf hop composition: QN delay, hold time
import re
