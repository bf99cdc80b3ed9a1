"""Reading of placed DEF and LEF abstracts for the layout checks."""
import os
import re

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COUNTED = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS",
           "GROUPS", "FILLS", "NONDEFAULTRULES", "SCANCHAINS", "STYLES", "PINPROPERTIES"}


class LayoutError(Exception):
    pass


def expand(path):
    return os.path.expandvars(os.path.expanduser(path))


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def read_lef(paths):
    """Class and size of every MACRO and SITE in the given LEF files."""
    cells = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and ";" not in line:
                name = words[1]
                cells[name] = {"class": None, "size": None, "file": path}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                if cells[name]["size"] is None:
                    raise LayoutError(f"{path}: {name} has no SIZE")
                name = None
            elif words[0] == "CLASS" and cells[name]["class"] is None:
                cells[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                try:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise LayoutError(f"{path}: can't read '{line.strip()}'") from None
        if name is not None:
            raise LayoutError(f"{path}: {name} has no END")
    return cells


def read_def(path):
    """DIEAREA, ROWS, COMPONENTS, PINS and NETS (connections only) of a DEF, in microns."""
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = TOKEN.findall(text)
    design = {"path": path, "units": None, "die": None, "rows": []}
    section, declared, items = None, 0, []
    index = 0
    while index < len(tokens):
        if tokens[index] == "END":
            closed = tokens[index + 1] if index + 1 < len(tokens) else ""
            if section is not None and closed == section:
                if len(items) != declared:
                    raise LayoutError(f"{path}: {section} declares {declared} items and holds {len(items)}")
                design[section] = items
                section = None
            index += 2
            continue
        try:
            if tokens[index] == "PROPERTYDEFINITIONS":
                index = tokens.index("PROPERTYDEFINITIONS", index + 1) + 1
                continue
            end = tokens.index(";", index)
        except ValueError:
            raise LayoutError(f"{path}: file ends inside a statement") from None
        statement = tokens[index:end]
        index = end + 1
        if not statement:
            continue
        if section is not None:
            items.append(statement)
        elif statement[0] == "-":
            raise LayoutError(f"{path}: '{shown(statement)}' stands outside a section")
        elif statement[0] in COUNTED:
            section, items = statement[0], []
            declared = int(number(path, statement, 1))
        elif statement[0] == "UNITS":
            design["units"] = number(path, statement, 3)
        elif statement[0] == "DIEAREA":
            design["die"] = statement
        elif statement[0] == "ROW":
            design["rows"].append(statement)
    if section is not None:
        raise LayoutError(f"{path}: {section} has no END")
    if not design["units"]:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = design["units"]

    # die outline
    if design["die"] is None:
        raise LayoutError(f"{path}: no DIEAREA")
    points = points_of(path, design["die"], scale)
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    if len(points) != 2:
        raise LayoutError(f"{path}: DIEAREA is not a rectangle")
    design["die"] = (min(xs), min(ys), max(xs), max(ys))

    # rows
    design["rows"] = [parse_row(path, row, scale) for row in design["rows"]]

    if "COMPONENTS" in design:
        design["COMPONENTS"] = dict(parse_component(path, s, scale) for s in design["COMPONENTS"])
    if "PINS" in design:
        design["PINS"] = dict(parse_pin(path, s, scale) for s in design["PINS"])
    if "NETS" in design:
        design["NETS"] = dict(parse_net(path, s) for s in design["NETS"])
    return design


def need(design, section):
    if section not in design:
        raise LayoutError(f"{design['path']}: no {section} section")
    return design[section]


def number(path, statement, position):
    try:
        return float(statement[position])
    except (IndexError, ValueError):
        raise LayoutError(f"{path}: can't parse '{shown(statement)}'") from None


def shown(statement):
    text = " ".join(statement)
    return text if len(text) < 120 else text[:117] + "..."


def points_of(path, statement, scale):
    points = []
    for position, token in enumerate(statement):
        if token == "(":
            if statement[position + 3:position + 4] != [")"]:
                raise LayoutError(f"{path}: can't parse '{shown(statement)}'")
            points.append((number(path, statement, position + 1) / scale,
                           number(path, statement, position + 2) / scale))
    return points


def parse_row(path, statement, scale):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    if len(statement) < 6 or statement[5] not in ORIENTS:
        raise LayoutError(f"{path}: can't parse '{shown(statement)}'")
    row = {"site": statement[2], "x": number(path, statement, 3) / scale,
           "y": number(path, statement, 4) / scale, "count": (1, 1), "step": (0.0, 0.0)}
    if "DO" in statement:
        at = statement.index("DO")
        row["count"] = (int(number(path, statement, at + 1)), int(number(path, statement, at + 3)))
    if "STEP" in statement:
        at = statement.index("STEP")
        row["step"] = (number(path, statement, at + 1) / scale, number(path, statement, at + 2) / scale)
    return row


def parse_component(path, statement, scale):
    if len(statement) < 3 or statement[0] != "-":
        raise LayoutError(f"{path}: can't parse component '{shown(statement)}'")
    component = {"name": plain(statement[1]), "master": statement[2], "status": "UNPLACED",
                 "x": None, "y": None, "orient": None}
    for position in range(3, len(statement) - 1):
        if statement[position] == "+" and statement[position + 1] in ("PLACED", "FIXED", "COVER"):
            at = position + 2
            if statement[at:at + 1] != ["("] or statement[at + 3:at + 4] != [")"] \
                    or statement[at + 4:at + 5] == [] or statement[at + 4] not in ORIENTS:
                raise LayoutError(f"{path}: can't parse component '{shown(statement)}'")
            component["status"] = statement[position + 1]
            component["x"] = number(path, statement, at + 1) / scale
            component["y"] = number(path, statement, at + 2) / scale
            component["orient"] = statement[at + 4]
    return component["name"], component


def parse_pin(path, statement, scale):
    if len(statement) < 2 or statement[0] != "-":
        raise LayoutError(f"{path}: can't parse pin '{shown(statement)}'")
    pin = {"name": plain(statement[1]), "net": None, "direction": None, "use": "SIGNAL",
           "reach": 0.0, "places": []}
    for position in range(2, len(statement) - 1):
        if statement[position] != "+":
            continue
        keyword, value = statement[position + 1], statement[position + 2:position + 3]
        if keyword == "NET" and value:
            pin["net"] = plain(value[0])
        elif keyword == "DIRECTION" and value:
            pin["direction"] = value[0]
        elif keyword == "USE" and value:
            pin["use"] = value[0]
        elif keyword in ("LAYER", "POLYGON"):
            end = statement.index("+", position + 1) if "+" in statement[position + 1:] else len(statement)
            for x, y in points_of(path, statement[position:end], scale):
                pin["reach"] = max(pin["reach"], abs(x), abs(y))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            place = points_of(path, statement[position + 2:position + 6], scale)
            if len(place) != 1:
                raise LayoutError(f"{path}: can't parse pin '{shown(statement)}'")
            pin["places"].append(place[0])
    return pin["name"], pin


def parse_net(path, statement):
    if len(statement) < 2 or statement[0] != "-":
        raise LayoutError(f"{path}: can't parse net '{shown(statement)}'")
    connections = []
    position = 2
    while position < len(statement) and statement[position] != "+":
        if statement[position] != "(" or ")" not in statement[position:]:
            raise LayoutError(f"{path}: can't parse net '{shown(statement)}'")
        close = statement.index(")", position)
        inside = statement[position + 1:close]
        if len(inside) < 2:
            raise LayoutError(f"{path}: can't parse net '{shown(statement)}'")
        connections.append((plain(inside[0]), plain(inside[1])))
        position = close + 1
    return plain(statement[1]), connections


def footprint(component, cells):
    """Placed box of a component in microns; E, W, FE and FW turn it by 90 degrees."""
    cell = cells.get(component["master"])
    if cell is None:
        raise LayoutError(f"no LEF for {component['master']} ({component['name']})")
    if component["x"] is None:
        raise LayoutError(f"{component['name']} is not placed")
    width, height = cell["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design, cells):
    """Bounding box of the DEF's rows."""
    rows = design["rows"]
    if not rows:
        raise LayoutError(f"{design['path']}: no ROW statements")
    boxes = []
    for row in rows:
        site = cells.get(row["site"])
        if site is None:
            raise LayoutError(f"no LEF SITE {row['site']}")
        width, height = site["size"]
        columns, lines = row["count"]
        step_x, step_y = row["step"]
        boxes.append((row["x"], row["y"],
                      row["x"] + (columns - 1) * step_x + width,
                      row["y"] + (lines - 1) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
