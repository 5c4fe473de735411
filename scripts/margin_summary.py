#!/usr/bin/env python3
import sys
from pathlib import Path

NEAR_PS = 25.0


def load(path, relabel=None):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        level, name, slack = line.split("\t")
        key = (relabel or level, name)
        slacks[key] = min(slacks.get(key, 1e9), float(slack))
    return slacks


def main(folder):
    folder = Path(folder)
    failed = False
    for level in ("kvsu_bank", "kvsu"):
        flow = load(folder / f"{level}_flow.tsv")
        signoff = load(folder / f"{level}_signoff.tsv")
        near = sorted(flow[key] - signoff[key] for key in flow if key in signoff and flow[key] < NEAR_PS)
        if not near:
            print(f"FAIL margin study: no endpoint of {level} under {NEAR_PS} ps in the flow's reading")
            failed = True
            continue
        print(f"{level}: {len(near)} endpoints under {NEAR_PS:.0f} ps by the flow's extraction; sign-off reads them "
              f"up to {near[-1]:.1f} ps worse (99th percentile {near[int(0.99 * len(near))]:.1f}, median {near[len(near) // 2]:.1f})")
    alone = load(folder / "kvsu_bank_signoff.tsv", "partition")
    alone.update(load(folder / "kvsu_alone.tsv"))
    flat = load(folder / "flat.tsv")
    for level in ("partition", "top"):
        pairs = [alone[key] - flat[key] for key in flat if key[0] == level and key in alone]
        if not pairs:
            print(f"FAIL margin study: no {level} endpoint in both flat timing and the level alone")
            failed = True
            continue
        print(f"{level}: {len(pairs)} endpoints; flat timing reads them up to {max(pairs):.1f} ps worse "
              f"and up to {-min(pairs):.1f} ps better than the level alone")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
