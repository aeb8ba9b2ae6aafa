import argparse
import shutil
import sys
from pathlib import Path

# slot_active of the partition readout drives read_slot and slot_start, and
# through them lane_valid and lane_start
TARGET = "rtl/ebr_readout.sv"
ORIGINAL = """    if (!rst_n) begin
      slot_active <= 1'b0;
    end else if (swap_delay[READ_START-2]) begin
      slot_active <= 1'b1;"""
DAMAGED = """    if (swap_delay[READ_START-2]) begin
      slot_active <= 1'b1;"""


def main():
    parser = argparse.ArgumentParser(description="copy of the RTL with the reset of one lane control register removed")
    parser.add_argument("source", help="checkout that holds rtl/")
    parser.add_argument("output", help="directory that receives the damaged rtl/")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    output = Path(arguments.output)
    shutil.rmtree(output / "rtl", ignore_errors=True)
    shutil.copytree(source / "rtl", output / "rtl")

    path = output / TARGET
    text = path.read_text()
    if text.count(ORIGINAL) != 1:
        sys.exit(f"the reset of slot_active is not found once in {source / TARGET}")
    path.write_text(text.replace(ORIGINAL, DAMAGED))
    print(f"reset of slot_active removed in {path}")


if __name__ == "__main__":
    main()
