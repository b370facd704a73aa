#!/usr/bin/env python3
"""Behavioural Verilog models of a Liberty library's cells, from their function, ff and latch groups."""
import argparse
import re
import sys


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-!\[\]:]+|[{}();,]', text)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(tokens):
    # Liberty is nested "kind (names) { ... }" groups and "key : value ;" attributes
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1].attributes[token] = value
            position += 3
            while position < len(tokens) and tokens[position] != ";" and tokens[position] != "}":
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            end = tokens.index(")", position)
            names = [name.strip('"') for name in tokens[position + 2:end] if name != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        position += 1
    return root


def expression(text):
    # Liberty operators: ! and postfix ' for not, & * or a space for and, | + for or, ^ for xor
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(~" + parse_not() + ")"
        term = parse_atom()
        while peek() == "'":
            take()
            term = "(~" + term + ")"
        return term

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token in ("0", "1"):
            return "1'b" + token
        return token

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {text!r}")
    return result


def edge(text):
    text = text.strip()
    match = re.fullmatch(r"!\s*\(?\s*([A-Za-z_]\w*)\s*\)?", text)
    if match:
        return "negedge " + match.group(1), "(~" + match.group(1) + ")"
    if re.fullmatch(r"[A-Za-z_]\w*", text):
        return "posedge " + text, text
    raise ValueError(f"cannot take an edge of {text!r}")


def cell_model(cell, delay):
    pins = []
    for pin in cell.find("pin"):
        for name in pin.names:
            pins.append((name, pin))
    for bus in cell.find("bus"):
        raise ValueError("bus pins")
    directions = {name: pin.attributes.get("direction") for name, pin in pins}
    if "inout" in directions.values() or cell.find("statetable"):
        return None
    ports = [name for name, _ in pins if directions[name] in ("input", "output")]
    lines = [f"module {cell.names[0]} ({', '.join(ports)});"]
    for name, pin in pins:
        if directions[name] in ("input", "output"):
            lines.append(f"  {directions[name]} {name};")

    for kind in ("ff", "latch"):
        for group in cell.find(kind):
            state, inverse = group.names
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            clear = group.attributes.get("clear")
            preset = group.attributes.get("preset")
            if kind == "ff":
                clock_event, _ = edge(group.attributes["clocked_on"])
                events = [clock_event]
                for control in (clear, preset):
                    if control:
                        events.append(edge(control)[0])
                lines.append(f"  always @({' or '.join(events)})")
                assign = f"<= #{delay}"
                data = expression(group.attributes["next_state"])
                enable = None
            else:
                lines.append("  always @*")
                assign = f"<= #{delay}"
                data = expression(group.attributes["data_in"])
                enable = expression(group.attributes["enable"])
            branches = []
            if clear:
                branches.append((edge(clear)[1], "1'b0"))
            if preset:
                branches.append((edge(preset)[1], "1'b1"))
            text = ""
            for condition, value in branches:
                text += f"if ({condition}) {state} {assign} {value}; else "
            if enable is None:
                text += f"{state} {assign} {data};"
            else:
                text += f"if ({enable}) {state} {assign} {data};"
            lines.append("    " + text)

    for name, pin in pins:
        if directions[name] != "output":
            continue
        function = pin.attributes.get("function")
        if function is None:
            lines.append(f"  assign {name} = 1'bx;")
            continue
        value = expression(function)
        enable = pin.attributes.get("three_state")
        if enable:
            value = f"({expression(enable)}) ? 1'bz : {value}"
        lines.append(f"  assign {name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--delay", default="0.1", help="clock-to-output delay of every state element, in ns")
    arguments = parser.parse_args()

    with open(arguments.liberty) as channel:
        library = parse(tokenize(channel.read()))
    libraries = library.find("library")
    if not libraries:
        sys.exit(f"no library group in {arguments.liberty}")
    models = []
    skipped = []
    for cell in libraries[0].find("cell"):
        model = cell_model(cell, arguments.delay)
        if model is None:
            skipped.append(cell.names[0])
        else:
            models.append(model)
    with open(arguments.output, "w") as channel:
        channel.write(f"// generated by tb/scan/cell_models.py from {arguments.liberty.split('/')[-1]}\n")
        channel.write("`timescale 1ns/10ps\n")
        channel.write("\n\n".join(models) + "\n")
    print(f"{len(models)} cell models written, left out: {' '.join(skipped)}")


if __name__ == "__main__":
    main()
