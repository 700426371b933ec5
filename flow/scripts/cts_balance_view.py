#!/usr/bin/env python3
"""Writes the copy of an engine view that the top's tree is built on.

The tree builder balances each macro clock pin against the view's
max_clock_tree_path. The engine's registers are clocked from the minimum to
the maximum of its own tree, but in flat timing their mean arrival lies at
the view's minimum. A top balanced to the maximum clocks its registers about
86 ps after the engines'. The copy gives
max_clock_tree_path the values of min_clock_tree_path and is otherwise the
view unchanged. It serves the tree build alone; timing repair and sign-off
read the views themselves.

    cts_balance_view.py VIEW.lib COPY.lib
"""
import re
import sys


def clock_tree_values(text, kind):
    match = re.search(
        r'timing_type\s*:\s*' + kind + r'\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}'
        r'\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}', text)
    if match is None:
        sys.exit(f"cts_balance_view: no scalar {kind} in the view")
    return match


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    low = clock_tree_values(text, "min_clock_tree_path")
    high = clock_tree_values(text, "max_clock_tree_path")
    if len(re.findall(r'max_clock_tree_path', text)) != 1:
        sys.exit("cts_balance_view: expected one max_clock_tree_path in the view")
    block = high.group(0)
    block = block.replace(f'values("{high.group(1)}")', f'values("{low.group(1)}")', 1)
    block = block.replace(f'values("{high.group(2)}")', f'values("{low.group(2)}")', 1)
    copy = text[:high.start()] + block + text[high.end():]
    with open(sys.argv[2], "w") as out:
        out.write(copy)
    print(f"max_clock_tree_path {high.group(1)}/{high.group(2)} -> {low.group(1)}/{low.group(2)} ps")


if __name__ == "__main__":
    main()
