import re


class Unreadable(Exception):
    pass


# DEF orientations as maps of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins_section(path):
    # The header up to the PINS line, and each pin statement of the PINS section with its words, parentheses
    # taken out. The components and nets after it are not read.
    header, section = [], None
    try:
        with open(path) as stream:
            for line in stream:
                if section is None:
                    header.append(line)
                    if re.match(r"\s*PINS\s+\d+\s*;", line):
                        section = []
                elif re.match(r"\s*END\s+PINS\b", line):
                    break
                else:
                    section.append(line)
            else:
                raise Unreadable(f"{path} has no complete PINS section")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    statements = []
    for statement in "".join(section).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: cannot read the pin '{' '.join(words)[:80]}'")
        statements.append((statement, words))
    return "".join(header), statements
