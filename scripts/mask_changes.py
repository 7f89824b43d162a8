#!/usr/bin/env python3
# ==============================================================================
# mask_changes.py
# Layer by layer XOR of two GDS of one block
# ==============================================================================

import argparse
import io
import multiprocessing
import os
import pathlib
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor, as_completed

import klayout.db as db

METAL = {"met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}
CONTACT = {"li1", "mcon"}
METAL_CLASS = "metal/via"
CONTACT_CLASS = "local interconnect/contact"
BASE_CLASS = "base"

# The classes rest on these names, so the PDK's layer map must give them exactly
# these numbers.
EXPECTED = {
    (64, 20): "nwell.drawing",  (65, 20): "diff.drawing",   (65, 44): "tap.drawing",
    (66, 20): "poly.drawing",   (66, 44): "licon1.drawing", (67, 20): "li1.drawing",
    (67, 44): "mcon.drawing",   (68, 20): "met1.drawing",   (68, 44): "via.drawing",
    (69, 20): "met2.drawing",   (69, 44): "via2.drawing",   (70, 20): "met3.drawing",
    (70, 44): "via3.drawing",   (71, 20): "met4.drawing",   (71, 44): "via4.drawing",
    (72, 20): "met5.drawing",   (93, 44): "nsdm.drawing",   (94, 20): "psdm.drawing",
    (95, 20): "npc.drawing",    (235, 4): "prBoundary.boundary",
}
TEXT_PROPERTY = "text"
LISTED_TEXTS = 10


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names and classes
# ------------------------------------------------------------------------------

def layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source, name = entry.findtext("source"), entry.findtext("name")
        if not source or not name:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name.split(" - ")[0].strip())
    for key, name in EXPECTED.items():
        if names.get(key) != name:
            raise CompareError(f"layer map {path}: {key[0]}/{key[1]} is {names.get(key)}, expected {name}")
    return names


# licon1 sits below li1 and is cut with the device layers, so it falls to the
# base class with every layer the map does not name.
def layer_class(name):
    stem = name.split(".")[0]
    if stem in METAL:
        return METAL_CLASS
    if stem in CONTACT:
        return CONTACT_CLASS
    return BASE_CLASS


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_layout(path, top):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CompareError(f"{path}: no cell {top}")
    return layout, cell


def text_layers(layout):
    found = set()
    for index in layout.layer_indexes():
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty() and next(iter(cell.each_shape(index, db.Shapes.STexts)), None):
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
                break
    return found


def shape_count(sides, key):
    count = 0
    for layout, _ in sides:
        index = layout.find_layer(*key)
        if index is not None:
            count += sum(cell.shapes(index).size() for cell in layout.each_cell())
    return count


# ------------------------------------------------------------------------------
# Compare jobs
# ------------------------------------------------------------------------------

# The layouts are read once and the jobs run in forked processes that share
# them. The deep shape store runs its booleans on one thread when driven from
# Python, so the layers are spread over processes instead.
SIDES = []
DBU = 0.001
WANT_POLYGONS = False
STORE = None


def store():
    global STORE
    if STORE is None:
        STORE = db.DeepShapeStore()
    return STORE


# Texts become boxes 2 database units wide that carry their strings, and the
# boxes cancel only against boxes of the same string. They are scaled before
# they are widened, so that both sides get boxes of the same size.
def regions(key, kind):
    result = []
    for layout, cell in SIDES:
        index = layout.find_layer(*key)
        if index is None:
            result.append(db.Region())
            continue
        scale = db.ICplxTrans(layout.dbu / DBU)
        shapes = cell.begin_shapes_rec(index)
        if kind == "texts":
            shapes.shape_flags = db.Shapes.STexts
            region = db.Texts(shapes, store(), scale).polygons(1, TEXT_PROPERTY)
            region.enable_properties()
        else:
            shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
            region = db.Region(shapes, store(), scale)
        result.append(region)
    return result


def compare(job):
    kind, key = job
    try:
        before, after = regions(key, kind)
        if kind == "shapes":
            return kind, key, xor_of(before, after), None
        return kind, key, texts_of(before, after), None
    except Exception as error:
        return kind, key, None, f"{type(error).__name__}: {error}"


