# ASAP7 cell functions from Liberty

import gzip
import itertools
import pathlib
import re

LIBRARY = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
FILES = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]
FLAVOURS = ["R", "L", "SL"]


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.storage = None
        self.attributes = {}

    @property
    def sequential(self):
        return self.storage is not None


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_library(files=None):
    # Pin directions, output functions and storage groups of every cell
    cells = {}
    for name in files or FILES:
        path = LIBRARY / name
        if not path.is_file():
            raise LibertyError(f"missing Liberty file {path}")
        text = read_text(path).replace("\\\n", " ")
        cell = None
        pin = None
        group = None
        depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            opened = stripped.count("{")
            closed = stripped.count("}")
            match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if match:
                kind, argument = match.groups()
                if kind == "cell" and depth == 1:
                    cell = Cell(argument.strip().strip('"'))
                    cells[cell.name] = cell
                elif cell and kind == "pin" and depth == 2:
                    pin = argument.strip().strip('"')
                elif cell and kind in ("ff", "latch", "statetable") and depth == 2:
                    group = kind
                    cell.storage = kind
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if cell and attribute:
                key, value = attribute.groups()
                if pin and depth == 3 and key == "direction":
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs.append(pin)
                elif pin and depth == 3 and key in ("function", "state_function"):
                    cell.functions[pin] = value.strip()
                elif group and depth == 3:
                    cell.attributes[key] = value.strip()
            if cell and group == "statetable" and "table" in stripped:
                table = re.search(r'table\s*:\s*"([^"]*)"', stripped)
                if table:
                    cell.attributes["table"] = table.group(1)
            depth += opened - closed
            if depth <= 2:
                pin = None
                group = None
            if depth <= 1:
                cell = None
        if not cells:
            raise LibertyError(f"no cells read from {path}")

    # Name the same cells for every threshold flavour
    for name in list(cells):
        match = re.match(r"(\w+_ASAP7_75t_)R$", name)
        if match:
            for flavour in FLAVOURS[1:]:
                cells[match.group(1) + flavour] = cells[name]
    return cells


TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<symbol>[!()*+^&|'])|(?P<constant>[01]))")


def parse_function(text):
    # Parse into nested tuples: ("var", name), ("not", x), ("and", ...), ("or", ...), ("xor", a, b)
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"unparsed function {text!r} at {position}")
        position = match.end()
        tokens.append(match.group(match.lastgroup))

    def primary(index):
        token = tokens[index]
        if token == "!":
            node, index = primary(index + 1)
            node = ("not", node)
        elif token == "(":
            node, index = expression(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise LibertyError(f"unbalanced function {text!r}")
            index += 1
        elif token in ("0", "1"):
            node, index = ("const", int(token)), index + 1
        elif re.match(r"[A-Za-z_]", token):
            node, index = ("var", token), index + 1
        else:
            raise LibertyError(f"unexpected {token!r} in {text!r}")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    def term(index):
        node, index = primary(index)
        terms = [node]
        while index < len(tokens) and (tokens[index] in ("*", "&") or
                                       tokens[index] in ("!", "(") or re.match(r"\w", tokens[index])):
            if tokens[index] in ("*", "&"):
                index += 1
            node, index = primary(index)
            terms.append(node)
        return (("and", *terms) if len(terms) > 1 else terms[0]), index

    def exclusive(index):
        node, index = term(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = term(index + 1)
            node = ("xor", node, right)
        return node, index

    def expression(index):
        node, index = exclusive(index)
        terms = [node]
        while index < len(tokens) and tokens[index] in ("+", "|"):
            node, index = exclusive(index + 1)
            terms.append(node)
        return (("or", *terms) if len(terms) > 1 else terms[0]), index

    node, index = expression(0)
    if index != len(tokens):
        raise LibertyError(f"trailing tokens in function {text!r}")
    return node


def evaluate(node, values):
    # Two-valued evaluation
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    if kind == "and":
        return int(all(evaluate(child, values) for child in node[1:]))
    if kind == "or":
        return int(any(evaluate(child, values) for child in node[1:]))
    if kind == "xor":
        return evaluate(node[1], values) ^ evaluate(node[2], values)
    raise LibertyError(f"unknown node {kind}")


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def exact(node, values):
    # Ternary value that the function takes over every resolution of the unknown inputs
    unknown = [name for name in variables(node) if values.get(name) not in (0, 1)]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        resolved = dict(values)
        resolved.update(zip(unknown, choice))
        results.add(evaluate(node, resolved))
        if len(results) == 2:
            return "x"
    return results.pop()
