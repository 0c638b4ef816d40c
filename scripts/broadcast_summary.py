# Broadcast summary per copy
import csv
import sys
from collections import defaultdict

folder, tag = sys.argv[1], sys.argv[2]
rows = list(csv.DictReader(open(f"{folder}/{tag}_trees.tsv"), delimiter="\t"))
if not rows:
    sys.exit(f"FAIL cannot run: no bit nets in {folder}/{tag}_trees.tsv")
print(f"summarizing {tag}: {len(rows)} bit nets")
per_copy = defaultdict(list)
for row in rows:
    per_copy[row["register"]].append(row)
print("register\tbits\tloads\tscan\tmin_bit\tmax_bit\trepeaters\tmax_levels\twire_um\tfarthest_um")
totals = defaultdict(lambda: defaultdict(float))
for register, bits in per_copy.items():
    loads = [int(b["loads"]) for b in bits]
    family = register.split("[")[0]
    line = [register, len(bits), sum(loads), sum(int(b["scan_loads"]) for b in bits), min(loads), max(loads),
            sum(int(b["repeaters"]) for b in bits), max(int(b["levels"]) for b in bits),
            round(sum(float(b["wire_um"]) for b in bits), 1), max(float(b["farthest_um"]) for b in bits)]
    print("\t".join(str(v) for v in line))
    totals[family]["loads"] += sum(loads)
    totals[family]["repeaters"] += line[6]
    totals[family]["wire"] += line[8]
    totals[family]["farthest"] = max(totals[family]["farthest"], line[9])
for family, t in totals.items():
    print(f"total {family}: loads {int(t['loads'])}, repeaters {int(t['repeaters'])}, wire {t['wire']:.1f} um, farthest {t['farthest']:.1f} um")
