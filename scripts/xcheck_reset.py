# Four-state reset check on the netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import PRIMITIVES, delayed_cells, require, run, sram_models
from layout_common import ROOT, CheckFailed, finish


# Reset orders of the bench: both together, rst_n pulsed and released before
# apb_presetn is first asserted, and the other way round
ORDERS = ("together", "clk_first", "apb_first")


def synthesized(level):
    return os.path.join(ROOT, "build", "flow", level, "results", "ihp-sg13g2", level, "base", "1_2_yosys.v")


def main():
    parser = argparse.ArgumentParser(description="no control output is unknown after both resets")
    parser.add_argument("--top", default=synthesized("epd_engine"), help="top netlist")
    parser.add_argument("--slice", default=synthesized("epd_slice"),
                        help="slice netlist, or an empty string where the top netlist holds the slice")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scripts", "xcheck_reset"), help="work folder")
    parser.add_argument("--name", default="xcheck_reset", help="check name in the verdict line")
    arguments = parser.parse_args()
    name = arguments.name

    try:
        os.makedirs(arguments.out, exist_ok=True)
        bench = require(os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_reset_tb.v"), "bench")
        netlists = [require(arguments.top, "top netlist")]
        print(f"{name}: top {arguments.top}", flush=True)
        if arguments.slice:
            netlists.append(require(arguments.slice, "slice netlist"))
            print(f"{name}: slice {arguments.slice}", flush=True)
        else:
            print(f"{name}: slice in the top netlist", flush=True)

        # Compile the design with kit models
        cells = delayed_cells(arguments.out)
        image = os.path.join(arguments.out, "xcheck_reset.vvp")
        run(name, ["iverilog", "-g2012", "-s", "xcheck_reset_tb", "-o", image, bench, *netlists,
                   cells, require(PRIMITIVES, "cell primitives"), *sram_models()],
            os.path.join(arguments.out, "compile.log"), 1800)

        # Simulate each reset order and read the bench lines
        texts = {}
        for order in ORDERS:
            texts[order] = run(name, ["vvp", "-n", image, f"+order={order}"],
                               os.path.join(arguments.out, f"simulate_{order}.log"), 1800)
    except CheckFailed as error:
        finish(name, [str(error)])

    failures = []
    for order, text in texts.items():
        done = None
        for line in text.splitlines():
            if line.startswith("XCHECK"):
                print(f"{name}: {order}: {line[7:]}")
                done = re.match(r"XCHECK DONE checks=(\d+) failures=(\d+)", line) or done
                if line.startswith("XCHECK TIMEOUT"):
                    failures.append(f"{order}: the bench timed out")
        if done is None:
            failures.append(f"{order}: the bench did not finish")
        elif int(done.group(1)) == 0:
            failures.append(f"{order}: the bench checked nothing")
        elif int(done.group(2)) > 0:
            failures.append(f"{order}: {done.group(2)} of {done.group(1)} output samples unknown after reset "
                            "or transfers without apb_pready")
    finish(name, failures)


if __name__ == "__main__":
    main()
