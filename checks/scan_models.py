#!/usr/bin/env python3
"""Writes SystemVerilog models of the cells that a netlist uses, from the
kit's Liberty: combinational outputs from their functions, flip-flops and
latches from their groups, macros as stubs whose outputs stay low. The clock
gate is written by hand, because its Liberty state is not a flip-flop or a
latch group."""

import re
import sys

CLOCK_GATE = """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse(text):
    """Liberty text as nested groups: [kind, arguments, attributes, children]."""
    root = ["root", [], {}, []]
    stack = [root]
    tokens = [t for t in TOKEN.findall(text.replace("\\\n", " ")) if not t.startswith("/*")]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            # A simple attribute has one value, and its semicolon may be missing
            stack[-1][2][token] = tokens[i + 2].strip('"')
            i += 4 if i + 3 < len(tokens) and tokens[i + 3] == ";" else 3
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            end = tokens.index(")", i)
            arguments = [t.strip('"') for t in tokens[i + 2:end] if t != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = [token, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                i = end + 2
            else:
                i = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            i += 1
    return root


def expression(function, names):
    """A Liberty function in Verilog syntax."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names.get(m.group(1), m.group(1)), text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", text)
    return text


def cell_model(cell, types):
    name = cell[1][0]
    if name == "sg13g2_slgcp_1":
        return CLOCK_GATE
    ports = []
    outputs = []
    state = None
    for child in cell[3]:
        kind, arguments, attributes = child[0], child[1], child[2]
        if kind == "pin":
            direction = attributes.get("direction", "")
            if direction in ("input", "output", "inout"):
                ports.append((arguments[0], direction, 1))
                if direction == "output":
                    outputs.append((arguments[0], attributes.get("function")))
        elif kind == "bus":
            width = types.get(attributes.get("bus_type"), 1)
            direction = attributes.get("direction", "")
            for pin in child[3]:
                if pin[0] == "pin" and "direction" in pin[2]:
                    direction = pin[2]["direction"]
            ports.append((arguments[0], direction, width))
            if direction == "output":
                outputs.append((arguments[0], None))
        elif kind in ("ff", "latch"):
            state = (kind, arguments, attributes)
    lines = ["module %s (%s);" % (name, ", ".join(p[0] for p in ports))]
    for port, direction, width in ports:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", port))
    names = {}
    if state is not None:
        kind, (state_name, inverse_name), attributes = state
        names = {state_name: state_name, inverse_name: "~" + state_name}
        lines.append("  reg %s;" % state_name)
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if kind == "ff":
            clock = attributes["clocked_on"]
            edges = ["posedge %s" % clock]
            if clear:
                edges.append("%s %s" % ("negedge" if clear.startswith("!") else "posedge", clear.lstrip("!")))
            if preset:
                edges.append("%s %s" % ("negedge" if preset.startswith("!") else "posedge", preset.lstrip("!")))
            lines.append("  always @(%s)" % " or ".join(edges))
            body = []
            if clear:
                body.append("if (%s) %s <= 1'b0;" % (expression(clear, {}), state_name))
            if preset:
                body.append("if (%s) %s <= 1'b1;" % (expression(preset, {}), state_name))
            body.append("%s <= %s;" % (state_name, expression(attributes["next_state"], {})))
            lines.append("    " + "\n    else ".join(body))
        else:
            lines.append("  always @*")
            body = []
            if clear:
                body.append("if (%s) %s = 1'b0;" % (expression(clear, {}), state_name))
            body.append("if (%s) %s = %s;" % (expression(attributes["enable"], {}),
                                               state_name, expression(attributes["data_in"], {})))
            lines.append("    " + "\n    else ".join(body))
    for port, function in outputs:
        if function is None or cell[0] != "cell" or not function:
            lines.append("  assign %s = '0;" % port)
        else:
            lines.append("  assign %s = %s;" % (port, expression(function, names)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    netlist = open(sys.argv[1]).read()
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist, re.M))
    written = set()
    models = ["// Cell models generated by checks/scan_models.py from the kit's Liberty"]
    for path in sys.argv[2:]:
        library = parse(open(path).read())
        for group in library[3]:
            types = {}
            for child in group[3]:
                if child[0] == "type":
                    types[child[1][0]] = int(child[2].get("bit_width", "1"))
            for child in group[3]:
                if child[0] == "cell" and child[1][0] in used and child[1][0] not in written:
                    macro = not child[1][0].startswith("sg13g2_")
                    model = cell_model(child, types)
                    if macro:
                        model = re.sub(r"  assign (\w+) = .*;", r"  assign \1 = '0;", model)
                    models.append(model)
                    written.add(child[1][0])
    missing = sorted(m for m in used - written if m.startswith(("sg13g2_", "RM_")))
    if missing:
        sys.exit("no model for " + " ".join(missing))
    sys.stdout.write("\n".join(models))


if __name__ == "__main__":
    main()
