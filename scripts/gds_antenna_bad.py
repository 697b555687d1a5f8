# A GDS for the antenna check to reject, run in KLayout's batch mode (variable out, the GDS to
# write): two gates of 0.0975 um2. The first is under 100 um of met1 (70.4 um2 of side area, a ratio
# of 722) and joins no diffusion, so it must fail the 400 bar of met1; the second is under 90 um of
# met1 (a ratio of 650) and joins a diffusion of 0.25 um2, so it must pass (2,700 with that
# diffusion). No other metal is drawn.
import pya

LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20)}


def draw(top, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


def gate_under_met1(top, layout, y, length, diode):
    draw(top, layout, "diff", 0.0, y, 2.0, y + 0.65)
    draw(top, layout, "poly", 0.9, y - 0.3, 1.05, y + 1.5)
    draw(top, layout, "poly", 0.8, y + 1.2, 1.15, y + 1.6)
    draw(top, layout, "licon", 0.89, y + 1.3, 1.06, y + 1.47)
    draw(top, layout, "li1", 0.8, y + 1.2, 1.2, y + 1.6)
    draw(top, layout, "mcon", 0.915, y + 1.315, 1.085, y + 1.485)
    draw(top, layout, "met1", 0.8, y + 1.2, 1.0 + length, y + 1.6)
    if diode:
        draw(top, layout, "diff", 3.0, y + 2.5, 3.5, y + 3.0)
        draw(top, layout, "licon", 3.165, y + 2.665, 3.335, y + 2.835)
        draw(top, layout, "li1", 3.0, y + 2.5, 3.5, y + 3.0)
        draw(top, layout, "li1", 0.8, y + 1.2, 3.5, y + 2.9)


layout = pya.Layout()
layout.dbu = 0.005
top = layout.create_cell("antenna_bad")
gate_under_met1(top, layout, 0.0, 100.0, diode=False)
gate_under_met1(top, layout, 20.0, 90.0, diode=True)
layout.write(out)
