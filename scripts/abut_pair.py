#!/usr/bin/env python3
# ============================================================================
# abut_pair.py    Two abutted instances: chain pins and seam DRC
# ============================================================================

import argparse
import collections
import concurrent.futures
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# prBoundary.boundary, where the flow's layer map puts the die area
OUTLINE_LAYER = (189, 4)
DRAWING = 0

# Largest reach of a kit rule over the layers that the block draws: a
# metal wider than 30 um needs slits (Slt.c). Latch-up ties reach 20 um.
# Pad, seal ring, MIM, LBE, antenna and density rules reach further, but
# the block draws none of their layers, and antenna and density are not run.
REACH_UM = 30.0

DRC_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
RULE_FOLDERS = ("feol", "beol", "forbidden", "geometry", "pin")


class CheckError(Exception):
    pass


def um(value, dbu):
    return value * dbu


# ----------------------------------------------------------------------------
# Macro outline and chain pins
# ----------------------------------------------------------------------------

def read_macro(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    macro = tops[0]

    layer = layout.find_layer(*OUTLINE_LAYER)
    shapes = [] if layer is None else [s for s in macro.shapes(layer).each() if s.is_box() or s.is_polygon()]
    if len(shapes) != 1 or not shapes[0].polygon.is_box():
        raise CheckError(f"{macro.name} needs exactly one outline box on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}, "
                         f"found {len(shapes)} shapes")
    return layout, macro, shapes[0].bbox()


def find_pins(layout, macro):
    """Chain pin boxes by name, from the labels in the top cell."""
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in macro.shapes(index).each():
            if shape.is_text() and re.match(r"(west|east)_", shape.text_string):
                position = shape.text.trans.disp
                labels.append((shape.text_string, info, db.Point(position.x, position.y)))

    pins = {}
    purposes = set()
    for name, info, point in labels:
        # Pin shapes share the label's layer, on a purpose of their own
        # (neither drawing nor the label's).
        found = db.Region()
        for index in layout.layer_indexes():
            other = layout.get_info(index)
            if other.layer != info.layer or other.datatype in (DRAWING, info.datatype):
                continue
            for shape in macro.shapes(index).each_touching(db.Box(point, point)):
                if not shape.is_text() and shape.polygon is not None and shape.polygon.inside(point):
                    found.insert(shape.polygon)
                    purposes.add((other.layer, other.datatype, info.datatype))
        if found.is_empty():
            raise CheckError(f"no pin shape under the label {name} on {info.layer}/{info.datatype}")
        if name in pins and pins[name][0] != info.layer:
            raise CheckError(f"pin {name} is labelled on two layers")
        previous = pins.get(name, (info.layer, db.Region()))[1]
        pins[name] = (info.layer, (previous + found).merged())
    return pins, sorted(purposes)


def check_pins(pins, shift, dbu):
    """Every chain pin of the east instance against its partner of the west one.

    Partners must meet face to face at the seam. A pin that stops short of
    the outline or runs past it leaves a gap or an overlap there.
    """
    west_side = {name[5:]: pin for name, pin in pins.items() if name.startswith("west_")}
    east_side = {name[5:]: pin for name, pin in pins.items() if name.startswith("east_")}
    misses = []
    if not west_side:
        misses.append("no west chain pins found")
    for suffix in sorted(set(east_side) - set(west_side)):
        misses.append(f"east_{suffix} has no west partner")
    for suffix in sorted(west_side):
        name = f"west_{suffix}"
        if suffix not in east_side:
            misses.append(f"{name} has no east partner")
            continue
        west_layer, west_pin = west_side[suffix]
        east_layer, east_pin = east_side[suffix]
        # The east instance's west pin against the west instance's east pin
        facing = west_pin.moved(shift, 0).bbox()
        partner = east_pin.bbox()
        if west_layer != east_layer:
            misses.append(f"{name} is on layer {west_layer}, east_{suffix} on {east_layer}")
        elif facing.bottom != partner.bottom or facing.top != partner.top:
            misses.append(f"{name} differs from east_{suffix} in offset by "
                          f"{um(facing.bottom - partner.bottom, dbu):.3f} um")
        elif facing.left > partner.right:
            misses.append(f"{name} is {um(facing.left - partner.right, dbu):.3f} um from east_{suffix}")
        elif facing.left < partner.right:
            misses.append(f"{name} overlaps east_{suffix} by {um(partner.right - facing.left, dbu):.3f} um")
    return len(west_side), misses


# ----------------------------------------------------------------------------
# Seam window
# ----------------------------------------------------------------------------

def write_window(layout, macro, outline, shift, lift, name, path):
    """Both instances, the east one moved by shift and lift, clipped to the seam."""
    top = layout.create_cell(name)
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(shift, lift)))
    seam = (outline.right + outline.left + shift) // 2
    half = round(2 * REACH_UM / layout.dbu)
    extent = top.bbox()
    window = db.Box(seam - half, extent.bottom, seam + half, extent.top)
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    clipped.name = f"{name}_seam"
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(str(path), options)
    return clipped.name, seam


