"""Compares the hold slack of each endpoint at FF between two stages, from the
files that scripts/hold_breakdown.sh writes with HOLD_SLACKS_CSV set:

usage: hold_loss.py EARLIER.csv LATER.csv

For the endpoints in both files it prints the loss (earlier slack minus
later slack) by kind of endpoint: median, 90th and 99th percentile and
largest, and the worst later slacks.

It then asks what another hold margin in the earlier stage would have left:
an endpoint at or under the margin that was used (REPAIRED_PS, default 15)
is taken to sit at the other margin instead and to lose what it lost, one at
a higher slack keeps its slack, and the endpoints that would end under
GOAL_PS (default 5) are counted by kind, for margins of 15, 12, 10, 8 and 6 ps.
This is an estimate: it ignores that fewer buffers change the neighbours'
parasitics."""

import csv
import os
import statistics
import sys


def read(path):
    with open(path) as file:
        return {row["endpoint"]: (row["kind"], float(row["slack_ps"])) for row in csv.DictReader(file)}


if len(sys.argv) != 3:
    sys.exit(__doc__)
earlier, later = read(sys.argv[1]), read(sys.argv[2])
common = sorted(set(earlier) & set(later))
if not common:
    sys.exit("hold_loss: no endpoint is in both files")
print(f"{len(earlier)} endpoints under 60 ps in the first file, {len(later)} in the second, {len(common)} in both")
kinds = sorted({earlier[name][0] for name in common})
print(f"{'kind':<24} {'endpoints':>9} {'median':>7} {'90th':>7} {'99th':>7} {'largest':>8}  (loss in ps)")
for kind in kinds + ["all"]:
    losses = sorted(earlier[n][1] - later[n][1] for n in common if kind == "all" or earlier[n][0] == kind)
    if len(losses) < 2:
        continue
    cuts = statistics.quantiles(losses, n=100)
    print(f"{kind:<24} {len(losses):>9} {statistics.median(losses):7.1f} {cuts[89]:7.1f} {cuts[98]:7.1f} {losses[-1]:8.1f}")
worst = sorted(common, key=lambda n: later[n][1])[:5]
print("worst in the second file: " + ", ".join(f"{n} {later[n][1]:.1f} ({earlier[n][1]:.1f} before)" for n in worst))

repaired = float(os.environ.get("REPAIRED_PS", "15"))
goal = float(os.environ.get("GOAL_PS", "5"))
print(f"endpoints that would end under {goal:g} ps with another margin in the first stage "
      f"(endpoints at or under {repaired:g} ps taken to sit at the margin)")
for margin in (15, 12, 10, 8, 6):
    counts = {}
    for name in common:
        kind, slack = earlier[name]
        loss = slack - later[name][1]
        start = min(slack, margin) if slack <= repaired + 0.5 else slack
        if start - loss < goal:
            counts[kind] = counts.get(kind, 0) + 1
    listed = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"
    print(f"  margin {margin:>2} ps: {sum(counts.values())} ({listed})")
