"""Antenna test layout for the strict antenna check (make test-antenna-strict).

Writes a GDS with two sg13g2_inv_1 cells whose input A is joined by a Via1 to 400 um of Metal2
(0.2 um wide, 80 um2 on a gate area of 0.2418 um2, a ratio of about 330 against the limit of 200).
The cell at y = 0 has no diode and must be reported; the cell at y = 40 um has an sg13g2_antennanp
on the same wire and must not be. Run with the layout tool's Python module:

    python antenna_case.py OUTPUT.gds
"""
import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
UNPROTECTED_Y = 0.0
PROTECTED_Y = 40.0


def um(value):
    return int(round(value * 1000))


def main():
    layout = db.Layout()
    layout.read(KIT_GDS)
    top = layout.create_cell("antenna_test")
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    diode = layout.cell("sg13g2_antennanp").cell_index()
    for y in (UNPROTECTED_Y, PROTECTED_Y):
        top.insert(db.CellInstArray(inverter, db.Trans(0, False, 0, um(y))))
        # via on pin A (Metal1 0.31 1.52 0.625 1.85), then the long Metal2 wire
        top.shapes(via1).insert(db.Box(um(0.37), um(y + 1.59), um(0.56), um(y + 1.78)))
        top.shapes(metal2).insert(db.Box(um(0.365), um(y + 1.585), um(400.0), um(y + 1.785)))
        if y == PROTECTED_Y:
            # diode at x = 10 um, its pin A (Metal1 0.38 1.13 0.63 2.68) reached by a via under the wire
            top.insert(db.CellInstArray(diode, db.Trans(0, False, um(10.0), um(y))))
            top.shapes(via1).insert(db.Box(um(10.41), um(y + 1.59), um(10.60), um(y + 1.78)))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
