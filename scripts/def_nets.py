"""Read the NETS and SPECIALNETS sections of a DEF file as one text entry per net."""
import re

SECTIONS = ("NETS", "SPECIALNETS")
NAME = re.compile(r"^\s*-\s+(\S+)")


class DefError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines(keepends=True)
    except OSError as error:
        raise DefError(f"{error.strerror}: {path}")


def section_bounds(lines, section, path):
    """Return the index of the section's header line and of its END line."""
    header = re.compile(rf"^{section}\s+\d+\s*;")
    start = next((index for index, line in enumerate(lines) if header.match(line)), None)
    if start is None:
        raise DefError(f"{path} has no {section} section")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == f"END {section}"), None)
    if end is None:
        raise DefError(f"{path}: {section} section has no end")
    return start, end


def entries(lines, start, end, path):
    """Return [(name, first line index, last line index + 1)] of the entries between start and end."""
    found = []
    index = start + 1
    while index < end:
        match = NAME.match(lines[index])
        if not match:
            raise DefError(f"{path}:{index + 1}: unparsed line: {lines[index].strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"{path}:{first + 1}: entry of {match.group(1)} has no end")
        found.append((match.group(1), first, index + 1))
        index += 1
    return found


def read_sections(path):
    """Return the file's lines and {section: {net: (first, stop)}} with each entry's line range."""
    lines = read_lines(path)
    sections = {}
    for section in SECTIONS:
        start, end = section_bounds(lines, section, path)
        table = {}
        for name, first, stop in entries(lines, start, end, path):
            name = plain_name(name)
            if name in table:
                raise DefError(f"{path}: net {name} appears twice in {section}")
            table[name] = (first, stop)
        sections[section] = table
    return lines, sections


def plain_name(name):
    """The database's name of a DEF name, without its escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def entry_text(lines, span):
    return "".join(lines[span[0]:span[1]])


def split_entry(text):
    """Split an entry into its connection list and the rest (wiring and properties)."""
    body = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
    plus = re.search(r"(^|\s)\+\s", body)
    connections = body[:plus.start()] if plus else body.rstrip().rstrip(";")
    rest = body[plus.start():] if plus else ""
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections), rest


def read_names(path):
    """Names of a list file, one a line: the first word of each line that is not empty or a comment."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise DefError(f"{error.strerror}: {path}")
    return [line.split()[0] for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