def xor_of(before, after):
    difference = (before ^ after).merged()
    box = difference.bbox().to_dtype(DBU)
    polygons = [str(polygon) for polygon in difference.each()] if WANT_POLYGONS else []
    return {"count": difference.count(), "area": difference.area() * DBU * DBU,
            "box": (box.left, box.bottom, box.right, box.top), "polygons": polygons}


def texts_of(before, after):
    same = db.Region.SamePropertiesConstraint
    result = {}
    for side, difference in (("before", before.not_(after, same)), ("after", after.not_(before, same))):
        difference.flatten()
        listed = []
        for polygon in difference.each():
            if len(listed) == LISTED_TEXTS:
                break
            centre = polygon.bbox().center()
            listed.append((str(polygon.properties().get(TEXT_PROPERTY, "")), centre.x * DBU, centre.y * DBU))
        result[side] = (difference.count(), sorted(listed))
    return result


def run_jobs(jobs, threads):
    shapes, texts, failed = {}, {}, {}
    if threads == 1:
        results = map(compare, jobs)
    else:
        pool = ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork"))
        futures = {pool.submit(compare, job): job for job in jobs}
        results = []
        for future in as_completed(futures):
            try:
                results.append(future.result())
            except Exception as error:
                kind, key = futures[future]
                results.append((kind, key, None, f"worker lost, {type(error).__name__}: {error}"))
        pool.shutdown()
    for kind, key, result, error in results:
        if error is not None:
            failed[key] = "; ".join(filter(None, (failed.get(key), f"{kind}: {error}")))
        elif kind == "shapes":
            shapes[key] = result
        else:
            texts[key] = result
    return shapes, texts, failed


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def box_text(box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*box)


def label(key, names):
    return names.get(key, "-"), f"{key[0]}/{key[1]}"


def stem(key, names):
    name = names.get(key)
    return name.split(".")[0] if name else f"{key[0]}/{key[1]}"


