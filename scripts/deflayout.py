import re


class Def:
    # die, signal pins and placed components, in microns

    def __init__(self, path):
        self.unit = 1000.0
        self.die = None
        self.pins = {}
        self.components = {}
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and "MICRONS" in words:
                    self.unit = float(words[words.index("MICRONS") + 1])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs) / self.unit, min(ys) / self.unit, max(xs) / self.unit, max(ys) / self.unit)
                elif words[0] in ("PINS", "COMPONENTS") and section is None:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section is not None:
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        self._statement(section, statement)
                        statement = ""

    def _statement(self, section, text):
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if section == "PINS":
            found = re.match(r"\s*-\s+(\S+)", text)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                return
            if found and placed:
                self.pins[found.group(1)] = (int(placed.group(2)) / self.unit, int(placed.group(3)) / self.unit,
                                             placed.group(4))
        else:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            if found and placed:
                self.components[found.group(1)] = (found.group(2), int(placed.group(2)) / self.unit,
                                                   int(placed.group(3)) / self.unit, placed.group(4))


def lef_size(path, macro):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    return None
