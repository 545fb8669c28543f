"""Print the supply bumps of the top as signoff [power] sources.

Bumps sit on the M9 straps of pdn.tcl, each of which grid.tcl turns into
three straps of 2 um, 1 um apart, VDD to the east and VSS to the west. Each
rail has a bump on every second strap of its own and every second row, on a
43.2 um grid, and the VSS grid is offset by half a pitch in y from the VDD
grid. The VDD row over the spine and the VSS rows beside it, which feed the
top's logic, have a bump on every strap of their rail. A bump is a 16 um pad
over the three straps, fed in nine points, three along the middle of each
strap.
Bumps whose pad would reach the keep-out at the south-east corner are left
out.
"""

DIE = (325.296, 299.97)
CORE_X0 = 2.16
STRAP_OFFSET = 5.4
STRAP_PITCH = 21.6
PAIR_STEP = 3.2          # between the centres of a pair's straps, VSS first
STRAP_Y = (2.151, 297.819)
KEEPOUT = 35.0
BUMP_PITCH = 2 * STRAP_PITCH
PAD = 16.0
POINTS = (-6.0, 0.0, 6.0)
STRAP_WIDTH = 1.6        # as pdn.tcl draws it
WIDENED = 2.0            # grid.tcl: widened away from the partner
COPY_STEP = 3.0          # grid.tcl: two copies beside it, 1 um apart
COPIES = 3
SPINE_Y = (139.86, 160.11)   # as plan.tcl places it
MESH_X1 = 313.96             # east end of the M8 straps; grid.tcl removes the M9 copies past it


def straps(first, pitch):
    x = first
    while x < DIE[0] - 2.0:
        yield x
        x += pitch


def over_spine(y):
    middle = (SPINE_Y[0] + SPINE_Y[1]) / 2
    return abs(y - middle) <= STRAP_PITCH + PAD / 2


def rows(first):
    y = first
    while y + PAD / 2 < STRAP_Y[1]:
        yield y
        y += BUMP_PITCH


def in_keepout(x, y):
    return x + PAD / 2 > DIE[0] - KEEPOUT and y - PAD / 2 < KEEPOUT


def bumps(net):
    vss_x = CORE_X0 + STRAP_OFFSET
    first_x = vss_x + PAIR_STEP if net == "VDD" else vss_x + STRAP_PITCH
    first_y = (DIE[1] - 6 * BUMP_PITCH) / 2 + (0 if net == "VDD" else STRAP_PITCH)
    for y in rows(first_y):
        pitch = STRAP_PITCH if over_spine(y) else BUMP_PITCH
        for x in straps(first_x, pitch):
            beyond = net == "VDD" and x + WIDENED + (COPIES - 1) * COPY_STEP > MESH_X1
            if not in_keepout(x, y) and not beyond:
                yield x, y


def main():
    for net in ("VDD", "VSS"):
        places = list(bumps(net))
        side = 1 if net == "VDD" else -1
        # middle of the widened strap, whose edge at the partner stays put;
        # pdngen centres a strap on its offset
        middle = side * (WIDENED - STRAP_WIDTH) / 2
        columns = [middle + side * k * COPY_STEP for k in range(COPIES)]
        points = [(round(x + c, 3), round(y + d, 3)) for x, y in places for c in columns for d in POINTS]
        print(f"# {net}: {len(places)} bumps, {len(points)} points")
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            row = ", ".join(f'["M9", {x}, {y}]' for x, y in points[start:start + 4])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
