import argparse
import math
import os
import sys

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
RAILS = ("VDD", "VSS")
RESULT_FIELDS = {"power": 4, "sources": 4, "die": 6, "macro": 7}


class CheckError(Exception):
    pass


def read_voltages(path, rail, supply):
    """Return (instance, x, y, drop in volts) for every instance pin of the rail."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise CheckError(f"{path}: the header is {header!r}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                name, terminal, _, x, y, volts = fields
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()!r}")
            if not math.isfinite(volts):
                raise CheckError(f"{path} line {number} has no voltage: {line.strip()!r}")
            if terminal != rail:
                raise CheckError(f"{path} line {number} is on {terminal}, not {rail}")
            drop = supply - volts if rail == "VDD" else volts
            rows.append((name.replace("\\", ""), x, y, drop))
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def read_results(directory):
    results = {kind: [] for kind in RESULT_FIELDS}
    path = os.path.join(directory, "results.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in RESULT_FIELDS or len(fields) != RESULT_FIELDS[fields[0]]:
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()!r}")
            results[fields[0]].append(fields[1:])
    return results


def read_tiles(directory):
    path = os.path.join(directory, "tiles.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    tiles = []
    with open(path) as file:
        file.readline()
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()!r}")
            index, name, orient = fields[:3]
            x_min, y_min, x_max, y_max, dbu = (float(field) for field in fields[3:])
            tiles.append({"index": index, "name": name, "orient": orient,
                          "box": (x_min / dbu, y_min / dbu, x_max / dbu, y_max / dbu)})
    if not tiles:
        raise CheckError(f"{path} lists no row decoder")
    return tiles


def worst(rows):
    return max(rows, key=lambda row: row[3])


# The centre is the stretch of the die's width around its middle that no row decoder covers, over the whole height.
# The top's own logic and the buffer SRAMs sit there between the tiles.
def centre_span(results, top_name, tiles):
    dies = {fields[0]: [float(value) for value in fields[1:]] for fields in results["die"]}
    if top_name not in dies:
        raise CheckError(f"the top session recorded no die of {top_name}")
    die = dies[top_name]
    middle = (die[0] + die[2]) / 2
    low, high = die[0], die[2]
    for tile in tiles:
        x_min, _, x_max, _ = tile["box"]
        if x_min < middle < x_max:
            raise CheckError(f"{tile['name']} covers the middle of the die, so there is no centre to read")
        if x_max <= middle:
            low = max(low, x_max)
        else:
            high = min(high, x_min)
    return low, high


def measure(arguments, results):
    tiles = read_tiles(arguments.dir)
    centre = centre_span(results, arguments.top, tiles)
    tile_names = {tile["name"] for tile in tiles}
    rails = {}
    for rail in RAILS:
        top = read_voltages(os.path.join(arguments.dir, f"{arguments.top}_{rail.lower()}.csv"), rail, arguments.supply)
        pins = {row[0]: row for row in top}
        in_centre = [row for row in top if centre[0] <= row[1] <= centre[1] and row[0] not in tile_names]
        if not in_centre:
            raise CheckError(f"no instance of {arguments.top} lies in the centre, x {centre[0]:.1f} to "
                             f"{centre[1]:.1f} um")
        measured = {"top": top, "top_worst": worst(top), "centre": centre, "centre_worst": worst(in_centre),
                    "tiles": []}
        for tile in tiles:
            if tile["name"] not in pins:
                raise CheckError(f"the top's voltage file of {rail} has no entry for {tile['name']}")
            own = read_voltages(os.path.join(arguments.dir, f"row_decoder_{tile['index']}_{rail.lower()}.csv"),
                                rail, arguments.supply)
            measured["tiles"].append({"tile": tile, "pins": pins[tile["name"]][3], "own": own, "own_worst": worst(own)})
        decoder_worst = max(part["own_worst"][3] for part in measured["tiles"])
        measured["sum"] = measured["top_worst"][3] + decoder_worst
        rails[rail] = measured
    return tiles, rails


def report(arguments, results, rails):
    limit = arguments.supply * arguments.limit_pct / 100
    share = lambda volts: 100 * volts / arguments.supply
    place = lambda row: f"{row[0]} ({row[1]:.1f}, {row[2]:.1f})"
    lines = [f"ir_map: databases {arguments.top_db} and {arguments.decoder_db}",
             f"ir_map: power file {arguments.power} at {arguments.scale} x, SRAMs at their fixed figures, "
             f"supply {arguments.supply} V"]
    for level, name, watts in results["power"]:
        lines.append(f"ir_map: power {level} {name} {1e3 * float(watts):.2f} mW")
    for part, rail, count in results["sources"]:
        lines.append(f"ir_map: {count} {rail} source points for {part}")
    lines.append(f"{'rail':5} {'part':64} {'drop (mV)':>10} {'supply (%)':>11}  worst at")
    for rail, measured in rails.items():
        row = measured["top_worst"]
        lines.append(f"{rail:5} {arguments.top:64} {1e3 * row[3]:10.2f} {share(row[3]):11.2f}  {place(row)}")
        row = measured["centre_worst"]
        span = f"{arguments.top} in the centre, x {measured['centre'][0]:.1f} to {measured['centre'][1]:.1f} um"
        lines.append(f"{rail:5} {span:64} {1e3 * row[3]:10.2f} {share(row[3]):11.2f}  {place(row)}")
        for part in measured["tiles"]:
            name = part["tile"]["name"]
            lines.append(f"{rail:5} {arguments.top + ' at the pins of ' + name:64} {1e3 * part['pins']:10.2f} "
                         f"{share(part['pins']):11.2f}")
        for part in measured["tiles"]:
            row = part["own_worst"]
            lines.append(f"{rail:5} {'row_decoder in ' + part['tile']['name']:64} {1e3 * row[3]:10.2f} "
                         f"{share(row[3]):11.2f}  {place(row)}")
        lines.append(f"{rail:5} {'sum of the worst of both levels':64} {1e3 * measured['sum']:10.2f} "
                     f"{share(measured['sum']):11.2f}  limit {1e3 * limit:.2f} mV")
    failed = [rail for rail, measured in rails.items() if measured["sum"] > limit]
    figures = ", ".join(f"{rail} {1e3 * measured['sum']:.2f} mV ({share(measured['sum']):.2f}%)"
                        for rail, measured in rails.items())
    centre = ", ".join(f"{rail} {1e3 * measured['centre_worst'][3]:.2f} mV" for rail, measured in rails.items())
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"ir_map {verdict}: {figures} of {arguments.supply} V, top plus row decoder at "
                 f"{arguments.scale} x full load, against {arguments.limit_pct:g}%; centre of the die {centre}")
    return lines, not failed


# PICTURE
# A viridis-like ramp, so that empty bins (white) stand apart from low drop.
RAMP = ((0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
        (1.0, (253, 231, 37)))
BIN_UM = 1.0


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def to_top(tile, x, y, die):
    x_min, y_min, x_max, y_max = tile["box"]
    x, y = x - die[0], y - die[1]
    mirror_x = tile["orient"] in ("MY", "R180")
    mirror_y = tile["orient"] in ("MX", "R180")
    return (x_max - x if mirror_x else x_min + x), (y_max - y if mirror_y else y_min + y)


class Canvas:
    def __init__(self):
        import klayout.db as db
        import klayout.lay as lay
        self.db, self.lay = db, lay
        self.view = lay.LayoutView()
        index = self.view.create_layout(True)
        self.layout = self.view.cellview(index).layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("ir_map")
        self.view.select_cell(self.cell.cell_index(), index)
        self.view.clear_layers()
        self.lines = self.add_layer(1, 0x000000, 1)
        self.sources = self.add_layer(2, 0xff2020, 1)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                           ("default-text-size", "5"), ("text-color", "#000000")):
            self.view.set_config(key, value)

    def add_layer(self, number, rgb, width):
        node = self.lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = rgb
        node.fill_color = rgb
        node.dither_pattern = 1
        node.width = width
        self.view.insert_layer(self.view.end_layers(), node)
        return self.layout.layer(number, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(self.db.DBox(x0, y0, x1, y1))

    def text(self, string, x, y, size=5.0):
        self.cell.shapes(self.lines).insert(self.db.DText(string, self.db.DTrans(self.db.DVector(x, y)), size, -1))

    def image(self, values, columns, rows, x, y, pixel, top):
        red, green, blue = [], [], []
        for value in values:
            rgb = colour(value / top) if value is not None else (255, 255, 255)
            red.append(float(rgb[0]))
            green.append(float(rgb[1]))
            blue.append(float(rgb[2]))
        image = self.lay.Image(columns, rows, red, green, blue)
        image.min_value = 0.0
        image.max_value = 255.0
        for number, value in enumerate(values):
            if value is None:
                image.set_mask(number % columns, number // columns, False)
        image.trans = self.db.DCplxTrans(pixel, 0, False, self.db.DVector(x, y))
        self.view.insert_image(image)

    def save(self, path, area, width):
        box = self.db.DBox(*area)
        height = round(width * box.height() / box.width())
        self.view.max_hier()
        self.view.save_image_with_options(path, width, height, 0, 1, 0, box, False)


def heat_map(canvas, points, areas, size, origin, top):
    """Draw the worst drop in each bin, and fill each macro area with its own drop."""
    columns, rows = (int(size[0] / BIN_UM) + 1, int(size[1] / BIN_UM) + 1)
    values = [None] * (columns * rows)
    for (x0, y0, x1, y1), drop in areas:
        for row in range(max(int(y0 / BIN_UM), 0), min(int(y1 / BIN_UM) + 1, rows)):
            for column in range(max(int(x0 / BIN_UM), 0), min(int(x1 / BIN_UM) + 1, columns)):
                values[row * columns + column] = drop
    for x, y, drop in points:
        column, row = int(x / BIN_UM), int(y / BIN_UM)
        if 0 <= column < columns and 0 <= row < rows:
            number = row * columns + column
            values[number] = drop if values[number] is None else max(values[number], drop)

    # A bin between the pin points of wide cells is empty. Two passes give it the worst of its neighbours.
    for _ in range(2):
        filled = list(values)
        for number, value in enumerate(values):
            if value is not None:
                continue
            row, column = divmod(number, columns)
            neighbours = [values[(row + dy) * columns + column + dx] for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1))
                          if 0 <= column + dx < columns and 0 <= row + dy < rows]
            neighbours = [value for value in neighbours if value is not None]
            if neighbours:
                filled[number] = max(neighbours)
        values = filled
    canvas.image(values, columns, rows, origin[0], origin[1], BIN_UM, top)


def colour_bar(canvas, x, y, height, top, label):
    steps, columns = 100, 8
    values = [top * (step + 0.5) / steps for step in range(steps) for _ in range(columns)]
    canvas.image(values, columns, steps, x, y, height / steps, top)
    width = columns * height / steps
    canvas.box(canvas.lines, x, y, x + width, y + height)
    for tick in range(5):
        canvas.text(f"{1e3 * top * tick / 4:.1f}", x + width + 2, y + height * tick / 4 - 2)
    canvas.text(label, x, y + height + 4)


def draw(arguments, results, tiles, rails):
    canvas = Canvas()
    dies = {fields[0]: tuple(float(value) for value in fields[1:]) for fields in results["die"]}
    macros = {}
    for level, name, *box in results["macro"]:
        macros.setdefault(level, {})[name] = tuple(float(value) for value in box)
    top_die, decoder_die = dies[arguments.top], dies["row_decoder"]
    top_size = (top_die[2] - top_die[0], top_die[3] - top_die[1])
    decoder_size = (decoder_die[2] - decoder_die[0], decoder_die[3] - decoder_die[1])
    limit = arguments.supply * arguments.limit_pct / 100
    tile_names = {tile["name"] for tile in tiles}
    gap = 25.0
    y = 0.0

    # TOP LEVEL WITH THE ROW DECODERS
    for rail in RAILS:
        measured = rails[rail]
        y -= top_size[1] + gap
        drops = {row[0]: row[3] for row in measured["top"]}
        points = [(row[1] - top_die[0], row[2] - top_die[1], row[3]) for row in measured["top"]
                  if row[0] not in macros[arguments.top]]
        areas = [((box[0] - top_die[0], box[1] - top_die[1], box[2] - top_die[0], box[3] - top_die[1]), drops[name])
                 for name, box in macros[arguments.top].items() if name not in tile_names]
        for part in measured["tiles"]:
            for name, x, y_own, drop in part["own"]:
                x_top, y_top = to_top(part["tile"], x, y_own, decoder_die)
                points.append((x_top - top_die[0], y_top - top_die[1], part["pins"] + drop))
            for name, box in macros["row_decoder"].items():
                drop = part["pins"] + next(row[3] for row in part["own"] if row[0] == name)
                corners = [to_top(part["tile"], box[0], box[1], decoder_die),
                           to_top(part["tile"], box[2], box[3], decoder_die)]
                areas.append(((min(c[0] for c in corners) - top_die[0], min(c[1] for c in corners) - top_die[1],
                               max(c[0] for c in corners) - top_die[0], max(c[1] for c in corners) - top_die[1]),
                              drop))
        heat_map(canvas, points, areas, top_size, (0.0, y), limit)
        canvas.box(canvas.lines, 0.0, y, top_size[0], y + top_size[1])
        for name, box in macros[arguments.top].items():
            canvas.box(canvas.lines, box[0] - top_die[0], y + box[1] - top_die[1], box[2] - top_die[0],
                       y + box[3] - top_die[1])
        with open(os.path.join(arguments.dir, f"{arguments.top}_{rail.lower()}.vsrc")) as vsrc:
            for line in vsrc:
                x, y_source, size, _ = (float(field) for field in line.split(","))
                canvas.box(canvas.sources, x - top_die[0] - size / 2, y + y_source - top_die[1] - size / 2,
                           x - top_die[0] + size / 2, y + y_source - top_die[1] + size / 2)
        canvas.text(f"{rail}: {arguments.top} with the row decoders, worst {1e3 * measured['sum']:.2f} mV "
                    f"(top {1e3 * measured['top_worst'][3]:.2f} + row decoder "
                    f"{1e3 * (measured['sum'] - measured['top_worst'][3]):.2f}), sources in red",
                    0.0, y + top_size[1] + 4)
    colour_bar(canvas, top_size[0] + 12, y, 2 * top_size[1] + gap, limit, "mV")

    # ROW DECODER ALONE
    y -= decoder_size[1] + gap
    decoder_worst = max(part["own_worst"][3] for rail in RAILS for part in rails[rail]["tiles"])
    decoder_top = 0.5e-3 * max(1, math.ceil(decoder_worst / 0.5e-3))
    x = 0.0
    for rail in RAILS:
        part = max(rails[rail]["tiles"], key=lambda part: part["own_worst"][3])
        drops = {row[0]: row[3] for row in part["own"]}
        points = [(row[1] - decoder_die[0], row[2] - decoder_die[1], row[3]) for row in part["own"]
                  if row[0] not in macros["row_decoder"]]
        areas = [((box[0] - decoder_die[0], box[1] - decoder_die[1], box[2] - decoder_die[0],
                   box[3] - decoder_die[1]), drops[name]) for name, box in macros["row_decoder"].items()]
        heat_map(canvas, points, areas, decoder_size, (x, y), decoder_top)
        canvas.box(canvas.lines, x, y, x + decoder_size[0], y + decoder_size[1])
        for name, box in macros["row_decoder"].items():
            canvas.box(canvas.lines, x + box[0] - decoder_die[0], y + box[1] - decoder_die[1],
                       x + box[2] - decoder_die[0], y + box[3] - decoder_die[1])
        canvas.text(f"{rail}: row_decoder alone, worst {1e3 * part['own_worst'][3]:.2f} mV", x, y + decoder_size[1] + 4)
        canvas.text(f"in {part['tile']['name']}", x, y - 8)
        x += decoder_size[0] + gap
    colour_bar(canvas, x, y, decoder_size[1], decoder_top, "mV")
    centre = rails[RAILS[0]]["centre"]
    caption = [f"Static drop at {arguments.scale:g} x full load, supply {arguments.supply:g} V",
               f"Limit {1e3 * limit:.1f} mV ({arguments.limit_pct:g}%) for both levels together",
               f"Centre, x {centre[0] - top_die[0]:.1f} to {centre[1] - top_die[0]:.1f} um: worst "
               + ", ".join(f"{rail} {1e3 * rails[rail]['centre_worst'][3]:.2f} mV" for rail in RAILS),
               "White: no cell"]
    for line, string in enumerate(caption):
        canvas.text(string, x + 40, y + decoder_size[1] - 10 - 10 * line)
    sources = [f"Databases: {arguments.top_db}, {arguments.decoder_db}", f"Power: {arguments.power}"]
    for line, string in enumerate(sources):
        canvas.text(string, 0.0, y - 22 - 10 * line)
    canvas.save(arguments.picture, (-5.0, y - 20.0 - 10 * len(sources), top_size[0] + 55, 8.0), 1600)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True, help="module name of the top")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--decoder-db", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--picture")
    arguments = parser.parse_args()
    try:
        results = read_results(arguments.dir)
        tiles, rails = measure(arguments, results)
        lines, passed = report(arguments, results, rails)
        if arguments.picture:
            draw(arguments, results, tiles, rails)
            print(f"ir_map: picture {arguments.picture}")
            return 0
    except (CheckError, OSError) as error:
        print(f"ir_map FAIL: cannot run: {error}")
        return 1
    with open(os.path.join(arguments.dir, "summary.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
