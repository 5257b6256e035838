#!/usr/bin/env python3
"""Print the SRAM pin constraints of the kit's Liberty at a given clock and data slew.

Usage: sram_budgets.py [CLOCK_SLEW_NS] [DATA_SLEW_NS]
The tables are interpolated bilinearly. Each line gives the worse of rise and fall, and
without a data slew the worst over the table's data slews up to 0.6 ns.
"""
import os
import re
import sys

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]
PINS = ["A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN", "A_BM"]


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 1, 0.0 if len(axis) > 1 else 0.0
    for i in range(len(axis) - 1):
        if axis[i] <= value <= axis[i + 1]:
            return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])
    return len(axis) - 2, len(axis) - 1, 1.0


def lookup(index_1, index_2, values, first, second):
    i0, i1, fi = interpolate(index_1, first)
    j0, j1, fj = interpolate(index_2, second)
    width = len(index_2)
    v = lambda i, j: values[i * width + j]
    low = v(i0, j0) * (1 - fj) + v(i0, j1) * fj
    high = v(i1, j0) * (1 - fj) + v(i1, j1) * fj
    return low * (1 - fi) + high * fi


def groups(text, keyword):
    for match in re.finditer(keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        yield match.group(1).strip(), text[match.end():position - 1]


def main():
    clock_slew = float(sys.argv[1]) if len(sys.argv) > 1 else 0.15
    data_slew = float(sys.argv[2]) if len(sys.argv) > 2 else None
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    print(f"clock slew {clock_slew} ns, data slew {data_slew or 'worst'} ns")
    for corner in CORNERS:
        text = open(os.path.join(folder, f"{MACRO}_{corner}.lib")).read()
        for name, body in list(groups(text, "pin")) + list(groups(text, "bus")):
            base = name.split("[")[0]
            if base not in PINS:
                continue
            for _, timing in groups(body, "timing"):
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing).group(1)
                worst = None
                for table, content in groups(timing, r"(?:rise|fall)_constraint"):
                    first = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content).group(1))
                    second = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", content).group(1))
                    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1))
                    slews = [data_slew] if data_slew else second
                    value = max(lookup(first, second, values, clock_slew, slew) for slew in slews)
                    worst = value if worst is None else max(worst, value)
                if worst is not None:
                    print(f"{corner:18s} {name:14s} {kind:12s} {worst:6.3f} ns")
        for name, body in groups(text, "bus"):
            if name != "A_DOUT":
                continue
            for _, timing in groups(body, "timing"):
                if "A_CLK" not in timing or "rising_edge" not in timing:
                    continue
                worst = None
                for table, content in groups(timing, r"cell_(?:rise|fall)"):
                    first = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content).group(1))
                    second = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", content).group(1))
                    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1))
                    value = lookup(first, second, values, clock_slew, 0.01)
                    worst = value if worst is None else max(worst, value)
                if worst is not None:
                    print(f"{corner:18s} {name:14s} {'clock_to_q':12s} {worst:6.3f} ns (10 fF)")


if __name__ == "__main__":
    main()
