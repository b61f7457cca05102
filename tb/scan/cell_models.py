#!/usr/bin/env python3
# Kit cell models for gate-level simulation

import argparse
import re
import sys

FLAVOURS = ("R", "L", "SL")
SOURCES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
           "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")

# The kit's flops and latches switch their outputs in zero time. Delay those outputs by 20 ps, so that a flop
# behind a deeper branch of the clock tree samples its neighbour's old value, as in silicon, and not the new one.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    texts = []
    for name in SOURCES:
        try:
            with open(f"{arguments.kit}/{name}") as source:
                texts.append(source.read())
        except OSError as error:
            print(f"cell models: FAIL {error}")
            return 1
    text = "\n".join(texts)
    text, storage = STORAGE_OUTPUT.subn(r"\1buf #0.02 (\2, \3);", text)
    if storage == 0:
        print("cell models: FAIL found no flop or latch output to delay")
        return 1

    # Write each model in every threshold flavour the netlists use, under the flavour's name.
    with open(arguments.out, "w") as models:
        for flavour in FLAVOURS:
            models.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            models.write("\n")
    modules = len(re.findall(r"^module ", text, re.MULTILINE))
    print(f"cell models: {modules} cells in {len(FLAVOURS)} flavours, {storage} storage outputs delayed, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
