"""Clock tree power by kind and by depth, from a tree table and a power table by instance."""
import collections
import csv
import sys


def kind(row):
    name = row["cell"]
    if row["master"].startswith("ICG"):
        return "gate"
    for prefix, label in (("delaybuf_", "tree delay buffer"), ("clock_balance_", "balance buffer"),
                          ("sram_clock_buffer_", "SRAM buffer"), ("clock_slew_buffer_", "slew buffer")):
        if name.startswith(prefix):
            return label
    if int(row["flops"]) or int(row["macros"]):
        return "leaf buffer"
    return "upper buffer"


def main(tree_path, power_path):
    power = {}
    with open(power_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    with open(tree_path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["cell"] = row["cell"].replace("\\", "")
    missing = [row["cell"] for row in rows if row["cell"] not in power]
    if missing:
        sys.exit(f"no power figure for {len(missing)} clock cells, first {missing[0]}")

    def table(key_of, title):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[key_of(row)].append(row)
        print(f"{title:<34} {'cells':>6} {'loads':>7} {'span um':>8} {'int mW':>7} {'sw mW':>7} {'tot mW':>7}  masters")
        total = [0, 0.0, 0.0, 0.0]
        for key in sorted(groups):
            members = groups[key]
            loads = sum(int(r["flops"]) + int(r["gates"]) + int(r["buffers"]) + int(r["macros"]) for r in members)
            span = sum(float(r["span_um"]) for r in members)
            internal = sum(power[r["cell"]][0] for r in members) * 1e3
            switching = sum(power[r["cell"]][1] for r in members) * 1e3
            whole = sum(power[r["cell"]][3] for r in members) * 1e3
            masters = collections.Counter(r["master"].split("_ASAP7")[0] for r in members)
            listing = " ".join(f"{m}:{n}" for m, n in masters.most_common(4))
            print(f"{str(key):<34} {len(members):>6} {loads:>7} {span:>8.0f} {internal:>7.3f} {switching:>7.3f} {whole:>7.3f}  {listing}")
            total[0] += len(members)
            total[1] += internal
            total[2] += switching
            total[3] += whole
        print(f"{'total':<34} {total[0]:>6} {'':>7} {'':>8} {total[1]:>7.3f} {total[2]:>7.3f} {total[3]:>7.3f}")
        print()

    table(kind, "kind")
    table(lambda row: (int(row["depth"]), kind(row)), "depth, kind")

    print("leaf buffers by flop load")
    buckets = collections.defaultdict(list)
    for row in rows:
        if kind(row) == "leaf buffer":
            buckets[min(int(row["flops"]) // 5 * 5, 40)].append(row)
    for bucket in sorted(buckets):
        members = buckets[bucket]
        whole = sum(power[r["cell"]][3] for r in members) * 1e3
        print(f"  {bucket:>2}+ flops  {len(members):>5} buffers  {whole:7.3f} mW")


if __name__ == "__main__":
    main(*sys.argv[1:])
