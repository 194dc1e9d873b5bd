#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for netlist simulation
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*\\?([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--clock-gate", required=True, help="model of ICGx1_ASAP7_75t_R")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--known", nargs="*", default=[], help="modules defined elsewhere")
    parser.add_argument("--cells", nargs="*", default=[], help="cells that RTL instantiates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Combinational cells and flops from Liberty
    liberty = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                print(f"cell models: no TT Liberty for {group} {vt} in {args.platform}")
                return 1
            liberty.append(found[0])
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    kit = args.out + ".liberty.v"
    result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {kit}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("cell models: yosys failed")
        return 1
    with open(kit) as handle:
        text = handle.read()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)) | set(args.known)

    used = set()
    for path in args.netlist:
        with open(path) as handle:
            body = handle.read()
        used |= set(INSTANCE.findall(body))
        defined |= set(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", body, re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign", "reg"}
    used |= set(args.cells)

    with open(args.clock_gate) as handle:
        gate = handle.read()
    extra = []
    unknown = []
    for cell in sorted(used - defined):
        if cell.startswith("ICG"):
            extra.append(gate.replace("module ICGx1_ASAP7_75t_R", f"module {cell}"))
        elif PHYSICAL.match(cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            unknown.append(cell)
    if unknown:
        print("cell models: no model for " + " ".join(unknown))
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
        handle.write("\n".join(extra))
    print(f"cell models: {len(used & defined)} kit cells, {len(extra)} written here")
    return 0


if __name__ == "__main__":
    sys.exit(main())
