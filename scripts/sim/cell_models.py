#!/usr/bin/env python3
"""Write the kit's standard-cell models for simulation under every threshold suffix."""
import argparse
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(.*?^\s*endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)\s*\(.*?^\s*endprimitive\b", re.S | re.M)
SUFFIXES = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--skip", default="ICG", help="cells whose model the project supplies")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = sorted(n for n in os.listdir(args.kit) if n.startswith("asap7sc7p5t_") and n.endswith(".v"))
    if not names:
        sys.exit(f"cell_models: no asap7sc7p5t_*.v models in {args.kit}")
    primitives = {}
    modules = {}
    for name in names:
        text = open(os.path.join(args.kit, name)).read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0).strip())
        for match in MODULE.finditer(text):
            cell = match.group(1)
            if not cell.endswith("_ASAP7_75t_R"):
                sys.exit(f"cell_models: {name}: unexpected module {cell}")
            modules.setdefault(cell, match.group(0).strip())
    if not modules or not primitives:
        sys.exit("cell_models: no modules or primitives parsed")

    written = 0
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for cell, text in sorted(modules.items()):
            if cell.startswith(args.skip):
                # every other drive of the clock gate runs on the project's own model of ICGx2
                base = cell[: -len("_R")]
                for suffix in SUFFIXES:
                    name = f"{base}_{suffix}"
                    if name == "ICGx2_ASAP7_75t_L":
                        continue
                    out.write(f"module {name} (GCLK, ENA, SE, CLK);\n"
                              "    output GCLK;\n"
                              "    input ENA, SE, CLK;\n"
                              "    ICGx2_ASAP7_75t_L u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                              "endmodule\n\n")
                    written += 1
                continue
            base = cell[: -len("_R")]
            for suffix in SUFFIXES:
                out.write(text.replace(cell, f"{base}_{suffix}", 1) + "\n\n")
                written += 1
    print(f"cell_models: {len(primitives)} primitives, {written} cell models in {args.out}")


if __name__ == "__main__":
    main()
