# ECO cell list from the gate netlist of the ECO logic

import argparse
import re
import sys

# Registers of the detail-loss unit itself; all others belong to its masking stage
UNIT_REGISTERS = {"mask_written", "mask_coefficient", "read_coefficient"}

# Flops that yosys named after the output port that they drive
PORT_REGISTERS = {"rb_rdata": "read_coefficient"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[()\[\]{},;.:=]|\d+'[bh][0-9a-fA-F]+|\d+")


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ports = []
    cells = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output"):
            ports.append((token, plain(tokens[position + 1])))
            position += 3
        elif token in ("module", "wire", "assign"):
            if token == "assign":
                sys.exit("delta_cells: the netlist has an assign statement, which the ECO cannot place")
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            master = token
            name = plain(tokens[position + 1])
            position += 3
            pins = []
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    net = tokens[position + 3]
                    if net == ")":
                        net = ""
                        position += 4
                    else:
                        position += 5
                    pins.append((pin, plain(net)))
                else:
                    position += 1
            position += 2
            cells.append((master, name, pins))
    return ports, cells


# Give each flop the name that it has in the patched RTL, in the frozen netlist's form
def register_name(name):
    match = re.match(r"^([A-Za-z_]+)(\[\d+\])?(\$.*)$", name)
    if not match:
        return None
    register, index, suffix = match.groups()
    register = PORT_REGISTERS.get(register, register)
    unit = "u_dlm" if register in UNIT_REGISTERS else "u_dlm/u_mask"
    return f"{unit}/{register}{index or ''}{suffix}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    port_names = {name for _, name in ports}
    lines = [f"port {direction} {{{name}}}" for direction, name in ports]
    flops = 0
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("DFF"):
            cell = register_name(name)
            if cell is None:
                sys.exit(f"delta_cells: flop {name} has no register name")
            flops += 1
        else:
            cell = f"u_dlm/eco_{index}"
        pin_list = " ".join(f"{pin} {{{net if net in port_names or not net else 'u_dlm/eco_net' + net}}}"
                            for pin, net in pins)
        lines.append(f"cell {{{cell}}} {master} {{{pin_list}}}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"delta_cells: {len(ports)} port bits, {len(cells)} cells, {flops} of them flops, in {args.output}")


if __name__ == "__main__":
    main()
