import sys, collections, statistics as st
sys.argv = ['x','tree_links.txt','cts_links.txt','groute_links.txt']
exec(open('summary.py').read().split("# per-link classes")[0])
rows = []
for k, t in tree.items():
    c = cts[k]; g = gr[k]
    bg = g['buffers'] - c['buffers']
    rows.append((t, c, g, bg))
grl = [(t, c, g, bg) for t, c, g, bg in rows if bg > 0]
print("links with groute buffers", len(grl), "buffers", sum(bg for *_, bg in grl))
h = collections.Counter()
for t, c, g, bg in grl:
    s = c['slack']
    h['<10' if s < 10 else '10-12' if s < 12 else '12-14' if s < 14 else '>=14'] += bg
print("their slack at the end of the tree stage (placement parasitics, after its repair):", dict(h))
print("skew change cts->groute for these links: median %.2f, mean %.2f" % (
  st.median(skew(g)-skew(c) for t,c,g,bg in grl), st.mean(skew(g)-skew(c) for t,c,g,bg in grl)))
print("skew change cts->groute for all leaf changes: median %.2f" % st.median(skew(g)-skew(c) for t,c,g,bg in rows if not t['same_leaf']))
print("same-leaf hop slack change cts->groute (unbuffered both): median %.2f" % st.median(g['slack']-c['slack'] for t,c,g,bg in rows if t['same_leaf'] and g['buffers']==0))
print("cts-buffered links: slack at end of tree stage median %.1f" % st.median(c['slack'] for t,c,g,bg in rows if c['buffers']>0))
# groute buffers on links that had cts buffers already
print("groute buffers on links that already had cts buffers", sum(bg for t,c,g,bg in grl if c['buffers']>0))
# per tree slack buckets for groute buffered links
h2 = collections.Counter()
for t,c,g,bg in grl:
    s=t['slack']; h2['%d' % (int(s//2)*2)] += bg
print("tree-stage unbuffered slack of groute-buffered links (2 ps bins):", sorted(h2.items(), key=lambda x: float(x[0])))
