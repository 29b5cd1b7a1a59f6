# Scan shift simulation

import argparse
import os
import re

from icarus import CheckFailed, compile_bench, memory_copy, require_tools, simulate, verdict

CHAINS = 8
BALANCE = 1.10
LANE = "vqm_lane"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.aliases = []


# Read a structural netlist as write_verilog writes it
def read_netlist(path):
    with open(path) as netlist:
        tokens = TOKEN.findall(netlist.read())
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width or len(digits)))
            return ["1'b" + digit for digit in digits]
        signal = name(token)
        if tokens[position] == "[":
            take()
            index = take()
            if tokens[position] == ":":
                take()
                low = int(take())
                take()
                step = -1 if int(index) >= low else 1
                return [f"{signal}[{bit}]" for bit in range(int(index), low + step, step)]
            take()
            return [f"{signal}[{index}]"]
        if signal in module.widths:
            high, low = module.widths[signal]
            step = -1 if high >= low else 1
            return [f"{signal}[{bit}]" for bit in range(high, low + step, step)]
        return [signal]

    module = None
    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(name(take()))
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                signal = name(take())
                if width:
                    module.widths[signal] = width
                if token != "wire":
                    module.ports.append(signal)
                if take() == ";":
                    break
        elif token == "assign":
            left = expression(module)
            take()
            right = expression(module)
            take()
            module.aliases.extend(zip(left, right))
        elif module is not None:
            cell = name(token)
            instance = name(take())
            pins = {}
            take()
            while tokens[position] != ")":
                take()
                pin = name(take())
                take()
                bits = expression(module) if tokens[position] != ")" else []
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if tokens[position] == ",":
                    take()
            take()
            take()
            module.instances.append((cell, instance, pins))
    return modules


# Flatten the top module, joining nets with union-find
class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.flatten(modules, modules[top], "", {})
        self.loads = {}
        self.drivers = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                kind = self.drivers if pin.split("[")[0] in OUTPUT_PINS else self.loads
                kind.setdefault(self.find(net), []).append((instance, pin))

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, kept, other):
        self.parent[self.find(other)] = self.find(kept)

    def flatten(self, modules, module, prefix, bound):
        def local(net):
            if net.startswith("1'b"):
                return net
            return bound.get(net, prefix + net)

        for left, right in module.aliases:
            self.join(local(left), local(right))
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in modules:
                inner = {port: local(net) for port, net in pins.items()}
                self.flatten(modules, modules[cell], path + "/", inner)
            else:
                self.cells[path] = cell
                self.pins[path] = {pin: local(net) for pin, net in pins.items()}

    def output(self, instance, pin):
        return self.find(self.pins[instance][pin])


# Walk from a net through buffers and inverters to the next scan element
def next_stage(design, net, ends):
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        net, inversions = queue.pop(0)
        drivers = design.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{instance}/{pin}" for instance, pin in drivers)
            raise CheckFailed(f"net {net} on the chain has {len(drivers)} drivers: {names}")
        if net in ends:
            found.append(("end", ends[net], inversions))
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[instance]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", instance, inversions))
            elif re.match(r"(BUF|INV|HB)", cell) and pin == "A":
                following = design.output(instance, "Y")
                if following not in seen:
                    seen.add(following)
                    queue.append((following, inversions + cell.startswith("INV")))
    return found


# Trace one chain from its scan_in port to its scan_out port
def trace_chain(design, chain, ends, on_chain):
    net = design.find(f"scan_in[{chain}]")
    flops = 0
    inversions = 0
    latches = []
    while True:
        found = next_stage(design, net, ends)
        if len(found) != 1:
            where = f"after {flops} flops"
            if not found:
                raise CheckFailed(f"chain {chain} is cut {where}: net {net} reaches no scan element")
            names = ", ".join(item[1] if item[0] != "end" else f"scan_out[{item[1]}]" for item in found)
            raise CheckFailed(f"chain {chain} forks {where}: net {net} reaches {names}")
        kind, element, path_inversions = found[0]
        inversions += path_inversions
        if kind == "end":
            if element != chain:
                raise CheckFailed(f"chain {chain} ends on scan_out[{element}]")
            return flops, inversions % 2, latches
        if element in on_chain:
            raise CheckFailed(f"chain {chain} reaches {element} again, already on chain {on_chain[element]}")
        on_chain[element] = chain
        if kind == "flop":
            flops += 1
            inversions += 1
            net = design.output(element, "QN")
        else:
            latches.append(element)
            net = design.output(element, "Q")


