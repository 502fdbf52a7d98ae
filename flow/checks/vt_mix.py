import re
import sys

FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COLUMNS = ("LVT", "RVT", "SLVT", "physical", "macro")


def count_components(path):
    counts = dict.fromkeys(COLUMNS, 0)
    unknown = {}
    declared = None
    seen = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if not fields or fields[0] != "-":
                continue
            seen += 1
            master = fields[2]
            if PHYSICAL.match(master):
                counts["physical"] += 1
                continue
            if "_ASAP7_" not in master:
                counts["macro"] += 1
                continue
            for suffix, flavour in FLAVOURS:
                if master.endswith(suffix):
                    counts[flavour] += 1
                    break
            else:
                unknown[master] = unknown.get(master, 0) + 1
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if seen != declared:
        raise ValueError(f"{path}: {seen} components read, {declared} declared")
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        raise ValueError(f"{path}: cells of no known Vt: {names}")
    return counts


def main():
    limit = float(sys.argv[1])
    levels = [argument.split("=", 1) for argument in sys.argv[2:]]
    if not levels:
        print("FAIL vt_mix: no level given")
        return 1
    failures = []
    print(f"{'level':8} {'LVT':>9} {'RVT':>9} {'SLVT':>9} {'SLVT %':>7} {'physical':>9} {'macro':>6}")
    for level, path in levels:
        try:
            counts = count_components(path)
        except (OSError, ValueError) as error:
            print(f"FAIL vt_mix {level}: {error}")
            return 1
        # The share counts standard cells with a Vt, so fill and taps do not dilute it.
        logic = counts["LVT"] + counts["RVT"] + counts["SLVT"]
        if logic == 0:
            failures.append(f"{level} has no standard cells")
            continue
        share = 100.0 * counts["SLVT"] / logic
        print(f"{level:8} {counts['LVT']:9d} {counts['RVT']:9d} {counts['SLVT']:9d} {share:7.2f}"
              f" {counts['physical']:9d} {counts['macro']:6d}")
        if share > limit:
            failures.append(f"{level} SLVT {share:.2f}% above {limit:g}%")
    if failures:
        print(f"FAIL vt_mix: {', '.join(failures)}")
        return 1
    print(f"PASS vt_mix: SLVT at or below {limit:g}% at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
