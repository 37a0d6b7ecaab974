# Bin statistics of the standard-cell area from flow/place_dump.tcl boxes:
# 20 um bins clear of macros, halos and slots, the core's edge bins left out.
#   python3 scripts/analysis/density_stats.py BOXES...
import sys
def stats(path, size=20000):
    groups = {}
    for line in open(path):
        g, *n = line.split(); groups.setdefault(g, []).append([int(v) for v in n])
    die = groups.pop("die")[0]
    cx = round((die[2]-die[0])/size); cy = round((die[3]-die[1])/size)
    sx = (die[2]-die[0])/cx; sy = (die[3]-die[1])/cy
    area = [[0.0]*cx for _ in range(cy)]; blocked = [[False]*cx for _ in range(cy)]
    for name, boxes in groups.items():
        block = name in ("slot", "halo", "macro")
        if name in ("clock_wire","lclk_wire","fclk_wire"): continue
        for x1,y1,x2,y2 in boxes:
            for i in range(int((x1-die[0])//sx), min(cx, int((x2-die[0])//sx)+1)):
                l = die[0]+i*sx; w = min(x2,l+sx)-max(x1,l)
                if w <= 0: continue
                for j in range(int((y1-die[1])//sy), min(cy, int((y2-die[1])//sy)+1)):
                    b = die[1]+j*sy; h = min(y2,b+sy)-max(y1,b)
                    if h <= 0: continue
                    if block: blocked[j][i] = True
                    else: area[j][i] += w*h
    free = [area[j][i]/(sx*sy) for j in range(cy) for i in range(cx) if not blocked[j][i] and 1 <= i < cx-1 and 1 <= j < cy-1]
    n = len(free)
    occ = [v for v in free if v > 0.05]
    print(f"{path}: free bins {n}, empty(<5%) {100*(n-len(occ))/n:.1f}%, mean {100*sum(free)/n:.1f}%, occupied mean {100*sum(occ)/len(occ):.1f}%, >80% {100*sum(v>0.8 for v in free)/n:.1f}%, >90% {100*sum(v>0.9 for v in free)/n:.1f}%, max {100*max(free):.0f}%")
for p in sys.argv[1:]: stats(p)
