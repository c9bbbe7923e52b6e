#!/usr/bin/env python3
# ============================================================================
# antenna_cases.py : small layouts for the GDS antenna check
# ============================================================================
#
#     antenna_cases.py bad|good OUTPUT.gds      (needs KLayout's Python module)
#
# Each case is one transistor, gate 0.15 x 0.42 um (0.063 um2), whose gate
# poly is joined through licon, li1 and mcon to a met1 wire 0.3 um wide:
#   y =  0 um: 100 um of met1, nothing else on the net. Side area
#              2 x 100.3 x 0.35 = 70.21 um2, ratio 1114.4 against 400.
#   y = 10 um: the same wire and a diode of 0.36 um2 joined on li1, so the
#              limit is 2744 (2609 + 400 per um2 beyond 0.0225).
#   y = 20 um: the same wire and the same diode joined only through met2:
#              at the met1 stage the wire has no diode, ratio 1114.4 again.
#   y = 30 um: 10 um of met1, ratio 114.4.
# "bad" draws all four cases, "good" the second and the fourth only. The
# check must fail the first and the third on met1 and pass the rest.

import sys

import klayout.db as db

LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
          "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20)}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bad", "good"):
        sys.exit("usage: antenna_cases.py bad|good OUTPUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")
    layers = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

    def case(y, length, diode=None):
        box("diff", 0, y, 1.0, y + 0.42)
        box("poly", 0.425, y - 0.13, 0.575, y + 0.9)
        box("licon", 0.415, y + 0.6, 0.585, y + 0.77)
        box("li1", 0.33, y + 0.55, 0.67, y + 0.85)
        box("mcon", 0.415, y + 0.615, 0.585, y + 0.785)
        box("met1", 0.33, y + 0.55, 0.33 + length, y + 0.85)
        if diode:
            box("diff", 2.0, y + 1.2, 2.6, y + 1.8)
            box("licon", 2.215, y + 1.415, 2.385, y + 1.585)
        if diode == "li1":
            box("li1", 0.33, y + 0.55, 2.6, y + 1.8)
        if diode == "met2":
            box("li1", 2.0, y + 1.2, 2.6, y + 1.8)
            box("mcon", 2.215, y + 1.415, 2.385, y + 1.585)
            box("met1", 2.1, y + 1.3, 2.5, y + 1.7)
            box("via", 2.225, y + 1.425, 2.375, y + 1.575)
            box("met2", 2.1, y + 0.5, 2.5, y + 1.7)
            box("via", 2.225, y + 0.625, 2.375, y + 0.775)

    if sys.argv[1] == "bad":
        case(0, 100.0)
    case(10, 100.0, "li1")
    if sys.argv[1] == "bad":
        case(20, 100.0, "met2")
    case(30, 10.0)
    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()
