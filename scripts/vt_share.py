#!/usr/bin/env python3
# ============================================================================
# vt_share.py : share of SLVT cells in a placed level
# ============================================================================

import argparse
import os
import re
import sys

# The odb module comes with openroad, which runs this file again.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

LIMIT_PCT = 35.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    counts = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        # Taps, end caps and fill are no logic and stay out of the count.
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master.getName())
        flavor = FLAVORS[match.group(1)] if match else "other"
        counts[flavor] = counts.get(flavor, 0) + 1

    total = sum(counts.values())
    for flavor in ("RVT", "LVT", "SLVT", "SRAM", "other"):
        if flavor in counts:
            print("%-6s %8d %6.1f%%" % (flavor, counts[flavor], 100.0 * counts[flavor] / total))
    share = 100.0 * counts.get("SLVT", 0) / total if total else 0.0
    verdict = "ok" if share <= args.limit else "MISS"
    print("%s SLVT share %.1f%% of %d cells, limit %.0f%%" % (verdict, share, total, args.limit))
    sys.exit(0 if share <= args.limit else 1)


if __name__ == "__main__":
    main()
