#!/usr/bin/env python3
# ==============================================================================
# spef_compare.py
# Hand-off parasitics compared with sign-off's
# ==============================================================================
"""Usage: spef_compare.py HANDOFF_SPEF SIGNOFF_SPEF [TOLERANCE_PCT]

Compares the total capacitance of every net that both files annotate. It
passes when the sum over the common nets and the median of the per-net ratios
each lie within TOLERANCE_PCT (default 0.5) of sign-off's, and when at least
99% of sign-off's nets are in the hand-off file.
"""
import re
import statistics
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "F": 1.0}


def fail(message):
    print(f"spef_compare FAIL: {message}")
    sys.exit(1)


def read_spef(path):
    names = {}
    nets = {}
    scale = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2].upper() not in UNITS:
                    fail(f"{path}: unread capacitance unit line: {line.strip()}")
                scale = float(parts[1]) * UNITS[parts[2].upper()] / 1e-15
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                parts = line.split()
                if len(parts) != 3:
                    fail(f"{path}: unread net line: {line.strip()}")
                name = names.get(parts[1], parts[1])
                nets[name] = float(parts[2])
            elif section == "names":
                match = re.fullmatch(r"(\*\d+)\s+(\S+)\s*", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                elif line.strip():
                    section = None
    if scale is None:
        fail(f"{path}: no *C_UNIT line")
    if not nets:
        fail(f"{path}: no *D_NET entry")
    return {name: value * scale for name, value in nets.items()}


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.strip().splitlines()[0])
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 0.5
    handoff = read_spef(sys.argv[1])
    signoff = read_spef(sys.argv[2])

    common = sorted(set(handoff) & set(signoff))
    coverage = 100.0 * len(common) / len(signoff)
    handoff_total = sum(handoff[name] for name in common)
    signoff_total = sum(signoff[name] for name in common)
    ratios = [handoff[name] / signoff[name] for name in common if signoff[name] > 0]
    total_pct = 100.0 * (handoff_total / signoff_total - 1.0)
    median_pct = 100.0 * (statistics.median(ratios) - 1.0)
    worst = max(ratios, key=lambda ratio: abs(ratio - 1.0))

    print(f"nets          {len(handoff)} hand-off, {len(signoff)} sign-off, {len(common)} common ({coverage:.2f}%)")
    print(f"capacitance   {handoff_total / 1000:.3f} pF hand-off, {signoff_total / 1000:.3f} pF sign-off ({total_pct:+.3f}%)")
    print(f"per net       median {median_pct:+.3f}%, worst {100.0 * (worst - 1.0):+.2f}%")

    misses = []
    if coverage < 99.0:
        misses.append(f"{coverage:.2f}% of sign-off's nets in the hand-off file")
    if abs(total_pct) > tolerance:
        misses.append(f"total capacitance {total_pct:+.3f}% beyond {tolerance}%")
    if abs(median_pct) > tolerance:
        misses.append(f"median per net {median_pct:+.3f}% beyond {tolerance}%")
    if misses:
        fail("; ".join(misses))
    print(f"spef_compare PASS: within {tolerance}%")


if __name__ == "__main__":
    main()
