"""Timing arcs of two Liberty views of one block, compared by the first entry of each table.

python3 scripts/lib_compare.py OLD.lib NEW.lib prints, for each related pin, arc type and table, the count of arcs
and the mean, least and greatest of NEW minus OLD (the units of the views)."""
import re, sys, statistics
def parse(path):
    text = open(path).read()
    out = {}
    pins = list(re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text))
    for i, pm in enumerate(pins):
        name = pm.group(1)
        start = pm.end()
        body = text[start:pins[i+1].start() if i + 1 < len(pins) else len(text)]
        for tm in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\n\s*(?=timing|\})', body, re.S):
            t = tm.group(1)
            rel = re.search(r'related_pin\s*:\s*"?([^";]+)', t)
            typ = re.search(r'timing_type\s*:\s*"?([^";]+)', t)
            for kind in ('cell_rise', 'rise_constraint'):
                km = re.search(kind + r'\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]+)"', t, re.S)
                if km:
                    v = float(km.group(1).split(',')[0])
                    out[(name, rel.group(1) if rel else '', typ.group(1) if typ else 'comb', kind)] = v
    return out
a, b = parse(sys.argv[1]), parse(sys.argv[2])
diffs = [(b[k] - a[k], k) for k in a if k in b]
if not diffs:
    sys.exit('lib_compare: no timing arc in common between %s and %s' % (sys.argv[1], sys.argv[2]))
print(len(a), len(b), len(diffs))
by = {}
for d, k in diffs:
    by.setdefault((k[1], k[2], k[3]), []).append(d)
for key, ds in sorted(by.items()):
    print(key, len(ds), 'mean %.4f min %.4f max %.4f' % (statistics.mean(ds), min(ds), max(ds)))
