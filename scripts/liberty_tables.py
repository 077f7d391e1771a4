"""Liberty groups, attributes and table lookup for the view checks."""

import re

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|\\\n|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        if match.group() != "\\\n":
            yield match.group()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0].strip('"') if self.args else ""


def parse(text):
    stream = list(tokens(text))
    position = 0

    def arguments():
        nonlocal position
        if stream[position] != "(":
            raise ValueError(f"expected ( after {stream[position - 1]}")
        position += 1
        values = []
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position])
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while stream[position] != "}":
            word = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                group.attributes[word] = stream[position].strip('"')
                position += 1
                if stream[position] == ";":
                    position += 1
                continue
            args = arguments()
            if stream[position] == "{":
                position += 1
                child = Group(word, args)
                body(child)
                position += 1
                group.groups.append(child)
            else:
                group.complex.setdefault(word, []).append(args)
                if stream[position] == ";":
                    position += 1

    kind = stream[position]
    position += 1
    root = Group(kind, arguments())
    if stream[position] != "{":
        raise ValueError("the file does not open a library group")
    position += 1
    body(root)
    position += 1
    if position != len(stream):
        raise ValueError("text after the library group")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.strip('"').split(",") if value.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return [(0, 1.0)]
    low = 0
    while low < len(axis) - 2 and point > axis[low + 1]:
        low += 1
    share = (point - axis[low]) / (axis[low + 1] - axis[low])
    return [(low, 1.0 - share), (low + 1, share)]


class Table:
    """One table with its template's variables, looked up by variable name."""

    def __init__(self, group, templates):
        self.variables = []
        self.axes = []
        template = templates.get(group.name())
        statements = group.complex.get("values", [])
        if len(statements) != 1:
            raise ValueError(f"table {group.kind} has {len(statements)} values statements")
        values = [numbers([row]) for row in statements[0]]
        if template is None:
            if group.name() != "scalar":
                raise ValueError(f"table template {group.name()} is not defined")
            self.rows = values
            return
        for index in (1, 2):
            variable = template.attributes.get(f"variable_{index}")
            if variable is None:
                continue
            axis = group.complex.get(f"index_{index}", template.complex.get(f"index_{index}"))
            self.variables.append(variable)
            self.axes.append(numbers(axis[0]))
        self.rows = values

    def lookup(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            row = self.rows[0]
            return sum(weight * row[i] for i, weight in interpolate(self.axes[0], point[self.variables[0]]))
        total = 0.0
        for i, first in interpolate(self.axes[0], point[self.variables[0]]):
            for j, second in interpolate(self.axes[1], point[self.variables[1]]):
                total += first * second * self.rows[i][j]
        return total


def library_cell(path):
    with open(path) as handle:
        library = parse(handle.read())
    templates = {group.name(): group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    return library, cells[0], templates


def pins(cell):
    found = list(cell.find("pin"))
    for bus in cell.find("bus"):
        found.extend(bus.find("pin"))
    return found
