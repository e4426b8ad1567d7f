#!/usr/bin/env python3
"""Write simulation models of the standard cells that netlists use, from
their Liberty functions. Usage: bist_netlist.py LIBERTY OUTPUT NETLIST..."""

import re
import sys

CLOCK_TO_Q = "0.05"   # ns, so that flops behind a zero-delay clock tree sample before any Q moves


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-\[\]:]+|[{}();,]', text)


def parse_group(items, position):
    """Parse from the token after '{' to its '}'. Returns (group, position)."""
    group = {"attributes": {}, "groups": []}
    while items[position] != "}":
        name = items[position]
        if items[position + 1] == ":":
            group["attributes"][name] = items[position + 2].strip('"')
            position += 3
            if items[position] == ";":
                position += 1
            continue
        if items[position + 1] == "(":
            end = position + 2
            arguments = []
            while items[end] != ")":
                if items[end] != ",":
                    arguments.append(items[end].strip('"'))
                end += 1
            position = end + 1
            if items[position] == "{":
                child, position = parse_group(items, position + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            elif items[position] == ";":
                position += 1
            continue
        position += 1
    return group, position + 1


def read_cells(path, wanted):
    """Return the cell groups named in wanted, parsing only those."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        items = tokens(text[match.end():position])
        cells[name], _ = parse_group(items, 0)
    return cells


def expression(function):
    """Liberty function to a Verilog expression."""
    function = function.strip()
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    result = []
    previous_operand = False
    for part in parts:
        operand = part not in "!'()*&+|^" or part in "01"
        if (operand or part in "(!") and previous_operand:
            result.append("&")
        if part == "'":
            result[-1] = "~" + result[-1]
            previous_operand = True
            continue
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(part, part))
        previous_operand = operand or part == ")"
    return " ".join(result)


def edge(condition):
    condition = condition.strip()
    if condition.startswith("!"):
        return "negedge " + condition[1:].strip("() "), "!" + condition[1:].strip("() ")
    return "posedge " + condition.strip("() "), condition.strip("() ")


def model(name, cell):
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    inputs = [pin["arguments"][0] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    lines = [f"module {name} ({', '.join([pin['arguments'][0] for pin in outputs] + inputs)});"]
    for pin in outputs:
        lines.append(f"  output {pin['arguments'][0]};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    # SEQUENTIAL STATE
    for group in cell["groups"]:
        if group["type"] == "ff":
            state, state_inverted = group["arguments"]
            attributes = group["attributes"]
            events = [f"posedge {attributes['clocked_on'].strip()}"]
            body = []
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if kind in attributes:
                    event, active = edge(attributes[kind])
                    events.append(event)
                    body.append(f"if ({active}) {state} <= #{CLOCK_TO_Q} {value};")
            body.append(f"{state} <= #{CLOCK_TO_Q} {expression(attributes['next_state'])};")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {state_inverted} = ~{state};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(body))
        elif group["type"] == "latch":
            state, state_inverted = group["arguments"]
            attributes = group["attributes"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {state_inverted} = ~{state};")
            lines.append("  always @*")
            lines.append(f"    if ({expression(attributes['enable'])}) {state} <= #{CLOCK_TO_Q} {expression(attributes['data_in'])};")
        elif group["type"] == "statetable" and "clock_gating_integrated_cell" in cell["attributes"]:
            # Latch-based clock gate: the enables pass while the clock is low.
            clock = [pin["arguments"][0] for pin in pins if "clock_gate_clock_pin" in pin["attributes"]][0]
            enables = [pin["arguments"][0] for pin in pins
                       if "clock_gate_enable_pin" in pin["attributes"] or "clock_gate_test_pin" in pin["attributes"]]
            state = group["arguments"][1]
            lines.append(f"  reg {state};")
            lines.append(f"  always @* if (!{clock}) {state} = {' | '.join(enables)};")

    # OUTPUTS
    for pin in outputs:
        function = pin["attributes"].get("function") or pin["attributes"].get("state_function")
        if function is None:
            sys.exit(f"bist_netlist: {name}.{pin['arguments'][0]} has no function")
        lines.append(f"  assign {pin['arguments'][0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    liberty, output = sys.argv[1:3]
    used = set()
    for netlist in sys.argv[3:]:
        with open(netlist) as handle:
            used |= set(re.findall(r"^\s*(sg13g2_[A-Za-z0-9_]+)\s+\S", handle.read(), flags=re.M))
    cells = read_cells(liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f"bist_netlist: no Liberty cell for {', '.join(missing)}")
    with open(output, "w") as handle:
        handle.write("// Generated by checks/bist_netlist.py from " + liberty.split("/")[-1] + "\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            handle.write(model(name, cells[name]) + "\n\n")
    print(f"bist_netlist: {len(cells)} cell models")


if __name__ == "__main__":
    main()
