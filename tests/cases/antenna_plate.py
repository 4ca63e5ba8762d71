#!/usr/bin/env python3
"""Bad input for the stricter antenna check: one inverter whose input carries a Metal1 plate.

Usage: antenna_plate.py STDCELL.gds OUT.gds

The plate is 30 x 20 um of Metal1 joined to the input pin of sg13g2_inv_1 and to nothing else,
so its area is about 690 times the inverter's gate area (0.87 um2), against the kit's limit of
200 without a diode. The antenna check must fail on it.
"""
import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_plate.py STDCELL.gds OUT.gds")
    library = db.Layout()
    library.read(sys.argv[1])
    if not library.has_cell("sg13g2_inv_1"):
        sys.exit(f"antenna plate: no sg13g2_inv_1 in {sys.argv[1]}")
    inverter = library.cell("sg13g2_inv_1")
    top = library.create_cell("antenna_plate")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    metal1 = library.layer(*METAL1)
    # the input pin A is the Metal1 shape (310,1520;625,1850) nm of the inverter
    top.shapes(metal1).insert(db.Box(-30000, -10000, -100, 10000))
    top.shapes(metal1).insert(db.Box(-200, 1520, 625, 1850))
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    library.write(sys.argv[2], options)
    print(f"antenna plate: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
