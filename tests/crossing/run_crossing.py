# Register crossing with late synchronizers

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from icarus import CheckFailed, memory_copy  # noqa: E402

NAME = "crossing"
MODEL = Path("tests/crossing/vqm_sync.sv")
CELLS = Path("tests/crossing/kit_cells.sv")
RATED_PERIOD_NS = 0.833
VERILATOR_OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                     "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign",
                     "unique", "--output-split-cfuncs", "1000"]


def say(message):
    print(f"{NAME}: {message}", flush=True)


# Take the design's RTL and bench, with the late synchronizer in place of rtl/vqm_sync.sv
def source_files(design):
    with open(design) as description:
        settings = json.load(description)
    files = [path for path in settings["files"] + settings["bench"]["files"]]
    for path in files:
        if not os.path.isfile(path):
            raise CheckFailed(f"file {path} of {design} does not exist")
    matches = [index for index, path in enumerate(files) if os.path.basename(path) == MODEL.name]
    if len(matches) != 1:
        raise CheckFailed(f"{design} has {len(matches)} files named {MODEL.name}, expected 1")
    say(f"{files[matches[0]]} replaced by {MODEL}")
    files[matches[0]] = str(MODEL)
    return settings["bench"]["top"], files


# Build the bench with Verilator; a build that fails stops the check
def build(design, work, jobs):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailed("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms/asap7/verilog"
    models = [memory_copy(str(platform / f"{macro}.v"), str(work)) for macro in ("fakeram_256x128", "fakeram_256x64")]
    top, files = source_files(design)
    objects = work / "obj"
    command = ["verilator", *VERILATOR_OPTIONS, "--cc", "--main", "--exe", "--top-module", top, "--prefix", "Vbench",
               "-o", "bench", "--Mdir", str(objects), str(CELLS), *models, *files]
    say(f"building {top} in {objects}")
    start = time.time()
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode == 0:
            built = subprocess.run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1",
                                    "OPT_GLOBAL=-O1"], stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not (objects / "bench").is_file():
        print((work / "build.log").read_text()[-4000:])
        raise CheckFailed(f"the bench did not build, see {work / 'build.log'}")
    say(f"built in {time.time() - start:.0f} s")
    return objects / "bench"


# Run the hresetn sweeps with one seed; the run passes only on a last verdict of BENCH PASS
def run(bench, work, seed):
    log_path = work / f"seed_{seed}.log"
    plusargs = ["+test=hresetn_sweeps", f"+seed={seed}", f"+period_ns={RATED_PERIOD_NS}"]
    start = time.time()
    with open(log_path, "w") as log:
        subprocess.run([str(bench), *plusargs], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
    text = log_path.read_text()
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    late = sum(int(count) for count in re.findall(r"^SYNC .*: (\d+) of \d+ input changes", text, re.M))
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    return seed, verdict, late, errors, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser(description="Run the hresetn sweeps with synchronizers that resolve late.")
    parser.add_argument("--design", default="designs/murau_vqm.json")
    parser.add_argument("--work", default="build/checks/crossing")
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        bench = build(arguments.design, work, arguments.jobs)
    except CheckFailed as failure:
        print(f"FAIL {NAME}: {failure}")
        return 1

    # run the seeds side by side and report each as it ends
    say(f"running the hresetn sweeps at the rated clocks with seeds 1 to {arguments.seeds}")
    failed = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = [pool.submit(run, bench, work, seed) for seed in range(1, arguments.seeds + 1)]
        for result in results:
            seed, verdict, late, errors, seconds, log_path = result.result()
            passed = verdict == "BENCH PASS" and late > 0
            if not passed:
                failed += 1
            say(f"seed {seed}: {verdict}, {late} changes taken one edge late, {seconds:.1f} s")
            for line in errors[:3]:
                say(f"  {line}")
            if verdict == "BENCH PASS" and late == 0:
                say(f"  no synchronizer resolved late, so seed {seed} decides nothing")
            if not passed:
                say(f"  log in {log_path}")
    if failed:
        print(f"FAIL {NAME}: {failed} of {arguments.seeds} seeds failed")
        return 1
    print(f"PASS {NAME}: {arguments.seeds} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
