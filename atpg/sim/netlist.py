#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import scan_models  # noqa: E402

PARTITION = "eca_port"
TOP = "eca"
DROPPED = re.compile(r"^\s*sg13g2_(fill|decap|antenna)\w*\s[^;]*;\n", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+|[^()\s])*?)\s*\)")

# A flop's state is copied to and from the bench's array on its events.
STATE_ACCESS = """  int atpg_cell = -2;
  always @(atpg_state::load) begin
    if (atpg_cell == -2) atpg_cell = atpg_state::index($sformatf("%m"));
    if (atpg_cell >= 0 && atpg_state::enable[atpg_cell]) IQ = atpg_state::bits[atpg_cell];
  end
  always @(atpg_state::save) begin
    if (atpg_cell == -2) atpg_cell = atpg_state::index($sformatf("%m"));
    if (atpg_cell >= 0) atpg_state::bits[atpg_cell] = IQ;
  end
"""


def module_text(text, name):
    match = re.search(r"^module %s\b.*?^endmodule\n?" % name, text, re.M | re.S)
    if not match:
        sys.exit("netlist.py: no module %s" % name)
    return match.group(0)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def sequential_cells(liberty):
    cells = {}
    for group in liberty[3]:
        for cell in group[3]:
            if cell[0] == "cell":
                kinds = [child[0] for child in cell[3] if child[0] in ("ff", "latch")]
                if kinds:
                    cells[cell[1][0]] = kinds[0]
    return cells


def write_models(liberty, used, path):
    models = ["// Cell models of checks/scan_models.py from the kit's Liberty, with state access for atpg/sim/bench.sv"]
    written = set()
    for group in liberty[3]:
        types = {child[1][0]: int(child[2].get("bit_width", "1")) for child in group[3] if child[0] == "type"}
        for cell in group[3]:
            name = cell[1][0] if cell[0] == "cell" else None
            if name in used and name not in written:
                model = scan_models.cell_model(cell, types)
                if any(child[0] == "ff" for child in cell[3]):
                    model = model.replace("  assign Q", STATE_ACCESS + "  assign Q", 1)
                    if STATE_ACCESS not in model:
                        sys.exit("netlist.py: no state access in the model of %s" % name)
                models.append(model)
                written.add(name)
    missing = sorted(used - written)
    if missing:
        sys.exit("netlist.py: no model for " + " ".join(missing))
    with open(path, "w") as handle:
        handle.write("\n".join(models))


def ports(module):
    """Pins of a module in declaration order: (name, direction, width)."""
    result = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                module, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        if msb and int(lsb) != 0:
            sys.exit("netlist.py: bus %s does not start at bit 0" % name)
        result.append((name, direction, width))
    return result


