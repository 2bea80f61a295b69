from def_cells import CheckError

PORT = "PIN"


def read_nets(path, special=False):
    """Connections of a DEF by net name, each a set of (instance, pin) pairs.

    A port appears as ("PIN", port name). Routing is skipped. With special set,
    nets of SPECIALNETS are added as "SPECIALNETS:name".
    """
    sections = ("NETS", "SPECIALNETS") if special else ("NETS",)
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    nets = {}
    found = set()
    with handle:
        section = None
        declared = 0
        listed = 0
        statement = None
        connecting = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if len(words) >= 2 and words[0] in sections and words[-1] == ";":
                    section = words[0]
                    declared = int(words[1])
                    listed = 0
                continue
            if statement is None:
                if words[:2] == ["END", section]:
                    if listed != declared:
                        raise CheckError(f"DEF {path} declares {declared} {section} and lists {listed}")
                    found.add(section)
                    section = None
                    continue
                if not words:
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise CheckError(f"DEF {path}:{number}: unparsed line in {section}: {line.strip()[:80]}")
                name = words[1]
                if section != "NETS":
                    name = f"{section}:{name}"
                if name in nets:
                    raise CheckError(f"DEF {path}:{number}: net {words[1]} listed twice")
                statement = nets[name] = set()
                listed += 1
                connecting = True
                words = words[2:]
            if connecting:
                connecting = add_connections(path, number, statement, words)
            if line.rstrip().endswith(";"):
                statement = None
        if section is not None or statement is not None:
            raise CheckError(f"DEF {path} ends inside {section}")
    if "NETS" not in found:
        raise CheckError(f"DEF {path} has no complete NETS section")
    return nets


def add_connections(path, number, members, words):
    """Add the ( instance pin ) groups of one line. False once the connections end."""
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return False
        if word != "(":
            raise CheckError(f"DEF {path}:{number}: unparsed connection at {' '.join(words[index:index + 4])}")
        close = index + 1
        while close < len(words) and words[close] != ")":
            close += 1
        if close >= len(words) or close < index + 3:
            raise CheckError(f"DEF {path}:{number}: unparsed connection at {' '.join(words[index:index + 4])}")
        members.add((words[index + 1], words[index + 2]))
        index = close + 1
    return True


def read_pin_directions(paths):
    """Signal pin directions of every LEF macro: {master: {pin: direction}}."""
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        master = None
        pin = None
        direction = None
        use = "SIGNAL"
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = words[1]
                pins[master] = {}
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) >= 2 and pin is None:
                pin = words[1]
                direction = None
                use = "SIGNAL"
            elif pin is not None and words[0] == "DIRECTION":
                direction = words[1]
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    pins[master][pin] = direction or "INOUT"
                pin = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == master:
                master = None
    if not pins:
        raise CheckError("no macros in the LEF files " + " ".join(paths))
    return pins
