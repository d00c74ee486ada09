"""Small LEF and DEF reader for the project's own layout checks."""

import re


class ReadError(Exception):
    pass


def statements(text):
    """Words of each ';'-ended statement, comments removed."""
    text = re.sub(r"#[^\n]*", "", text)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_lef(paths):
    """Layers in stack order, macros and fixed vias of the given LEF files."""
    lef = {"layers": {}, "order": [], "macros": {}, "vias": {}}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            layer = {"name": name, "type": None, "width": None, "dc_limit": None}
            for words in statements(body):
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer["width"] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) != 3 or words[1] != "AVERAGE":
                        raise ReadError(f"{path}: layer {name}: DCCURRENTDENSITY in a form this reader does not take: "
                                        + " ".join(words))
                    layer["dc_limit"] = float(words[2])
            if name not in lef["layers"]:
                lef["order"].append(name)
            lef["layers"][name] = layer
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
            lef["macros"][name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                   "class": kind.group(1).split()}
        for match in re.finditer(r"^\s*(?i:VIA)\s+(\S+).*?\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            layers, current = {}, None
            for words in statements(body):
                if words[0] == "LAYER":
                    current = words[1]
                    layers[current] = []
                elif words[0] == "RECT" and current:
                    layers[current].append([float(value) for value in words[1:5]])
            lef["vias"][name] = layers
    if not lef["layers"]:
        raise ReadError("no LAYER in " + ", ".join(paths))
    return lef


def routing_layers(lef):
    return [name for name in lef["order"] if lef["layers"][name]["type"] == "ROUTING"]


def cut_between(lef, lower, upper):
    order = lef["order"]
    between = order[order.index(lower) + 1:order.index(upper)]
    cuts = [name for name in between if lef["layers"][name]["type"] == "CUT"]
    if len(cuts) != 1:
        raise ReadError(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        if not units:
            raise ReadError(f"{path}: no UNITS")
        self.units = float(units.group(1))
        self.path = path

    def um(self, value):
        return int(value) / self.units

    def rows(self):
        found = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 self.text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
            found.append({"site": site, "x": self.um(x), "y": self.um(y),
                          "width": int(count_x) * self.um(step_x)})
        return found

    def components(self):
        body = section(self.text, "COMPONENTS")
        if body is None:
            raise ReadError(f"{self.path}: no COMPONENTS")
        found = {}
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            found[unescape(match.group(1))] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": self.um(place.group(2)) if place else None,
                "y": self.um(place.group(3)) if place else None,
                "orient": place.group(4) if place else None}
        return found

    def vias(self, lef):
        """Vias of the DEF and the LEF: layers bottom to top, cut count and cut extent (um, about the origin)."""
        found = {}
        for name, layers in lef["vias"].items():
            cut = [layer for layer in layers if lef["layers"].get(layer, {}).get("type") == "CUT"]
            metal = [layer for layer in layers if lef["layers"].get(layer, {}).get("type") == "ROUTING"]
            if len(cut) == 1 and len(metal) == 2:
                rects = layers[cut[0]]
                box = [min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                       max(r[3] for r in rects)]
                metal.sort(key=lef["order"].index)
                found[name] = {"bottom": metal[0], "cut": cut[0], "top": metal[1], "cuts": len(rects), "box": box}
        body = section(self.text, "VIAS") or ""
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1)
            rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if rule:
                size = [self.um(v) for v in re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry).groups()]
                spacing = [self.um(v) for v in re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry).groups()]
                rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
                rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", entry):
                    raise ReadError(f"{self.path}: via {name} has an origin, offset or pattern, which this reader does not take")
                width = cols * size[0] + (cols - 1) * spacing[0]
                height = rows * size[1] + (rows - 1) * spacing[1]
                found[name] = {"bottom": rule.group(1), "cut": rule.group(2), "top": rule.group(3),
                               "cuts": rows * cols, "box": [-width / 2, -height / 2, width / 2, height / 2]}
                continue
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            cuts = [r for r in rects if lef["layers"].get(r[0], {}).get("type") == "CUT"]
            metal = sorted({r[0] for r in rects if lef["layers"].get(r[0], {}).get("type") == "ROUTING"},
                           key=lef["order"].index)
            if len(cuts) == 0 or len(metal) != 2:
                raise ReadError(f"{self.path}: via {name} is in a form this reader does not take")
            box = [min(self.um(r[1]) for r in cuts), min(self.um(r[2]) for r in cuts),
                   max(self.um(r[3]) for r in cuts), max(self.um(r[4]) for r in cuts)]
            found[name] = {"bottom": metal[0], "cut": cuts[0][0], "top": metal[1], "cuts": len(cuts), "box": box}
        return found

    def net_entry(self, kind, net):
        body = section(self.text, kind)
        if body is None:
            return None
        for entry in re.split(r";\s*\n", body):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if match and unescape(match.group(1)) == net:
                return entry
        return None

    def nets(self):
        """Pins of every regular net: name -> [(instance, pin)]."""
        body = section(self.text, "NETS")
        if body is None:
            raise ReadError(f"{self.path}: no NETS")
        found = {}
        for entry in re.split(r";\s*\n", body):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            head = entry.split("+")[0]
            found[unescape(match.group(1))] = [(unescape(inst), pin)
                                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        return found

    def wiring(self, entry, default_width=None):
        """Wire segments and vias of one net entry. Special wiring carries its width; regular wiring
        takes default_width(layer, taper) from the caller."""
        wires, vias = [], []
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NOSHIELD)\s|\bNEW\s", entry)[1:]:
            part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|NONDEFAULTRULE)\b", part)[0]
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            index = 1
            width = None
            taper = False
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = self.um(words[index])
                index += 1
            points = []
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    coords = words[index + 1:end]
                    x = points[-1][0] if coords[0] == "*" else self.um(coords[0])
                    y = points[-1][1] if coords[1] == "*" else self.um(coords[1])
                    points.append((x, y))
                    index = end + 1
                elif word == "+":
                    keyword = words[index + 1]
                    if keyword == "SHAPE" or keyword == "MASK":
                        index += 3
                    elif keyword == "RECT":
                        index += 10
                    elif keyword == "STYLE":
                        raise ReadError("a wire with a STYLE, which this reader does not take")
                    else:
                        raise ReadError(f"unknown wiring keyword {keyword}")
                elif word == "TAPER":
                    taper = True
                    index += 1
                elif word == "TAPERRULE":
                    raise ReadError("a wire with a TAPERRULE, which this reader does not take")
                elif word == "RECT":
                    index += 10
                elif word == "VIRTUAL":
                    index += 4
                elif word == "MASK":
                    index += 2
                elif re.fullmatch(r"[A-Za-z_]\S*", word):
                    if not points:
                        raise ReadError(f"via {word} without a point")
                    vias.append({"name": word, "at": points[-1]})
                    index += 1
                else:
                    raise ReadError(f"unparsed wiring word {word!r} on {layer}")
            if width is None:
                width = default_width(layer, taper) if default_width else None
            for start, end in zip(points, points[1:]):
                wires.append({"layer": layer, "width": width, "start": start, "end": end})
        return wires, vias

    def nondefault_rules(self):
        body = section(self.text, "NONDEFAULTRULES") or ""
        found = {}
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            found[match.group(1)] = {layer: self.um(width) for layer, width in
                                     re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
        return found
