#!/usr/bin/env python3
# ============================================================================
# antenna_gds_probe.py : one net's antenna ratios by stage, from the GDS
# ============================================================================
#
#     antenna_gds_probe.py GDS X Y     (KLayout's Python module; X, Y in um)
#
# Takes the net whose li1 lies under (X, Y), a standard cell's input pin,
# with the connectivity of scripts/antenna_gds.drc up to each of li1, met1,
# met2, met3 and met4 in turn, and prints its gate and diffusion area and
# the side area ratio of that layer. Used to compare the deck's figures with
# check_antennas -net NAME -verbose on the same net of a routed database.

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: antenna_gds_probe.py GDS X Y")
gds = sys.argv[1]; x = float(sys.argv[2]); y = float(sys.argv[3])
ly = db.Layout(); ly.read(gds)
top = ly.top_cell()
T = {"li1": 0.1, "met1": 0.35, "met2": 0.35, "met3": 0.8, "met4": 0.8}
for stage in ["li1", "met1", "met2", "met3", "met4"]:
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(ly, top, []))
    def L(a, b, name): return l2n.make_layer(ly.layer(a, b), name)
    diff = L(65,20,"diff"); poly = L(66,20,"poly"); res = L(66,13,"r1") + L(66,15,"r2")
    licon = L(66,44,"licon"); li1 = L(67,20,"li1"); mcon = L(67,44,"mcon")
    met1 = L(68,20,"met1"); via = L(68,44,"via"); met2 = L(69,20,"met2"); via2 = L(69,44,"via2"); met3 = L(70,20,"met3"); via3 = L(70,44,"via3"); met4 = L(71,20,"met4")
    gate = poly & diff; l2n.register(gate, "gate")
    sd = diff - poly; l2n.register(sd, "sd")
    wire = poly - res; l2n.register(wire, "wire")
    l2n.connect(gate, wire); l2n.connect(wire, licon); l2n.connect(sd, licon)
    chain = [licon, li1, mcon, met1, via, met2, via2, met3, via3, met4]
    names = ["licon","li1","mcon","met1","via","met2","via2","met3","via3","met4"]
    upto = names.index(stage)
    for i in range(1, upto + 1): l2n.connect(chain[i-1], chain[i])
    for r in [gate, sd, wire] + chain[:upto+1]: l2n.connect(r)
    l2n.extract_netlist()
    net = l2n.probe_net(li1, db.DPoint(x, y))
    if net is None:
        sys.exit(f"antenna_gds_probe: no li1 at ({x}, {y}) in {gds}")
    m = chain[upto]
    g = l2n.shapes_of_net(net, gate, True).area() * ly.dbu**2
    d = l2n.shapes_of_net(net, sd, True).area() * ly.dbu**2
    ms = l2n.shapes_of_net(net, m, True); ms.merge()
    per = ms.perimeter() * ly.dbu
    print(f"{stage}: gate {g:.4f} diff {d:.4f} perimeter {per:.2f} side ratio {per * T[stage] / g if g else float('nan'):.2f}")
