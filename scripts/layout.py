# LEF and DEF reader

import re
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


# Read the sizes and classes of the cells and sites of LEF files
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        current = None
        kind = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and current is None:
                current, kind = words[1], words[0]
                (masters if kind == "MACRO" else sites)[current] = {"class": "", "size": None}
            elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current is not None and words[0] == "SIZE" and len(words) >= 4:
                (masters if kind == "MACRO" else sites)[current]["size"] = (float(words[1]), float(words[3]))
            elif current is not None and words[0] == "CLASS" and kind == "MACRO":
                masters[current]["class"] = " ".join(words[1:])
    return masters, sites


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = []
        self._read(Path(path).read_text())

    def _read(self, text):
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise LayoutError(f"{self.path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append({"site": site, "x": int(x) / self.units, "y": int(y) / self.units,
                              "count": (int(count_x), int(count_y)),
                              "step": (int(step_x or 0) / self.units, int(step_y or 0) / self.units)})
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise LayoutError(f"{self.path}: no COMPONENTS section")
        for statement in section.group(2).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise LayoutError(f"{self.path}: cannot read the component '{' '.join(words[:6])}'")
            component = {"name": words[1].replace("\\", ""), "master": words[2], "place": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    x, y = int(words[index + 2]), int(words[index + 3])
                    component["place"] = (x / self.units, y / self.units, words[index + 5])
            self.components.append(component)
        if len(self.components) != int(section.group(1)):
            raise LayoutError(f"{self.path}: {len(self.components)} components read, {section.group(1)} declared")

    # Give the bounding box of the rows, in micrometres
    def core(self, sites):
        if not self.rows:
            raise LayoutError(f"{self.path}: no ROW statements")
        boxes = []
        for row in self.rows:
            if row["site"] not in sites or sites[row["site"]]["size"] is None:
                raise LayoutError(f"{self.path}: no LEF gives the site {row['site']}")
            width, height = sites[row["site"]]["size"]
            count_x, count_y = row["count"]
            step_x, step_y = row["step"]
            boxes.append((row["x"], row["y"], row["x"] + (count_x - 1) * step_x + width,
                          row["y"] + (count_y - 1) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