# Trace every chain, and collect what breaks them
def trace_chains(design):
    ends = {design.find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    on_chain = {}
    chains = []
    problems = []
    for chain in range(CHAINS):
        try:
            chains.append(trace_chain(design, chain, ends, on_chain))
        except CheckFailed as problem:
            chains.append(None)
            text = str(problem)
            problems.append(text if text.startswith("chain") else f"chain {chain}: {text}")
    scan_flops = [instance for instance, cell in design.cells.items() if cell.startswith("SDFH")]
    missing = [instance for instance in scan_flops if instance not in on_chain]
    if missing and not problems:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    return chains, scan_flops, problems


# Copy a netlist for simulation with the kit's models
# The kit's models exist only for RVT cells, and every threshold of a cell has the same function, so the copy
# names the R cell. Scan flops keep their names, because the project's own model replaces them.
def simulation_copy(source, target):
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            if not line.lstrip().startswith("SDFH"):
                line = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line)
            copy.write(line)


def run(level, netlist, lane_netlist, work, timeout):
    print(f"scan_shift: {level} from {netlist}" + (f" with {lane_netlist}" if lane_netlist else ""))
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailed("FLOW_HOME is not set")

    # Find the kit's cell models, with its empty ones of tap, filler and decap cells
    models = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    kit_models = sorted(os.path.join(models, name) for name in os.listdir(models)
                        if re.match(r"(asap7sc7p5t_\w+_RVT_TT_\d+|empty)\.v$", name)) if os.path.isdir(models) else []
    if len(kit_models) != 6:
        raise CheckFailed(f"the kit's cell models are missing under {models}")
    memory_models = [os.path.join(flow_home, f"platforms/asap7/verilog/{macro}.v")
                     for macro in ("fakeram_256x128", "fakeram_256x64")]
    for path in memory_models:
        if not os.path.isfile(path):
            raise CheckFailed(f"the kit's memory model {path} is missing")
    require_tools()
    netlists = [netlist] + ([lane_netlist] if lane_netlist else [])
    for path in netlists:
        if not os.path.isfile(path):
            raise CheckFailed(f"netlist {path} does not exist")

    # Trace the chains in the netlist
    print("scan_shift: reading the netlists")
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if level not in modules:
        raise CheckFailed(f"no module {level} in {netlist}")
    if level != LANE and not any(cell == LANE for cell, _, _ in modules[level].instances):
        raise CheckFailed(f"{level} holds no {LANE}")
    if level != LANE and LANE not in modules:
        raise CheckFailed(f"the top needs the lane's netlist, and no module {LANE} was read")
    design = Design(modules, level)
    print(f"scan_shift: tracing {CHAINS} chains through {len(design.cells)} cells")
    chains, scan_flops, problems = trace_chains(design)
    for chain, traced in enumerate(chains):
        if traced:
            flops, inverts, latches = traced
            parity = "inverting" if inverts else "not inverting"
            latch_text = f", lockup latch {', '.join(latches)}" if latches else ""
            print(f"scan_shift: chain {chain}: {flops} flops, {parity}{latch_text}")
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        more = f", and {len(problems) - 1} more" if len(problems) > 1 else ""
        raise CheckFailed(problems[0] + more)
    lengths = [flops for flops, _, _ in chains]
    shortest = min(lengths)
    longest = max(lengths)
    print(f"scan_shift: {len(scan_flops)} scan flops, chains of {shortest} to {longest}")
    if shortest == 0 or longest > BALANCE * shortest:
        raise CheckFailed(f"chains of {shortest} to {longest} flops are not balanced within 10%")

    # Build the simulation
    os.makedirs(work, exist_ok=True)
    sources = []
    for path, module in zip(netlists, [level, LANE]):
        copy = os.path.join(work, f"{module}_sim.v")
        simulation_copy(path, copy)
        sources.append(copy)
    for path in memory_models:
        sources.append(memory_copy(path, work))
    image = os.path.join(work, "scan_shift.vvp")
    defines = ["-DSCAN_TOP"] if level != LANE else []
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", *defines,
               "tests/scan/scan_shift_tb.sv", "tests/scan/scan_cells.v", *sources, *kit_models]
    print("scan_shift: compiling with iverilog")
    compile_bench(command, timeout)

    # Shift the pattern through every chain
    plusargs = [f"+length{chain}={flops}" for chain, (flops, _, _) in enumerate(chains)]
    plusargs += [f"+invert{chain}={inverts}" for chain, (_, inverts, _) in enumerate(chains)]
    simulate("scan_shift", "scan_shift_tb", image, plusargs, os.path.join(work, "scan_shift.log"), timeout)
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a level's netlist in Icarus.")
    parser.add_argument("level", help="vqm_lane or murau_vqm")
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("lane_netlist", nargs="?", help="the lane's netlist, which the top level needs")
    parser.add_argument("--work", default=None, help="folder for the simulation's files")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for the simulation")
    arguments = parser.parse_args()
    name = f"scan_shift_{arguments.level}"
    work = arguments.work or os.path.join("build/checks", name)
    lengths = verdict(name, lambda: run(arguments.level, arguments.netlist, arguments.lane_netlist, work,
                                        arguments.timeout))
    print(f"scan_shift: chains of {', '.join(map(str, lengths))} flops shift exactly")
    print(f"PASS {name}")


if __name__ == "__main__":
    main()