def write_report(out, args, sides, names, shapes, texts, failed, allowed, elapsed):
    print(f"Mask changes of {args.top}", file=out)
    for title, path, (layout, _) in zip(("before", "after"), (args.before, args.after), sides):
        print(f"  {title:<7} {path}  (database unit {layout.dbu:g} um)", file=out)
    print(f"  layers  {args.layers}", file=out)
    print(file=out)

    changed = {key: result for key, result in shapes.items() if result["count"]}
    print("XOR of the shapes on layers that differ", file=out)
    if changed:
        print(f"  {'layer':<22} {'gds':<8} {'class':<27} {'polygons':>9} {'area um2':>14}  differences within um",
              file=out)
        for key, result in sorted(changed.items()):
            name, number = label(key, names)
            print(f"  {name:<22} {number:<8} {layer_class(name):<27} {result['count']:>9} {result['area']:>14.4f}  "
                  f"{box_text(result['box'])}", file=out)
    else:
        print("  none", file=out)
    print(file=out)

    moved = {key: result for key, result in texts.items() if result["before"][0] or result["after"][0]}
    print("Texts that differ in string or position", file=out)
    if moved:
        print(f"  {'layer':<22} {'gds':<8} {'class':<27} {'before only':>11} {'after only':>11}", file=out)
        for key, result in sorted(moved.items()):
            name, number = label(key, names)
            print(f"  {name:<22} {number:<8} {layer_class(name):<27} {result['before'][0]:>11} {result['after'][0]:>11}",
                  file=out)
        for key, result in sorted(moved.items()):
            name, number = label(key, names)
            for side in ("before", "after"):
                count, listed = result[side]
                for string, x, y in listed:
                    print(f"    {number:<8} {side:<6} {string!r} at ({x:.3f}, {y:.3f})", file=out)
                if count > len(listed):
                    print(f"    {number:<8} {side:<6} {count - len(listed)} more", file=out)
    else:
        print(f"  none, on {len(texts)} layers with texts compared", file=out)
    print(file=out)

    compared = sorted(set(shapes) | set(failed))
    equal = [key for key in compared if key not in changed and key not in moved and key not in failed]
    print(f"Layers compared and found equal: {len(equal)} of {len(compared)}", file=out)
    for start in range(0, len(equal), 5):
        print("  " + "  ".join(f"{label(key, names)[0]} {key[0]}/{key[1]}" for key in equal[start:start + 5]),
              file=out)
    print(file=out)

    print("Verdict", file=out)
    status = 0
    for key, error in sorted(failed.items()):
        name, number = label(key, names)
        print(f"  ERROR    {name} {number} was not compared: {error}", file=out)
        status = 2
    differing = {}
    for key in set(changed) | set(moved):
        differing.setdefault(layer_class(names.get(key, "-")), set()).add(stem(key, names))
    if differing.get(BASE_CLASS):
        print(f"  REFUSED  base layers differ: {' '.join(sorted(differing[BASE_CLASS]))}", file=out)
        status = max(status, 1)
    for layer in sorted(differing.get(CONTACT_CLASS, ())):
        if layer in allowed:
            print(f"  NOTE     {layer} differs, allowed because {allowed[layer]}", file=out)
        else:
            print(f"  REFUSED  {layer} differs and needs an explanation (--allow-contact {layer} REASON)", file=out)
            status = max(status, 1)
    for layer in sorted(set(allowed) - differing.get(CONTACT_CLASS, set())):
        print(f"  NOTE     {layer} was allowed to differ and does not", file=out)
    if differing.get(METAL_CLASS):
        print(f"  metal and via layers that differ: {' '.join(sorted(differing[METAL_CLASS]))}", file=out)
    if not differing and not failed:
        print("  no layer differs", file=out)
    main_peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    worker_peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"  run time {elapsed:.0f} s in {args.threads} processes, peak resident {main_peak:.1f} GB "
          f"in the main process and {worker_peak:.1f} GB in the largest worker", file=out)
    print(f"mask_changes: {('PASS', 'FAIL', 'ERROR')[status]}", file=out)
    return status


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def compare_files(args, allowed):
    global DBU, WANT_POLYGONS

    start = time.monotonic()
    names = layer_names(args.layers)
    SIDES.extend(read_layout(path, args.top) for path in (args.before, args.after))

    # Both layouts are scaled to the finer database unit.
    DBU = min(layout.dbu for layout, _ in SIDES)
    WANT_POLYGONS = bool(args.xor)
    keys = set()
    for layout, _ in SIDES:
        keys |= {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}
    labelled = text_layers(SIDES[0][0]) | text_layers(SIDES[1][0])
    jobs = [("shapes", key) for key in keys] + [("texts", key) for key in labelled]
    jobs.sort(key=lambda job: shape_count(SIDES, job[1]), reverse=True)
    shapes, texts, failed = run_jobs(jobs, max(1, args.threads))

    if args.xor:
        output = db.Layout()
        output.dbu = DBU
        top = output.create_cell(args.top)
        for key, result in shapes.items():
            for polygon in result["polygons"]:
                top.shapes(output.layer(*key)).insert(db.Polygon.from_s(polygon))
        output.write(args.xor)

    report = io.StringIO()
    status = write_report(report, args, SIDES, names, shapes, texts, failed, allowed, time.monotonic() - start)
    return status, report.getvalue()


def main():
    default_map = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.tech/klayout/tech/sky130A.lyp"
    parser = argparse.ArgumentParser(
        description="XOR two GDS of one block layer by layer.",
        epilog="Exit status 0 when only metal, via and allowed contact layers differ, 1 when a base layer or "
               "a contact layer not allowed differs, 2 when a file or a layer could not be compared.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="nleq")
    parser.add_argument("--layers", default=str(default_map), help="KLayout layer properties of the PDK")
    parser.add_argument("--threads", type=int, default=4, help="worker processes")
    parser.add_argument("--allow-contact", nargs=2, action="append", default=[], metavar=("LAYER", "REASON"),
                        help="li1 or mcon may differ, for the reason given")
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--xor", help="GDS of the shape differences")
    args = parser.parse_args()

    allowed = {}
    for layer, reason in args.allow_contact:
        if layer not in CONTACT or not reason.strip():
            parser.error(f"--allow-contact takes li1 or mcon and a reason, not {layer!r} {reason!r}")
        allowed[layer] = reason.strip()

    # Any stop before the verdict leaves a report that says so, never an old one.
    output = sys.stdout
    try:
        status, report = compare_files(args, allowed)
    except CompareError as error:
        status, report, output = 2, f"mask_changes: ERROR, {error}\n", sys.stderr
    except Exception as error:
        status, report, output = 2, f"mask_changes: ERROR, {type(error).__name__}: {error}\n", sys.stderr
    print(report, end="", file=output)
    if args.report:
        pathlib.Path(args.report).write_text(report)
    return status


if __name__ == "__main__":
    sys.exit(main())
