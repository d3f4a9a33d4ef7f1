#!/usr/bin/env python3
"""Compare two GDS streams by geometry, cell by cell, ignoring write times."""

import argparse
import sys
import time

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    start = time.time()
    layouts = []
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            print(f"gds_compare: FAIL, cannot read {path}: {error}")
            return 2
        print(f"gds_compare: {path}: {layout.cells()} cells, top {layout.top_cell().name}", flush=True)
        layouts.append(layout)

    # Compare shapes, instances, cells and layers
    same = db.LayoutDiff().compare(layouts[0], layouts[1], 0)
    print(f"gds_compare: compared in {time.time() - start:.1f} s", flush=True)
    if same:
        print("gds_compare: PASS, equal in geometry")
        return 0
    print("gds_compare: FAIL, the layouts differ")
    return 1


if __name__ == "__main__":
    sys.exit(main())
