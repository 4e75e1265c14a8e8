#!/usr/bin/env python3
# =============================================================================
# tm2_spacing.py
# TopMetal2 spacing beside wide lines (TM2.bR)
# =============================================================================

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

# TopMetal2 drawing in the kit's layer table. Metal fill (datatype 22) has
# rules of its own and is left out, as the kit's deck does for TM2.bR.
TOPMETAL2 = (134, 0)

# TM2.bR: lines wider than 5 um that run side by side for over 50 um keep
# 5 um apart, power straps and rings included
WIDE_UM  = 5.0
SPACE_UM = 5.0
RUN_UM   = 50.0

# The closest pair is reported up to this distance, as a figure
NEAR_UM = 100.0


def result(status, check, figure):
    print(f"{status:<4}  {check:<10} {figure}")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"FAIL  read       {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops)
        raise SystemExit(f"FAIL  read       {path}: {len(tops)} top cells ({names})")
    return layout, tops[0]


def topmetal2(layout, top):
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def micron(layout, value):
    return int(round(value / layout.dbu))


# Parts of the lines wider than WIDE_UM: an opening by half that width
# removes every part of WIDE_UM or less
def wide_parts(layout, lines):
    half = micron(layout, WIDE_UM / 2)
    return lines.sized(-half).sized(half) & lines


# Facing edges of a wide part and any line, closer than the distance, whose
# projection on each other is longer than RUN_UM
def facing(layout, lines, wide, distance_um):
    return lines.separation_check(
        wide, micron(layout, distance_um), False, db.Region.Projection,
        None, micron(layout, RUN_UM) + 1, None, False)


def where(layout, pair):
    box = pair.bbox()
    return (f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
            f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")


# -----------------------------------------------------------------------------
# Fault copy
# -----------------------------------------------------------------------------

# A 6 um line along the longest wide line, 4 um beside it for twice the
# allowed run
def write_fault(layout, top, lines, wide, path):
    if wide.is_empty():
        raise SystemExit("tm2_spacing.py: no wide TopMetal2 line to place a fault beside")
    strap = max(wide.each(), key=lambda polygon: polygon.bbox().width()).bbox()
    length = micron(layout, 2 * RUN_UM)
    left = strap.center().x - length // 2
    for bottom, top_edge in ((strap.top + micron(layout, 4.0), strap.top + micron(layout, 10.0)),
                             (strap.bottom - micron(layout, 10.0), strap.bottom - micron(layout, 4.0))):
        added = db.Box(left, bottom, left + length, top_edge)
        if (lines & db.Region(added.enlarged(micron(layout, 1.0), micron(layout, 1.0)))).is_empty():
            top.shapes(layout.layer(*TOPMETAL2)).insert(added)
            layout.write(path)
            print(f"Wrote {path} with a 6 um line 4 um from the strap at {strap}")
            return
    raise SystemExit("tm2_spacing.py: no free place beside the longest wide line")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines")
    parser.add_argument("gds", help="layout of the level")
    parser.add_argument("--fault", metavar="GDS", help="write a copy with one violation and stop")
    parser.add_argument("--markers", metavar="LYRDB", help="write the violations as a marker database")
    arguments = parser.parse_args()

    layout, top = load(arguments.gds)
    lines = topmetal2(layout, top)
    if lines.is_empty():
        result("FAIL", "read", f"{arguments.gds}: no TopMetal2 shapes in {top.name}")
        result("FAIL", "total", "1 failed")
        return 1
    wide = wide_parts(layout, lines)

    if arguments.fault:
        write_fault(layout, top, lines, wide, arguments.fault)
        return 0

    failures = 0
    result("PASS", "read", f"{top.name}: {lines.count()} TopMetal2 polygons, "
           f"{wide.count()} wide parts")
    if wide.is_empty():
        result("FAIL", "wide", f"no TopMetal2 line is wider than {WIDE_UM} um, so the grid was not read")
        failures += 1

    # Each place is found once from either line; one marker a place
    violations = {}
    for pair in facing(layout, lines, wide, SPACE_UM).each():
        violations.setdefault(pair.bbox().to_s(), pair)
    violations = sorted(violations.values(), key=lambda pair: pair.distance())
    near = facing(layout, lines, wide, NEAR_UM)
    closest = min((pair.distance() for pair in near.each()), default=None)
    closest_text = ("no pair within %.0f um" % NEAR_UM if closest is None
                    else "closest pair %.2f um" % (closest * layout.dbu))

    if not violations:
        result("PASS", "TM2.bR", f"no wide line within {SPACE_UM} um of another over "
               f"{RUN_UM} um of run; {closest_text}")
    else:
        failures += 1
        result("FAIL", "TM2.bR", f"{len(violations)} places closer than {SPACE_UM} um over "
               f"{RUN_UM} um of run; {closest_text}")
        for pair in violations[:20]:
            print(f"      {pair.distance() * layout.dbu:.2f} um at {where(layout, pair)}")

    if arguments.markers:
        database = rdb.ReportDatabase("TM2.bR")
        database.top_cell_name = top.name
        category = database.create_category("TM2.bR")
        category.description = (f"TopMetal2 within {SPACE_UM} um of a line wider than "
                                f"{WIDE_UM} um over more than {RUN_UM} um of run")
        cell = database.create_cell(top.name)
        for pair in violations:
            database.create_item(cell.rdb_id(), category.rdb_id()).add_value(
                pair.to_dtype(layout.dbu))
        database.save(arguments.markers)

    result("PASS" if failures == 0 else "FAIL", "total", f"{failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
