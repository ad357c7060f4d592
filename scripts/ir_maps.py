#!/usr/bin/env python3
# Static drop maps of the sign-off runs

import argparse
import json
import os
import re
import sys

import numpy
import pandas
import klayout.db as kdb
import klayout.lay as klay

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
RAILS = ["VDD", "VSS"]
IR_FACTOR = 1.25
IR_LIMIT_PCT = 3.0
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# ten steps from dark blue to dark red
PALETTE = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x3def8a,
           0x95fb51, 0xdedd32, 0xfca50e, 0xe4460a]

# picture width in pixels, the legend and text as shares of the map
WIDTH = 1000
LEGEND_UM = 0.22
TEXT_UM = 0.018


class InputError(Exception):
    pass


def log(message):
    print(f"ir_maps: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path} is empty")
    return path


# read one sign-off level: drops, sources, supply and die
class Level:
    def __init__(self, folder, name):
        self.folder = folder
        self.name = name
        report_file = need(os.path.join(folder, "report.json"))
        try:
            with open(report_file) as handle:
                figures = json.load(handle)["figures"]
            self.width = float(figures["die_width_um"])
            self.height = float(figures["die_height_um"])
            self.power_mw = float(figures["power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{report_file}: no die size or power in its figures ({error})")
        self.rails = {rail: self.read_rail(rail) for rail in RAILS}

    def read_rail(self, rail):
        ir = os.path.join(self.folder, "ir")
        volts, sources, charged = read_script(need(os.path.join(ir, f"{rail}.tcl")))
        csv_file = need(os.path.join(ir, f"{rail}.voltage.csv"))
        log(f"reading {csv_file}")
        try:
            table = pandas.read_csv(csv_file, dtype={"Instance": str, "Terminal": str, "Layer": str})
        except (ValueError, pandas.errors.ParserError) as error:
            raise InputError(f"{csv_file}: {error}")
        if list(table.columns) != VOLTAGE_COLUMNS:
            raise InputError(f"{csv_file}: columns {list(table.columns)}, expected {VOLTAGE_COLUMNS}")
        if table.empty:
            raise InputError(f"{csv_file}: no nodes")
        for column in ("X location", "Y location", "Voltage"):
            values = pandas.to_numeric(table[column], errors="coerce")
            bad = values.isna() | ~numpy.isfinite(values)
            if bad.any():
                row = int(bad.idxmax())
                raise InputError(f"{csv_file}: line {row + 2} has no number in '{column}'")
            table[column] = values
        if table["Instance"].isna().any() or (table["Terminal"] != rail).any():
            raise InputError(f"{csv_file}: a node has no instance or is not on {rail}")
        voltage = table["Voltage"].to_numpy()
        if voltage.min() < -0.1 * volts or voltage.max() > 1.1 * volts:
            raise InputError(f"{csv_file}: voltages from {voltage.min()} to {voltage.max()} V, "
                             f"outside a {volts} V supply")

        # A ground net's voltage comes either as its rise or as the supply less
        # that rise, so take the drop as the distance to the nearer rail.
        if rail == "VDD":
            drop = volts - voltage
        else:
            drop = numpy.minimum(voltage, volts - voltage)
        x = table["X location"].to_numpy()
        y = table["Y location"].to_numpy()
        outside = (x < -0.01) | (y < -0.01) | (x > self.width + 0.01) | (y > self.height + 0.01)
        if outside.any():
            row = int(numpy.argmax(outside))
            raise InputError(f"{csv_file}: line {row + 2} lies outside the {self.width} x {self.height} um die")
        worst = float(drop.max()) * 1e3
        logged = read_log(need(os.path.join(ir, f"{rail}.log")))
        if abs(worst - logged) > max(0.01, 0.01 * logged):
            raise InputError(f"{csv_file}: worst drop {worst:.3f} mV, but its log reports {logged:.3f} mV")
        log(f"{self.name} {rail}: {len(table)} nodes, worst {worst:.3f} mV at peak power, "
            f"{len(sources)} sources")
        return {"volts": volts, "x": x, "y": y, "drop": drop * 1e3,
                "instance": table["Instance"].to_numpy(), "sources": sources, "charged": charged}


# supply and feed points of one rail from sign-off's analysis script
def read_script(tcl_file):
    volts = None
    sources = []
    charged = {}
    with open(tcl_file) as handle:
        for line in handle:
            if line.startswith("set ::so::watts"):
                for name in SLICES:
                    match = re.search(rf'"{name}" "([^"]+)"', line)
                    charged[name] = float(match.group(1)) if match else 0.0
            match = re.match(r'set ::so::volts "(\S+)"', line)
            if match:
                volts = float(match.group(1))
            if line.startswith("set ::so::sources"):
                sources = [(layer, [int(value) for value in box]) for layer, *box in re.findall(
                    r'list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]', line)]
    if volts is None or volts <= 0:
        raise InputError(f"{tcl_file}: no supply voltage")
    if not sources:
        raise InputError(f"{tcl_file}: no sources")
    return volts, sources, charged


# worst drop that the analysis printed, mV
def read_log(log_file):
    with open(log_file) as handle:
        for line in handle:
            match = re.match(r"Worstcase IR drop:\s*(\S+) V", line)
            if match:
                return abs(float(match.group(1))) * 1e3
    raise InputError(f"{log_file}: no 'Worstcase IR drop' line")


# die, units and slice placements of the top's DEF
def read_def(def_file):
    need(def_file)
    log(f"reading {def_file}")
    units = die = None
    slices = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and " dce_slice " in line:
                match = re.match(r"\s*- (\S+) dce_slice \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise InputError(f"{def_file}: cannot read the placement in '{line.strip()}'")
                name, x, y, orient = match.groups()
                slices[name] = (int(x), int(y), orient)
    if units is None or die is None:
        raise InputError(f"{def_file}: no UNITS or DIEAREA")
    missing = [name for name in SLICES if name not in slices]
    if missing:
        raise InputError(f"{def_file}: no placement of {', '.join(missing)}")
    scale = 1.0 / units
    placements = {name: (x * scale, y * scale, orient) for name, (x, y, orient) in slices.items()}
    return scale, [value * scale for value in die], placements


# slice coordinates into the top's, for the orientations without rotation
def place(x, y, width, height, origin_x, origin_y, orient):
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "S":
        return origin_x + width - x, origin_y + height - y
    if orient == "FN":
        return origin_x + width - x, origin_y + y
    if orient == "FS":
        return origin_x + x, origin_y + height - y
    raise InputError(f"slice orientation {orient} is not handled")


# worst drop of every bin, NaN where no node lies
def bin_worst(x, y, drop, box, step):
    columns = int(numpy.ceil((box[2] - box[0]) / step))
    rows = int(numpy.ceil((box[3] - box[1]) / step))
    column = numpy.clip(((x - box[0]) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((y - box[1]) / step).astype(int), 0, rows - 1)
    grid = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(grid, row * columns + column, drop)
    grid[grid == -numpy.inf] = numpy.nan
    return grid.reshape(rows, columns)


# a colour scale of ten steps up to a round maximum
def scale_top(worst):
    for step in (0.1, 0.125, 0.15, 0.2, 0.25, 0.3, 0.4, 0.5, 0.6, 0.8, 1.0, 1.25, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0):
        if worst <= 10 * step:
            return 10 * step
    return float(numpy.ceil(worst))


class Picture:
    def __init__(self, box):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("MAP")
        self.box = box
        self.span = max(box[2] - box[0], box[3] - box[1])
        self.layers = []

    def layer(self, color):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, color))
        return self.cell.shapes(index)

    def outline(self, shapes, box, width):
        x0, y0, x1, y1 = box
        for edge in ((x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1),
                     (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)):
            shapes.insert(kdb.DBox(*edge))

    def text(self, shapes, words, x, y, size=1.0):
        shapes.insert(kdb.DText(words, kdb.DTrans(kdb.DVector(x, y)), size * TEXT_UM * self.span, 2))

    # draw the binned drops as runs of equal colour along each row
    def heat(self, grid, origin_x, origin_y, step, top):
        steps = len(PALETTE)
        self.layer(0xd8d8d8).insert(kdb.DBox(*self.box))
        level = numpy.clip((numpy.nan_to_num(grid) / top * steps).astype(int), 0, steps - 1)
        level[numpy.isnan(grid)] = -1
        shapes = [self.layer(color) for color in PALETTE]
        for row in range(level.shape[0]):
            line = level[row]
            start = 0
            for column in range(1, len(line) + 1):
                if column == len(line) or line[column] != line[start]:
                    if line[start] >= 0:
                        shapes[line[start]].insert(kdb.DBox(
                            origin_x + start * step, origin_y + row * step,
                            min(origin_x + column * step, self.box[2]), min(origin_y + (row + 1) * step, self.box[3])))
                    start = column

    def legend(self, top, unit_label):
        steps = len(PALETTE)
        left = self.box[2] + 0.04 * self.span
        height = (self.box[3] - self.box[1]) * 0.7
        bottom = self.box[1] + 0.02 * (self.box[3] - self.box[1])
        labels = self.layer(0x000000)
        for index, color in enumerate(PALETTE):
            self.layer(color).insert(kdb.DBox(left, bottom + index * height / steps,
                                              left + 0.04 * self.span, bottom + (index + 1) * height / steps))
        for index in range(steps + 1):
            self.text(labels, f"{top * index / steps:.2f}", left + 0.05 * self.span,
                      bottom + index * height / steps - 0.008 * self.span, 0.9)
        self.text(labels, unit_label, left, bottom + height + 0.025 * self.span, 0.9)
        self.layer(0xd8d8d8).insert(kdb.DBox(left, bottom + height + 0.06 * self.span,
                                             left + 0.04 * self.span, bottom + height + 0.09 * self.span))
        self.text(labels, "no node", left + 0.05 * self.span, bottom + height + 0.065 * self.span, 0.9)

    def save(self, file_name, title, note):
        labels = self.layer(0x000000)
        self.text(labels, title, self.box[0], self.box[3] + 0.075 * self.span, 1.1)
        self.text(labels, note, self.box[0], self.box[3] + 0.03 * self.span, 0.9)
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        # insert the layers in drawing order, the last one on top
        for index, color in self.layers:
            node = klay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.frame_color = color
            node.fill_color = color
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        extent = kdb.DBox(self.box[0] - 0.02 * self.span, self.box[1] - 0.03 * self.span,
                          self.box[2] + LEGEND_UM * self.span, self.box[3] + 0.13 * self.span)
        view.zoom_box(extent)
        height = int(WIDTH * extent.height() / extent.width())
        view.save_image_with_options(file_name, WIDTH, height, 0, 0, 0, extent, False)
        log(f"wrote {file_name} ({os.path.getsize(file_name) // 1024} KB)")


# cross and label at a worst point, the label kept inside the picture
def mark(picture, shapes, grounds, labels, x, y, words):
    arm = 0.012 * picture.span
    shapes.insert(kdb.DBox(x - arm, y - arm / 6, x + arm, y + arm / 6))
    shapes.insert(kdb.DBox(x - arm / 6, y - arm, x + arm / 6, y + arm))
    width = 0.85 * TEXT_UM * picture.span * len(words)
    middle_x = (picture.box[0] + picture.box[2]) / 2
    middle_y = (picture.box[1] + picture.box[3]) / 2
    text_x = x - arm - width if x < middle_x else x + arm
    text_x = min(max(text_x, picture.box[0] + arm), picture.box[2] - arm - width)
    text_y = y - 2.5 * arm if y > middle_y else y + arm
    size = TEXT_UM * picture.span
    grounds.insert(kdb.DBox(text_x - 0.2 * size, text_y - 0.3 * size, text_x + width, text_y + 1.1 * size))
    picture.text(labels, words, text_x, text_y)


def feed_points(picture, sources, scale, color, least):
    shapes = picture.layer(color)
    for layer, (x0, y0, x1, y1) in sources:
        x0, y0, x1, y1 = (value * scale for value in (x0, y0, x1, y1))
        grow_x = max(0.0, (least - (x1 - x0)) / 2)
        grow_y = max(0.0, (least - (y1 - y0)) / 2)
        shapes.insert(kdb.DBox(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y))


def worst_node(drop, names):
    ties = numpy.flatnonzero(drop >= drop.max() - 1e-6)
    for index in ties:
        if not re.match(r"(FILLER|TAP|DECAP|PHY)", str(names[index])):
            return int(index)
    return int(ties[0])


def percent(millivolts, volts):
    return 100.0 * millivolts / (volts * 1e3)


# the slice alone at 1.25 times its peak run's power
def slice_map(level, rail, scale, run, out_file):
    data = level.rails[rail]
    drop = IR_FACTOR * data["drop"]
    worst = worst_node(drop, data["instance"])
    top = scale_top(drop[worst])
    picture = Picture([0.0, 0.0, level.width, level.height])
    step = 1.62
    picture.heat(bin_worst(data["x"], data["y"], drop, picture.box, step), 0.0, 0.0, step, top)
    picture.outline(picture.layer(0x000000), picture.box, 0.4)
    feed_points(picture, data["sources"], scale, 0x000000, 0.6)
    marks = picture.layer(0xffffff)
    grounds = picture.layer(0xffffff)
    labels = picture.layer(0x000000)
    mark(picture, marks, grounds, labels, data["x"][worst], data["y"][worst],
         f"{drop[worst]:.2f} mV at {data['instance'][worst]}")
    picture.legend(top, "mV")
    picture.save(out_file, f"dce_slice {rail} drop at {IR_FACTOR} x peak power, run {run}",
                 "Black: the M6 pin pieces that sign-off feeds. White cross: worst point.")
    return {"drop": drop[worst], "x": data["x"][worst], "y": data["y"][worst], "cell": data["instance"][worst]}


# the top with each slice's own drop placed in its outline, all at 1.25 times peak power
def top_map(top_level, slice_level, rail, scale, die, placements, run, out_file):
    top = top_level.rails[rail]
    part = slice_level.rails[rail]
    volts = top["volts"]
    at_slice = {}
    for name in SLICES:
        rows = numpy.flatnonzero(top["instance"] == name)
        if len(rows) != 1:
            raise InputError(f"{top_level.folder}: {len(rows)} nodes of {name} on {rail}, expected one")
        at_slice[name] = float(top["drop"][rows[0]])
    own = ~numpy.isin(top["instance"], SLICES)
    xs = [top["x"][own]]
    ys = [top["y"][own]]
    drops = [IR_FACTOR * top["drop"][own]]
    worst = {}
    index = worst_node(drops[0], top["instance"][own])
    worst["top"] = {"drop": drops[0][index], "x": xs[0][index], "y": ys[0][index],
                    "cell": top["instance"][own][index], "slice": None, "at_slice": None}
    for name in SLICES:
        origin_x, origin_y, orient = placements[name]
        x, y = place(part["x"], part["y"], slice_level.width, slice_level.height, origin_x, origin_y, orient)
        drop = IR_FACTOR * (part["drop"] + at_slice[name])
        index = worst_node(drop, part["instance"])
        worst[name] = {"drop": drop[index], "x": x[index], "y": y[index], "cell": part["instance"][index],
                       "slice": float(part["drop"].max()), "at_slice": at_slice[name],
                       "charged_w": top["charged"].get(name, 0.0)}
        if worst[name]["charged_w"] <= 0.0:
            log(f"WARNING the top's {rail} analysis charges {name} with no power, "
                f"so its drop there leaves out the slice's current")
        xs.append(x)
        ys.append(y)
        drops.append(drop)
    x = numpy.concatenate(xs)
    y = numpy.concatenate(ys)
    drop = numpy.concatenate(drops)
    highest = scale_top(drop.max())
    picture = Picture(die)
    step = 1.62
    picture.heat(bin_worst(x, y, drop, die, step), die[0], die[1], step, highest)
    outlines = picture.layer(0x000000)
    picture.outline(outlines, die, 0.8)
    for name in SLICES:
        origin_x, origin_y, orient = placements[name]
        picture.outline(outlines, (origin_x, origin_y, origin_x + slice_level.width,
                                   origin_y + slice_level.height), 0.8)
    feed_points(picture, top["sources"], scale, 0x000000, 2.5)
    marks = picture.layer(0xffffff)
    grounds = picture.layer(0xffffff)
    labels = picture.layer(0x000000)
    for name, entry in worst.items():
        title = "top's own cells" if name == "top" else name
        mark(picture, marks, grounds, labels, entry["x"], entry["y"],
             f"{title} {entry['drop']:.2f} mV")
    picture.legend(highest, "mV")
    picture.save(out_file, f"dce_top {rail} drop at {IR_FACTOR} x peak power, run {run}",
                 "Slices: own drop plus the top's at the instance. Black: bump feed points.")
    return worst, volts


def write_table(table_file, run, results, slice_worst, limit_mv, volts):
    lines = [
        f".. Generated by scripts/ir_maps.py from the sign-off of {run}.",
        "   Edit the script, not this file, and write it again with make ir-maps.",
        "",
        f"The figures come from the sign-off of {run}. The limit is {IR_LIMIT_PCT:.0f}% of {volts} V,",
        f"{limit_mv:.1f} mV, on each rail at {IR_FACTOR} times the peak run's power.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Rail",
        "     - Slice's own at peak (mV)",
        "     - Top's at the instance at peak (mV)",
        f"     - Worst at {IR_FACTOR}x (mV)",
        f"     - Worst at {IR_FACTOR}x (%)",
        "     - Margin left (mV)",
        "     - Worst point, cell and place in the top (um)",
    ]
    for name in ["top"] + SLICES:
        for rail in RAILS:
            entry = results[rail][name]
            title = "top's own cells" if name == "top" else f"``{name}``"
            own = "" if entry["slice"] is None else f" {entry['slice']:.2f}"
            at = "" if entry["at_slice"] is None else f" {entry['at_slice']:.2f}"
            cell = entry["cell"].replace("\\", "")
            lines += [
                f"   * - {title}",
                f"     - {rail}",
                f"     -{own}",
                f"     -{at}",
                f"     - {entry['drop']:.2f}",
                f"     - {percent(entry['drop'], volts):.2f}",
                f"     - {limit_mv - entry['drop']:.2f}",
                f"     - ``{cell}`` ({entry['x']:.1f}, {entry['y']:.1f})",
            ]
    for rail in RAILS:
        entry = slice_worst[rail]
        cell = entry["cell"].replace("\\", "")
        lines += [
            "   * - ``dce_slice`` alone",
            f"     - {rail}",
            f"     - {entry['drop'] / IR_FACTOR:.2f}",
            "     -",
            f"     - {entry['drop']:.2f}",
            f"     - {percent(entry['drop'], volts):.2f}",
            f"     - {limit_mv - entry['drop']:.2f}",
            f"     - ``{cell}`` ({entry['x']:.1f}, {entry['y']:.1f}) in the slice",
        ]
    uncharged = sorted({name for rail in RAILS for name in SLICES if results[rail][name]["charged_w"] <= 0.0})
    if uncharged:
        lines += [
            "",
            f"The top's analysis of that run charges {', '.join(uncharged)} with no power. Its drop at",
            "those instances leaves out the slices' own current, so it understates the drop over them.",
        ]
    os.makedirs(os.path.dirname(os.path.abspath(table_file)), exist_ok=True)
    with open(table_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {table_file}")


def main():
    parser = argparse.ArgumentParser(description="Static drop maps of the sign-off runs")
    parser.add_argument("--slice", default="build/signoff/dce_slice", help="sign-off output folder of the slice")
    parser.add_argument("--top", default="build/signoff/dce_top", help="sign-off output folder of the top")
    parser.add_argument("--def", dest="def_file", default="build/dce_top/final.def", help="the top's final DEF")
    parser.add_argument("--run", required=True, help="name of the sign-off run, printed with every figure")
    parser.add_argument("--images", default="doc/images")
    parser.add_argument("--table", default="doc/ir_table.rst")
    args = parser.parse_args()

    try:
        # read both levels and the top's placement of the slices
        slice_level = Level(args.slice, "dce_slice")
        top_level = Level(args.top, "dce_top")
        scale, die, placements = read_def(args.def_file)
        if [round(value, 3) for value in die] != [0.0, 0.0, round(top_level.width, 3), round(top_level.height, 3)]:
            raise InputError(f"{args.def_file}: die {die} differs from sign-off's "
                             f"{top_level.width} x {top_level.height} um")
        for name in SLICES:
            log(f"{name} at ({placements[name][0]:.3f}, {placements[name][1]:.3f}) {placements[name][2]}")

        # draw both rails of both pictures
        os.makedirs(args.images, exist_ok=True)
        results = {}
        slice_worst = {}
        volts = None
        for rail in RAILS:
            name = rail.lower()
            slice_worst[rail] = slice_map(slice_level, rail, scale, args.run,
                                          os.path.join(args.images, f"ir_slice_{name}.png"))
            results[rail], volts = top_map(top_level, slice_level, rail, scale, die, placements, args.run,
                                           os.path.join(args.images, f"ir_top_{name}.png"))
    except InputError as error:
        print(f"ir_maps: FAIL {error}", flush=True)
        return 1

    # print and write the worst drops
    limit_mv = IR_LIMIT_PCT / 100.0 * volts * 1e3
    for rail in RAILS:
        for name, entry in results[rail].items():
            verdict = "within" if entry["drop"] <= limit_mv else "OVER"
            log(f"{name:8} {rail}: {entry['drop']:.2f} mV ({percent(entry['drop'], volts):.2f}%) at 1.25x, "
                f"{verdict} the {limit_mv:.1f} mV limit")
    write_table(args.table, args.run, results, slice_worst, limit_mv, volts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
