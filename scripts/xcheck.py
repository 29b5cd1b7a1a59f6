# Four-state reset check

import argparse
import json
import os

from icarus import CheckFailed, compile_bench, memory_copy, require_tools, simulate, verdict

NAME = "xcheck"


def run(design, replacements, work, timeout):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailed("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms/asap7/verilog")
    cell_model = os.path.join(platform, "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    memory_models = [os.path.join(platform, f"{macro}.v") for macro in ("fakeram_256x128", "fakeram_256x64")]
    for path in [cell_model, *memory_models]:
        if not os.path.isfile(path):
            raise CheckFailed(f"the kit's model {path} is missing")
    require_tools()

    # Take the RTL files of the top level, with any replacement in place of the file of its name
    if not os.path.isfile(design):
        raise CheckFailed(f"design file {design} does not exist")
    with open(design) as description:
        files = json.load(description)["files"]
    for path in files:
        if not os.path.isfile(path):
            raise CheckFailed(f"RTL file {path} of {design} does not exist")
    for replacement in replacements:
        if not os.path.isfile(replacement):
            raise CheckFailed(f"replacement {replacement} does not exist")
        matches = [index for index, path in enumerate(files) if os.path.basename(path) == os.path.basename(replacement)]
        if len(matches) != 1:
            raise CheckFailed(f"no RTL file is named like {replacement}")
        print(f"xcheck: {files[matches[0]]} replaced by {replacement}")
        files[matches[0]] = replacement

    # Build the simulation
    os.makedirs(work, exist_ok=True)
    memories = [memory_copy(path, work) for path in memory_models]
    image = os.path.join(work, "xcheck.vvp")
    # Leave out the RTL's concurrent assertions, which Icarus cannot compile; the testbench's runs check them
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "xcheck_tb", "tests/xcheck/xcheck_tb.sv",
               "tests/xcheck/kit_cells.v", *files, *memories, cell_model]
    print(f"xcheck: compiling {len(files)} RTL files with iverilog")
    compile_bench(command, timeout)

    # Reset, send one frame, read the registers and report the outputs
    simulate(NAME, "xcheck_tb", image, [], os.path.join(work, "xcheck.log"), timeout)


def main():
    parser = argparse.ArgumentParser(description="Reset the top level's RTL in Icarus, send it one frame and look for "
                                                 "unknown outputs and register reads.")
    parser.add_argument("--design", default="designs/murau_vqm.json",
                        help="the design file that lists the RTL, designs/murau_vqm_eco.json for the ECO")
    parser.add_argument("--replace", action="append", default=[],
                        help="a file that takes the place of the RTL file of its name")
    parser.add_argument("--work", default=os.path.join("build/checks", NAME), help="folder for the simulation's files")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the compile and for the simulation")
    arguments = parser.parse_args()
    verdict(NAME, lambda: run(arguments.design, arguments.replace, arguments.work, arguments.timeout))
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
