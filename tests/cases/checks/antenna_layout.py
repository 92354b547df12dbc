# Antenna test layouts
#
# One NMOS gate of 0.13 x 0.5 um whose poly contact carries a Metal1 line of
# 0.3 x 100 um, a cumulative ratio of 461 on Metal1. 'bare' has no diode, 'late'
# has an n+ diode of 0.36 um2 that only a Metal2 bridge joins, so that the kit's
# deck counts it at every layer while the Metal1 step stands unprotected, and
# 'near' has the same diode on the line's own Metal1. 'sram' is the kit's
# two-port SRAM, read from its GDS at run time, with a 200 um Metal2 line from an
# address input and no diode, so that the gates and metal inside the macro count.

import sys

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
RECOG_DIODE = (99, 31)
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def rectangle(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top))


def sram_case(path, macro_gds):
    # The two-port SRAM with a Metal2 line of 0.26 x 200 um from its B_ADDR[8]
    # pin, whose LEF puts it at x = 312.115 to 312.375 um on the bottom edge
    layout = kdb.Layout()
    layout.read(macro_gds)
    macro = layout.cell(SRAM)
    if macro is None:
        sys.exit(f"antenna_layout: {macro_gds} has no cell {SRAM}")
    top = layout.create_cell("antenna_case")
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(0, 0)))
    rectangle(top, layout, METAL2, 312.115, -200.0, 312.375, 0.26)
    layout.write(path)


def main():
    kind, path = sys.argv[1], sys.argv[2]
    if kind == "sram":
        sram_case(path, sys.argv[3])
        return
    if kind not in ("bare", "late", "near"):
        sys.exit(f"antenna_layout: unknown kind {kind}")
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    # The gate and its line
    rectangle(top, layout, ACTIV, 0, 0, 2.0, 0.5)
    rectangle(top, layout, GATPOLY, 0.935, -0.3, 1.065, 1.2)
    rectangle(top, layout, GATPOLY, 0.85, 1.2, 1.15, 1.5)
    rectangle(top, layout, CONT, 0.92, 1.27, 1.08, 1.43)
    rectangle(top, layout, METAL1, 0.85, 1.2, 1.15, 101.2)

    # The diode with its contact and a Metal1 pad
    if kind in ("late", "near"):
        rectangle(top, layout, ACTIV, 3.0, 50.0, 3.6, 50.6)
        rectangle(top, layout, RECOG_DIODE, 2.9, 49.9, 3.7, 50.7)
        rectangle(top, layout, CONT, 3.22, 50.22, 3.38, 50.38)
        rectangle(top, layout, METAL1, 3.1, 50.1, 3.5, 50.5)
    if kind == "near":
        rectangle(top, layout, METAL1, 1.15, 50.1, 3.1, 50.5)
    if kind == "late":
        for x in (0.905, 3.205):
            rectangle(top, layout, VIA1, x, 50.205, x + 0.19, 50.395)
        rectangle(top, layout, METAL2, 0.85, 50.1, 3.5, 50.5)
    layout.write(path)


if __name__ == "__main__":
    main()
