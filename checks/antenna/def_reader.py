import glob
import re

import klayout.db as db

# DEF orientation as quarter turns after a mirror at the x axis, as KLayout applies them
ORIENTS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}


def read_sizes(lef_patterns):
    sizes = {}
    for pattern in lef_patterns:
        for path in glob.glob(pattern):
            macro = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                    elif words[:1] == ["SIZE"] and macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        raise ValueError("no %s section" % name)
    return text[start.end():end.start()]


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.name = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        self.die = tuple(int(value) / self.units for value in die.groups())

        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+ (?!PLACED|FIXED|COVER)\S+(?: [^+;\n]+)?)*)"
                                 r"\s+\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                 section(text, "COMPONENTS"), re.M):
            name, master, _, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)

        self.pin_net = {}
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", section(text, "PINS"), re.M):
            self.pin_net[match.group(1)] = match.group(2)

        # connections only; the routing that follows the first + is skipped
        self.net_terms = {}
        self.term_net = {}
        for block in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
            head = block.split("+", 1)[0]
            name = head.split(None, 1)[0]
            terms = re.findall(r"\( (\S+) (\S+) \)", head)
            self.net_terms[name] = terms
            for term in terms:
                self.term_net[term] = name

    def placement(self, name, sizes):
        """Transformation from the master's frame to this design's frame, in microns."""
        master, x, y, orient = self.components[name]
        width, height = sizes[master]
        rotation, mirror = ORIENTS[orient]
        turn = db.DCplxTrans(1.0, 90.0 * rotation, mirror, db.DVector(0, 0))
        box = turn * db.DBox(0, 0, width, height)
        return db.DCplxTrans(db.DVector(x - box.left, y - box.bottom)) * turn
