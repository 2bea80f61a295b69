import re

# LEF classes that are not standard cells for area and counts
PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP",)}
PHYSICAL_NAMES = re.compile(r"(^|_)(fill|decap|tap|tapcell|endcap)(_|\d|$)", re.IGNORECASE)


class CheckError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ()
        self.width = None
        self.height = None

    @property
    def area(self):
        return self.width * self.height

    @property
    def standard(self):
        """A logic cell of the rows: not a macro, pad, fill, decap or tap."""
        if not self.kind or self.kind[0] != "CORE":
            return False
        if self.kind in PHYSICAL_CLASSES or self.kind[:1] in PHYSICAL_CLASSES:
            return False
        return not PHYSICAL_NAMES.search(self.name)


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        master = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS":
                master.kind = tuple(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "END" and len(words) >= 2 and words[1] == master.name:
                if master.width is None:
                    raise CheckError(f"LEF {path}: macro {master.name} has no SIZE")
                master = None
    if not masters:
        raise CheckError("no macros in the LEF files " + " ".join(paths))
    return masters


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def read_components(path):
    """Components of a DEF by name. Reading stops at END COMPONENTS."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    components = {}
    declared = None
    statement = []
    inside = False
    with handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                component = parse_component(path, statement)
                components[component.name] = component
                statement = []
        else:
            raise CheckError(f"DEF {path} has no complete COMPONENTS section")
    if statement:
        raise CheckError(f"DEF {path}: unfinished component {' '.join(statement[:3])}")
    if declared != len(components):
        raise CheckError(f"DEF {path} declares {declared} components and lists {len(components)}")
    return components


def parse_component(path, words):
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"DEF {path}: unparsed component: {' '.join(words[:8])}")
    name = words[1]
    master = words[2]
    status = "UNPLACED"
    x = y = None
    orient = None
    index = 3
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            place = words[index + 1:index + 7]
            if len(place) < 6 or place[1] != "(" or place[4] != ")":
                raise CheckError(f"DEF {path}: unparsed placement of {name}")
            status = place[0]
            x = int(place[2])
            y = int(place[3])
            orient = place[5]
            index += 7
        else:
            index += 1
    return Component(name, master, status, x, y, orient)


def master_of(masters, component, path):
    master = masters.get(component.master)
    if master is None:
        raise CheckError(f"DEF {path}: {component.name} is a {component.master}, which no LEF given defines")
    return master
