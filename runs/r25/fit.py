import sys
sys.argv = ['x','tree_links.txt','cts_links.txt','groute_links.txt']
exec(open('summary.py').read().split("# per-link classes")[0])
com = {}
for line in open('common.txt').readlines()[1:]:
    v = line.split(); com[(v[0], v[1])] = tuple(map(float, v[2:7]))
xs = []
for k, t in tree.items():
    if k in com and t['slack'] is not None:
        eA, eB, eC, da, db = com[k]
        xs.append((t, eA, eB, eC, skew(t)))
print(len(xs))
# check eA equals ff_launch
import statistics as st
print("eA - ff_launch median", st.median(t['ff_launch'] - eA for t, eA, eB, eC, s in xs))
# fit s = (eB - eA) + f (eB - eC)
num = sum(((s - (eB - eA)) * (eB - eC)) for t, eA, eB, eC, s in xs)
den = sum((eB - eC) ** 2 for t, eA, eB, eC, s in xs)
f = num / den
res = [s - (eB - eA) - f * (eB - eC) for t, eA, eB, eC, s in xs]
print("f = %.4f, residual mean %.2f sd %.2f max abs %.2f" % (f, st.mean(res), st.pstdev(res), max(abs(r) for r in res)))
# how much of the skew is nominal vs derate
nom = [eB - eA for t, eA, eB, eC, s in xs]; ocv = [f*(eB-eC) for t, eA, eB, eC, s in xs]
print("nominal FF early skew: median %.1f; derate part median %.1f, p90 %.1f" % (st.median(nom), st.median(ocv), sorted(ocv)[int(.9*len(ocv))]))
# buffered links
bl = [(t, eA, eB, eC, s) for t, eA, eB, eC, s in xs if (cts.get((t['launch'], t['capture'])) or {'buffers':0})['buffers'] > 0]
print("buffered leaf changes", len(bl), "nominal median %.1f derate median %.1f skew median %.1f" % (
  st.median(eB-eA for t, eA, eB, eC, s in bl), st.median(f*(eB-eC) for t, eA, eB, eC, s in bl), st.median(s for *_, s in bl)))
# SS jump vs nominal
print("SS jump median for buffered %.1f" % st.median(t['ss_capture']-t['ss_launch'] for t, *_ in bl))
