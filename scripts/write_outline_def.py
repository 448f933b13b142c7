#!/usr/bin/env python3
"""Outline and pins DEF of a hardened level"""

import argparse
import os
import sys

import odb

PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}


def progress(message):
    print(f"write_outline_def: {message}", flush=True)


def fail(message, code=1):
    progress(f"ERROR {message}")
    print("OUTLINE DEF FAIL", flush=True)
    sys.exit(code)


def library_db(path):
    """A database with the technology and libraries of PATH and no design."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is not None:
        odb.dbChip.destroy(db.getChip())
    return db


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def bounds_text(bounds):
    return "({} {}) ({} {})".format(*bounds)


def box_text(box):
    return bounds_text(corners(box))


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((bpin.getPlacementStatus(), box.getTechLayer().getName(), *corners(box)))
    return sorted(shapes)


def find_site(db, name):
    for lib in db.getLibs():
        site = lib.findSite(name)
        if site is not None:
            return site
    return None


def row_key(row):
    return (row.getName(), row.getSite().getName(), *row.getOrigin(), row.getOrient(),
            row.getSiteCount(), row.getSpacing())


def rows_bound(rows):
    boxes = [corners(row.getBBox()) for row in rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlapping_rows(rows):
    spans = []
    for row in rows:
        box = row.getBBox()
        spans.append((box.yMin(), box.yMax(), box.xMin(), box.xMax(), row.getName()))
    spans.sort()
    for index, (_, top, left, right, name) in enumerate(spans):
        for later in range(index + 1, len(spans)):
            other_bottom, _, other_left, other_right, other_name = spans[later]
            if other_bottom >= top:
                break
            if other_left < right and other_right > left:
                return name, other_name
    return None


FLIPPED = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}


def core_rows(source):
    """Full-width rows to add so that the rows' bounding box is the core."""
    core = corners(source.getCoreArea())
    rows = list(source.getRows())
    if not rows:
        fail("the database has no rows")
    bound = rows_bound(rows)
    if bound == core:
        return []

    # Check that the core sits on the rows' site grid
    sites = {row.getSite().getName() for row in rows}
    if len(sites) != 1 or any(row.getDirection() != "HORIZONTAL" for row in rows):
        fail(f"rows of {len(sites)} sites or not all horizontal, so no single row can fill the core")
    site = rows[0].getSite()
    width, height = site.getWidth(), site.getHeight()
    if bound[0] < core[0] or bound[1] < core[1] or bound[2] > core[2] or bound[3] > core[3]:
        fail(f"rows {bounds_text(bound)} reach outside the core {bounds_text(core)}")
    if (core[2] - core[0]) % width or (core[3] - core[1]) % height:
        fail(f"core {bounds_text(core)} is not a whole number of {width} x {height} sites")
    if any((row.getOrigin()[1] - core[1]) % height for row in rows):
        fail("rows lie off the core's row grid")
    row_count = (core[3] - core[1]) // height
    taken = {(row.getBBox().yMin() - core[1]) // height for row in rows}

    # Pick the bottom and top row positions, or any free one if only x falls short
    wanted = []
    if bound[1] > core[1]:
        wanted.append(0)
    if bound[3] < core[3]:
        wanted.append(row_count - 1)
    if not wanted:
        free = [index for index in range(row_count) if index not in taken]
        if not free:
            fail("every row position is taken, so no full-width row fits")
        wanted.append(free[0])

    added = []
    names = {row.getName() for row in rows}
    for index in wanted:
        y = core[1] + index * height
        name = f"ROW_{index}"
        if name in names:
            fail(f"row name {name} is taken")

        # Follow the orientation of the nearest row, flipped on odd distances
        nearest = min(rows, key=lambda row: abs(row.getOrigin()[1] - y))
        orient = nearest.getOrient()
        if (nearest.getOrigin()[1] - y) // height % 2:
            orient = FLIPPED[orient]
        added.append((name, site.getName(), core[0], y, orient, (core[2] - core[0]) // width, width))
    return added


def hard_macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def placement(inst):
    # A DEF writes both FIRM and LOCKED as FIXED
    status = inst.getPlacementStatus()
    fixed = status in {"FIRM", "LOCKED"}
    return (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(), "FIXED" if fixed else status)


def copy_outline(source, db, with_macros):
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, source.getName(), source.getHierarchyDelimiter())
    block.setDefUnits(source.getDefUnits())
    block.setBusDelimiters("[", "]")
    block.setDieArea(source.getDieArea())
    block.setCoreArea(source.getCoreArea())

    # Copy rows as placed
    for row in source.getRows():
        site = find_site(db, row.getSite().getName())
        if site is None:
            fail(f"row {row.getName()}: no site {row.getSite().getName()} in the libraries")
        x, y = row.getOrigin()
        odb.dbRow.create(block, row.getName(), site, x, y, row.getOrient(), row.getDirection(),
                         row.getSiteCount(), row.getSpacing())

    # Add full-width rows where the core is larger than the rows. A DEF has no
    # core statement, so a reader takes the core as the bounding box of the
    # rows, and a core set to the die would otherwise shrink to the rows.
    for name, site_name, x, y, orient, count, spacing in core_rows(source):
        progress(f"adding row {name} at ({x} {y}), {count} sites, so the rows span the core")
        odb.dbRow.create(block, name, find_site(db, site_name), x, y, orient, "HORIZONTAL",
                         count, spacing)

    # Copy pins with their nets
    tech = db.getTech()
    for source_term in source.getBTerms():
        source_net = source_term.getNet()
        net = block.findNet(source_net.getName())
        if net is None:
            net = odb.dbNet.create(block, source_net.getName())
            net.setSigType(source_net.getSigType())
            if source_net.isSpecial():
                net.setSpecial()
        term = odb.dbBTerm.create(net, source_term.getName())
        term.setIoType(source_term.getIoType())
        term.setSigType(source_term.getSigType())
        if source_term.isSpecial():
            term.setSpecial()
        for source_pin in source_term.getBPins():
            pin = odb.dbBPin.create(term)
            for box in source_pin.getBoxes():
                layer = tech.findLayer(box.getTechLayer().getName())
                odb.dbBox.create(pin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            pin.setPlacementStatus(source_pin.getPlacementStatus())

    # Copy hard macros where asked
    if with_macros:
        for source_inst in hard_macros(source):
            inst = odb.dbInst.create(block, db.findMaster(source_inst.getMaster().getName()),
                                     source_inst.getName())
            inst.setOrient(source_inst.getOrient())
            inst.setLocation(*source_inst.getLocation())
            inst.setPlacementStatus(source_inst.getPlacementStatus())
    return block


def check(source, source_path, path, with_macros):
    db = library_db(source_path)
    odb.read_def(db.getTech(), path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} does not read back as a design")
    written = db.getChip().getBlock()
    misses = []

    # Compare die, core and contents
    if corners(written.getDieArea()) != corners(source.getDieArea()):
        misses.append(f"die {box_text(written.getDieArea())}, database {box_text(source.getDieArea())}")
    if corners(written.getCoreArea()) != corners(source.getCoreArea()):
        misses.append(f"core {box_text(written.getCoreArea())}, database {box_text(source.getCoreArea())}")
    written_rows = {row_key(row) for row in written.getRows()}
    expected_rows = {row_key(row) for row in source.getRows()} | set(core_rows(source))
    if written_rows != expected_rows:
        misses.append(f"{len(written_rows - expected_rows)} rows written that are not the database's "
                      f"or the core's, {len(expected_rows - written_rows)} missing")
    if written.getRows() and rows_bound(written.getRows()) != corners(source.getCoreArea()):
        misses.append(f"rows span {bounds_text(rows_bound(written.getRows()))}, "
                      f"database core {box_text(source.getCoreArea())}")
    overlap = overlapping_rows(written.getRows())
    if overlap:
        misses.append(f"rows {overlap[0]} and {overlap[1]} overlap")
    expected = {inst.getName(): placement(inst) for inst in hard_macros(source)} if with_macros else {}
    found = {inst.getName(): placement(inst) for inst in written.getInsts()}
    if found != expected:
        misses.append(f"{len(found)} components written, {len(expected)} expected, "
                      f"{sum(1 for name in found if found[name] != expected.get(name))} of them differ")
    loose = [net.getName() for net in written.getNets() if len(net.getBTerms()) == 0]
    if loose:
        misses.append(f"{len(loose)} nets without a pin, first {loose[0]}")

    # Compare pins by name
    source_count = len(source.getBTerms())
    written_count = len(written.getBTerms())
    if written_count != source_count:
        misses.append(f"{written_count} pins written, database has {source_count} block terminals")
    for source_term in source.getBTerms():
        name = source_term.getName()
        term = written.findBTerm(name)
        if term is None:
            misses.append(f"pin {name} missing")
            continue
        if (term.getIoType(), term.getSigType()) != (source_term.getIoType(), source_term.getSigType()):
            misses.append(f"pin {name} is {term.getIoType()} {term.getSigType()}, database "
                          f"{source_term.getIoType()} {source_term.getSigType()}")
        shapes = pin_shapes(term)
        if not shapes or any(shape[0] not in PLACED for shape in shapes):
            misses.append(f"pin {name} has no placed shape")
        elif shapes != pin_shapes(source_term):
            misses.append(f"pin {name} shapes differ from the database's")

    for miss in misses[:20]:
        progress(f"miss: {miss}")
    if misses:
        fail(f"{len(misses)} differences between {path} and {source_path}")
    die = written.getDieArea()
    core = written.getCoreArea()
    progress(f"read back: die {box_text(die)}, core {box_text(core)}, {written_count} pins "
             f"(database {source_count}), {len(written.getRows())} rows, {len(found)} components")


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="final database of the level")
parser.add_argument("--def", dest="def_path", required=True, help="DEF to write")
parser.add_argument("--macros", action="store_true", help="also write the hard macros, placed")
args = parser.parse_args()

# Read the database
if not os.path.isfile(args.odb):
    fail(f"no database at {args.odb}", 2)
progress(f"reading {args.odb}")
source_db = odb.dbDatabase.create()
odb.read_db(source_db, args.odb)
if source_db.getChip() is None or source_db.getChip().getBlock() is None:
    fail(f"{args.odb} holds no design", 2)
source = source_db.getChip().getBlock()
progress(f"{source.getName()}: {len(source.getBTerms())} block terminals, {len(source.getRows())} rows")

# Copy outline, rows, pins and macros
outline = copy_outline(source, library_db(args.odb), args.macros)

# Write the DEF under its header line
os.makedirs(os.path.dirname(os.path.abspath(args.def_path)), exist_ok=True)
body_path = args.def_path + ".body"
new_path = args.def_path + ".new"
if not odb.write_def(outline, body_path):
    fail(f"could not write {body_path}")
with open(body_path) as body, open(new_path, "w") as handle:
    handle.write(f"# Written by scripts/write_outline_def.py from {args.odb}. Do not edit, "
                 f"run make frozen-outlines instead.\n")
    handle.write(body.read())
os.remove(body_path)
progress(f"wrote {new_path}")

# Read it back against the database, and keep it only if it matches
try:
    check(source, args.odb, new_path, args.macros)
except SystemExit:
    os.remove(new_path)
    raise
os.replace(new_path, args.def_path)
progress(f"kept as {args.def_path}")
print("OUTLINE DEF PASS", flush=True)
