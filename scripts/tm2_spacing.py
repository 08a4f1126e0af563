#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TM2.bR of the kit's design rules
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# GDS layers of TopMetal2 (drawing, pin) and of the inductor marker, inside
# which the rule does not apply
GDS_TOPMETAL2 = [(134, 0), (134, 2)]
GDS_INDUCTOR = (27, 0)


def read_layout(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        missing = [lef for lef in lefs if not os.path.isfile(lef)]
        if missing:
            raise RuntimeError(f"LEF {' '.join(missing)} missing")
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
    layout.read(path, options)
    return layout


def region_of(layout, layer_indexes):
    region = db.Region()
    top = layout.top_cell()
    for index in layer_indexes:
        region += db.Region(top.begin_shapes_rec(index))
    return region.merged()


# TopMetal2 and the inductor marker, by GDS number or by LEF layer name
def layers_of(layout, path):
    metal = []
    marker = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if path.lower().endswith(".def"):
            if info.name in ("TopMetal2", "TopMetal2.PIN"):
                metal.append(index)
        else:
            if (info.layer, info.datatype) in GDS_TOPMETAL2:
                metal.append(index)
            elif (info.layer, info.datatype) == GDS_INDUCTOR:
                marker.append(index)
    return metal, marker


def check(path, lefs, limit):
    if not os.path.isfile(path):
        print(f"FAIL tm2-spacing {path}: file is missing")
        return False
    try:
        layout = read_layout(path, lefs)
    except RuntimeError as error:
        print(f"FAIL tm2-spacing {path}: cannot be read ({error})")
        return False
    if layout.top_cell() is None or not layout.layer_indexes():
        print(f"FAIL tm2-spacing {path}: no layout was read")
        return False

    dbu = layout.dbu
    metal_layers, marker_layers = layers_of(layout, path)
    metal = region_of(layout, metal_layers)
    if marker_layers:
        metal = metal - region_of(layout, marker_layers)

    # Opening by half the width keeps the parts that are wider than 5 um.
    # Shielding is off because every wide part also lies in the metal it is
    # checked against, and would hide its neighbours.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    violations = metal.separation_check(
        wide,
        int(round(SPACE_UM / dbu)),
        False,
        db.Metrics.Euclidian,
        None,
        int(round(RUN_UM / dbu)) + 1,
        None,
        False,
    )
    places = violations.polygons().merged()

    print(f"{path}: {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM} um, "
          f"spaces under {SPACE_UM} um beside them for over {RUN_UM} um: {places.count()}")
    for number, place in enumerate(places.each()):
        if number == limit:
            print(f"  ... and {places.count() - limit} more")
            break
        box = place.bbox()
        gap = min(box.width(), box.height()) * dbu
        run = max(box.width(), box.height()) * dbu
        print(f"  {gap:.3f} um over {run:.1f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    return places.is_empty()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="GDS or DEF of each level")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for a DEF")
    parser.add_argument("--show", type=int, default=20, help="violations printed for each layout")
    args = parser.parse_args()

    results = [check(path, args.lef, args.show) for path in args.layouts]
    if all(results):
        print(f"PASS tm2-spacing {len(results)} layouts")
        return 0
    print(f"FAIL tm2-spacing {results.count(False)} of {len(results)} layouts")
    return 1


if __name__ == "__main__":
    sys.exit(main())