def write_pins(top, directory):
    pins = ports(top)
    if any(direction == "inout" for _, direction, _ in pins):
        sys.exit("netlist.py: the bench has no bidirectional pins")
    inputs = [(n, w) for n, d, w in pins if d == "input"]
    outputs = [(n, w) for n, d, w in pins if d == "output"]
    lines = []
    connections = []
    signals = []
    for group, direction, vector in ((inputs, "in", "pins_in"), (outputs, "out", "pins_out")):
        index = 0
        for name, width in group:
            bits = []
            for bit in range(width):
                label = "%s[%d]" % (name, bit) if width > 1 else name
                signals.append("%d %s %s" % (len(signals), direction, label))
                bits.append("%s[%d]" % (vector, index))
                index += 1
            connections.append("    .%s({%s})" % (name, ", ".join(reversed(bits))))
        lines.append("  localparam int %s = %d;" % ("INPUTS" if direction == "in" else "OUTPUTS", index))
    with open(os.path.join(directory, "signals.txt"), "w") as handle:
        handle.write("\n".join(signals) + "\n")
    with open(os.path.join(directory, "pins.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, "dut.svh"), "w") as handle:
        handle.write("  eca dut (\n%s\n  );\n" % ",\n".join(connections))


def add_sites(modules, partitions, sites):
    """Puts an atpg_fault_site between the named pins and their nets. Each
    site knows its own flat path, so the partition's four copies differ."""
    paths = {}
    wanted = {}
    for line in sites:
        parts = line.split("/")
        if parts[0] in partitions:
            module, instance, pin = PARTITION, "/".join(parts[1:-1]), parts[-1]
        else:
            module, instance, pin = TOP, "/".join(parts[:-1]), parts[-1]
        wanted.setdefault(module, {}).setdefault(instance, set()).add(pin)
    for module, instances in wanted.items():
        text = modules[module]
        additions = []
        found = set()

        def rewrite(match):
            cell, name, body = match.group(1), bare(match.group(2)), match.group(3)
            if name not in instances:
                return match.group(0)

            def site(pin_match):
                pin, net = pin_match.group(1), pin_match.group(2)
                if pin not in instances[name]:
                    return pin_match.group(0)
                number = len(paths.setdefault(module, {}))
                wire = "atpg_fault_net_%d" % number
                site_name = "atpg_fault_site_%d" % number
                paths[module][(name, pin)] = site_name
                found.add((name, pin))
                if not net:
                    sys.exit("netlist.py: pin %s of %s is not connected" % (pin, name))
                if net.startswith("\\"):
                    net += " "
                if pin in OUTPUT_PINS.get(cell, ()):
                    additions.append(" wire %s;\n atpg_fault_site %s (.in(%s), .out(%s));\n" % (wire, site_name, wire, net))
                else:
                    additions.append(" wire %s;\n atpg_fault_site %s (.in(%s), .out(%s));\n" % (wire, site_name, net, wire))
                return ".%s(%s)" % (pin, wire)

            return match.group(0).replace(body, PIN.sub(site, body), 1)

        text = INSTANCE.sub(rewrite, text)
        for instance, pins in instances.items():
            for pin in pins:
                if (instance, pin) not in found:
                    sys.exit("netlist.py: no pin %s on %s in %s" % (pin, instance, module))
        modules[module] = text.replace("\nendmodule", "\n" + "".join(additions) + "endmodule", 1)
    # Flat path of each site as the bench's %m shows it
    result = {}
    for line in sites:
        parts = line.split("/")
        if parts[0] in partitions:
            site = paths[PARTITION][("/".join(parts[1:-1]), parts[-1])]
            result[line] = "%s.%s" % (parts[0], site)
        else:
            result[line] = paths[TOP][("/".join(parts[:-1]), parts[-1])]
    return result


OUTPUT_PINS = {}
PASSING = re.compile(r"sg13g2_(buf|dlygate)\w*$")


def write_followers(modules, partitions, kinds, path):
    """Scan flops whose D comes from a flop outside the chains, directly or
    through buffers. Shift clocks that flop, so a parallel load does not
    give it the value it has on the tester."""
    lines = []
    for name in (PARTITION, TOP):
        drivers = {}
        data = {}
        for match in INSTANCE.finditer(modules[name]):
            cell, instance = match.group(1), bare(match.group(2))
            pins = dict(PIN.findall(match.group(3)))
            if PASSING.match(cell):
                drivers[pins.get("X")] = ("buffer", pins.get("A"))
            elif kinds.get(cell) == "ff":
                if cell.startswith("sg13g2_sdf"):
                    data[instance] = pins.get("D")
                else:
                    drivers[pins.get("Q")] = ("flop", instance)
        for instance, net in sorted(data.items()):
            for _ in range(20):
                kind, source = drivers.get(net, (None, None))
                if kind != "buffer":
                    break
                net = source
            if kind == "flop":
                prefixes = ["%s." % p for p in partitions] if name == PARTITION else [""]
                lines.extend("%s%s %s%s" % (prefix, instance, prefix, source) for prefix in prefixes)
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


USAGE = "usage: netlist.py TOP_NETLIST PORT_NETLIST LIBERTY OUT_DIR [FAULT_SITES]"


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(USAGE)
    top_path, port_path, liberty_path, directory = sys.argv[1:5]
    site_file = sys.argv[5] if len(sys.argv) > 5 else None
    os.makedirs(directory, exist_ok=True)

    # NETLISTS
    modules = {}
    for path, name in ((port_path, PARTITION), (top_path, TOP)):
        with open(path) as handle:
            modules[name] = DROPPED.sub("", module_text(handle.read(), name))
    partitions = [bare(m.group(2)) for m in INSTANCE.finditer(modules[TOP]) if m.group(1) == PARTITION]
    if len(partitions) != 4:
        sys.exit("netlist.py: %d partition instances in the top, expected 4" % len(partitions))

    # CELLS
    liberty = scan_models.parse(open(liberty_path).read())
    kinds = sequential_cells(liberty)
    for group in liberty[3]:
        for cell in group[3]:
            if cell[0] == "cell":
                OUTPUT_PINS[cell[1][0]] = {c[1][0] for c in cell[3] if c[0] == "pin" and c[2].get("direction") == "output"}
    used = set()
    flops = []
    for name in (PARTITION, TOP):
        for match in INSTANCE.finditer(modules[name]):
            cell, instance = match.group(1), bare(match.group(2))
            if cell in ("module", PARTITION, "RM_IHPSG13_2P_256x32_c2_bm_bist"):
                continue
            used.add(cell)
            if kinds.get(cell) == "ff":
                if name == PARTITION:
                    flops.extend(("%s.%s" % (p, instance), cell) for p in partitions)
                else:
                    flops.append((instance, cell))
    with open(os.path.join(directory, "cells.txt"), "w") as handle:
        for number, (path, cell) in enumerate(sorted(flops)):
            handle.write("%d %s %s\n" % (number, cell, path))
    write_models(liberty, used, os.path.join(directory, "models.v"))
    macros = [bare(m.group(2)) for m in INSTANCE.finditer(modules[PARTITION]) if m.group(1).startswith("RM_")]
    with open(os.path.join(directory, "macros.svh"), "w") as handle:
        handle.write("  task automatic check_macros;\n")
        for partition in partitions:
            for macro in macros:
                reference = "dut.%s.%s" % (partition, escaped(macro))
                handle.write('    check_macro("%s/%s", %s.A_DOUT, %s.B_DOUT);\n' % (partition, macro, reference, reference))
        handle.write("  endtask\n")
    write_pins(modules[TOP], directory)
    write_followers(modules, partitions, kinds, os.path.join(directory, "followers.txt"))

    # FAULT SITES
    if site_file:
        with open(site_file) as handle:
            sites = [line.strip() for line in handle if line.strip()]
        paths = add_sites(modules, partitions, sites)
        with open(os.path.join(directory, "sites.txt"), "w") as handle:
            for line in sites:
                handle.write("%s %s\n" % (line, paths[line]))

    with open(os.path.join(directory, "netlist.v"), "w") as handle:
        handle.write(modules[PARTITION] + "\n" + modules[TOP])
    print("netlist.py: %d flip-flops, %d cell types%s" % (len(flops), len(used),
                                                          ", %d fault sites" % len(sites) if site_file else ""))


if __name__ == "__main__":
    main()
