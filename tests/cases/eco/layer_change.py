#!/usr/bin/env python3
"""Writes two small layouts that differ on a metal layer and on a base
layer (Active), for the layer comparison to fail on."""
import argparse

import klayout.db as db


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hondara_mtx")
    cell = layout.create_cell("CELL")
    cell.shapes(layout.layer(11, 0)).insert(db.Box(0, 0, 500, 270))
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 100, 500, 140))
    for index in range(4):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(index * 600, 0)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 2400, 18))
    for layer, box in extra:
        top.shapes(layout.layer(*layer)).insert(box)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    write(args.before, [])
    write(args.after, [((20, 0), db.Box(0, 200, 2400, 218)), ((11, 0), db.Box(2500, 0, 2700, 270))])


if __name__ == "__main__":
    main()
