#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.M | re.S)
FLOP = re.compile(r"\baltos_dff\w*\s*\(")


def own_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="the Verilog file to write")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--vt", nargs="+", default=["L", "SL", "R"], help="name suffixes to write")
    parser.add_argument("--skip-models", nargs="*", default=[], help="files whose modules replace the kit's")
    parser.add_argument("--flop-delay", type=float, default=0.0, help="clock-to-output delay of every flop, in ns")
    args = parser.parse_args()

    skipped = own_modules(args.skip_models)
    primitives, modules = {}, {}
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.exists(path):
            print(f"sim_cells: {path} is missing", file=sys.stderr)
            return 1
        for match in BLOCK.finditer(open(path).read()):
            kind, block_name, text = match[1], match[2], match[0]
            (primitives if kind == "primitive" else modules)[block_name] = text
    if not modules or not primitives:
        print(f"sim_cells: no cell models found in {args.kit}", file=sys.stderr)
        return 1

    written = 0
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("".join(text + "\n" for text in primitives.values()))
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            if args.flop_delay and FLOP.search(text):
                # A zero-delay clock tree would otherwise race the shift path.
                text = re.sub(r"^(\s*)buf\s*\((\s*Q)", rf"\1buf #({args.flop_delay}) (\2", text, flags=re.M)
            for vt in args.vt:
                renamed = name[: -len("R")] + vt
                if renamed in skipped:
                    continue
                out.write(re.sub(rf"\b{name}\b", renamed, text) + "\n")
                written += 1
    print(f"sim_cells: {written} cell models, {len(primitives)} primitives into {args.out}"
          + (f", {len(skipped)} left to the project's models" if skipped else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