# ----------------------------------------------------------------------------
# Kit DRC
# ----------------------------------------------------------------------------

def expected_logs(gds, top, parts, extra):
    stem = f"{gds.stem}_{top}"
    if parts == 1:
        tables = ["main"]
    else:
        tables = ["_".join(deck.stem.split("_")[2:]) or deck.stem
                  for folder in RULE_FOLDERS for deck in sorted((DRC_DIR / "rule_decks" / folder).glob("*.drc"))]
    if extra:
        tables.append("sg13g2_maximal")
    return [f"{stem}_{table}.log" for table in tables]


def run_drc(gds, top, folder, parts, extra, minutes):
    folder.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(DRC_DIR / "run_drc.py"), f"--path={gds}", f"--topcell={top}",
               f"--run_dir={folder}", f"--mp={parts}", "--density_thr=1", "--run_mode=flat", "--no_density"]
    if not extra:
        command.append("--disable_extra_rules")
    log = folder / "run_drc.out"
    # The runner's own session, so that a time-out ends its workers too
    with open(log, "w") as output:
        runner = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = runner.wait(timeout=60 * minutes)
        except subprocess.TimeoutExpired:
            os.killpg(runner.pid, signal.SIGKILL)
            runner.wait()
            raise CheckError(f"kit DRC on {gds.name} took over {minutes} minutes (log {log})")

    # The kit's runner exits 1 on markers as well as on its own errors, and
    # goes on when one of its parallel parts crashes, so every part's log
    # must show the deck finishing.
    text = log.read_text(errors="replace")
    if status not in (0, 1) or "Traceback" in text or "generated an exception" in text:
        raise CheckError(f"kit DRC on {gds.name} failed (exit {status}, log {log})")
    for name in expected_logs(gds, top, parts, extra):
        part = folder / name
        if not part.exists() or "completed in" not in part.read_text(errors="replace"):
            raise CheckError(f"kit DRC part {name} did not finish (log {folder})")
    reports = sorted(folder.glob("*_full.lyrdb")) or sorted(folder.glob("*.lyrdb"))
    if len(reports) != 1:
        raise CheckError(f"kit DRC on {gds.name} left {len(reports)} reports in {folder}, not one")
    return reports[0]


