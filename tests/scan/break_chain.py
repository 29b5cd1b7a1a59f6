# Faulty lane netlists for the scan check

import os
import re
import sys

sys.path.insert(0, "scripts")
import scan_shift


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Find the flops of one chain in the order of the shift
def chain_flops(design, chain):
    ends = {design.find(f"scan_out[{index}]"): index for index in range(scan_shift.CHAINS)}
    net = design.find(f"scan_in[{chain}]")
    flops = []
    while True:
        found = scan_shift.next_stage(design, net, ends)
        kind, element, _ = found[0]
        if kind == "end":
            return flops
        if kind == "flop":
            flops.append(element)
        net = design.output(element, "QN" if kind == "flop" else "Q")


# Find one instance's statement in the netlist text
def statement(text, instance):
    match = re.search(r"^ \w+ " + re.escape(written(instance)) + r"\s*\(.*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"break_chain: no instance {instance}")
    return match


def pin_expression(text, instance, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", statement(text, instance).group(0))
    if not found:
        sys.exit(f"break_chain: {instance} has no pin {pin}")
    return found.group(1)


# Rewrite one pin of one instance
def set_pin(text, instance, pin, expression):
    match = statement(text, instance)
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({expression})", match.group(0))
    return text[:match.start()] + body + text[match.end():]


def main():
    fault, source, target = sys.argv[1:4]
    if not os.path.isfile(source):
        sys.exit(f"break_chain: netlist {source} does not exist")
    with open(source) as netlist:
        text = netlist.read()
    modules = scan_shift.read_netlist(source)
    design = scan_shift.Design(modules, "vqm_lane")

    # Swap the SI connections of the 100th and 300th flops of chain 5, which leaves 200 flops in a loop
    if fault == "swap":
        flops = chain_flops(design, 5)
        first, second = flops[99], flops[299]
        first_si = pin_expression(text, first, "SI")
        second_si = pin_expression(text, second, "SI")
        text = set_pin(text, first, "SI", second_si)
        text = set_pin(text, second, "SI", first_si)
        print(f"break_chain: swapped SI of {first} and {second} on chain 5")

    # Tie SE of the 200th flop of chain 3 low, which the trace cannot see and only the shift shows
    elif fault == "enable":
        flop = chain_flops(design, 3)[199]
        text = set_pin(text, flop, "SE", "1'b0")
        print(f"break_chain: tied SE of {flop} on chain 3 low")
    else:
        sys.exit(f"break_chain: unknown fault {fault}")

    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"break_chain: wrote {target}")


if __name__ == "__main__":
    main()
