"""Cell sizes from LEF and the cells, pins and net connections of a DEF, without KLayout."""
import re
import sys

PHYSICAL_CELLS = re.compile(r"(FILLER|DECAP|TAPCELL)")
MACRO_HEIGHT = 10.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        sys.exit("no MACRO SIZE in the LEF files")
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "nets": {}, "regions": {}, "groups": {}}
    section = None
    statement = ""
    skipping = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            line = line.strip()

            # connections come before the first option of a net, and the routing is not needed
            if section == "NETS":
                if skipping:
                    skipping = not line.endswith(";")
                    continue
                statement += " " + line
                head, plus, _ = statement.partition(" + ")
                if plus or statement.endswith(";"):
                    parse_net(design, head.strip(" ;"))
                    skipping = not line.endswith(";")
                    statement = ""
                continue

            statement += " " + line
            if not line.endswith(";"):
                continue
            if section == "COMPONENTS":
                parse_component(design, statement.strip())
            elif section in ("REGIONS", "GROUPS"):
                parse_region(design, section.lower(), statement.strip(" ;"))
            else:
                parse_pin(design, statement.strip())
            statement = ""
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"{path}: no {key.upper()} line")
    if len(design["die"]) != 4:
        sys.exit(f"{path}: DIEAREA is not a rectangle")
    for key in ("components", "pins", "nets"):
        if not design[key]:
            sys.exit(f"{path}: no {key}")
    return design


# a region's boxes, or a group's region and members
def parse_region(design, kind, statement):
    words = statement.split()
    name = words[1]
    if kind == "regions":
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["regions"][name] = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
    else:
        design["groups"][name] = statement.partition(" + ")[0].split()[2:]


def parse_component(design, statement):
    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not match:
        sys.exit(f"unplaced or unparsed component: {statement[:120]}")
    name, cell, x, y, orient = match.groups()
    design["components"].append((name.replace("\\", ""), cell, int(x), int(y), orient))


def parse_pin(design, statement):
    if "+ USE POWER" in statement or "+ USE GROUND" in statement:
        return
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if not place:
        sys.exit(f"unplaced or unparsed pin: {statement[:120]}")
    name = statement.split()[1].replace("\\", "")
    design["pins"].append((name, int(place.group(1)), int(place.group(2))))


def parse_net(design, statement):
    if not statement.startswith("- "):
        sys.exit(f"unparsed net: {statement[:120]}")
    name = statement.split()[1].replace("\\", "")
    members = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in members]


def cell_size(sizes, cell, orient):
    if cell not in sizes:
        sys.exit(f"no LEF size for {cell}")
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height