def marker_boxes(report, dbu):
    """Every marker of a report as (rule, box in dbu)."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        if cell.qname() != database.top_cell_name:
            raise CheckError(f"marker of {rule} in {report.name} lies in cell {cell.qname()}, not in the top cell")
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_path():
                box = value.path().bbox()
            else:
                raise CheckError(f"marker of {rule} in {report.name} has no geometry: {value}")
            markers.append((rule, tuple(round(v / dbu) for v in (box.left, box.bottom, box.right, box.top))))
    return markers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Abut two instances of the macro and check the seam.")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--offset", type=float, default=0.0,
                        help="um added between the instances; negative overlaps them")
    parser.add_argument("--cores", type=int, default=3)
    parser.add_argument("--minutes", type=int, default=90, help="time-out of each DRC run")
    parser.add_argument("--rules", choices=("main", "extra"), default="extra",
                        help="the kit's main rules, or the main and the extra rules")
    parser.add_argument("--no-drc", action="store_true",
                        help="pins only; the check then never passes")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    start = time.time()

    if not arguments.gds.is_file():
        raise CheckError(f"{arguments.gds} is missing")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for old in arguments.out.glob("drc_*"):
        shutil.rmtree(old)

    layout, macro, outline = read_macro(arguments.gds)
    dbu = layout.dbu
    offset = round(arguments.offset / dbu)
    shift = outline.width() + offset
    print(f"Macro {macro.name}: outline {um(outline.width(), dbu):.3f} x {um(outline.height(), dbu):.3f} um, "
          f"east instance at x = {um(shift, dbu):.3f} um (offset {arguments.offset:+.3f} um)")

    # Pins
    pins, purposes = find_pins(layout, macro)
    for layer, pin, label in purposes:
        print(f"Chain pins on {layer}/{pin}, labels on {layer}/{label}")
    pairs, misses = check_pins(pins, shift, dbu)
    for miss in misses:
        print(f"PIN MISS {miss}")
    print(f"Chain pins: {pairs} pairs, {pairs - len(misses)} meet at the seam")

    if arguments.no_drc:
        print("DRC not run")
        if misses:
            print(f"ABUTMENT CHECK FAIL: {len(misses)} pin misses, DRC not run")
        else:
            print("ABUTMENT CHECK INCOMPLETE: DRC not run")
        return 1

    # Pair and lone instances, one window each
    lift = math.ceil((outline.height() + 4 * REACH_UM / dbu) * dbu / 10.0) * round(10.0 / dbu)
    pair_gds = arguments.out / "pair.gds"
    lone_gds = arguments.out / "lone.gds"
    pair_top, seam = write_window(layout, macro, outline, shift, 0, "dabchick_pair", pair_gds)
    lone_top, _ = write_window(layout, macro, outline, shift, lift, "dabchick_lone", lone_gds)
    band = round(REACH_UM / dbu)
    print(f"Seam at x = {um(seam, dbu):.3f} um, window {4 * REACH_UM:.0f} um wide, "
          f"markers judged within {REACH_UM:.0f} um of the seam")

    # Kit DRC, flat, so that every marker has its place in the window. In
    # deep mode the report holds one example placement of each cell only.
    # The two windows run side by side when there are threads for both,
    # because the kit's extra rules run as one part however many parts are
    # asked for, and they take most of the time.
    extra = arguments.rules == "extra"
    workers = 2 if arguments.cores >= 2 else 1
    lone_parts = arguments.cores // workers
    pair_parts = arguments.cores - lone_parts * (workers - 1)
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        pair_run = pool.submit(run_drc, pair_gds, pair_top, arguments.out / "drc_pair", pair_parts, extra,
                               arguments.minutes)
        lone_run = pool.submit(run_drc, lone_gds, lone_top, arguments.out / "drc_lone", lone_parts, extra,
                               arguments.minutes)
        pair_report = pair_run.result()
        lone_report = lone_run.result()
    print(f"Kit DRC: {'main and extra' if extra else 'main'} rules, no density or antenna, "
          f"{arguments.cores} threads")

    # A marker in the band counts unless the lone instance has the same
    # one, since that is the block's own and not the seam's.
    def in_band(box):
        return box[2] >= seam - band and box[0] <= seam + band

    pair_markers = marker_boxes(pair_report, dbu)
    lone = collections.Counter()
    for rule, box in marker_boxes(lone_report, dbu):
        if box[1] >= lift - band:
            box = (box[0], box[1] - lift, box[2], box[3] - lift)
        lone[(rule, box)] += 1

    seam_markers = []
    own = outside = 0
    for rule, box in pair_markers:
        if not in_band(box):
            outside += 1
        elif lone[(rule, box)]:
            lone[(rule, box)] -= 1
            own += 1
        else:
            seam_markers.append((rule, box))

    for rule, box in sorted(seam_markers):
        left, bottom, right, top = (um(v, dbu) for v in box)
        print(f"SEAM MARKER {rule} ({left:.3f}, {bottom:.3f}) ({right:.3f}, {top:.3f})")
    by_rule = collections.Counter(rule for rule, _ in seam_markers)
    print(f"Markers: {len(pair_markers)} in the window, {outside} outside the judged band, "
          f"{own} also in the lone instances, {len(seam_markers)} from the seam "
          f"{dict(sorted(by_rule.items())) if by_rule else ''}".rstrip())
    print(f"Run time {time.time() - start:.0f} s")

    if misses or seam_markers:
        print(f"ABUTMENT CHECK FAIL: {len(misses)} pin misses, {len(seam_markers)} markers from the seam")
        return 1
    print(f"ABUTMENT CHECK PASS: {pairs} chain pairs meet, no marker from the seam")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, RuntimeError) as error:
        print(f"ABUTMENT CHECK ERROR: {error}")
        sys.exit(2)
