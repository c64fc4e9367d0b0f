import re

UNITS_PATTERN = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def read_macros(paths):
    """Size and pin directions of each LEF macro."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_macro_sizes(paths):
    return {name: macro["size"] for name, macro in read_macros(paths).items()}


def read_netlist_masters(path, known):
    """Master of each instance in a flat structural Verilog netlist."""
    masters = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) in known:
                masters[found.group(2)] = found.group(1)
    return masters


def def_statements(text, section):
    """Statements of one DEF section, each as a list of words."""
    start = re.search(r"^\s*%s\s+\d+\s*;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END %s" % section, start.end())
    body = text[start.end():end]
    return [statement.split() for statement in body.split(";") if statement.strip().startswith("-")]


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file, in microns."""
    text = open(path).read()
    units = int(UNITS_PATTERN.search(text).group(1))
    design = {"units": units}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = found.groups()
        rows.append({"site": site, "x": int(x) / units, "y": int(y) / units,
                     "count": int(count_x) * int(count_y), "step": int(step_x) / units})
    design["rows"] = rows

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        placement = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placement.update(status=word, x=int(words[index + 2]) / units,
                                 y=int(words[index + 3]) / units, orient=words[index + 5])
        components[def_name(name)] = placement
    design["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        pin = {"net": None, "direction": None, "use": None, "layer": None, "layers": [], "x": None, "y": None,
               "shape": None}
        name = def_name(words[1])
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = def_name(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                if pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                    pin["shape"] = tuple(int(words[index + offset]) / units for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                pin["x"] = int(words[index + 2]) / units
                pin["y"] = int(words[index + 3]) / units
        pins[name] = pin
    design["pins"] = pins

    nets = {}
    for words in def_statements(text, "NETS"):
        name = def_name(words[1])
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 2 < len(words):
                connections.append((def_name(words[index + 1]), words[index + 2]))
            if word in ("+", "ROUTED", "NEW"):
                break
        nets[name] = connections
    design["nets"] = nets

    special_layers = set()
    for words in def_statements(text, "SPECIALNETS"):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and re.match(r"^[A-Za-z]+\d+$", words[index + 1]):
                special_layers.add(words[index + 1])
    design["special_layers"] = special_layers
    return design


def def_name(name):
    return name.replace("\\", "")
