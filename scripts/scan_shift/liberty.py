"""Cell functions from Liberty, as Verilog models and as expressions that Python can evaluate."""

import gzip
import re
from pathlib import Path

CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
ATTRIBUTE = re.compile(r'([\w$]+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)
GROUP_HEADER = re.compile(r'([\w$]+)\s*\(([^()]*)\)\s*$', re.S)
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class LibertyError(Exception):
    pass


# Boolean functions

def parse_function(text):
    """Liberty boolean function to a tree of tuples: (var, name), (const, v), (not|and|or|xor, ...)."""
    tokens = re.findall(r"[A-Za-z_][\w$\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise LibertyError(f"cannot parse function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # A space between two operands is an AND in Liberty.
    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "(!01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise LibertyError(f"trailing tokens in {text!r}")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"(~{to_verilog(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# Liberty groups

def split_groups(text, start, end):
    """Top-level groups and own attributes of text[start:end], which is the inside of one group."""
    groups = []
    own = []
    depth = 0
    cursor = start
    header_start = start
    for match in re.finditer(r"[{}]", text[start:end]):
        position = start + match.start()
        if match.group() == "{":
            if depth == 0:
                own.append(text[cursor:position])
                header_start = position
                head = GROUP_HEADER.search(text[cursor:position])
                if not head:
                    raise LibertyError(f"group without a header near {text[cursor:position][-60:]!r}")
                kind, arguments = head.group(1), head.group(2)
                # The header's own text is not an attribute of the parent.
                own[-1] = own[-1][:head.start()]
                body_start = position + 1
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                groups.append((kind, arguments.strip().strip('"'), body_start, position))
                cursor = position + 1
            elif depth < 0:
                raise LibertyError("unbalanced braces")
    if depth:
        raise LibertyError("unbalanced braces")
    own.append(text[cursor:end])
    attributes = {}
    for chunk in own:
        for name, value in ATTRIBUTE.findall(chunk):
            attributes[name] = value.strip().strip('"')
    return groups, attributes


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin: function tree, or None if it has none
        self.storage = None     # (kind, attributes, state names), kind ff, latch or statetable
        self.gating = None

    @property
    def flop(self):
        return self.storage is not None and self.storage[0] == "ff"

    @property
    def latch(self):
        return self.storage is not None and self.storage[0] == "latch"

    def single_input(self):
        """(input pin, output pin, inverting) of a buffer or inverter, else None."""
        if self.storage or len(self.outputs) != 1:
            return None
        (output, tree), = self.outputs.items()
        if tree is None or len(variables(tree)) != 1:
            return None
        pin, = variables(tree)
        if pin not in self.inputs:
            return None
        return pin, output, evaluate(tree, {pin: 1}) == 0

    def storage_output(self):
        """Output pin that shows the stored state and whether it shows it inverted."""
        state, inverse = self.storage[2]
        found = []
        for pin, tree in self.outputs.items():
            if tree == ("var", state):
                found.append((pin, False))
            elif tree == ("var", inverse) or tree == ("not", ("var", state)):
                found.append((pin, True))
        if len(found) != 1:
            raise LibertyError(f"{self.name}: no single output shows the state")
        return found[0]


def parse_cell(name, text, start, end):
    cell = Cell(name)
    groups, attributes = split_groups(text, start, end)
    cell.gating = attributes.get("clock_gating_integrated_cell")
    for kind, arguments, body_start, body_end in groups:
        if kind in ("pin", "ff", "latch", "statetable"):
            _, inner = split_groups(text, body_start, body_end)
        if kind == "pin":
            direction = inner.get("direction")
            function = inner.get("function") or inner.get("state_function")
            if direction == "input":
                cell.inputs.append(arguments)
            elif direction == "output":
                cell.outputs[arguments] = parse_function(function) if function else None
            elif direction != "internal":
                raise LibertyError(f"{name}: pin {arguments} has direction {direction}")
        elif kind in ("ff", "latch"):
            states = [part.strip() for part in arguments.split(",")]
            cell.storage = (kind, inner, states)
        elif kind == "statetable":
            columns = [part.strip().strip('"').split() for part in arguments.split(",")]
            table = inner.get("table", "").replace("\\", " ")
            cell.storage = ("statetable", {"inputs": columns[0], "table": table}, [columns[1][0], None])
        elif kind == "bus":
            raise LibertyError(f"{name}: bus pins are not supported")
    return cell


def liberty_files(flow_home, vts, corner="TT"):
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in sorted(vts):
        found = sorted(path for path in folder.glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")
                       if "FAKE" not in path.name)
        if not found:
            raise LibertyError(f"no {vt} {corner} Liberty in {folder}")
        files.extend(found)
    return files


def closing_brace(text, start, stop):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:stop]):
        depth += 1 if match.group() == "{" else -1
        if depth < 0:
            return start + match.start()
    raise LibertyError("unbalanced braces")


def read_cells(files, wanted):
    """Cells named in wanted from the Liberty files."""
    cells = {}
    for path in files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        headers = list(CELL_HEADER.finditer(text))
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            start = header.end()
            stop = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            cells[name] = parse_cell(name, text, start, closing_brace(text, start, stop))
    return cells


def vts_of(names):
    found = set()
    for name in names:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match:
            found.add(VT_OF_SUFFIX[match.group(1)])
    return found


# Verilog models

def storage_verilog(cell):
    kind, attributes, (state, inverse) = cell.storage
    lines = [f"  reg {state};"]
    if inverse:
        lines.append(f"  wire {inverse} = ~{state};")

    if kind == "ff":
        clock = parse_function(attributes["clocked_on"])
        next_state = to_verilog(parse_function(attributes["next_state"]))
        lines.append(f"  wire clocked_on = {to_verilog(clock)};")
        events = ["posedge clocked_on"]
        branches = []
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear:
            lines.append(f"  wire clear = {to_verilog(parse_function(clear))};")
            events.append("posedge clear")
        if preset:
            lines.append(f"  wire preset = {to_verilog(parse_function(preset))};")
            events.append("posedge preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "X": "1'bx", "T": f"~{state}"}
            branches.append(f"if (clear && preset) {state} <= {both[attributes.get('clear_preset_var1', 'X')]};")
        if clear:
            branches.append(f"if (clear) {state} <= 1'b0;")
        if preset:
            branches.append(f"if (preset) {state} <= 1'b1;")
        branches.append(f"{state} <= {next_state};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))
    elif kind == "latch":
        if "clear" in attributes or "preset" in attributes:
            raise LibertyError(f"{cell.name}: latch with clear or preset is not supported")
        enable = to_verilog(parse_function(attributes["enable"]))
        data = to_verilog(parse_function(attributes["data_in"]))
        lines.append("  always @*")
        lines.append(f"    if ({enable}) {state} = {data};")
    else:
        inputs = attributes["inputs"]
        branches = []
        for row in attributes["table"].split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"]:
                raise LibertyError(f"{cell.name}: statetable row {row.strip()!r} is not supported")
            terms = [{"L": f"~{pin}", "H": pin}[level] for pin, level in zip(inputs, fields[0]) if level != "-"]
            result = fields[2][0]
            if result == "N":
                continue
            condition = " & ".join(terms) if terms else "1'b1"
            branches.append(f"if ({condition}) {state} = 1'b{ {'L': 0, 'H': 1}[result] };")
        lines.append("  always @*")
        lines.append("    " + "\n    else ".join(branches))
    return lines


def cell_verilog(cell):
    pins = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell.inputs]
    lines += [f"  output {pin};" for pin in cell.outputs]
    if cell.storage:
        lines += storage_verilog(cell)
    for pin, tree in cell.outputs.items():
        if tree is None:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(tree)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
